module maracas_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push = in_valid && in_ready;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !out_pop)
      count_next = count + 2'd1;
    else if (out_pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (out_pop)
        read_pointer <= !read_pointer;
    end
  end

  // ready leaves reset with the rest but enters it a cycle early
  always_ff @(posedge clock) begin
    if (reset_early)
      in_ready <= 1'b0;
    else
      in_ready <= count_next != 2'd2;
  end

  // each entry clocks only when it takes a beat
  for (genvar index = 0; index < 2; index++) begin : entry_slot
    logic             entry_clock;
    logic [WIDTH-1:0] held;

    maracas_clock_gate entry_gate (
      .clock       (clock),
      .enable      (push && write_pointer == index[0]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= in_data;
    end

    assign entry[index] = held;
  end

  pop_when_valid: assert property (@(posedge clock) disable iff (reset !== 1'b0) !out_pop || out_valid);

endmodule
