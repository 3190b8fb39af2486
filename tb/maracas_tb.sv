module maracas_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAND_DEPTH = 1024;
  localparam int PATCH_DEPTH = 16384;
  localparam int TEMPLATE_DEPTH = 2048;
  localparam int BLOCK_DEPTH = 256;
  localparam int SEQUENCE_DEPTH = 512;
  localparam int STREAMS = 4;
  localparam int CAND = 0;
  localparam int PAT0 = 1;
  localparam int PAT1 = 2;
  localparam int TPL = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_ERROR = 4'h3;
  localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
  localparam logic [3:0] ADDRESS_CYCLES = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h4D41_0200;

  // beats later than this many ring cycles after a ring reset must be served
  localparam int RING_RESET_SETTLE = 4;
  // cycles after rst_n rises within which every ready must rise
  localparam int CORE_READY_BOUND = 8;
  localparam int LATENCY_BOUND = 20;
  // STATUS bit 3 follows a HOLD write or a block's result within this many ring cycles
  localparam int HELD_BOUND = 8;
  // the held run's core resets: rst_n low this many ring cycles, as releases up to 1.3 needed
  localparam int CORE_RESET_SHOWN = 4;
  // STATUS bit 1 reads 1 from this many ring cycles after rst_n falls, and the renewed snapshot
  // reads from this many after it rises
  localparam int STALE_BOUND = 5;
  localparam int RENEWED_BOUND = 8;
  localparam real RING_PERIOD = 10.0;
  localparam int STATUS_LOG_DEPTH = 1024;
  localparam int BLOCK_CYCLES_BOUND = 256;

  // inputs change at their budgeted delay after the clock edge; the ring's stays clear of
  // its falling edge at 5 ns
  localparam real PATCH_INPUT_DELAY = 0.400;
  localparam real CAND_INPUT_DELAY = 0.380;
  localparam real TEMPLATE_INPUT_DELAY = 0.520;
  localparam real READY_INPUT_DELAY = 0.420;
  localparam real RING_INPUT_DELAY = 4.0;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        done;
    logic [3:0]  hop;
    logic [3:0]  addr;
    logic [31:0] data;
  } ring_beat_t;

  // clocks, resets and ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic         pat0_valid;
  logic         pat0_ready;
  logic         pat0_last;
  logic [7:0]   pat0_tag;
  logic [255:0] pat0_data;
  logic         pat1_valid;
  logic         pat1_ready;
  logic         pat1_last;
  logic [7:0]   pat1_tag;
  logic [255:0] pat1_data;
  logic         cand_valid;
  logic         cand_ready;
  logic         cand_last;
  logic [7:0]   cand_tag;
  logic [1:0]   cand_width;
  logic [1:0]   cand_height;
  logic [17:0]  cand_mv0_x;
  logic [17:0]  cand_mv0_y;
  logic [17:0]  cand_mv1_x;
  logic [17:0]  cand_mv1_y;
  logic         tpl_valid;
  logic         tpl_ready;
  logic         tpl_last;
  logic [7:0]   tpl_tag;
  logic [127:0] tpl_data;
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_tag;
  logic [3:0]   res_count;
  logic [23:0]  res_order;
  logic [127:0] res_cost;
  logic [15:0]  res_refined_cost;
  logic [17:0]  res_mv0_x;
  logic [17:0]  res_mv0_y;
  logic [17:0]  res_mv1_x;
  logic [17:0]  res_mv1_y;
  logic         res_error;
  ring_beat_t   ring_in;
  ring_beat_t   ring_out;
  ring_beat_t   ring_drive;
  logic         ready_drive;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  maracas dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .pat0_valid       (pat0_valid),
    .pat0_ready       (pat0_ready),
    .pat0_last        (pat0_last),
    .pat0_tag         (pat0_tag),
    .pat0_data        (pat0_data),
    .pat1_valid       (pat1_valid),
    .pat1_ready       (pat1_ready),
    .pat1_last        (pat1_last),
    .pat1_tag         (pat1_tag),
    .pat1_data        (pat1_data),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_last        (cand_last),
    .cand_tag         (cand_tag),
    .cand_width       (cand_width),
    .cand_height      (cand_height),
    .cand_mv0_x       (cand_mv0_x),
    .cand_mv0_y       (cand_mv0_y),
    .cand_mv1_x       (cand_mv1_x),
    .cand_mv1_y       (cand_mv1_y),
    .tpl_valid        (tpl_valid),
    .tpl_ready        (tpl_ready),
    .tpl_last         (tpl_last),
    .tpl_tag          (tpl_tag),
    .tpl_data         (tpl_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_tag          (res_tag),
    .res_count        (res_count),
    .res_order        (res_order),
    .res_cost         (res_cost),
    .res_refined_cost (res_refined_cost),
    .res_mv0_x        (res_mv0_x),
    .res_mv0_y        (res_mv0_y),
    .res_mv1_x        (res_mv1_x),
    .res_mv1_y        (res_mv1_y),
    .res_error        (res_error),
    .ring_in_valid    (ring_in.valid),
    .ring_in_write    (ring_in.write),
    .ring_in_done     (ring_in.done),
    .ring_in_hop      (ring_in.hop),
    .ring_in_addr     (ring_in.addr),
    .ring_in_data     (ring_in.data),
    .ring_out_valid   (ring_out.valid),
    .ring_out_write   (ring_out.write),
    .ring_out_done    (ring_out.done),
    .ring_out_hop     (ring_out.hop),
    .ring_out_addr    (ring_out.addr),
    .ring_out_data    (ring_out.data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // case memories, word layouts as written by model/cases.py
  logic [127:0] cand_memory [CAND_DEPTH];
  logic [287:0] pat0_memory [PATCH_DEPTH];
  logic [287:0] pat1_memory [PATCH_DEPTH];
  logic [159:0] tpl_memory [TEMPLATE_DEPTH];
  logic [287:0] result_memory [BLOCK_DEPTH];
  logic [31:0]  head_memory [8];

  int block_count;
  int sequence_length;
  int packet_start [STREAMS][BLOCK_DEPTH];
  int packet_length [STREAMS][BLOCK_DEPTH];

  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  int    watchdog_cycles;
  int    error_count;
  int    mismatch_lines;
  bit    finished;

  longint cycle;

  // source state
  int     source_block [STREAMS];
  int     source_beat [STREAMS];
  int     source_limit [STREAMS];
  int     source_gap [STREAMS];
  int     source_stall_chance [STREAMS];
  int     source_stall [STREAMS];
  int     source_address [STREAMS];
  logic   source_valid [STREAMS];
  int     packets_sent [STREAMS];
  longint packet_done_cycle [STREAMS][SEQUENCE_DEPTH];
  realtime packet_done_time [STREAMS][SEQUENCE_DEPTH];
  bit [31:0] random_state [STREAMS + 2];
  int     rewind_request;
  int     rewind_served;
  int     rewind_block;
  longint release_cycle;
  longint first_ready_cycle [STREAMS];

  // result state
  int     results_received;
  int     blocks_since_core_reset;
  int     ready_mode;
  int     ready_chance;
  longint result_first_valid [SEQUENCE_DEPTH];
  longint result_taken [SEQUENCE_DEPTH];
  realtime result_written_time [SEQUENCE_DEPTH];
  realtime core_edge_time;
  realtime core_edge_previous;
  realtime core_fall_time;
  realtime core_release_time;
  int     back_to_back;
  longint last_transfer_cycle;
  logic   held_valid;
  logic [252:0] held_fields;
  int     core_low_cycles;
  int     core_high_cycles;
  logic [6:0] expected_error;

  // timing tables by width code, height code and count
  int     result_time [3][3][9];
  int     cycles_value [3][3][9];
  int     cycles_offset;

  // ring state
  ring_beat_t ring_history [2];
  bit     ring_history_request [2];
  int     ring_since_low;
  int     ring_request_count;
  int     ring_injected_count;
  int     ring_completed_count;
  ring_beat_t ring_request_beat;
  logic [31:0] ring_result_data;
  bit     ring_result_served;
  bit     ring_user_busy;
  bit     ring_stream_reads;
  bit     ring_random_traffic;
  int     ring_stream_served;
  int     ring_stream_lost;
  int     ring_checked_served;
  int     ring_checked_passed;
  realtime ring_edge_time;
  realtime ring_served_time;
  realtime ring_result_time;
  realtime ring_reset_time;
  realtime ring_release_time;
  bit     ring_reset_window;
  bit     ring_status_reads;

  // every STATUS read served, with the time of the ring edge that served it
  logic [31:0] status_log_value [STATUS_LOG_DEPTH];
  realtime status_log_time [STATUS_LOG_DEPTH];
  int     status_log_count;

  // BLOCKS reads polled around a core reset
  logic [31:0] blocks_log_value [STATUS_LOG_DEPTH];
  realtime blocks_log_time [STATUS_LOG_DEPTH];
  int     blocks_log_count;
  bit     blocks_polling;

  // worst cases of the short-reset run, in ring cycles
  real    worst_quiet;
  real    worst_stale_onset;
  real    worst_last_stale;
  real    worst_renewed;
  real    least_stale_span;
  real    worst_ring_loaded;
  int     resets_measured;
  int     ring_resets_measured;

  // pseudo-random numbers, identical in every simulator
  function automatic int next_random(int index);
    bit [31:0] value;
    value = random_state[index];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    if (value == 0)
      value = 32'h1234_5678;
    random_state[index] = value;
    return int'(value & 32'h7FFF_FFFF);
  endfunction

  function automatic int random_below(int index, int bound);
    return next_random(index) % bound;
  endfunction

  // reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count <= mismatch_lines)
      $display("[%0d] mismatch: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", error_count);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // case loading
  function automatic int word_block(int stream, int index);
    case (stream)
      CAND: return int'(cand_memory[index][111:96]);
      PAT0: return int'(pat0_memory[index][287:272]);
      PAT1: return int'(pat1_memory[index][287:272]);
      default: return int'(tpl_memory[index][159:144]);
    endcase
  endfunction

  task automatic load_cases(input string name);
    string prefix;
    int beats [STREAMS];
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_head.hex"}, head_memory);
    $readmemh({prefix, "_cand.hex"}, cand_memory);
    $readmemh({prefix, "_pat0.hex"}, pat0_memory);
    $readmemh({prefix, "_pat1.hex"}, pat1_memory);
    $readmemh({prefix, "_tpl.hex"}, tpl_memory);
    $readmemh({prefix, "_result.hex"}, result_memory);
    if ($isunknown(head_memory[0]) || head_memory[0] == 0)
      abort({"case files not read: ", prefix});
    block_count = int'(head_memory[0]);
    beats[CAND] = int'(head_memory[1]);
    beats[PAT0] = int'(head_memory[2]);
    beats[PAT1] = int'(head_memory[3]);
    beats[TPL] = int'(head_memory[4]);
    if (block_count > BLOCK_DEPTH || beats[CAND] > CAND_DEPTH || beats[PAT0] > PATCH_DEPTH
        || beats[PAT1] > PATCH_DEPTH || beats[TPL] > TEMPLATE_DEPTH)
      abort("case set larger than the testbench memories");
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < block_count; b++)
        packet_length[s][b] = 0;
      for (int i = 0; i < beats[s]; i++) begin
        int block;
        block = word_block(s, i);
        if (block >= block_count)
          abort("case word names a block outside the set");
        if (packet_length[s][block] == 0)
          packet_start[s][block] = i;
        packet_length[s][block]++;
      end
      for (int b = 0; b < block_count; b++)
        if (packet_length[s][b] == 0)
          abort("case set has an empty packet");
    end
    for (int b = 0; b < block_count; b++)
      if ($isunknown(result_memory[b]) || int'(result_memory[b][287:272]) != b)
        abort("result file does not match the block list");
    $display("cases %s: %0d blocks, %0d candidate, %0d and %0d patch, %0d template beats",
             name, block_count, beats[CAND], beats[PAT0], beats[PAT1], beats[TPL]);
  endtask

  // expected result fields
  function automatic logic [287:0] expected_word(int number);
    return result_memory[number % block_count];
  endfunction

  function automatic int word_width(logic [287:0] word);
    return int'(word[262:261]);
  endfunction

  function automatic int word_height(logic [287:0] word);
    return int'(word[264:263]);
  endfunction

  function automatic int word_count(logic [287:0] word);
    return int'(word[268:265]);
  endfunction

  function automatic int strip_reads(int code);
    return code == 2 ? 4 : 2;
  endfunction

  function automatic int evaluation_cycles(logic [287:0] word);
    return strip_reads(word_width(word)) + strip_reads(word_height(word));
  endfunction

  function automatic string shape_text(logic [287:0] word);
    return $sformatf("%0dx%0d N=%0d", 8 << word_width(word), 8 << word_height(word), word_count(word));
  endfunction

  function automatic int packet_beats(int stream, int number);
    return packet_length[stream][number % block_count];
  endfunction

  function automatic int beat_address(int stream, int number, int beat);
    return packet_start[stream][number % block_count] + beat;
  endfunction

  function automatic logic stream_ready(int stream);
    case (stream)
      CAND: return cand_ready === 1'b1;
      PAT0: return pat0_ready === 1'b1;
      PAT1: return pat1_ready === 1'b1;
      default: return tpl_ready === 1'b1;
    endcase
  endfunction

  // stream sources
  logic [127:0] cand_word;
  logic [287:0] pat0_word;
  logic [287:0] pat1_word;
  logic [159:0] tpl_word;

  assign cand_word = cand_memory[source_address[CAND]];
  assign pat0_word = pat0_memory[source_address[PAT0]];
  assign pat1_word = pat1_memory[source_address[PAT1]];
  assign tpl_word = tpl_memory[source_address[TPL]];

  assign #(CAND_INPUT_DELAY) cand_valid = source_valid[CAND];
  assign #(CAND_INPUT_DELAY) cand_mv0_x = cand_word[17:0];
  assign #(CAND_INPUT_DELAY) cand_mv0_y = cand_word[35:18];
  assign #(CAND_INPUT_DELAY) cand_mv1_x = cand_word[53:36];
  assign #(CAND_INPUT_DELAY) cand_mv1_y = cand_word[71:54];
  assign #(CAND_INPUT_DELAY) cand_width = cand_word[73:72];
  assign #(CAND_INPUT_DELAY) cand_height = cand_word[75:74];
  assign #(CAND_INPUT_DELAY) cand_tag = cand_word[83:76];
  assign #(CAND_INPUT_DELAY) cand_last = cand_word[84];

  assign #(PATCH_INPUT_DELAY) pat0_valid = source_valid[PAT0];
  assign #(PATCH_INPUT_DELAY) pat0_data = pat0_word[255:0];
  assign #(PATCH_INPUT_DELAY) pat0_tag = pat0_word[263:256];
  assign #(PATCH_INPUT_DELAY) pat0_last = pat0_word[264];

  assign #(PATCH_INPUT_DELAY) pat1_valid = source_valid[PAT1];
  assign #(PATCH_INPUT_DELAY) pat1_data = pat1_word[255:0];
  assign #(PATCH_INPUT_DELAY) pat1_tag = pat1_word[263:256];
  assign #(PATCH_INPUT_DELAY) pat1_last = pat1_word[264];

  assign #(TEMPLATE_INPUT_DELAY) tpl_valid = source_valid[TPL];
  assign #(TEMPLATE_INPUT_DELAY) tpl_data = tpl_word[127:0];
  assign #(TEMPLATE_INPUT_DELAY) tpl_tag = tpl_word[135:128];
  assign #(TEMPLATE_INPUT_DELAY) tpl_last = tpl_word[136];

  assign #(READY_INPUT_DELAY) res_ready = ready_drive;
  assign #(RING_INPUT_DELAY) ring_in = ring_drive;

  always @(posedge clk) begin : sources
    for (int s = 0; s < STREAMS; s++) begin
      logic ready_now;
      logic rewind_now;
      logic next_valid;
      ready_now = stream_ready(s);
      rewind_now = rewind_request != rewind_served;

      if (source_valid[s] && ready_now) begin
        if (source_beat[s] + 1 >= packet_beats(s, source_block[s])) begin
          packet_done_cycle[s][source_block[s]] = cycle;
          packet_done_time[s][source_block[s]] = $realtime;
          source_beat[s] = 0;
          source_block[s]++;
          packets_sent[s]++;
        end else begin
          source_beat[s]++;
        end
      end

      if (ready_now && first_ready_cycle[s] < 0 && release_cycle >= 0)
        first_ready_cycle[s] = cycle;

      if (rewind_now) begin
        source_block[s] = rewind_block;
        source_beat[s] = 0;
        packets_sent[s] = rewind_block;
      end

      if (source_stall[s] > 0)
        source_stall[s]--;
      else if (source_stall_chance[s] > 0 && random_below(s, 1000) < source_stall_chance[s])
        source_stall[s] = 1 + random_below(s, 96);

      if (source_valid[s] && !ready_now && !rewind_now)
        next_valid = 1'b1;
      else
        next_valid = source_block[s] < source_limit[s] && source_block[s] < sequence_length
                     && source_stall[s] == 0 && random_below(s, 1000) >= source_gap[s];
      source_valid[s] <= next_valid;
      if (source_block[s] < sequence_length)
        source_address[s] <= beat_address(s, source_block[s], source_beat[s]);
    end
    if (rewind_request != rewind_served)
      rewind_served = rewind_request;
  end

  // result check
  function automatic logic [252:0] result_fields();
    return {res_tag, res_count, res_order, res_cost, res_refined_cost, res_mv0_x, res_mv0_y,
            res_mv1_x, res_mv1_y, res_error};
  endfunction

  task automatic compare_field(input int number, input string name, input logic [127:0] expected,
                               input logic [127:0] seen);
    if (seen !== expected)
      fail($sformatf("block %0d (case %0d, %s) %s expected %h seen %h", number,
                     number % block_count, shape_text(expected_word(number)), name, expected, seen));
  endtask

  task automatic check_result(input int number);
    logic [287:0] word;
    word = expected_word(number);
    compare_field(number, "res_tag", 128'(word[7:0]), 128'(res_tag));
    compare_field(number, "res_count", 128'(word[11:8]), 128'(res_count));
    compare_field(number, "res_error", 128'(word[252]), 128'(res_error));
    if (word[253]) begin
      compare_field(number, "res_order", 128'(word[35:12]), 128'(res_order));
      compare_field(number, "res_cost", word[163:36], res_cost);
      compare_field(number, "res_refined_cost", 128'(word[179:164]), 128'(res_refined_cost));
      compare_field(number, "res_mv0_x", 128'(word[197:180]), 128'(res_mv0_x));
      compare_field(number, "res_mv0_y", 128'(word[215:198]), 128'(res_mv0_y));
      compare_field(number, "res_mv1_x", 128'(word[233:216]), 128'(res_mv1_x));
      compare_field(number, "res_mv1_y", 128'(word[251:234]), 128'(res_mv1_y));
    end
    expected_error |= word[260:254];
  endtask

  always @(posedge clk) begin : result_check
    logic next_ready;
    logic transfer;
    core_edge_previous = core_edge_time;
    core_edge_time = $realtime;
    if (rst_n === 1'b0) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end

    if (release_cycle >= 0 && !finished) begin
      if (core_high_cycles > 0
          && $isunknown({pat0_ready, pat1_ready, cand_ready, tpl_ready, res_valid}))
        fail("a ready output or res_valid is unknown after reset");
      if (core_low_cycles >= 6
          && (pat0_ready !== 1'b0 || pat1_ready !== 1'b0 || cand_ready !== 1'b0
              || tpl_ready !== 1'b0 || res_valid !== 1'b0))
        fail("a ready output or res_valid is not low while the core is in reset");

      transfer = res_valid === 1'b1 && res_ready;
      // the result was written at the previous edge at the latest
      if (res_valid === 1'b1 && results_received < sequence_length
          && result_first_valid[results_received] < 0) begin
        result_first_valid[results_received] = cycle;
        result_written_time[results_received] = core_edge_previous;
      end

      if (held_valid && core_low_cycles == 0 && core_high_cycles > 1
          && (res_valid !== 1'b1 || result_fields() !== held_fields))
        fail($sformatf("block %0d result changed or withdrew before it was taken", results_received));

      if (transfer) begin
        if (results_received >= sequence_length) begin
          fail("a result beyond the blocks sent");
        end else begin
          check_result(results_received);
          result_taken[results_received] = cycle;
          if (last_transfer_cycle == cycle - 1)
            back_to_back++;
          last_transfer_cycle = cycle;
          results_received++;
          blocks_since_core_reset++;
        end
      end
      held_valid = res_valid === 1'b1 && !res_ready;
      held_fields = result_fields();
    end

    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_RANDOM: next_ready = random_below(STREAMS, 1000) < ready_chance;
      READY_TOGGLE: next_ready = !ready_drive;
      default: next_ready = 1'b0;
    endcase
    ready_drive <= next_ready;
  end

  // cycle counters and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(watchdog_cycles) && !finished)
      abort($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
  end

  // register ring master and pass-through check
  function automatic ring_beat_t ring_pass(ring_beat_t beat);
    ring_beat_t result;
    result = beat;
    if (beat.valid && !beat.done) begin
      if (beat.hop == 0)
        result.done = 1'b1;
      else
        result.hop = beat.hop - 1;
    end
    return result;
  endfunction

  function automatic logic ring_served_read(ring_beat_t beat);
    return beat.valid && !beat.done && beat.hop == 0 && !beat.write;
  endfunction

  always @(posedge ring_clk) begin : ring_master
    ring_beat_t observed;
    ring_beat_t expected;
    ring_beat_t next_beat;
    bit lenient;
    bit match;

    ring_served_time = ring_edge_time;
    ring_edge_time = $realtime;
    if (ring_rst_n === 1'b0)
      ring_since_low = 0;
    else if (ring_since_low < 1000)
      ring_since_low++;
    lenient = ring_since_low <= RING_RESET_SETTLE;

    observed = ring_out;
    expected = ring_pass(ring_history[1]);
    if (ring_served_read(ring_history[1]))
      match = {observed.valid, observed.write, observed.done, observed.hop, observed.addr}
              === {expected.valid, expected.write, expected.done, expected.hop, expected.addr};
    else
      match = observed === expected;

    if (release_cycle >= 0 && !finished) begin
      if (!lenient && !match)
        fail($sformatf("ring beat v%b w%b d%b hop %0d addr %h data %h left as v%b w%b d%b hop %0d addr %h data %h",
                       ring_history[1].valid, ring_history[1].write, ring_history[1].done,
                       ring_history[1].hop, ring_history[1].addr, ring_history[1].data, observed.valid,
                       observed.write, observed.done, observed.hop, observed.addr, observed.data));
      if (lenient && !match && observed.valid !== 1'b0)
        fail("ring beat altered during the ring reset");
      if (!lenient && match) begin
        if (ring_history[1].valid && !ring_history[1].done && ring_history[1].hop == 0)
          ring_checked_served++;
        else
          ring_checked_passed++;
      end
      if (match && observed.valid === 1'b1 && ring_served_read(ring_history[1])) begin
        if (ring_history[1].addr == ADDRESS_ID && observed.data !== ID_VALUE)
          fail($sformatf("ID read %h", observed.data));
        if (ring_history[1].addr > ADDRESS_CYCLES && observed.data !== 32'h0)
          fail($sformatf("unused address %h read %h", ring_history[1].addr, observed.data));
        if (ring_history[1].addr == ADDRESS_STATUS)
          status_served(observed.data, ring_served_time);
      end
      if (ring_history[1].valid && !ring_history[1].done && ring_history[1].hop == 0
          && !ring_history_request[1] && ring_stream_reads) begin
        if (match && observed.valid === 1'b1)
          ring_stream_served++;
        else
          ring_stream_lost++;
      end
    end

    if (ring_history_request[1]) begin
      ring_result_data = observed.data;
      ring_result_time = ring_served_time;
      ring_result_served = match && observed.valid === 1'b1 && observed.done === 1'b1;
      ring_completed_count++;
    end

    ring_history[1] = ring_history[0];
    ring_history_request[1] = ring_history_request[0];
    ring_history_request[0] = 0;
    next_beat = '0;
    if (ring_injected_count != ring_request_count) begin
      next_beat = ring_request_beat;
      ring_history_request[0] = 1;
      ring_injected_count++;
    end else if (ring_stream_reads || ring_status_reads) begin
      next_beat.valid = 1'b1;
      next_beat.addr = ring_status_reads ? ADDRESS_STATUS : ADDRESS_ID;
      next_beat.data = next_random(STREAMS + 1);
    end else if (ring_random_traffic) begin
      next_beat.data = next_random(STREAMS + 1);
      next_beat.valid = random_below(STREAMS + 1, 4) != 0;
      next_beat.done = random_below(STREAMS + 1, 3) == 0;
      next_beat.hop = 4'(random_below(STREAMS + 1, 16));
      next_beat.write = random_below(STREAMS + 1, 2) != 0;
      next_beat.addr = 4'(random_below(STREAMS + 1, 16));
      if (next_beat.valid && !next_beat.done && next_beat.hop == 0) begin
        next_beat.write = 1'b0;
        if (next_beat.addr != ADDRESS_ID && next_beat.addr <= ADDRESS_CYCLES)
          next_beat.addr = 4'hF;
      end
    end
    ring_history[0] = next_beat;
    ring_drive <= next_beat;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                             output logic [31:0] value, output bit served);
    int ticket;
    while (ring_user_busy)
      @(posedge ring_clk);
    ring_user_busy = 1;
    ring_request_beat = '0;
    ring_request_beat.valid = 1'b1;
    ring_request_beat.write = write;
    ring_request_beat.addr = address;
    ring_request_beat.data = data;
    ring_request_count++;
    ticket = ring_request_count;
    wait (ring_completed_count == ticket);
    value = ring_result_data;
    served = ring_result_served;
    ring_user_busy = 0;
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [31:0] value);
    bit served;
    ring_access(1'b0, address, 32'h0, value, served);
    if (!served)
      fail($sformatf("ring read of %h not served", address));
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit served;
    ring_access(1'b1, address, data, value, served);
    if (!served)
      fail($sformatf("ring write of %h not served", address));
  endtask

  task automatic ring_expect(input logic [3:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  // read BLOCKS until it shows every result delivered, so the snapshot is fresh
  task automatic wait_snapshot(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 16; poll++) begin
      ring_read(ADDRESS_BLOCKS, value);
      if (value === 32'(blocks_since_core_reset))
        return;
      ring_cycles(2);
    end
    fail($sformatf("%s: BLOCKS read %h, expected %0d", what, value, blocks_since_core_reset));
  endtask

  // STATUS bit 3 (HELD) never reads 1 with the core in reset, the snapshot stale or a block in flight
  task automatic status_served(input logic [31:0] value, input realtime served);
    if (value[3] !== 1'b0 && value[0] !== 1'b0)
      fail($sformatf("STATUS read %h: HELD with the core in reset", value));
    else if (value[3] !== 1'b0 && value[1] !== 1'b0)
      fail($sformatf("STATUS read %h: HELD with the snapshot stale", value));
    else if (value[3] !== 1'b0 && value[2] !== 1'b0)
      fail($sformatf("STATUS read %h: HELD with a block in flight", value));
    status_log_value[status_log_count % STATUS_LOG_DEPTH] = value;
    status_log_time[status_log_count % STATUS_LOG_DEPTH] = served;
    status_log_count++;
  endtask

  function automatic bit status_seen(input int first, input logic [31:0] mask, input logic [31:0] expected);
    for (int i = first; i < status_log_count; i++)
      if ((status_log_value[i % STATUS_LOG_DEPTH] & mask) === (expected & mask))
        return 1;
    return 0;
  endfunction

  // bit 3 in the STATUS reads logged since first: the old value in every read served up to
  // old_end, the new one in every read served bound ring cycles after reference or later, and
  // no return to the old value in between
  task automatic check_held(input int first, input logic old_value, input realtime old_end,
                            input logic new_value, input realtime reference, input int bound,
                            input string what);
    realtime settled;
    realtime changed;
    int broken;
    int checked;
    logic [31:0] example;
    realtime example_time;
    settled = reference + bound * RING_PERIOD - 0.001;
    changed = -1.0;
    broken = 0;
    checked = 0;
    example = '0;
    example_time = 0.0;
    if (status_log_count - first > STATUS_LOG_DEPTH)
      abort({what, ": more STATUS reads than the log holds"});
    for (int i = first; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      bit wrong;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (served <= old_end + 0.001)
        wrong = value[3] !== old_value;
      else
        wrong = (served >= settled || changed >= 0.0) && value[3] !== new_value;
      if (served > old_end + 0.001 && changed < 0.0 && value[3] === new_value)
        changed = served;
      if (served >= settled)
        checked++;
      if (wrong) begin
        if (broken == 0) begin
          example = value;
          example_time = served;
        end
        broken++;
      end
    end
    if (checked == 0)
      fail($sformatf("%s: no STATUS read came %0d ring cycles after the reference", what, bound));
    if (broken > 0)
      fail($sformatf("%s: bit 3 wrong in %0d STATUS reads, the first %h at %0.1f ring cycles after the reference, where it should read %b",
                     what, broken, example, (example_time - reference) / RING_PERIOD,
                     example_time <= old_end + 0.001 ? old_value : new_value));
    else if (checked > 0)
      $display("%s: bit 3 read %b from %0.1f ring cycles after the reference on (bound %0d), %0d reads checked",
               what, new_value, (changed - reference) / RING_PERIOD, bound, status_log_count - first);
  endtask

  // bit 3 over a core reset with HOLD set and the core idle: 0 from the first read of bit 0 as 1
  // while bit 1 reads 1, then 1 from the first fresh snapshot on
  task automatic check_held_core_reset(input int first, input string what);
    int phase;
    int broken;
    logic [31:0] example;
    phase = 0;
    broken = 0;
    example = '0;
    for (int i = first; i < status_log_count; i++) begin
      logic [31:0] value;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      if (phase == 0 && value[0] === 1'b1)
        phase = 1;
      if (phase == 1 && value[1] === 1'b0)
        phase = 2;
      if ((phase == 1 && value[3] !== 1'b0) || (phase == 2 && value[3] !== 1'b1)) begin
        if (broken == 0)
          example = value;
        broken++;
      end
    end
    if (phase == 0)
      fail({what, ": no STATUS read showed the core in reset"});
    else if (phase == 1)
      fail({what, ": no STATUS read showed a snapshot taken after the core reset"});
    if (broken > 0)
      fail($sformatf("%s: bit 3 wrong in %0d STATUS reads, the first %h", what, broken, example));
    else if (phase == 2)
      $display("%s: bit 3 read 0 in the reset and 1 again from the first fresh snapshot, %0d reads checked",
               what, status_log_count - first);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
                             input string what);
    int first;
    first = status_log_count;
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
      if (status_seen(first, mask, expected))
        return;
      @(posedge ring_clk);
    end
    abort($sformatf("%s: no STATUS read matched %h under mask %h", what, expected, mask));
  endtask

  // serving edge of the first STATUS read since first that shows bit 3; the ring loaded that
  // snapshot one ring cycle earlier
  task automatic held_anchor(input int first, input string what, output realtime anchor);
    for (int wait_cycles = 0; wait_cycles < 2 * HELD_BOUND; wait_cycles++) begin
      for (int i = first; i < status_log_count; i++)
        if (status_log_value[i % STATUS_LOG_DEPTH][3] === 1'b1) begin
          anchor = status_log_time[i % STATUS_LOG_DEPTH];
          return;
        end
      @(posedge ring_clk);
    end
    fail({what, ": bit 3 did not read 1 after HOLD was set"});
    anchor = ring_edge_time;
  endtask

  // bits 17:16 in the reads since first that show bit 3, logged and not checked, because HELD
  // says nothing of results that wait behind a low res_ready
  task automatic log_held_results(input int first, input string what);
    int queued [4];
    int held;
    held = 0;
    for (int q = 0; q < 4; q++)
      queued[q] = 0;
    for (int i = first; i < status_log_count; i++) begin
      logic [31:0] value;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      if (value[3] === 1'b1 && !$isunknown(value[17:16])) begin
        held++;
        queued[int'(value[17:16])]++;
      end
    end
    $display("%s: bit 3 read 1 in %0d reads, with bits 17:16 at 0, 1, 2 and 3 in %0d, %0d, %0d and %0d",
             what, held, queued[0], queued[1], queued[2], queued[3]);
  endtask

  task automatic poll_blocks();
    logic [31:0] value;
    bit served;
    while (blocks_polling) begin
      // a ring reset drops the reads that it meets
      ring_access(1'b0, ADDRESS_BLOCKS, 32'h0, value, served);
      if (!served && !ring_reset_window)
        fail($sformatf("ring read of %h not served", ADDRESS_BLOCKS));
      if (served) begin
        blocks_log_value[blocks_log_count % STATUS_LOG_DEPTH] = value;
        blocks_log_time[blocks_log_count % STATUS_LOG_DEPTH] = ring_result_time;
        blocks_log_count++;
      end
      // every other poll waits a cycle more, so the reads do not keep one phase of the
      // three-cycle handshake
      if (blocks_log_count % 2 == 0)
        @(posedge ring_clk);
    end
  endtask

  // a core reset in STATUS and BLOCKS: bit 0 or bit 1 shows it, bit 1 stays set as long as BLOCKS
  // can read the count from before it, and bit 3 reads 1 again from the first fresh snapshot on
  task automatic check_reset_shown(input int status_first, input int blocks_first, input int earlier_count,
                                   input string what);
    realtime settled;
    realtime shown;
    realtime fresh;
    realtime renewed;
    realtime stale;
    realtime returned;
    int wrong_held;
    int late;
    int checked;
    logic [31:0] example;
    settled = core_release_time + RENEWED_BOUND * RING_PERIOD;
    shown = -1.0;
    fresh = -1.0;
    renewed = -1.0;
    stale = -1.0;
    returned = -1.0;
    wrong_held = 0;
    late = 0;
    checked = 0;
    example = '0;
    if (status_log_count - status_first > STATUS_LOG_DEPTH || blocks_log_count - blocks_first > STATUS_LOG_DEPTH)
      abort({what, ": more reads than the logs hold"});

    for (int i = status_first; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (shown < 0.0 && value[1:0] !== 2'b00)
        shown = served;
      else if (shown >= 0.0 && fresh < 0.0 && value[1:0] === 2'b00)
        fresh = served;
      if (fresh >= 0.0 && value[1:0] !== 2'b00) begin
        if (returned < 0.0)
          returned = served;
      end else if (fresh >= 0.0 && value[3] !== 1'b1) begin
        if (wrong_held == 0)
          example = value;
        wrong_held++;
      end
      if (served >= settled) begin
        checked++;
        if (value[1:0] !== 2'b00 || value[3] !== 1'b1)
          late++;
      end
    end

    for (int i = blocks_first; i < blocks_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = blocks_log_value[i % STATUS_LOG_DEPTH];
      served = blocks_log_time[i % STATUS_LOG_DEPTH];
      if (value === 32'h0) begin
        if (renewed < 0.0)
          renewed = served;
      end else if (value === 32'(earlier_count)) begin
        stale = served;
      end else begin
        fail($sformatf("%s: BLOCKS read %h at %0.1f ring cycles after rst_n fell, expected %0d or 0", what,
                       value, (served - core_fall_time) / RING_PERIOD, earlier_count));
      end
      if (served >= settled && value !== 32'h0)
        late++;
    end

    if (shown < 0.0)
      fail($sformatf("%s: no STATUS read showed the core reset in bit 0 or bit 1, %0d reads", what,
                     status_log_count - status_first));
    else if (renewed >= 0.0 && renewed < shown)
      fail($sformatf("%s: BLOCKS read 0 at %0.1f ring cycles after rst_n fell, before STATUS showed the reset at %0.1f",
                     what, (renewed - core_fall_time) / RING_PERIOD, (shown - core_fall_time) / RING_PERIOD));
    else if (fresh < 0.0)
      fail({what, ": no STATUS read showed a snapshot taken after the core reset"});
    if (fresh >= 0.0 && stale > fresh)
      fail($sformatf("%s: STATUS read bits 1:0 as 00 at %0.1f ring cycles after rst_n fell, and BLOCKS read %0d from before the reset at %0.1f",
                     what, (fresh - core_fall_time) / RING_PERIOD, earlier_count, (stale - core_fall_time) / RING_PERIOD));
    if (returned >= 0.0)
      fail($sformatf("%s: bit 1 read 1 again at %0.1f ring cycles after rst_n fell, after bits 1:0 read 00 at %0.1f",
                     what, (returned - core_fall_time) / RING_PERIOD, (fresh - core_fall_time) / RING_PERIOD));
    if (wrong_held > 0)
      fail($sformatf("%s: bit 3 not 1 in %0d STATUS reads after the fresh snapshot, the first %h", what,
                     wrong_held, example));
    if (renewed < 0.0)
      fail({what, ": BLOCKS never read 0 after the core reset"});
    else if (stale > renewed)
      fail($sformatf("%s: BLOCKS read %0d from before the reset at %0.1f ring cycles after rst_n fell, after reading 0 at %0.1f",
                     what, earlier_count, (stale - core_fall_time) / RING_PERIOD, (renewed - core_fall_time) / RING_PERIOD));
    if (checked == 0)
      fail($sformatf("%s: no STATUS read came %0d ring cycles after the core reset", what, RENEWED_BOUND));
    else if (late > 0)
      fail($sformatf("%s: %0d reads from %0d ring cycles after the core reset on were not those of a fresh snapshot with HOLD set", what,
                     late, RENEWED_BOUND));
    if (shown >= 0.0 && fresh >= 0.0)
      $display("%s: bits 1:0 read nonzero from %0.1f and 00 again from %0.1f, BLOCKS 0 from %0.1f ring cycles after rst_n fell (released at %0.1f), %0d STATUS and %0d BLOCKS reads",
               what, (shown - core_fall_time) / RING_PERIOD, (fresh - core_fall_time) / RING_PERIOD,
               (renewed - core_fall_time) / RING_PERIOD, (core_release_time - core_fall_time) / RING_PERIOD,
               status_log_count - status_first, blocks_log_count - blocks_first);
  endtask

  // The rules of base-layer revision 2 for one core reset, or two that are reported as one:
  // STATUS bit 1 in every read from STALE_BOUND ring cycles after fall until the renewed snapshot,
  // the count from before the reset in BLOCKS until then, bit 1 and that count in no read after the
  // first renewed one, and only renewed values from RENEWED_BOUND ring cycles after rise or from
  // settled_from, whichever is later. Reads served in a ring reset's first ring cycles, from
  // blind_start to blind_end, may hold any value and are skipped; with a ring reset, BLOCKS reads 0
  // before the renewed snapshot too, so only STATUS marks that snapshot.
  task automatic check_reset_bounds(input int status_first, input int blocks_first, input int earlier_count,
                                    input realtime fall, input realtime rise, input realtime settled_from,
                                    input realtime blind_start, input realtime blind_end,
                                    input logic renewed_held, input string what);
    realtime onset;
    realtime settled;
    realtime first_stale;
    realtime last_stale;
    realtime renewed;
    realtime quiet;
    realtime gap;
    logic [31:0] gap_value;
    logic [31:0] last_stale_value;
    logic [31:0] late_value;
    bit ring_too;
    int late;
    int checked;
    real onset_cycles;
    real renewed_cycles;
    real span_cycles;
    ring_too = blind_end > blind_start;
    onset = fall + STALE_BOUND * RING_PERIOD;
    settled = rise + RENEWED_BOUND * RING_PERIOD;
    if (settled_from > settled)
      settled = settled_from;
    first_stale = -1.0;
    last_stale = -1.0;
    renewed = -1.0;
    quiet = fall;
    gap = -1.0;
    gap_value = '0;
    last_stale_value = '0;
    late_value = '0;
    late = 0;
    checked = 0;
    if (status_log_count - status_first > STATUS_LOG_DEPTH || blocks_log_count - blocks_first > STATUS_LOG_DEPTH)
      abort({what, ": more reads than the logs hold"});

    // renewed snapshot: the first read after bit 1 showed the reset with bits 1:0 at 00, or BLOCKS at 0
    for (int i = status_first; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (served < fall || (served > blind_start && served <= blind_end))
        continue;
      if (first_stale < 0.0 && value[1] === 1'b1)
        first_stale = served;
      else if (first_stale >= 0.0 && renewed < 0.0 && value[1:0] === 2'b00 && (!ring_too || served >= onset))
        renewed = served;
      if (first_stale < 0.0 && value[1] === 1'b0)
        quiet = served;
    end
    if (!ring_too)
      for (int i = blocks_first; i < blocks_log_count; i++)
        if (blocks_log_time[i % STATUS_LOG_DEPTH] >= fall && blocks_log_value[i % STATUS_LOG_DEPTH] === 32'h0
            && (renewed < 0.0 || blocks_log_time[i % STATUS_LOG_DEPTH] < renewed)) begin
          renewed = blocks_log_time[i % STATUS_LOG_DEPTH];
          break;
        end

    for (int i = status_first; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (served < fall || (served > blind_start && served <= blind_end))
        continue;
      if (served >= onset && (renewed < 0.0 || served < renewed) && value[1] !== 1'b1 && gap < 0.0) begin
        gap = served;
        gap_value = value;
      end
      if (value[1] !== 1'b0 && served > last_stale) begin
        last_stale = served;
        last_stale_value = value;
      end
      if (renewed >= 0.0 && served >= renewed && value[1:0] === 2'b00 && value[3] !== renewed_held) begin
        if (late == 0)
          late_value = value;
        late++;
      end
      if (served >= settled) begin
        checked++;
        if (value[1:0] !== 2'b00 || value[3] !== renewed_held) begin
          if (late == 0)
            late_value = value;
          late++;
        end
      end
    end
    for (int i = blocks_first; i < blocks_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = blocks_log_value[i % STATUS_LOG_DEPTH];
      served = blocks_log_time[i % STATUS_LOG_DEPTH];
      if (served < fall || (served > blind_start && served <= blind_end))
        continue;
      if (value !== 32'h0 && first_stale >= 0.0 && served > first_stale && served > last_stale) begin
        last_stale = served;
        last_stale_value = value;
      end
      if (served >= settled) begin
        checked++;
        if (value !== 32'h0) begin
          if (late == 0)
            late_value = value;
          late++;
        end
      end
    end

    if (first_stale < 0.0) begin
      fail($sformatf("%s: bit 1 read 1 in no STATUS read after rst_n fell", what));
      return;
    end
    if (renewed < 0.0) begin
      fail($sformatf("%s: no read showed the renewed snapshot", what));
      return;
    end
    if (gap >= 0.0)
      fail($sformatf("%s: STATUS read %h at %0.1f ring cycles after rst_n fell, before the renewed snapshot: bit 1 not set %0d ring cycles after the fall",
                     what, gap_value, (gap - fall) / RING_PERIOD, STALE_BOUND));
    if (last_stale > renewed)
      fail($sformatf("%s: read %h at %0.1f ring cycles after rst_n fell shows the reset or the count from before it, after the renewed snapshot read at %0.1f",
                     what, last_stale_value, (last_stale - fall) / RING_PERIOD, (renewed - fall) / RING_PERIOD));
    if (checked == 0)
      fail($sformatf("%s: no read came %0d ring cycles after rst_n rose", what, RENEWED_BOUND));
    else if (late > 0)
      fail($sformatf("%s: %0d reads after the renewed snapshot, or %0d ring cycles after rst_n rose, read other values, the first %h",
                     what, late, RENEWED_BOUND, late_value));

    onset_cycles = (first_stale - fall) / RING_PERIOD;
    renewed_cycles = (renewed - rise) / RING_PERIOD;
    span_cycles = (renewed - first_stale) / RING_PERIOD;
    if (!ring_too) begin
      if ((quiet - fall) / RING_PERIOD > worst_quiet)
        worst_quiet = (quiet - fall) / RING_PERIOD;
      if (onset_cycles > worst_stale_onset)
        worst_stale_onset = onset_cycles;
      if ((last_stale - rise) / RING_PERIOD > worst_last_stale)
        worst_last_stale = (last_stale - rise) / RING_PERIOD;
      if (renewed_cycles > worst_renewed)
        worst_renewed = renewed_cycles;
      if (span_cycles < least_stale_span)
        least_stale_span = span_cycles;
      resets_measured++;
    end
    $display("%s: bit 1 read 0 until %0.1f and 1 from %0.1f ring cycles after rst_n fell (bound %0d); the reset last read at %0.1f and the renewed snapshot first at %0.1f ring cycles after rst_n rose (bound %0d)",
             what, (quiet - fall) / RING_PERIOD, onset_cycles, STALE_BOUND, (last_stale - rise) / RING_PERIOD,
             renewed_cycles, RENEWED_BOUND);
  endtask

  // After a ring reset alone, read from RING_RESET_SETTLE ring cycles after ring_rst_n falls: bit 1
  // and nothing but bit 0 beside it until the first snapshot, BLOCKS 0, then bits 1:0 at 00 for good,
  // bit 3 at 0 and BLOCKS at the core's count, between lowest and highest. The first snapshot must
  // read from RING_RESET_SETTLE + HELD_BOUND ring cycles after ring_rst_n rises.
  task automatic check_ring_reset_rules(input int status_first, input int blocks_first, input int lowest,
                                        input int highest, input string what);
    realtime blind_end;
    realtime settled;
    realtime last_stale;
    realtime loaded;
    int wrong;
    int late;
    int checked;
    logic [31:0] example;
    realtime example_time;
    real loaded_cycles;
    blind_end = ring_reset_time + RING_RESET_SETTLE * RING_PERIOD;
    settled = ring_release_time + (RING_RESET_SETTLE + HELD_BOUND) * RING_PERIOD;
    last_stale = -1.0;
    loaded = -1.0;
    wrong = 0;
    late = 0;
    checked = 0;
    example = '0;
    example_time = 0.0;
    if (status_log_count - status_first > STATUS_LOG_DEPTH || blocks_log_count - blocks_first > STATUS_LOG_DEPTH)
      abort({what, ": more reads than the logs hold"});

    for (int i = status_first; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (served <= blind_end)
        continue;
      if (loaded < 0.0 && value[1] === 1'b0)
        loaded = served;
      if (value[1] !== 1'b0)
        last_stale = served;
      if ((loaded < 0.0 && (value & 32'h0003_1F0C) !== 32'h0) || (loaded >= 0.0 && (value & 32'hB) !== 32'h0)) begin
        if (wrong == 0) begin
          example = value;
          example_time = served;
        end
        wrong++;
      end
      if (served >= settled) begin
        checked++;
        if (value[1:0] !== 2'b00)
          late++;
      end
    end
    for (int i = blocks_first; i < blocks_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = blocks_log_value[i % STATUS_LOG_DEPTH];
      served = blocks_log_time[i % STATUS_LOG_DEPTH];
      if (served <= blind_end)
        continue;
      if ((served < last_stale && value !== 32'h0)
          || (loaded >= 0.0 && served > loaded && (value < 32'(lowest) || value > 32'(highest)))
          || (served >= last_stale && (loaded < 0.0 || served <= loaded) && value !== 32'h0
              && (value < 32'(lowest) || value > 32'(highest)))) begin
        if (wrong == 0) begin
          example = value;
          example_time = served;
        end
        wrong++;
      end
      if (served >= settled) begin
        checked++;
        if (value < 32'(lowest) || value > 32'(highest))
          late++;
      end
    end

    if (loaded < 0.0) begin
      fail($sformatf("%s: no STATUS read showed a snapshot after the ring reset", what));
      return;
    end
    if (last_stale > loaded)
      fail($sformatf("%s: bit 1 read 1 again at %0.1f ring cycles after ring_rst_n rose, after the first snapshot at %0.1f",
                     what, (last_stale - ring_release_time) / RING_PERIOD, (loaded - ring_release_time) / RING_PERIOD));
    if (wrong > 0)
      fail($sformatf("%s: %0d reads after the ring reset read other values than the reset's or the first snapshot's, the first %h at %0.1f ring cycles after ring_rst_n rose",
                     what, wrong, example, (example_time - ring_release_time) / RING_PERIOD));
    if (checked == 0)
      fail($sformatf("%s: no read came %0d ring cycles after ring_rst_n rose", what, RING_RESET_SETTLE + HELD_BOUND));
    else if (late > 0)
      fail($sformatf("%s: %0d reads from %0d ring cycles after ring_rst_n rose did not show a snapshot", what, late,
                     RING_RESET_SETTLE + HELD_BOUND));
    loaded_cycles = (loaded - ring_release_time) / RING_PERIOD;
    if (loaded_cycles > worst_ring_loaded)
      worst_ring_loaded = loaded_cycles;
    ring_resets_measured++;
    $display("%s: first snapshot read at %0.1f ring cycles after ring_rst_n rose (bound %0d), bit 1 last read at %0.1f",
             what, loaded_cycles, RING_RESET_SETTLE + HELD_BOUND,
             last_stale < 0.0 ? -1.0 : (last_stale - ring_release_time) / RING_PERIOD);
  endtask

  // source control
  task automatic set_limit(input int stream, input int limit);
    source_limit[stream] = limit;
  endtask

  task automatic set_limits(input int limit);
    for (int s = 0; s < STREAMS; s++)
      source_limit[s] = limit;
  endtask

  task automatic set_gaps(input int gap, input int stall_chance);
    for (int s = 0; s < STREAMS; s++) begin
      source_gap[s] = gap;
      source_stall_chance[s] = stall_chance;
      source_stall[s] = 0;
    end
  endtask

  task automatic wait_packets(input int stream, input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (packets_sent[stream] < count) begin
      if (cycle - start > limit)
        abort($sformatf("%s: stream %0d sent %0d packets, waiting for %0d", what, stream,
                        packets_sent[stream], count));
      @(posedge clk);
    end
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (results_received < count) begin
      if (cycle - start > limit)
        abort($sformatf("%s: %0d results, waiting for %0d", what, results_received, count));
      @(posedge clk);
    end
  endtask

  // fixed result time per W, H and N, and CYCLES against the search-time formula
  task automatic check_times(input int number, input bit read_cycles);
    logic [287:0] word;
    int w;
    int h;
    int n;
    int elapsed;
    logic [31:0] value;
    word = expected_word(number);
    w = word_width(word);
    h = word_height(word);
    n = word_count(word);
    elapsed = int'(result_first_valid[number] - packet_done_cycle[CAND][number]);
    if (result_time[w][h][n] < 0)
      result_time[w][h][n] = elapsed;
    else if (result_time[w][h][n] != elapsed)
      fail($sformatf("block %0d (%s): result %0d cycles after its last candidate, earlier blocks %0d",
                     number, shape_text(word), elapsed, result_time[w][h][n]));
    if (read_cycles) begin
      int offset;
      wait_snapshot($sformatf("block %0d", number));
      ring_read(ADDRESS_CYCLES, value);
      offset = int'(value) - (n + 12) * evaluation_cycles(word);
      if (cycles_value[w][h][n] < 0)
        cycles_value[w][h][n] = int'(value);
      else if (cycles_value[w][h][n] != int'(value))
        fail($sformatf("block %0d (%s): CYCLES %0d, earlier blocks %0d", number, shape_text(word),
                       value, cycles_value[w][h][n]));
      if (cycles_offset == -1000000)
        cycles_offset = offset;
      else if (offset != cycles_offset)
        fail($sformatf("block %0d (%s): CYCLES %0d is %0d off (N + 12) E, other shapes %0d", number,
                       shape_text(word), value, offset, cycles_offset));
    end
  endtask

  // one block alone: patches and template first, candidates last, result time measured
  task automatic timed_block(input int number, input bit read_cycles);
    set_limit(PAT0, number + 1);
    set_limit(PAT1, number + 1);
    set_limit(TPL, number + 1);
    wait_packets(PAT0, number + 1, 4000, "patch 0");
    wait_packets(PAT1, number + 1, 4000, "patch 1");
    wait_packets(TPL, number + 1, 4000, "template");
    wait_results(number, 4000, "previous block");
    core_cycles(24);
    set_limit(CAND, number + 1);
    wait_results(number + 1, 4000, $sformatf("block %0d", number));
    check_times(number, read_cycles);
  endtask

  task automatic print_times();
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        for (int n = 1; n < 9; n++)
          if (result_time[w][h][n] >= 0) begin
            int e;
            e = strip_reads(w) + strip_reads(h);
            $display("time %0dx%0d N=%0d: E %0d, result %0d cycles after the last candidate, CYCLES %0d, (N + 8) E + 4 (E + 9) + 4 = %0d",
                     8 << w, 8 << h, n, e, result_time[w][h][n], cycles_value[w][h][n],
                     (n + 8) * e + 4 * (e + 9) + 4);
          end
  endtask

  // latency from CYCLES at 32x32 with eight candidates: Tsearch = (N + 8) E + 4 L + 4
  task automatic report_latency(input int cycles_register);
    int excess;
    excess = cycles_register - (8 + 8) * 8 - 4;
    $display("latency: CYCLES %0d at 32x32 with 8 candidates, L = (CYCLES - (N + 8) E - 4) / 4 = %0d / 4",
             cycles_register, excess);
    $display("latency: an upper bound for candidates and refinement neighbours alike, since CYCLES also counts any cycles between the final centre and the result");
    $display("FIGURE latency_cycles %0d", (excess + 3) / 4);
    if ((excess + 3) / 4 > LATENCY_BOUND)
      fail($sformatf("candidate latency %0d above %0d", (excess + 3) / 4, LATENCY_BOUND));
  endtask

  // core reset, with every stream offering a beat in each cycle around it
  task automatic core_reset(input int length, input bit read_ring);
    int gap_saved [STREAMS];
    int stall_saved [STREAMS];
    logic [31:0] value;
    for (int s = 0; s < STREAMS; s++) begin
      gap_saved[s] = source_gap[s];
      stall_saved[s] = source_stall_chance[s];
    end
    set_gaps(0, 0);
    core_cycles(12);
    #0.31 rst_n = 1'b0;
    core_cycles(6);
    if (read_ring) begin
      logic [31:0] errors;
      ring_cycles(4);
      ring_expect(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS during core reset");
      ring_read(ADDRESS_ERROR, errors);
      if ((errors[6:0] & expected_error) !== expected_error)
        fail($sformatf("ERROR during core reset read %h, the causes raised before were %h", errors,
                       expected_error));
      // the last snapshot may miss results delivered just before the reset
      ring_read(ADDRESS_BLOCKS, value);
      if ($isunknown(value) || value > 32'(blocks_since_core_reset) || value + 2 < 32'(blocks_since_core_reset))
        fail($sformatf("BLOCKS during core reset read %0d, %0d results were delivered", value,
                       blocks_since_core_reset));
    end
    while (core_low_cycles < length)
      @(posedge clk);
    rewind_block = results_received;
    rewind_request++;
    blocks_since_core_reset = 0;
    held_valid = 0;
    @(posedge clk);
    for (int s = 0; s < STREAMS; s++)
      first_ready_cycle[s] = -1;
    release_cycle = cycle;
    #0.23 rst_n = 1'b1;
    core_cycles(CORE_READY_BOUND + 4);
    for (int s = 0; s < STREAMS; s++)
      if (first_ready_cycle[s] < 0 || first_ready_cycle[s] - release_cycle > CORE_READY_BOUND + 1)
        fail($sformatf("stream %0d ready did not rise within %0d cycles of the core reset release", s,
                       CORE_READY_BOUND));
    for (int s = 0; s < STREAMS; s++) begin
      source_gap[s] = gap_saved[s];
      source_stall_chance[s] = stall_saved[s];
    end
  endtask

  // rst_n low for exactly length clk edges, with every source idle
  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    #0.31 rst_n = 1'b0;
    core_fall_time = $realtime;
    core_cycles(length);
    rewind_block = results_received;
    rewind_request++;
    blocks_since_core_reset = 0;
    held_valid = 0;
    #0.31 rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // after a core reset: STATUS live and fresh again, BLOCKS back at zero
  task automatic check_after_core_reset();
    logic [31:0] value;
    int saved_mode;
    saved_mode = ready_mode;
    ready_mode = READY_LOW;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if (value[1:0] === 2'b00)
        break;
      ring_cycles(2);
    end
    if (value[1:0] !== 2'b00)
      fail($sformatf("STATUS after the core reset still reads %h", value));
    ring_expect(ADDRESS_BLOCKS, 32'hFFFF_FFFF, 32'(blocks_since_core_reset), "BLOCKS after core reset");
    ready_mode = saved_mode;
  endtask

  task automatic ring_reset(input int length);
    ring_stream_served = 0;
    ring_stream_lost = 0;
    ring_stream_reads = 1;
    ring_cycles(5);
    #1.7 ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
    ring_cycles(length);
    #2.9 ring_rst_n = 1'b1;
    ring_cycles(RING_RESET_SETTLE + 8);
    ring_stream_reads = 0;
    ring_cycles(3);
    $display("ring reset: %0d reads served, %0d lost around the reset", ring_stream_served,
             ring_stream_lost);
    if (ring_stream_lost > length + RING_RESET_SETTLE + 3)
      fail($sformatf("%0d ring reads lost around a ring reset of %0d cycles", ring_stream_lost, length));
  endtask

  task automatic idle_checks(input string what);
    wait_snapshot(what);
    ring_expect(ADDRESS_STATUS, 32'h0003_1F0F, 32'h0, {what, ": STATUS when idle"});
    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), {what, ": ERROR"});
  endtask

  // power-up: both resets from time zero, ERROR must read zero
  task automatic power_up();
    // the design's assertions wait until both resets have reached every flop, because a
    // random start state can hold a synchronized reset low before the first edge
    $assertoff;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(40);
    ring_cycles(4);
    $asserton;
    release_cycle = cycle;
    #0.7 ring_rst_n = 1'b1;
    ring_cycles(RING_RESET_SETTLE);
    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-up, core still in reset");
    ring_expect(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS with the core in reset");
    #0.13 rst_n = 1'b1;
    core_cycles(40);
    ring_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-up");
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after power-up");
    check_after_core_reset();
  endtask

  task automatic run_directed();
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(0);
    for (int q = 0; q < sequence_length; q++)
      timed_block(q, 1'b1);
    print_times();
    idle_checks("directed");
  endtask

  task automatic run_random();
    if (seed == 1) begin
      set_gaps(300, 4);
      ready_mode = READY_RANDOM;
      ready_chance = 700;
    end else begin
      set_gaps(600, 20);
      source_gap[PAT0] = 100;
      ready_mode = READY_RANDOM;
      ready_chance = 300;
      ring_random_traffic = 1;
    end
    set_limits(sequence_length);
    wait_results(sequence_length, 400 * sequence_length * 8, "random");
    ring_random_traffic = 0;
    ring_cycles(4);
    idle_checks("random");
  endtask

  task automatic run_workload();
    int first;
    int last;
    logic [31:0] value;
    real interval;
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(sequence_length);
    wait_results(sequence_length, 600 * sequence_length, "workload");
    first = 8;
    last = sequence_length - 1;
    interval = real'(result_taken[last] - result_taken[first]) / real'(last - first);
    $display("workload: %0d blocks of 32x32 with 8 candidates, results %0d to %0d over %0d cycles",
             sequence_length, first, last, result_taken[last] - result_taken[first]);
    if (interval == real'(int'(interval)))
      $display("FIGURE block_cycles %0d", int'(interval));
    else
      $display("FIGURE block_cycles %0.2f", interval);
    if (interval > real'(BLOCK_CYCLES_BOUND))
      fail($sformatf("block interval %0.2f above %0d", interval, BLOCK_CYCLES_BOUND));
    wait_snapshot("workload");
    ring_read(ADDRESS_CYCLES, value);
    report_latency(int'(value));
    idle_checks("workload");
  endtask

  task automatic run_malformed();
    logic [31:0] value;
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(0);
    for (int q = 0; q < sequence_length; q++) begin
      logic [6:0] causes;
      timed_block(q, 1'b1);
      causes = expected_word(q)[260:254];
      ring_read(ADDRESS_ERROR, value);
      if (value[6:0] !== causes)
        fail($sformatf("block %0d: ERROR read %h, expected causes %h", q, value, causes));
      if (causes != 0) begin
        ring_write(ADDRESS_ERROR, 32'(causes));
        ring_expect(ADDRESS_ERROR, 32'h7F, 32'h0, "ERROR after write one to clear");
      end
      expected_error = 0;
    end
    print_times();
    idle_checks("malformed");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int mark;
    set_gaps(200, 0);
    ready_mode = READY_RANDOM;
    ready_chance = 800;
    set_limits(sequence_length);

    // mid-traffic, with ERROR holding a cause from block 1
    wait_results(4, 20000, "before the first core reset");
    wait_snapshot("before the first core reset");
    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR before the core reset");
    while (source_beat[PAT0] < 5)
      @(posedge clk);
    core_reset(300, 1'b1);
    check_after_core_reset();
    $display("core reset 1: mid-traffic, restarted at block %0d", rewind_block);

    // templates queued far ahead of the patches
    wait_results(rewind_block + 2, 20000, "after the first core reset");
    source_gap[PAT0] = 970;
    source_gap[PAT1] = 970;
    source_gap[TPL] = 0;
    source_gap[CAND] = 0;
    mark = results_received;
    for (int wait_cycles = 0; packets_sent[TPL] - results_received < 20; wait_cycles++) begin
      if (wait_cycles > 20000)
        abort("templates did not queue ahead of the patches");
      @(posedge clk);
    end
    ring_read(ADDRESS_STATUS, value);
    $display("core reset 2: templates sent up to block %0d, patches to block %0d, %0d results, STATUS %h",
             packets_sent[TPL], packets_sent[PAT0], results_received, value);
    core_reset(120, 1'b0);
    check_after_core_reset();
    $display("core reset 2: restarted at block %0d", rewind_block);

    // results held in the queue are lost
    set_gaps(100, 0);
    wait_results(rewind_block + 2, 20000, "after the second core reset");
    ready_mode = READY_LOW;
    core_cycles(2500);
    ring_read(ADDRESS_STATUS, value);
    if (value[17:16] !== 2'd2)
      fail($sformatf("STATUS with res_ready low read %h, expected two results queued", value));
    core_reset(40, 1'b0);
    ready_mode = READY_RANDOM;
    check_after_core_reset();
    $display("core reset 3: two queued results dropped, restarted at block %0d", rewind_block);

    // short reset in mid-traffic
    wait_results(rewind_block + 3, 20000, "after the third core reset");
    while (source_beat[CAND] == 0 && source_beat[TPL] == 0)
      @(posedge clk);
    core_reset(10, 1'b0);
    $display("core reset 4: short, restarted at block %0d", rewind_block);

    wait_results(sequence_length, 200000, "core reset run");
    idle_checks("core reset");
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    int mark;
    set_gaps(100, 0);
    ready_mode = READY_RANDOM;
    ready_chance = 900;
    set_limits(sequence_length);
    ring_random_traffic = 1;

    // ring reset in mid-traffic clears ERROR and CONTROL while results go on
    wait_results(4, 20000, "before the ring reset");
    wait_snapshot("before the ring reset");
    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR before the ring reset");
    mark = results_received;
    ring_reset(6);
    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the ring reset");
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after the ring reset");
    expected_error = 0;
    wait_results(mark + 3, 20000, "results after the ring reset");
    $display("ring reset 1: results %0d to %0d delivered around it", mark, results_received);

    // HOLD set, then cleared by a ring reset
    ring_random_traffic = 0;
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL.HOLD");
    core_cycles(1500);
    mark = results_received;
    core_cycles(1500);
    if (results_received != mark)
      fail("a block was issued while HOLD was set");
    ring_reset(5);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after the ring reset");
    wait_results(mark + 2, 6000, "results after HOLD was cleared by the ring reset");
    $display("ring reset 2: HOLD cleared, results resumed at %0d", mark);

    // both resets together
    wait_results(mark + 4, 20000, "before both resets");
    fork
      core_reset(200, 1'b0);
      begin
        ring_cycles(2);
        ring_reset(8);
      end
    join
    check_after_core_reset();
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after both resets");
    $display("ring and core reset together: restarted at block %0d", rewind_block);

    ring_random_traffic = 1;
    wait_results(sequence_length, 200000, "ring reset run");
    ring_random_traffic = 0;
    ring_cycles(4);
    idle_checks("ring reset");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint start;
    longint opened;
    int mark;

    // ID, unused addresses, pass-through of beats for other nodes
    ring_write(ADDRESS_ID, 32'hFFFF_FFFF);
    ring_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    for (int a = 6; a < 16; a++) begin
      ring_write(4'(a), 32'hFFFF_FFFF);
      ring_expect(4'(a), 32'hFFFF_FFFF, 32'h0, "unused address");
    end
    ring_random_traffic = 1;
    ring_cycles(80);
    ring_random_traffic = 0;
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL.HOLD set");
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL.HOLD clear");

    // CYCLES for two shapes, then one block per error cause, ERROR sticky
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(0);
    timed_block(0, 1'b1);
    timed_block(1, 1'b1);
    print_times();
    for (int q = 2; q < 9; q++) begin
      timed_block(q, 1'b0);
      wait_snapshot("error block");
      ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR accumulating");
    end
    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h7F, "ERROR with every cause");
    ring_write(ADDRESS_ERROR, 32'h0);
    ring_expect(ADDRESS_ERROR, 32'h7F, 32'h7F, "ERROR after writing zero");
    ring_write(ADDRESS_ERROR, 32'h05);
    ring_expect(ADDRESS_ERROR, 32'h7F, 32'h7A, "ERROR after clearing bits 0 and 2");
    ring_write(ADDRESS_ERROR, 32'h7A);
    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing the rest");
    expected_error = 0;

    // HOLD stops issue; two patch buffers fill and patch ready stays low
    ring_write(ADDRESS_CONTROL, 32'h1);
    core_cycles(8);
    mark = results_received;
    set_limits(12);
    wait_packets(TPL, 12, 4000, "templates under HOLD");
    wait_packets(PAT0, 11, 4000, "patches under HOLD");
    wait_packets(PAT1, 11, 4000, "patches under HOLD");
    core_cycles(100);
    start = cycle;
    while (cycle - start < 1500) begin
      if (pat0_ready !== 1'b0 || pat1_ready !== 1'b0)
        fail("patch ready high with both buffers loaded under HOLD");
      @(posedge clk);
    end
    if (results_received != mark)
      fail("a block was issued while HOLD was set");
    if (source_beat[PAT0] > 2 || source_beat[PAT1] > 2)
      fail($sformatf("%0d and %0d beats of a third patch taken with both buffers full",
                     source_beat[PAT0], source_beat[PAT1]));
    ring_read(ADDRESS_STATUS, value);
    $display("registers: STATUS under HOLD with three blocks waiting: %h", value);
    if (value[12:8] !== 5'd3 || value[17:16] !== 2'd0 || value[1:0] !== 2'd0 || value[3] !== 1'b1)
      fail($sformatf("STATUS under HOLD read %h, expected HELD, 3 templates and no results queued", value));
    opened = cycle;
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_results(12, 4000, "blocks after HOLD cleared");

    // template queue full: 24 templates under HOLD, the 25th waits
    ring_write(ADDRESS_CONTROL, 32'h1);
    core_cycles(8);
    set_limit(TPL, 37);
    wait_packets(TPL, 36, 6000, "24 templates under HOLD");
    core_cycles(50);
    start = cycle;
    while (cycle - start < 400) begin
      if (tpl_ready !== 1'b0)
        fail("tpl_ready high with 24 templates queued");
      @(posedge clk);
    end
    if (source_beat[TPL] > 2)
      fail($sformatf("%0d beats of a 25th template taken with the queue full", source_beat[TPL]));
    ring_read(ADDRESS_STATUS, value);
    if (value[12:8] !== 5'd24)
      fail($sformatf("STATUS with the template queue full read %h", value));
    set_limits(37);
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_results(37, 20000, "blocks after the template queue was full");

    // result queue full: no block issued until an entry is free
    ready_mode = READY_LOW;
    set_limits(40);
    core_cycles(1500);
    ring_read(ADDRESS_STATUS, value);
    if (value[17:16] !== 2'd2)
      fail($sformatf("STATUS with res_ready low read %h, expected two results queued", value));
    if (results_received != 37)
      fail("a result was taken with res_ready low");
    @(posedge clk);
    opened = cycle;
    ready_mode = READY_HIGH;
    wait_results(40, 4000, "results after the queue was full");
    // (N + 8) E + 4 L + 4 with L at least E + 1 for 8x8 with one candidate
    if (result_first_valid[39] - opened < 60)
      fail($sformatf("third block's result %0d cycles after a queue entry was freed, shorter than its search",
                     result_first_valid[39] - opened));

    set_gaps(300, 0);
    ready_mode = READY_RANDOM;
    ready_chance = 500;
    set_limits(sequence_length);
    wait_results(sequence_length, 8000, "registers run");
    ring_write(ADDRESS_CONTROL, 32'h0);
    idle_checks("registers");
    ring_expect(ADDRESS_BLOCKS, 32'hFFFF_FFFF, 32'(results_received), "BLOCKS at the end");
  endtask

  task automatic run_result_ready();
    longint start;
    set_gaps(0, 0);
    set_limits(sequence_length);

    // two results queued, the second one malformed, then res_ready held high
    ready_mode = READY_LOW;
    core_cycles(1500);
    ready_mode = READY_HIGH;
    wait_results(15, 20000, "res_ready held high");
    $display("res_ready high: %0d results taken in consecutive cycles", back_to_back);
    if (back_to_back == 0)
      fail("no two results were taken in consecutive cycles with res_ready held high");

    // res_ready toggled every cycle, starting with blocks 15 and 16 queued
    ready_mode = READY_LOW;
    core_cycles(1200);
    ready_mode = READY_TOGGLE;
    wait_results(26, 20000, "res_ready toggled");

    // long stalls and random ready
    ready_mode = READY_RANDOM;
    ready_chance = 150;
    wait_results(sequence_length, 60000, "res_ready random");
    idle_checks("result ready");
  endtask

  // HOLD written in the ring cycle that takes the block's last candidate beat, ahead ns before
  // its serving edge, with res_ready low; the block may be issued before HOLD reaches the core
  task automatic held_last_beat(input int number, input real ahead, input string what);
    int first;
    real delay;
    realtime write_time;
    realtime last_time;
    realtime reference;
    bit issued;
    set_limit(PAT0, number + 1);
    set_limit(PAT1, number + 1);
    set_limit(TPL, number + 1);
    wait_packets(PAT0, number + 1, 4000, {what, ", patch 0"});
    wait_packets(PAT1, number + 1, 4000, {what, ", patch 1"});
    wait_packets(TPL, number + 1, 4000, {what, ", template"});
    core_cycles(24);
    ready_mode = READY_LOW;

    // the write goes out at the next ring edge and is served at the one after
    @(posedge ring_clk);
    #1.0;
    first = status_log_count;
    delay = 2 * RING_PERIOD - 1.0 - ahead - (packet_beats(CAND, number) + 0.5) * period_ns;
    if (delay < 0.0)
      abort({what, ": candidate packet too long to place its last beat"});
    fork
      ring_write(ADDRESS_CONTROL, 32'h1);
      begin
        #(delay);
        set_limit(CAND, number + 1);
      end
    join
    write_time = ring_result_time;
    wait_packets(CAND, number + 1, 40, {what, ", candidates"});
    last_time = packet_done_time[CAND][number];
    if (last_time <= write_time - RING_PERIOD || last_time >= write_time)
      abort($sformatf("%s: last candidate beat taken %0.2f ns before the write's serving edge, outside its ring cycle",
                      what, write_time - last_time));

    for (int wait_cycles = 0; wait_cycles < 2000 && result_first_valid[number] < 0; wait_cycles++)
      @(posedge clk);
    issued = result_first_valid[number] >= 0;
    reference = issued ? result_written_time[number] : write_time;
    ring_cycles(HELD_BOUND + 8);
    $display("%s: last beat %0.2f ns before the write's serving edge, block %0d %s", what,
             write_time - last_time, number, issued ? "issued before HOLD reached the core" : "held back");
    check_held(first, 1'b0, reference, 1'b1, reference, HELD_BOUND, what);
    log_held_results(first, what);

    ring_write(ADDRESS_CONTROL, 32'h0);
    ready_mode = READY_HIGH;
    wait_results(number + 1, 4000, {what, ", result"});
  endtask

  // HOLD set with two results queued behind a low res_ready: bit 3 reads 1 all the same and
  // stays 1 while they leave
  task automatic held_results_queued(input int number, input string what);
    int first;
    realtime hold_time;
    ready_mode = READY_LOW;
    set_limits(number + 2);
    wait_status(32'h0003_0004, 32'h0002_0000, 400, {what, ", two results queued"});
    first = status_log_count;
    ring_write(ADDRESS_CONTROL, 32'h1);
    hold_time = ring_result_time;
    ring_cycles(HELD_BOUND + 8);
    ready_mode = READY_HIGH;
    wait_results(number + 2, 4000, {what, ", results"});
    ring_cycles(HELD_BOUND + 8);
    check_held(first, 1'b0, hold_time, 1'b1, hold_time, HELD_BOUND, what);
    log_held_results(first, what);
    ring_write(ADDRESS_CONTROL, 32'h0);
  endtask

  // core resets of length clk cycles at four phases of the status handshake, one ring cycle
  // apart, each after one block and with HOLD set and bit 3 read as 1; the reset follows the
  // first core edge after offset ns into the ring cycle
  task automatic held_reset_phases(input int length, input real offset, input string what);
    for (int phase = 0; phase < 4; phase++) begin
      string name;
      int earlier_count;
      int status_first;
      int blocks_first;
      realtime anchor;
      realtime start;
      name = $sformatf("%s: core reset of %0d cycles at phase %0d, %0.1f ns", what, length, phase, offset);
      ring_write(ADDRESS_CONTROL, 32'h0);
      set_limits(results_received + 1);
      wait_results(results_received + 1, 4000, name);
      wait_snapshot(name);
      earlier_count = blocks_since_core_reset;

      // loads follow every third ring cycle from the one that showed bit 3
      status_first = status_log_count;
      ring_write(ADDRESS_CONTROL, 32'h1);
      held_anchor(status_first, name, anchor);
      start = anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + offset;
      blocks_first = blocks_log_count;
      blocks_polling = 1;
      fork
        poll_blocks();
        begin
          if (start > $realtime)
            #(start - $realtime);
          status_first = status_log_count;
          pulse_core_reset(length);
          #(4 * period_ns + (HELD_BOUND + 4) * RING_PERIOD);
          blocks_polling = 0;
        end
      join
      $display("%s: rst_n fell %0.2f ring cycles after a snapshot load", name,
               (core_fall_time - anchor + RING_PERIOD) / RING_PERIOD);
      check_reset_shown(status_first, blocks_first, earlier_count, name);
      check_reset_bounds(status_first, blocks_first, earlier_count, core_fall_time, core_release_time, 0.0, 0.0, 0.0,
                         1'b1, name);
      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, {name, ": CONTROL after the core reset"});
    end
    ring_write(ADDRESS_CONTROL, 32'h0);
  endtask

  // HOLD cleared with block number waiting and the next template queued, the write served phase
  // ring cycles after a snapshot load. The issue sets bit 2 seven core cycles before the freed slot
  // lowers the template count, so up to the block's result a read with bit 2 at 0 must still show
  // both templates. A lower count there comes from a later core edge than the rest of the snapshot.
  task automatic held_issue_phase(input int phase, input string what);
    string name;
    int number;
    int first;
    int anchor_index;
    int waiting;
    int issued;
    int freed;
    int broken;
    logic [31:0] example;
    realtime example_time;
    realtime anchor;
    realtime write_time;
    realtime result_time;
    realtime busy_time;
    number = results_received;
    name = $sformatf("%s: HOLD cleared with two templates queued at phase %0d", what, phase);
    if (number + 2 > sequence_length)
      abort({name, ": too few blocks left in the case set"});

    ring_write(ADDRESS_CONTROL, 32'h1);
    core_cycles(8);
    first = status_log_count;
    set_limit(PAT0, number + 1);
    set_limit(PAT1, number + 1);
    set_limit(CAND, number + 1);
    set_limit(TPL, number + 2);
    wait_packets(PAT0, number + 1, 4000, {name, ", patch 0"});
    wait_packets(PAT1, number + 1, 4000, {name, ", patch 1"});
    wait_packets(CAND, number + 1, 4000, {name, ", candidates"});
    wait_packets(TPL, number + 2, 4000, {name, ", templates"});

    // the first read of both templates is served one ring cycle after the load that took them,
    // and the loads follow every third ring cycle
    anchor_index = -1;
    for (int wait_cycles = 0; wait_cycles < 2 * HELD_BOUND && anchor_index < 0; wait_cycles++) begin
      for (int i = first; i < status_log_count && anchor_index < 0; i++)
        if (status_log_value[i % STATUS_LOG_DEPTH][12:8] === 5'd2)
          anchor_index = i;
      if (anchor_index < 0)
        @(posedge ring_clk);
    end
    if (anchor_index < 0)
      abort({name, ": no STATUS read showed two templates queued"});
    anchor = status_log_time[anchor_index % STATUS_LOG_DEPTH];

    // the write is served two ring edges after the one that starts it
    @(posedge ring_clk);
    while (int'(($realtime - anchor) / RING_PERIOD) % 3 != phase)
      @(posedge ring_clk);
    #1.0;
    ring_write(ADDRESS_CONTROL, 32'h0);
    write_time = ring_result_time;
    if (int'((write_time - anchor) / RING_PERIOD + 1.0) % 3 != phase)
      abort($sformatf("%s: write served %0.1f ring cycles after a snapshot load", name,
                      (write_time - anchor) / RING_PERIOD + 1.0));

    wait_results(number + 1, 4000, {name, ", result"});
    result_time = result_written_time[number];
    ring_cycles(2);
    if (status_log_count - anchor_index > STATUS_LOG_DEPTH)
      abort({name, ": more STATUS reads than the log holds"});

    // bits 17:16, 12:8 and 2 of each read before the result come from one snapshot
    waiting = 0;
    issued = 0;
    freed = 0;
    broken = 0;
    example = '0;
    example_time = 0.0;
    busy_time = -1.0;
    for (int i = anchor_index; i < status_log_count; i++) begin
      logic [31:0] value;
      realtime served;
      value = status_log_value[i % STATUS_LOG_DEPTH];
      served = status_log_time[i % STATUS_LOG_DEPTH];
      if (served < result_time) begin
        if (busy_time < 0.0 && value[2] === 1'b1)
          busy_time = served;
        if (value[17:16] === 2'd0 && value[12:8] === 5'd2 && value[2] === 1'b0)
          waiting++;
        else if (value[17:16] === 2'd0 && value[12:8] === 5'd2 && value[2] === 1'b1)
          issued++;
        else if (value[17:16] === 2'd0 && value[12:8] === 5'd1 && value[2] === 1'b1)
          freed++;
        else begin
          if (broken == 0) begin
            example = value;
            example_time = served;
          end
          broken++;
        end
      end
    end
    if (broken > 0)
      fail($sformatf("%s: %0d STATUS reads before the result do not match one snapshot, the first %h at %0.1f ring cycles after the write",
                     name, broken, example, (example_time - write_time) / RING_PERIOD));
    if (busy_time < 0.0)
      fail($sformatf("%s: no STATUS read showed block %0d in flight", name, number));
    else
      $display("%s: bit 2 read 1 from %0.1f ring cycles after the write, %0d reads before the result with bit 2 at 0, %0d at 1 with both templates and %0d at 1 with one",
               name, (busy_time - write_time) / RING_PERIOD, waiting, issued, freed);
  endtask

  task automatic run_held();
    int first;
    realtime hold_time;
    realtime result_time;
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(0);
    ring_status_reads = 1;

    // HOLD set while block 0 is searched, then block 1 queued behind it
    first = status_log_count;
    set_limit(PAT0, 1);
    set_limit(PAT1, 1);
    set_limit(TPL, 1);
    wait_packets(PAT0, 1, 4000, "patch 0");
    wait_packets(PAT1, 1, 4000, "patch 1");
    wait_packets(TPL, 1, 4000, "template");
    set_limit(CAND, 1);
    wait_packets(CAND, 1, 4000, "candidates");
    core_cycles(40);
    ring_write(ADDRESS_CONTROL, 32'h1);
    hold_time = ring_result_time;
    set_limits(2);
    wait_results(1, 4000, "block 0 under HOLD");
    result_time = result_written_time[0];
    $display("held: HOLD set %0.1f ring cycles before block 0's result", (result_time - hold_time) / RING_PERIOD);
    if (result_time < hold_time + 4 * period_ns)
      abort("held: block 0 ended before HOLD reached the core");
    for (int s = 0; s < STREAMS; s++)
      wait_packets(s, 2, 4000, "block 1 under HOLD");
    ring_cycles(HELD_BOUND + 40);
    if (results_received != 1)
      fail("held: a block was issued while HOLD was set");
    check_held(first, 1'b0, result_time, 1'b1, result_time, HELD_BOUND, "held: HOLD set with a block in flight");

    // HOLD cleared with block 1 waiting, which is then issued
    first = status_log_count;
    ring_write(ADDRESS_CONTROL, 32'h0);
    hold_time = ring_result_time;
    wait_results(2, 4000, "block 1 after HOLD was cleared");
    ring_cycles(HELD_BOUND + 12);
    check_held(first, 1'b1, hold_time, 1'b0, hold_time, HELD_BOUND, "held: HOLD cleared with a block waiting");
    if (!status_seen(first, 32'h4, 32'h4))
      fail("held: no STATUS read showed block 1 in flight");

    // HOLD set and cleared with the core idle
    first = status_log_count;
    ring_write(ADDRESS_CONTROL, 32'h1);
    hold_time = ring_result_time;
    ring_cycles(HELD_BOUND + 24);
    check_held(first, 1'b0, hold_time, 1'b1, hold_time, HELD_BOUND, "held: HOLD set when idle");
    first = status_log_count;
    ring_write(ADDRESS_CONTROL, 32'h0);
    hold_time = ring_result_time;
    ring_cycles(HELD_BOUND + 24);
    check_held(first, 1'b1, hold_time, 1'b0, hold_time, HELD_BOUND, "held: HOLD cleared when idle");

    // core reset with HELD read as 1, HOLD kept
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_cycles(HELD_BOUND + 4);
    ring_expect(ADDRESS_STATUS, 32'hF, 32'h8, "held: STATUS before the core reset");
    first = status_log_count;
    core_reset(100, 1'b1);
    check_after_core_reset();
    ring_cycles(HELD_BOUND + 8);
    check_held_core_reset(first, "held: core reset");
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "held: CONTROL after the core reset");

    // ring resets with HELD read as 1, at four phases of the status handshake, each clearing
    // HOLD and bit 3 together
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        ring_write(ADDRESS_CONTROL, 32'h1);
        ring_cycles(HELD_BOUND + 4 + phase);
        ring_expect(ADDRESS_STATUS, 32'hF, 32'h8, "held: STATUS before the ring reset");
      end
      first = status_log_count;
      ring_reset(6);
      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "held: CONTROL after the ring reset");
      ring_cycles(HELD_BOUND + 4);
      check_held(first, 1'b1, ring_reset_time, 1'b0, ring_reset_time, RING_RESET_SETTLE,
                 $sformatf("held: ring reset %0d", phase + 1));
    end

    // block 2 issued with HOLD cleared by the ring reset
    first = status_log_count;
    set_limits(3);
    wait_results(3, 4000, "block 2 after the ring reset");
    ring_cycles(HELD_BOUND + 4);
    if (status_seen(first, 32'h8, 32'h8))
      fail("held: bit 3 read 1 after the ring reset cleared HOLD");

    // HOLD set as the last candidate beat of blocks 3 and 4 is taken, early and late in the
    // write's ring cycle
    held_last_beat(3, 8.5, "held: HOLD set as the last beat is taken, early");
    held_last_beat(4, 0.6, "held: HOLD set as the last beat is taken, late");

    held_results_queued(5, "held: HOLD set with two results queued");

    // core resets of the shortest length that STATUS must show, rounded up to whole cycles
    held_reset_phases(int'($ceil(CORE_RESET_SHOWN * RING_PERIOD / period_ns)), 1.0, "held");

    // HOLD cleared at each ring cycle of the status handshake
    for (int phase = 0; phase < 3; phase++)
      held_issue_phase(phase, "held");
    ring_status_reads = 0;

    set_limits(sequence_length);
    wait_results(sequence_length, 600 * sequence_length, "held run");
    idle_checks("held");
  endtask

  // ring_rst_n low from start for exactly length ring_clk edges; start must lie clear of an edge
  task automatic pulse_ring_reset(input int length, input realtime start);
    if (start > $realtime)
      #(start - $realtime);
    ring_reset_window = 1;
    ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
    ring_cycles(length);
    #1.7 ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_cycles(RING_RESET_SETTLE + 2);
    ring_reset_window = 0;
  endtask

  // one block delivered, then HOLD set and bit 3 read as 1 with the core idle; anchor is the
  // serving edge of that read, one ring cycle after the snapshot load
  task automatic settle_held(input string what, output int earlier_count, output realtime anchor);
    int first;
    ring_write(ADDRESS_CONTROL, 32'h0);
    set_limits(results_received + 1);
    wait_results(results_received + 1, 4000, what);
    wait_snapshot(what);
    earlier_count = blocks_since_core_reset;
    first = status_log_count;
    ring_write(ADDRESS_CONTROL, 32'h1);
    held_anchor(first, what, anchor);
  endtask

  // two core resets of length cycles, the second falling gap core cycles after the first rises,
  // so STATUS reports them as one
  task automatic back_to_back_resets(input int length, input int gap, input string what);
    string name;
    int earlier_count;
    int status_first;
    int blocks_first;
    realtime anchor;
    realtime first_fall;
    realtime first_release;
    name = $sformatf("%s: core resets of %0d cycles, %0d cycles apart", what, length, gap);
    settle_held(name, earlier_count, anchor);
    blocks_first = blocks_log_count;
    blocks_polling = 1;
    fork
      poll_blocks();
      begin
        #(anchor + 5 * RING_PERIOD + 2.0 - $realtime);
        status_first = status_log_count;
        pulse_core_reset(length);
        first_fall = core_fall_time;
        first_release = core_release_time;
        core_cycles(gap - 1);
        pulse_core_reset(length);
        #(4 * period_ns + (RENEWED_BOUND + 4) * RING_PERIOD);
        blocks_polling = 0;
      end
    join
    $display("%s: second fall %0.2f ring cycles after the first release", name,
             (core_fall_time - first_release) / RING_PERIOD);
    core_fall_time = first_fall;
    check_reset_shown(status_first, blocks_first, earlier_count, name);
    check_reset_bounds(status_first, blocks_first, earlier_count, first_fall, core_release_time, 0.0, 0.0, 0.0,
                       1'b1, name);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, {name, ": CONTROL after the core resets"});
  endtask

  // ring resets of length ring cycles at four phases of the status handshake, offset ns into the
  // ring cycle, each with HOLD set and bit 3 read as 1
  task automatic ring_reset_phases(input int length, input real offset, input string what);
    for (int phase = 0; phase < 4; phase++) begin
      string name;
      int earlier_count;
      int status_first;
      int blocks_first;
      realtime anchor;
      name = $sformatf("%s: ring reset of %0d cycles at phase %0d, %0.1f ns", what, length, phase, offset);
      settle_held(name, earlier_count, anchor);
      blocks_first = blocks_log_count;
      blocks_polling = 1;
      fork
        poll_blocks();
        begin
          #(anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + offset - $realtime);
          status_first = status_log_count;
          pulse_ring_reset(length, $realtime);
          #((HELD_BOUND + 4) * RING_PERIOD);
          blocks_polling = 0;
        end
      join
      $display("%s: ring_rst_n fell %0.2f ring cycles after a snapshot load", name,
               (ring_reset_time - anchor + RING_PERIOD) / RING_PERIOD);
      check_held(status_first, 1'b1, ring_reset_time, 1'b0, ring_reset_time, RING_RESET_SETTLE, name);
      check_ring_reset_rules(status_first, blocks_first, earlier_count, earlier_count, name);
      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, {name, ": CONTROL after the ring reset"});
    end
  endtask

  // a ring reset of length ring cycles, delay ring cycles after a block was seen busy, with HOLD
  // clear; the core finishes the block, and BLOCKS counts its result once a snapshot is loaded
  task automatic ring_reset_in_flight(input int length, input int delay, input string what);
    string name;
    int earlier_count;
    int status_first;
    int blocks_first;
    int target;
    name = $sformatf("%s: ring reset of %0d cycles, %0d ring cycles into a block", what, length, delay);
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_snapshot(name);
    earlier_count = blocks_since_core_reset;
    target = results_received + 1;
    set_limits(target);
    wait_status(32'h4, 32'h4, 400, name);
    blocks_first = blocks_log_count;
    blocks_polling = 1;
    fork
      poll_blocks();
      begin
        ring_cycles(delay);
        #1.7;
        status_first = status_log_count;
        pulse_ring_reset(length, $realtime);
        wait_results(target, 4000, name);
        #((RING_RESET_SETTLE + HELD_BOUND + 4) * RING_PERIOD);
        blocks_polling = 0;
      end
    join
    if (result_written_time[results_received - 1] < ring_release_time)
      $display("%s: result written %0.1f ring cycles before ring_rst_n rose", name,
               (ring_release_time - result_written_time[results_received - 1]) / RING_PERIOD);
    else
      $display("%s: result written %0.1f ring cycles after ring_rst_n rose", name,
               (result_written_time[results_received - 1] - ring_release_time) / RING_PERIOD);
    check_ring_reset_rules(status_first, blocks_first, earlier_count, earlier_count + 1, name);
    wait_snapshot(name);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, {name, ": CONTROL after the ring reset"});
  endtask

  // a core reset of core_length cycles falling offset ns after ring_rst_n falls, before it when
  // negative, with ring_rst_n low for ring_length ring cycles, HOLD set and the core idle; each
  // domain restarts as if reset alone, so HOLD and bit 3 end cleared and BLOCKS at 0
  task automatic overlapping_resets(input int core_length, input int ring_length, input real offset,
                                    input string what);
    string name;
    int earlier_count;
    int status_first;
    int blocks_first;
    realtime anchor;
    realtime ring_start;
    realtime settled_from;
    name = $sformatf("%s: core reset of %0d cycles %0.1f ns after a ring reset of %0d cycles falls", what,
                     core_length, offset, ring_length);
    settle_held(name, earlier_count, anchor);
    ring_start = anchor + 6 * RING_PERIOD + 1.7;
    blocks_first = blocks_log_count;
    status_first = status_log_count;
    blocks_polling = 1;
    fork
      poll_blocks();
      begin
        fork
          pulse_ring_reset(ring_length, ring_start);
          begin
            #(ring_start + offset - $realtime);
            pulse_core_reset(core_length);
          end
        join
        #((RING_RESET_SETTLE + HELD_BOUND + 4) * RING_PERIOD);
        blocks_polling = 0;
      end
    join
    $display("%s: rst_n fell %0.2f and rose %0.2f ring cycles after ring_rst_n fell, which rose at %0.2f", name,
             (core_fall_time - ring_reset_time) / RING_PERIOD, (core_release_time - ring_reset_time) / RING_PERIOD,
             (ring_release_time - ring_reset_time) / RING_PERIOD);
    settled_from = ring_release_time + (RING_RESET_SETTLE + HELD_BOUND) * RING_PERIOD;
    check_held(status_first, 1'b1, core_fall_time < ring_reset_time ? core_fall_time : ring_reset_time, 1'b0,
               ring_reset_time, RING_RESET_SETTLE, name);
    check_reset_bounds(status_first, blocks_first, earlier_count, core_fall_time, core_release_time, settled_from,
                       ring_reset_time, ring_reset_time + RING_RESET_SETTLE * RING_PERIOD, 1'b0, name);
    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, {name, ": CONTROL after both resets"});
  endtask

  // core resets of four and nine cycles, at the held run's four phases and three more points of
  // the ring cycle, back to back, ring resets of the minimum length alone and in mid-block, and
  // core and ring resets together
  task automatic run_short_reset();
    real offsets [4];
    offsets = '{1.0, 3.5, 6.0, 8.5};
    set_gaps(0, 0);
    ready_mode = READY_HIGH;
    set_limits(0);
    ring_status_reads = 1;
    foreach (offsets[k]) begin
      held_reset_phases(4, offsets[k], "short reset");
      held_reset_phases(9, offsets[k], "short reset");
    end
    $display("short reset: worst of %0d core resets alone: bit 1 read 0 until %0.1f and 1 from %0.1f ring cycles after rst_n fell (bound %0d), the reset last read at %0.1f and the renewed snapshot first at %0.1f after it rose (bound %0d), bit 1 read for at least %0.1f",
             resets_measured, worst_quiet, worst_stale_onset, STALE_BOUND, worst_last_stale, worst_renewed, RENEWED_BOUND,
             least_stale_span);

    back_to_back_resets(4, 8, "short reset");
    back_to_back_resets(4, 24, "short reset");
    back_to_back_resets(9, 30, "short reset");

    ring_reset_phases(4, 1.7, "short reset");
    ring_reset_phases(4, 6.7, "short reset");
    ring_reset_in_flight(4, 3, "short reset");
    ring_reset_in_flight(4, 12, "short reset");
    $display("short reset: ring resets, worst of %0d: first snapshot %0.1f ring cycles after ring_rst_n rose (bound %0d)",
             ring_resets_measured, worst_ring_loaded, RING_RESET_SETTLE + HELD_BOUND);

    overlapping_resets(4, 4, -15.0, "short reset");
    overlapping_resets(4, 4, -3.0, "short reset");
    overlapping_resets(4, 4, 12.0, "short reset");
    overlapping_resets(4, 4, 37.0, "short reset");
    overlapping_resets(4, 4, 45.0, "short reset");
    overlapping_resets(4, 4, 70.0, "short reset");
    overlapping_resets(60, 4, -15.0, "short reset");

    ring_status_reads = 0;
    set_limits(sequence_length);
    wait_results(sequence_length, 600 * sequence_length, "short reset run");
    idle_checks("short reset");
  endtask

  // clocks
  initial begin
    real high;
    real low;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(longint'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // run
  initial begin
    int repeats;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_drive <= '0;
    ready_drive <= 1'b0;
    cycle <= 0;
    error_count = 0;
    finished = 0;
    release_cycle = -1;
    results_received = 0;
    blocks_since_core_reset = 0;
    ready_mode = READY_LOW;
    ready_chance = 1000;
    back_to_back = 0;
    last_transfer_cycle = -10;
    held_valid = 0;
    held_fields = '0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    expected_error = 0;
    cycles_offset = -1000000;
    rewind_request = 0;
    rewind_served = 0;
    rewind_block = 0;
    ring_since_low = 0;
    ring_request_count = 0;
    ring_injected_count = 0;
    ring_completed_count = 0;
    ring_request_beat = '0;
    ring_result_data = '0;
    ring_result_served = 0;
    ring_user_busy = 0;
    ring_stream_reads = 0;
    ring_random_traffic = 0;
    ring_stream_served = 0;
    ring_stream_lost = 0;
    ring_checked_served = 0;
    ring_checked_passed = 0;
    ring_edge_time = 0.0;
    ring_served_time = 0.0;
    ring_result_time = 0.0;
    ring_reset_time = 0.0;
    ring_release_time = 0.0;
    ring_reset_window = 0;
    ring_status_reads = 0;
    worst_quiet = 0.0;
    worst_stale_onset = 0.0;
    worst_last_stale = 0.0;
    worst_renewed = 0.0;
    least_stale_span = 1000.0;
    worst_ring_loaded = 0.0;
    resets_measured = 0;
    ring_resets_measured = 0;
    status_log_count = 0;
    blocks_log_count = 0;
    blocks_polling = 0;
    core_edge_time = 0.0;
    core_edge_previous = 0.0;
    core_fall_time = 0.0;
    core_release_time = 0.0;
    for (int i = 0; i < 2; i++) begin
      ring_history[i] = '0;
      ring_history_request[i] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      source_block[s] = 0;
      source_beat[s] = 0;
      source_limit[s] = 0;
      source_gap[s] = 0;
      source_stall_chance[s] = 0;
      source_stall[s] = 0;
      source_address[s] <= 0;
      source_valid[s] <= 1'b0;
      packets_sent[s] = 0;
      first_ready_cycle[s] = -1;
    end
    for (int q = 0; q < SEQUENCE_DEPTH; q++) begin
      result_first_valid[q] = -1;
      result_taken[q] = -1;
      result_written_time[q] = 0.0;
      for (int s = 0; s < STREAMS; s++)
        packet_done_cycle[s][q] = -1;
      for (int s = 0; s < STREAMS; s++)
        packet_done_time[s][q] = 0.0;
    end
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        for (int n = 0; n < 9; n++) begin
          result_time[w][h][n] = -1;
          cycles_value[w][h][n] = -1;
        end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < STREAMS + 2; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    repeats = 1;
    watchdog_cycles = 400000;
    mismatch_lines = 40;
    case (test_name)
      "directed": case_name = "directed";
      "random": case_name = "random";
      "workload": begin
        case_name = "workload";
        repeats = 2;
      end
      "malformed": case_name = "malformed";
      "core_reset": case_name = "reset";
      "ring_reset": case_name = "reset";
      "registers": case_name = "registers";
      "result_ready": case_name = "ready";
      "held": case_name = "workload";
      "short_reset": begin
        case_name = "workload";
        repeats = 4;
      end
      default: abort({"unknown test ", test_name});
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("mismatch_lines=%d", mismatch_lines));
    load_cases(case_name);
    sequence_length = block_count * repeats;
    if (sequence_length > SEQUENCE_DEPTH)
      abort("run longer than the testbench tables");
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "workload": run_workload();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "registers": run_registers();
      "result_ready": run_result_ready();
      "held": run_held();
      "short_reset": run_short_reset();
      default: ;
    endcase
    if (results_received != sequence_length)
      fail($sformatf("%0d results for %0d blocks", results_received, sequence_length));
    $display("%s: %0d results checked in %0d cycles, %0d ring beats served and %0d passed on", test_name,
             results_received, cycle, ring_checked_served, ring_checked_passed);
    finish_run();
  end

endmodule
