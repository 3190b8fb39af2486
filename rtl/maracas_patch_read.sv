module maracas_patch_read #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,

  input  logic                  issue_valid,
  input  logic                  issue_buffer,
  input  logic [2:0]            issue_candidate,
  input  logic [1:0]            issue_width,
  input  logic [1:0]            issue_height,
  input  logic [2:0]            issue_offset_x,
  input  logic [2:0]            issue_offset_y,
  input  logic [3:0]            issue_phase_x,
  input  logic [3:0]            issue_phase_y,

  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_address,
  input  logic [3:0][127:0]     read_data,

  output logic                  filter_clock,
  output logic                  prediction_clock,
  output logic [LANES:0][9:0]   lane_row0,
  output logic [LANES:0][9:0]   lane_row1,
  output logic [3:0]            lane_phase_along,
  output logic [3:0]            lane_phase_across,

  output logic                  group_valid,
  output logic                  group_first,
  output logic                  group_last,
  output logic                  group_strip,
  output logic [1:0]            group_index
);

  localparam int WORD_SAMPLES = 12;
  localparam int WORD_BITS = 10 * WORD_SAMPLES;
  localparam int WINDOW_SAMPLES = 3 * WORD_SAMPLES;
  localparam int STARTS = WORD_SAMPLES + 7;

  logic lane_clock;

  // evaluation registers
  logic       evaluation_buffer;
  logic [2:0] evaluation_candidate;
  logic [1:0] evaluation_width;
  logic [1:0] evaluation_height;
  logic [2:0] evaluation_offset_x;
  logic [2:0] evaluation_offset_y;
  logic [3:0] evaluation_phase_x;
  logic [3:0] evaluation_phase_y;

  always_ff @(posedge lane_clock) begin
    if (issue_valid) begin
      evaluation_buffer <= issue_buffer;
      evaluation_candidate <= issue_candidate;
      evaluation_width <= issue_width;
      evaluation_height <= issue_height;
      evaluation_offset_x <= issue_offset_x;
      evaluation_offset_y <= issue_offset_y;
      evaluation_phase_x <= issue_phase_x;
      evaluation_phase_y <= issue_phase_y;
    end
  end

  // read sequence
  logic       read_active;
  logic       read_strip;
  logic [1:0] read_word;
  logic       read_long;
  logic [1:0] read_last_word;

  // four words a row for a strip of 32, else two
  assign read_long = read_strip ? evaluation_height[1] : evaluation_width[1];
  assign read_last_word = {read_long, 1'b1};

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active <= 1'b0;
      read_strip <= 1'b0;
      read_word <= 2'd0;
    end else if (issue_valid) begin
      read_active <= 1'b1;
      read_strip <= 1'b0;
      read_word <= 2'd1;
    end else if (read_active) begin
      if (read_word == read_last_word) begin
        read_active <= !read_strip;
        read_strip <= 1'b1;
        read_word <= 2'd0;
      end else begin
        read_word <= read_word + 2'd1;
      end
    end
  end

  // the first word is addressed straight from the issue bundle, so that no cycle is lost
  // between the sequencer and the macros
  logic       current_read;
  logic       current_last;
  logic       current_first;
  logic       current_strip;
  logic [1:0] current_word;
  logic       current_buffer;
  logic [2:0] current_candidate;
  logic [2:0] evaluation_row;
  logic [2:0] current_row;
  logic [1:0] current_even_half;

  assign current_read = issue_valid || read_active;
  assign current_first = !read_active;
  assign current_last = read_active && read_strip && (read_word == read_last_word);
  assign current_strip = read_active && read_strip;
  assign current_word = read_active ? read_word : 2'd0;
  assign current_buffer = read_active ? evaluation_buffer : issue_buffer;
  assign current_candidate = read_active ? evaluation_candidate : issue_candidate;
  assign evaluation_row = read_strip ? evaluation_offset_x : evaluation_offset_y;
  assign current_row = read_active ? evaluation_row : issue_offset_y;
  assign current_even_half = current_row[2:1] + 2'(current_row[0]);

  // bank 0 holds the even row of the pair, bank 1 the odd row
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      read_enable[ram] = current_read && (current_buffer == ram[1]);
      if (ram[0]) begin
        read_address[ram] = {current_candidate, current_strip, current_row[2:1], current_word};
      end else begin
        read_address[ram] = {current_candidate, current_strip, current_even_half, current_word};
      end
    end
  end

  // macro access
  logic       access_active;
  logic       access_last;
  logic       access_first;
  logic       access_strip;
  logic [1:0] access_word;
  logic [3:0] access_row0_select;
  logic [3:0] access_row1_select;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_active <= 1'b0;
      access_last <= 1'b0;
    end else begin
      access_active <= current_read;
      access_last <= current_last;
    end
  end

  always_ff @(posedge lane_clock) begin
    access_first <= current_first;
    access_strip <= current_strip;
    access_word <= current_word;
    for (int ram = 0; ram < 4; ram++) begin
      access_row0_select[ram] <= (ram[1] == current_buffer) && (ram[0] == current_row[0]);
      access_row1_select[ram] <= (ram[1] == current_buffer) && (ram[0] != current_row[0]);
    end
  end

  // bits 127:120 of every stored word are zero
  logic [3:0][WORD_BITS-1:0] read_words;
  logic [3:0][127:WORD_BITS] unused_padding;

  for (genvar ram = 0; ram < 4; ram++) begin : words
    assign read_words[ram] = read_data[ram][WORD_BITS-1:0];
    assign unused_padding[ram] = read_data[ram][127:WORD_BITS];
  end

  // buffer select and bank swap
  logic [WORD_BITS-1:0] access_row0;
  logic [WORD_BITS-1:0] access_row1;

  always_comb begin
    access_row0 = '0;
    access_row1 = '0;
    for (int ram = 0; ram < 4; ram++) begin
      access_row0 |= read_words[ram] & {WORD_BITS{access_row0_select[ram]}};
      access_row1 |= read_words[ram] & {WORD_BITS{access_row1_select[ram]}};
    end
  end

  // three-word window per row, shifted every cycle
  logic [WORD_BITS-1:0] newest_row0;
  logic [WORD_BITS-1:0] newest_row1;
  logic [WORD_BITS-1:0] middle_row0;
  logic [WORD_BITS-1:0] middle_row1;
  logic [WORD_BITS-1:0] oldest_row0;
  logic [WORD_BITS-1:0] oldest_row1;

  always_ff @(posedge lane_clock) begin
    newest_row0 <= access_row0;
    newest_row1 <= access_row1;
    middle_row0 <= newest_row0;
    middle_row1 <= newest_row1;
    oldest_row0 <= middle_row0;
    oldest_row1 <= middle_row1;
  end

  logic [WINDOW_SAMPLES-1:0][9:0] window_row0;
  logic [WINDOW_SAMPLES-1:0][9:0] window_row1;

  assign window_row0 = {newest_row0, middle_row0, oldest_row0};
  assign window_row1 = {newest_row1, middle_row1, oldest_row1};

  // slot controls
  logic       slot_active;
  logic       slot_valid;
  logic       slot_last;
  logic       slot_first;
  logic       slot_strip;
  logic [1:0] slot_group;
  logic [4:0] slot_start;
  logic [3:0] slot_phase_along;
  logic [3:0] slot_phase_across;
  logic [1:0] access_size;
  logic [2:0] access_offset;

  assign access_size = access_strip ? evaluation_height : evaluation_width;
  assign access_offset = access_strip ? evaluation_offset_y : evaluation_offset_x;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_active <= 1'b0;
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      slot_active <= access_active;
      slot_valid <= access_active && (access_word == 2'd0 || access_size != 2'd0);
      slot_last <= access_last;
    end
  end

  // slot k of a strip aligns when word k + 1 is the newest, so its group starts at window
  // sample 12 + offset - 4 k, which is 0 to 18
  always_ff @(posedge lane_clock) begin
    slot_first <= access_first;
    slot_strip <= access_strip;
    slot_group <= access_word;
    slot_start <= 5'd12 + 5'(access_offset) - {1'b0, access_word, 2'b00};
    slot_phase_along <= access_strip ? evaluation_phase_y : evaluation_phase_x;
    slot_phase_across <= access_strip ? evaluation_phase_x : evaluation_phase_y;
  end

  // align controls
  logic              align_active;
  logic              align_valid;
  logic              align_last;
  logic              align_first;
  logic              align_strip;
  logic [1:0]        align_group;
  logic [STARTS-1:0] align_select;
  logic [3:0]        align_phase_along;
  logic [3:0]        align_phase_across;

  always_ff @(posedge clock) begin
    if (reset) begin
      align_active <= 1'b0;
      align_valid <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_active <= slot_active;
      align_valid <= slot_valid;
      align_last <= slot_last;
    end
  end

  always_ff @(posedge lane_clock) begin
    align_first <= slot_first;
    align_strip <= slot_strip;
    align_group <= slot_group;
    align_phase_along <= slot_phase_along;
    align_phase_across <= slot_phase_across;
    for (int start = 0; start < STARTS; start++) begin
      align_select[start] <= (slot_start == 5'(start));
    end
  end

  // alignment, LANES + 1 samples of each row
  logic [LANES:0][9:0] aligned_row0;
  logic [LANES:0][9:0] aligned_row1;

  always_comb begin
    aligned_row0 = '0;
    aligned_row1 = '0;
    for (int start = 0; start < STARTS; start++) begin
      for (int lane = 0; lane <= LANES; lane++) begin
        aligned_row0[lane] |= window_row0[start + lane] & {10{align_select[start]}};
        aligned_row1[lane] |= window_row1[start + lane] & {10{align_select[start]}};
      end
    end
  end

  logic       aligned_valid;
  logic       aligned_last;
  logic       aligned_first;
  logic       aligned_strip;
  logic [1:0] aligned_group;
  logic [3:0] aligned_phase_across;

  always_ff @(posedge clock) begin
    if (reset) begin
      aligned_valid <= 1'b0;
      aligned_last <= 1'b0;
    end else begin
      aligned_valid <= align_valid;
      aligned_last <= align_last;
    end
  end

  always_ff @(posedge lane_clock) begin
    lane_row0 <= aligned_row0;
    lane_row1 <= aligned_row1;
    lane_phase_along <= align_phase_along;
    aligned_phase_across <= align_phase_across;
    aligned_first <= align_first;
    aligned_strip <= align_strip;
    aligned_group <= align_group;
  end

  // the controls leave one cycle ahead of the predictions, so that the template select is
  // registered beside the SAD tree
  always_ff @(posedge clock) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= aligned_valid;
      group_last <= aligned_last;
    end
  end

  always_ff @(posedge lane_clock) begin
    lane_phase_across <= aligned_phase_across;
    group_first <= aligned_first;
    group_strip <= aligned_strip;
    group_index <= aligned_group;
  end

  // lane region clock, running while an evaluation is read or in the lanes
  logic lane_busy;

  assign lane_busy = issue_valid || read_active || access_active || slot_active || align_active
                     || aligned_valid || group_valid;

  maracas_clock_gate lane_gate (
    .clock       (clock),
    .enable      (lane_busy),
    .test_enable (scan_enable),
    .gated_clock (lane_clock)
  );

  // interpolator stage clocks: the first filter loads only the rows of a valid group and the
  // second only its filtered rows, so that idle slots and the cycles around a group toggle neither
  maracas_clock_gate filter_gate (
    .clock       (clock),
    .enable      (aligned_valid),
    .test_enable (scan_enable),
    .gated_clock (filter_clock)
  );

  maracas_clock_gate prediction_gate (
    .clock       (clock),
    .enable      (group_valid),
    .test_enable (scan_enable),
    .gated_clock (prediction_clock)
  );

  // evaluations are issued at least E cycles apart
  assert property (@(posedge clock) disable iff (reset !== 1'b0) !(issue_valid && read_active));

endmodule
