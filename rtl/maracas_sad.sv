module maracas_sad #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,

  input  logic                  template_write,
  input  logic [2:0]            template_word,
  input  logic [127:0]          template_data,
  input  logic [1:0]            block_width,

  input  logic [1:0]            group_valid,
  input  logic [1:0]            group_first,
  input  logic [1:0]            group_last,
  input  logic [1:0]            group_strip,
  input  logic [1:0][1:0]       group_index,
  input  logic [LANES-1:0][9:0] prediction0,
  input  logic [LANES-1:0][9:0] prediction1,

  output logic                  cost_valid,
  output logic [15:0]           cost
);

  localparam int TEMPLATE_WORDS = 5;
  localparam int TEMPLATE_SAMPLES = TEMPLATE_WORDS * 128 / 10;

  // template register, one clock gate per word
  logic [TEMPLATE_WORDS-1:0][127:0] template_register;

  for (genvar word = 0; word < TEMPLATE_WORDS; word++) begin : template_words
    logic         word_clock;
    logic [127:0] word_data;

    maracas_clock_gate word_gate (
      .clock       (clock),
      .enable      (template_write && template_word == 3'(word)),
      .test_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= template_data;
    end

    assign template_register[word] = word_data;
  end

  logic [TEMPLATE_SAMPLES-1:0][9:0] template_samples;

  assign template_samples = template_register;

  // the controls come one cycle ahead of the predictions, list 0's are used and list 1's, which
  // are the same, are only compared
  logic       lane_valid;
  logic       lane_last;
  logic       lane_first;
  logic [7:0] template_select;
  logic       sum_clock;
  logic       difference_valid;
  logic       total_valid;

  // pipeline clock, running while a group is in flight
  maracas_clock_gate sum_gate (
    .clock       (clock),
    .enable      (group_valid[0] || lane_valid || difference_valid || total_valid),
    .test_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  // template group, 8 g above and W + 8 g on the left
  logic [2:0] width_groups;
  logic [2:0] template_group;

  assign width_groups = block_width[1] ? 3'd4 : (block_width[0] ? 3'd2 : 3'd1);
  assign template_group = group_strip[0] ? width_groups + 3'(group_index[0]) : 3'(group_index[0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= group_valid[0];
      lane_last <= group_last[0];
    end
  end

  always_ff @(posedge sum_clock) begin
    lane_first <= group_first[0];
    for (int group = 0; group < 8; group++) begin
      template_select[group] <= (template_group == 3'(group));
    end
  end

  logic [LANES-1:0][9:0] template_lane;

  always_comb begin
    template_lane = '0;
    for (int group = 0; group < 8; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        template_lane[lane] |= template_samples[LANES * group + lane] & {10{template_select[group]}};
      end
    end
  end

  logic                   difference_last;
  logic                   difference_first;
  logic [LANES-1:0][9:0]  magnitude;
  logic [LANES-1:0]       negative;
  logic [LANES-1:0]       unused_half;

  always_ff @(posedge clock) begin
    if (reset) begin
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference_valid <= lane_valid;
      difference_last <= lane_last;
    end
  end

  always_ff @(posedge sum_clock) begin
    difference_first <= lane_first;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [11:0] difference_full;
    logic [10:0] lane_difference;

    // (P0 + P1 + 1) >> 1 - T is taken as (P0 + P1 + 1 - 2 T) >> 1, one carry-save sum
    assign difference_full = 12'(prediction0[lane]) + 12'(prediction1[lane]) + 12'd1
                           - {1'b0, template_lane[lane], 1'b0};

    always_ff @(posedge sum_clock) begin
      lane_difference <= difference_full[11:1];
    end

    assign unused_half[lane] = difference_full[0];

    // a negative difference is complemented here, and its one is added in the tree
    assign negative[lane] = lane_difference[10];
    assign magnitude[lane] = lane_difference[9:0] ^ {10{lane_difference[10]}};
  end

  // sum of magnitudes
  logic [12:0] total_next;

  always_comb begin
    total_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_next = total_next + 13'(magnitude[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      total_next = total_next + 13'(negative[lane]);
    end
  end

  logic        total_last;
  logic        total_first;
  logic [12:0] total;

  always_ff @(posedge clock) begin
    if (reset) begin
      total_valid <= 1'b0;
      total_last <= 1'b0;
    end else begin
      total_valid <= difference_valid;
      total_last <= difference_last;
    end
  end

  always_ff @(posedge sum_clock) begin
    total_first <= difference_first;
    total <= total_next;
  end

  // accumulate over the groups of one evaluation
  always_ff @(posedge sum_clock) begin
    if (total_valid) begin
      cost <= (total_first ? 16'd0 : cost) + 16'(total);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= total_last;
    end
  end

  // the two lists stay in step
  assert property (@(posedge clock) disable iff (reset !== 1'b0) group_valid[1] == group_valid[0]);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) group_last[1] == group_last[0]);
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !group_valid[0] || (group_first[1] == group_first[0]
                        && group_strip[1] == group_strip[0]
                        && group_index[1] == group_index[0]));

endmodule
