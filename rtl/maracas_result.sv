module maracas_result (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         write,
  input  logic [7:0]   write_tag,
  input  logic [3:0]   write_count,
  input  logic [23:0]  write_order,
  input  logic [127:0] write_cost,
  input  logic [15:0]  write_refined_cost,
  input  logic [17:0]  write_mv0_x,
  input  logic [17:0]  write_mv0_y,
  input  logic [17:0]  write_mv1_x,
  input  logic [17:0]  write_mv1_y,
  input  logic         write_error,
  output logic [1:0]   queued,
  output logic [31:0]  delivered,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_tag,
  output logic [3:0]   res_count,
  output logic [23:0]  res_order,
  output logic [127:0] res_cost,
  output logic [15:0]  res_refined_cost,
  output logic [17:0]  res_mv0_x,
  output logic [17:0]  res_mv0_y,
  output logic [17:0]  res_mv1_x,
  output logic [17:0]  res_mv1_y,
  output logic         res_error
);

  localparam int WIDTH = 253;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-2:0] head;
  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             take;
  logic             taken;
  logic             head_clock;
  logic             spare_clock;

  assign incoming = {write_error, write_mv1_y, write_mv1_x, write_mv0_y, write_mv0_x,
                     write_refined_cost, write_cost, write_order, write_count, write_tag};
  assign {res_mv1_y, res_mv1_x, res_mv0_y, res_mv0_x,
          res_refined_cost, res_cost, res_order, res_count, res_tag} = head;

  // res_ready takes the head in the same cycle
  assign take = res_valid && res_ready;
  assign queued = {1'b0, res_valid} + {1'b0, spare_valid};

  always_ff @(posedge clock) begin
    if (reset) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
      taken <= 1'b0;
      delivered <= 32'd0;
      res_error <= 1'b0;
    end else begin
      if ((!res_valid || take) && (spare_valid || write))
        res_error <= spare_valid ? spare[WIDTH-1] : write_error;
      if (!res_valid || take) begin
        res_valid <= spare_valid || write;
        spare_valid <= spare_valid && write;
      end else if (write) begin
        spare_valid <= 1'b1;
      end
      taken <= take;
      if (taken)
        delivered <= delivered + 32'd1;
    end
  end

  // res_ready reaches the head register only through its clock gate
  maracas_clock_gate head_gate (
    .clock       (clock),
    .enable      ((!res_valid || take) && (spare_valid || write)),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  maracas_clock_gate spare_gate (
    .clock       (clock),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= spare_valid ? spare[WIDTH-2:0] : incoming[WIDTH-2:0];
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  no_overflow: assert property (@(posedge clock) disable iff (reset !== 1'b0) !write || !(res_valid && spare_valid && !take));

endmodule
