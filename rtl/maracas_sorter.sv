module maracas_sorter (
  input  logic            clock,
  input  logic            reset,
  input  logic            test_enable,
  input  logic            clear,
  input  logic            insert,
  input  logic [15:0]     insert_cost,
  input  logic [2:0]      insert_index,
  output logic [7:0][15:0] cost,
  output logic [7:0][2:0] index
);

  logic       sort_clock;
  logic [7:0] valid;
  logic [7:0] after;

  maracas_clock_gate sort_gate (
    .clock       (clock),
    .enable      (clear || insert || reset),
    .test_enable (test_enable),
    .gated_clock (sort_clock)
  );

  // an entry moves down when its cost is above the new one, empty entries
  // count as above, so ties keep the earlier index in front
  always_comb begin
    for (int rank = 0; rank < 8; rank++)
      after[rank] = !valid[rank] || cost[rank] > insert_cost;
  end

  always_ff @(posedge sort_clock) begin
    if (reset || clear) begin
      valid <= 8'd0;
    end else if (insert) begin
      if (after[0])
        valid[0] <= 1'b1;
      for (int rank = 1; rank < 8; rank++) begin
        if (after[rank])
          valid[rank] <= after[rank - 1] ? valid[rank - 1] : 1'b1;
      end
    end
  end

  // cleared entries read 0, as the result wants for ranks past the count
  always_ff @(posedge sort_clock) begin
    if (clear) begin
      cost <= '0;
      index <= '0;
    end else if (insert) begin
      if (after[0]) begin
        cost[0] <= insert_cost;
        index[0] <= insert_index;
      end
      for (int rank = 1; rank < 8; rank++) begin
        if (after[rank] && after[rank - 1]) begin
          cost[rank] <= cost[rank - 1];
          index[rank] <= index[rank - 1];
        end else if (after[rank]) begin
          cost[rank] <= insert_cost;
          index[rank] <= insert_index;
        end
      end
    end
  end

endmodule
