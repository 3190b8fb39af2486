module maracas_report_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_ERROR = 4'h3;
  localparam logic [31:0] ERROR_RESET = 32'h0000_0080;
  // bits 1:0 and the tag in bits 17:16 and 12:8; the core model is never busy and HOLD stays clear
  localparam logic [31:0] STATUS_MASK = 32'h0003_1F03;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_FIRST_EDGE = 5.0;
  localparam real RING_INPUT_DELAY = 4.0;
  localparam int TAG_SPAN = 127;
  localparam int RESET_LIMIT = 16384;
  localparam int LOG_DEPTH = 1024;
  localparam int CAPTURE_DEPTH = 256;
  localparam int MESSAGE_LIMIT = 6;
  // The renewed snapshot is taken no earlier than this many clk edges after the edge at which the
  // core's synchronized reset falls: 31 cycles out of reset, then the edge that takes it.
  localparam int SETTLE_EDGES = 32;
  localparam real A_LOW = 7.2;
  localparam int SWEEP_PHASES = 4;
  localparam int EXACT_PHASES = 20;
  localparam int SHORT_PHASES = 800;
  localparam int EXAMPLES = 3;

`ifdef RING_SLOW_SYNC
  localparam string SYNCHRONIZERS = "three-cycle";
  localparam int FIRST_BOUND = 6;
  localparam int RENEWED_BOUND = 10;
  localparam int APART_BOUND = 4;
`else
  localparam string SYNCHRONIZERS = "two-cycle";
  localparam int FIRST_BOUND = 5;
  localparam int RENEWED_BOUND = 8;
  localparam int APART_BOUND = 3;
`endif

  // clocks and resets
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic reset_early;
  logic reset;
  logic ring_reset;
  logic handshake_reset;

  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_done;
  logic [3:0]  ring_in_hop;
  logic [3:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_done;
  logic [3:0]  ring_out_hop;
  logic [3:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  // core model
  logic        reset_seen;
  logic [15:0] epoch;
  logic [15:0] count;
  logic [6:0]  epoch_tag;
  logic [31:0] blocks;
  logic        hold;

  maracas_reset_sync core_reset_sync (
    .clock       (clk),
    .reset_n     (rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  maracas_reset_sync ring_reset_sync (
    .clock       (ring_clk),
    .reset_n     (ring_rst_n),
    .reset_early (),
    .reset       (ring_reset)
  );

  maracas_reset_sync handshake_reset_sync (
    .clock       (clk),
    .reset_n     (ring_rst_n),
    .reset_early (),
    .reset       (handshake_reset)
  );

  maracas_ring ring (
    .ring_clock       (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_hop      (ring_in_hop),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_done    (ring_out_done),
    .ring_out_hop     (ring_out_hop),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .clock            (clk),
    .reset            (reset),
    .handshake_reset  (handshake_reset),
    .busy             (1'b0),
    .templates_queued (epoch_tag[4:0]),
    .results_queued   (epoch_tag[6:5]),
    .blocks           (blocks),
    .cycles           (count),
    .error_valid      (1'b0),
    .error_causes     (7'd0),
    .hold             (hold)
  );

  // A second ring with the same inputs but for the address of a read: ERROR where the first reads
  // STATUS and the other way round. ERROR reads change only what a clear does, so both rings
  // report alike, and every STATUS read shows ERROR bit 7 beside bits 1:0 of the same ring cycle.
  logic [3:0]  twin_in_addr;
  logic        twin_out_valid;
  logic        twin_out_write;
  logic        twin_out_done;
  logic [3:0]  twin_out_hop;
  logic [3:0]  twin_out_addr;
  logic [31:0] twin_out_data;
  logic        twin_hold;

  maracas_ring twin (
    .ring_clock       (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_hop      (ring_in_hop),
    .ring_in_addr     (twin_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (twin_out_valid),
    .ring_out_write   (twin_out_write),
    .ring_out_done    (twin_out_done),
    .ring_out_hop     (twin_out_hop),
    .ring_out_addr    (twin_out_addr),
    .ring_out_data    (twin_out_data),
    .clock            (clk),
    .reset            (reset),
    .handshake_reset  (handshake_reset),
    .busy             (1'b0),
    .templates_queued (epoch_tag[4:0]),
    .results_queued   (epoch_tag[6:5]),
    .blocks           (blocks),
    .cycles           (count),
    .error_valid      (1'b0),
    .error_causes     (7'd0),
    .hold             (twin_hold)
  );

  // STATUS bits 17:16 and 12:8 carry the number of core resets so far modulo 127, plus one, so
  // each read names the core reset whose snapshot it shows
  assign epoch_tag = epoch == 16'd0 ? 7'd0 : 7'(((epoch - 16'd1) % 16'(TAG_SPAN)) + 16'd1);
  assign blocks = {epoch, count};

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset && !reset_seen)
      epoch <= epoch + 16'd1;
    if (reset)
      count <= 16'd0;
    else
      count <= count + 16'd1;
  end

  // run settings
  real core_period;
  real clk_origin;
  int  clock_ps;
  int  seed;

  // core resets, numbered from 1, the power-up reset first
  int  resets;
  real fall_time [RESET_LIMIT];
  real rise_time [RESET_LIMIT];
  int  core_rise_edge [RESET_LIMIT];
  int  core_fall_edge [RESET_LIMIT];

  // clk edges at which the core side of the handshake took a snapshot
  logic toggle_last;
  int   capture_edge [CAPTURE_DEPTH];
  int   capture_count;

  // ring master and the log of served accesses
  logic [3:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  bit          request_set;
  bit          status_every_cycle;
  bit          sent_valid;
  bit          pairs_armed;
  logic [3:0]  sent_address;
  logic        sent_write;
  int          sent_count;
  int          served_count;
  real         log_time [LOG_DEPTH];
  logic [3:0]  log_address [LOG_DEPTH];
  logic        log_write [LOG_DEPTH];
  logic [31:0] log_data [LOG_DEPTH];
  real         edge_time;

  // results
  int  pair_reads;
  int  pair_required;
  int  pair_first;
  bit  pair_previous_bit1;
  int  error_count;
  int  message_count [string];
  string context_text;
  int  exact_runs;
  int  exact_at_edge;
  int  exact_shown;
  int  exact_failed;
  int  sweeps_failed;
  int  examples_shown;
  int  sweeps;
  int  merged_count;
  int  separate_count;
  int  separate_shown;
  int  separate_gaps;
  int  short_separate;
  int  renewed_late_edges;
  int  longest_gap;
  string longest_gap_context;
  int  short_runs;
  int  short_unseen_bit0;
  int  shortest_report;
  int  lost_checks;
  int  cleared_checks;
  int  held_checks;
  int  merged_clears;
  int  merged_apart;

  function automatic void mismatch(input string kind, input string text);
    error_count++;
    if (!message_count.exists(kind))
      message_count[kind] = 0;
    message_count[kind]++;
    if (message_count[kind] <= MESSAGE_LIMIT)
      $display("MISMATCH at %0.3f ns: %s: %s", $realtime, context_text, text);
  endfunction

  function automatic real edge_at_index(input int index);
    return clk_origin + index * core_period;
  endfunction

  function automatic int edge_index(input real time_value);
    return int'($floor((time_value - clk_origin) / core_period + 0.5));
  endfunction

  // first ring edge at or after a time, and a time's distance from the ring edge before it
  function automatic real ring_edge_from(input real time_value);
    return RING_FIRST_EDGE + RING_PERIOD * $ceil((time_value - RING_FIRST_EDGE) / RING_PERIOD - 1.0e-6);
  endfunction

  function automatic real ring_phase(input real time_value);
    return time_value - RING_FIRST_EDGE - RING_PERIOD * $floor((time_value - RING_FIRST_EDGE) / RING_PERIOD);
  endfunction

  function automatic int epoch_from_tag(input int tag, input int limit);
    if (tag == 0)
      return 0;
    return limit - ((((limit - tag) % TAG_SPAN) + TAG_SPAN) % TAG_SPAN);
  endfunction

  function automatic int status_epoch(input logic [31:0] value, input int limit);
    return epoch_from_tag({value[17:16], value[12:8]}, limit);
  endfunction

  // the core's synchronized reset
  always @(posedge reset)
    core_rise_edge[resets] = edge_index($realtime);

  always @(negedge reset)
    core_fall_edge[resets] = edge_index($realtime);

  // The handshake's toggle is watched to classify two resets as merged or apart, never checked.
  always @(posedge clk) begin
    #0.05;
    if (ring.toggle_sync.data !== toggle_last) begin
      toggle_last = ring.toggle_sync.data;
      capture_edge[capture_count % CAPTURE_DEPTH] = edge_index($realtime - 0.05);
      capture_count++;
    end
  end

  function automatic int capture_from(input int first_edge);
    int found = -1;
    for (int index = capture_count - 1; index >= 0 && index >= capture_count - CAPTURE_DEPTH; index--)
      if (capture_edge[index % CAPTURE_DEPTH] >= first_edge)
        found = capture_edge[index % CAPTURE_DEPTH];
      else
        break;
    return found;
  endfunction

  // clocks
  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  initial begin
    real high_time;
    clk = 1'b0;
    #0.001;
    high_time = $floor(core_period * 500.0) / 1000.0;
    #(clk_origin - 0.001);
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(core_period - high_time);
    end
  end

  // One beat in every ring cycle, 4 ns after the edge: the access that the procedure asked for,
  // else a STATUS read while status_every_cycle is set, else an idle beat.
  initial begin
    logic [31:0] data;
    forever begin
      @(posedge ring_clk);
      edge_time = $realtime;
      #1;
      if (sent_valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_done !== 1'b1 || ring_out_addr !== sent_address
            || ring_out_write !== sent_write || ring_out_hop !== 4'd0)
          mismatch("unserved", $sformatf("the beat for address %0d came back as valid %b done %b write %b hop %0d address %0d",
                   sent_address, ring_out_valid, ring_out_done, ring_out_write, ring_out_hop, ring_out_addr));
        check_twin();
        log_time[served_count % LOG_DEPTH] = edge_time;
        log_address[served_count % LOG_DEPTH] = sent_address;
        log_write[served_count % LOG_DEPTH] = sent_write;
        log_data[served_count % LOG_DEPTH] = ring_out_data;
        served_count++;
      end else if (ring_out_valid !== 1'b0 && edge_time > 100.0) begin
        mismatch("unserved", "an idle beat came back valid");
      end
      #(RING_INPUT_DELAY - 1.0);
      sent_valid = request_set || status_every_cycle;
      sent_write = request_set ? request_write : 1'b0;
      sent_address = request_set ? request_address : ADDRESS_STATUS;
      data = request_set ? request_data : 32'hDEAD_0000;
      request_set = 1'b0;
      ring_in_valid = sent_valid;
      ring_in_write = sent_write;
      ring_in_done = 1'b0;
      ring_in_hop = 4'd0;
      ring_in_addr = sent_address;
      ring_in_data = data;
      twin_in_addr = sent_write ? sent_address : sent_address == ADDRESS_STATUS ? ADDRESS_ERROR : ADDRESS_STATUS;
      if (sent_valid)
        sent_count++;
    end
  end

  // the second ring's beat, and ERROR bit 7 beside a STATUS read that shows a core reset
  function automatic void check_twin();
    logic [31:0] status;
    logic [31:0] error;
    bit          first;
    if (twin_out_valid !== 1'b1 || twin_out_done !== 1'b1 || twin_out_write !== sent_write || twin_hold !== hold
        || sent_write && twin_out_data !== ring_out_data) begin
      mismatch("twin", $sformatf("the second ring returned valid %b done %b write %b data %08h hold %b beside data %08h hold %b",
               twin_out_valid, twin_out_done, twin_out_write, twin_out_data, twin_hold, ring_out_data, hold));
      return;
    end
    if (sent_write || !pairs_armed)
      return;
    status = sent_address == ADDRESS_STATUS ? ring_out_data : twin_out_data;
    error = sent_address == ADDRESS_STATUS ? twin_out_data : ring_out_data;
    first = status[1] && !pair_previous_bit1;
    pair_previous_bit1 = status[1];
    pair_reads++;
    if (!status[0] && !status[1])
      return;
    pair_required++;
    if (first)
      pair_first++;
    if (error[7] !== 1'b1)
      mismatch("flag beside bit 1", $sformatf("ERROR read %08h in the ring cycle in which STATUS read %08h%s", error, status,
               first ? ", the first read of bit 1 as 1" : ""));
  endfunction

  // the access served at the ring edge served_at
  task automatic access_at(input real served_at, input logic [3:0] address, input logic write,
                           input logic [31:0] data, output logic [31:0] value);
    int index;
    wait_until(served_at - 8.0);
    request_address = address;
    request_write = write;
    request_data = data;
    request_set = 1'b1;
    index = sent_count;
    wait (served_count > index);
    if (log_time[index % LOG_DEPTH] != served_at)
      $fatal(1, "an access for %0.3f ns was served at %0.3f ns", served_at, log_time[index % LOG_DEPTH]);
    value = log_data[index % LOG_DEPTH];
  endtask

  task automatic wait_until(input real time_value);
    if (time_value < $realtime)
      $fatal(1, "a wait until %0.3f ns was asked for at %0.3f ns", time_value, $realtime);
    #(time_value - $realtime);
  endtask

  task automatic core_pulse_at(input real fall_at, input real low);
    wait_until(fall_at);
    rst_n = 1'b0;
    resets++;
    fall_time[resets] = $realtime;
    rise_time[resets] = 1.0e18;
    core_rise_edge[resets] = -1;
    core_fall_edge[resets] = -1;
    #(low);
    rst_n = 1'b1;
    rise_time[resets] = $realtime;
  endtask

  task automatic check_model();
    repeat (8) @(posedge clk);
    if (epoch != 16'(resets))
      mismatch("model", $sformatf("the core saw %0d resets where rst_n fell %0d times", epoch, resets));
  endtask

  // software's wait for STATUS bit 1 at 0: a read delay ring cycles after from, then every three
  task automatic wait_report_end(input real from, input int delay, output real last_read);
    logic [31:0] value;
    last_read = from + delay * RING_PERIOD;
    for (int poll = 0; poll < 20; poll++) begin
      access_at(last_read, ADDRESS_STATUS, 1'b0, 32'd0, value);
      if (value[1] === 1'b0)
        return;
      last_read += 3 * RING_PERIOD;
    end
    mismatch("procedure", $sformatf("STATUS bit 1 still read 1 at %0.3f ns", last_read));
  endtask

  task automatic expect_error(input real served_at, input logic [31:0] expected, input string kind, input string what,
                              output logic [31:0] value);
    access_at(served_at, ADDRESS_ERROR, 1'b0, 32'd0, value);
    if (value !== expected)
      mismatch(kind, $sformatf("ERROR read %08h %s, expected %08h", value, what, expected));
  endtask

  // Core resets A and B, STATUS read in every ring cycle from before A until B's renewed snapshot.
  // Two resets are merged when the first snapshot that the core can take as A's renewed one comes
  // at or after the edge after which B's reset is 1 in the core, and apart otherwise.
  task automatic check_pair(input int first, input int a, input int b, input bit exact, input int release_edge);
    int  settle_edge = core_fall_edge[a] + SETTLE_EDGES;
    int  b_edge = core_rise_edge[b];
    int  renewed_edge = capture_from(settle_edge);
    real b_core_rise = edge_at_index(b_edge);
    bit  merged;
    bit  previous_bit0 = 1'b0;
    int  last_epoch = a - 1;
    real a_bit0 = -1.0;
    real b_bit0 = -1.0;
    real a_bit1 = -1.0;
    real a_renewed = -1.0;
    real b_renewed = -1.0;
    int  gap_reads = 0;
    int  gap_runs = 0;
    bit  in_gap = 1'b0;
    string trace = "";

    if (renewed_edge < 0 || b_edge < 0 || core_fall_edge[a] < 0) begin
      mismatch("capture", $sformatf("no snapshot was taken from edge %0d on, or a reset never reached the core", settle_edge));
      return;
    end
    merged = renewed_edge > b_edge;

    for (int index = first; index < served_count; index++) begin
      real         served = log_time[index % LOG_DEPTH];
      logic [31:0] value = log_data[index % LOG_DEPTH];
      bit          bit0 = value[0];
      bit          bit1 = value[1];
      int          seen;
      if (log_address[index % LOG_DEPTH] != ADDRESS_STATUS || log_write[index % LOG_DEPTH])
        continue;
      seen = status_epoch(value, b);
      if (served > fall_time[b] - 2.0 * RING_PERIOD && (b_renewed < 0.0 || served <= b_renewed))
        trace = {trace, $sformatf(" %0h", value)};

      if ((value & ~STATUS_MASK) != 32'd0)
        mismatch("status bits", $sformatf("STATUS read %08h at %0.3f ns, with bits that the core model never sets", value, served));
      if (seen < a - 1 || seen > b || seen < last_epoch) begin
        mismatch("order", $sformatf("STATUS read %08h at %0.3f ns, the snapshot of core reset %0d after one of %0d (A is %0d)",
                 value, served, seen, last_epoch, a));
        continue;
      end
      last_epoch = seen;

      // a run of bit 0 belongs to B when it starts after B's reset reached the core
      if (bit0 && !previous_bit0) begin
        if (served > b_core_rise && b_bit0 < 0.0)
          b_bit0 = served;
        else if (served > fall_time[a] && served <= b_core_rise && a_bit0 < 0.0)
          a_bit0 = served;
      end
      previous_bit0 = bit0;
      if (bit1 && a_bit1 < 0.0 && served > fall_time[a])
        a_bit1 = served;

      if (seen == a && a_renewed < 0.0) begin
        a_renewed = served;
        if (bit1 && fall_time[b] >= served)
          mismatch("renewed", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 1 with the renewed snapshot of core reset %0d",
                   value, served, a));
      end
      if (seen == b && b_renewed < 0.0)
        b_renewed = served;
      if (seen == b && bit1)
        mismatch("renewed", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 1 with the renewed snapshot of core reset %0d",
                 value, served, b));
      if (seen == a && merged)
        mismatch("merged", $sformatf("STATUS read %08h at %0.3f ns, the renewed snapshot of core reset %0d, whose edge %0d came after core reset %0d reached the core at edge %0d",
                 value, served, a, renewed_edge, b, b_edge + 1));

      // bit 1 from the first bound, from bit 0 and from its own first read until the renewed snapshot
      if (!bit1 && seen < a && served >= fall_time[a] + FIRST_BOUND * RING_PERIOD)
        mismatch("first bound", $sformatf("STATUS read %08h at %0.3f ns, %0.1f ring cycles after rst_n fell for core reset %0d (bound %0d)",
                 value, served, (served - fall_time[a]) / RING_PERIOD, a, FIRST_BOUND));
      if (!bit1 && seen < b && served >= fall_time[b] + FIRST_BOUND * RING_PERIOD)
        mismatch("first bound", $sformatf("STATUS read %08h at %0.3f ns, %0.1f ring cycles after rst_n fell for core reset %0d (bound %0d)",
                 value, served, (served - fall_time[b]) / RING_PERIOD, b, FIRST_BOUND));
      if (!bit1 && seen < a && a_bit0 >= 0.0)
        mismatch("bit 1 after bit 0", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 0, after bit 0 showed core reset %0d at %0.3f ns",
                 value, served, a, a_bit0));
      if (!bit1 && seen < b && b_bit0 >= 0.0)
        mismatch("bit 1 after bit 0", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 0, after bit 0 showed core reset %0d at %0.3f ns",
                 value, served, b, b_bit0));
      if (!bit1 && seen < a && a_bit1 >= 0.0)
        mismatch("dropped", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 0 before the renewed snapshot of core reset %0d, after it read 1 at %0.3f ns",
                 value, served, a, a_bit1));

      // apart: bit 1 may read 0 from the first read of A's renewed snapshot, once and briefly
      if (!bit1 && seen == a) begin
        if (!in_gap && (gap_runs > 0 || served != a_renewed))
          mismatch("gap", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 0 after it read 1 with the renewed snapshot of core reset %0d",
                   value, served, a));
        if (!in_gap)
          gap_runs++;
        in_gap = 1'b1;
        gap_reads++;
      end else begin
        in_gap = 1'b0;
      end

      // second bound
      if (served >= rise_time[b] + RENEWED_BOUND * RING_PERIOD && (seen != b || bit1))
        mismatch("second bound", $sformatf("STATUS read %08h at %0.3f ns, %0.1f ring cycles after rst_n rose for core reset %0d (bound %0d)",
                 value, served, (served - rise_time[b]) / RING_PERIOD, b, RENEWED_BOUND));
      if (!merged && served >= rise_time[a] + RENEWED_BOUND * RING_PERIOD && seen < a)
        mismatch("second bound", $sformatf("STATUS read %08h at %0.3f ns, %0.1f ring cycles after rst_n rose for core reset %0d, reported apart (bound %0d)",
                 value, served, (served - rise_time[a]) / RING_PERIOD, a, RENEWED_BOUND));
    end

    if (!merged && a_renewed < 0.0)
      mismatch("apart", $sformatf("the renewed snapshot of core reset %0d, taken at edge %0d before core reset %0d reached the core at edge %0d, was never read",
               a, renewed_edge, b, b_edge + 1));
    if (b_renewed < 0.0)
      mismatch("second bound", $sformatf("the renewed snapshot of core reset %0d was never read", b));
    if (gap_reads > APART_BOUND)
      mismatch("gap", $sformatf("bit 1 read 0 for %0d ring cycles between the reports of core resets %0d and %0d (bound %0d)",
               gap_reads, a, b, APART_BOUND));

    if (exact) begin
      exact_runs++;
      if (!merged && renewed_edge == b_edge && renewed_edge == release_edge + 34) begin
        exact_at_edge++;
        if (b_bit0 >= 0.0 && a_renewed >= 0.0 && b_bit0 < a_renewed) begin
          exact_shown++;
          if (examples_shown < EXAMPLES) begin
            examples_shown++;
            $display("REPORT EXAMPLE %s: STATUS from 2 ring cycles before B fell to B's renewed snapshot:%s", context_text, trace);
          end
        end
      end
      return;
    end

    sweeps++;
    if (merged) begin
      merged_count++;
    end else begin
      separate_count++;
      if (b_bit0 >= 0.0 && (a_renewed < 0.0 || b_bit0 < a_renewed))
        separate_shown++;
      if (b_bit0 < 0.0)
        short_separate++;
      if (gap_reads > 0)
        separate_gaps++;
      if (renewed_edge > settle_edge)
        renewed_late_edges++;
      if (gap_reads > longest_gap) begin
        longest_gap = gap_reads;
        longest_gap_context = context_text;
      end
    end
  endtask

  // ERROR read, bit 7 cleared and read as 0 at both rings, so that the next report sets it anew
  task automatic clear_flag();
    logic [31:0] value;
    real start = ring_edge_from($realtime + 9.0);
    access_at(start, ADDRESS_ERROR, 1'b0, 32'd0, value);
    access_at(start + RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    expect_error(start + 2 * RING_PERIOD, 32'd0, "flag not cleared", "after a clear that followed a read, with no report begun since", value);
  endtask

  // One reset: bit 1 from the first bound or from bit 0 until its renewed snapshot, which reads with
  // bit 1 at 0 and within the second bound
  task automatic check_single(input int first, input int a);
    real a_bit0 = -1.0;
    real a_bit1 = -1.0;
    real a_renewed = -1.0;
    for (int index = first; index < served_count; index++) begin
      real         served = log_time[index % LOG_DEPTH];
      logic [31:0] value = log_data[index % LOG_DEPTH];
      int          seen;
      if (log_address[index % LOG_DEPTH] != ADDRESS_STATUS || log_write[index % LOG_DEPTH])
        continue;
      seen = status_epoch(value, a);
      if ((value & ~STATUS_MASK) != 32'd0 || seen < a - 1) begin
        mismatch("order", $sformatf("STATUS read %08h at %0.3f ns", value, served));
        continue;
      end
      if (value[0] && a_bit0 < 0.0 && served > fall_time[a])
        a_bit0 = served;
      if (value[1] && a_bit1 < 0.0 && served > fall_time[a])
        a_bit1 = served;
      if (seen == a && a_renewed < 0.0)
        a_renewed = served;
      if (seen == a && value[1])
        mismatch("renewed", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 1 with the renewed snapshot of core reset %0d",
                 value, served, a));
      if (seen < a && !value[1] && (a_bit0 >= 0.0 || a_bit1 >= 0.0 || served >= fall_time[a] + FIRST_BOUND * RING_PERIOD))
        mismatch("dropped", $sformatf("STATUS read %08h at %0.3f ns, bit 1 at 0 before the renewed snapshot of core reset %0d", value,
                 served, a));
      if (served >= rise_time[a] + RENEWED_BOUND * RING_PERIOD && (seen != a || value[1]))
        mismatch("second bound", $sformatf("STATUS read %08h at %0.3f ns, %0.1f ring cycles after rst_n rose for core reset %0d (bound %0d)",
                 value, served, (served - rise_time[a]) / RING_PERIOD, a, RENEWED_BOUND));
    end
    if (a_bit1 < 0.0 || a_renewed < 0.0) begin
      mismatch("not shown", $sformatf("bit 1 never read 1 for core reset %0d, or its renewed snapshot never read", a));
      return;
    end
    short_runs++;
    if (a_bit0 < 0.0)
      short_unseen_bit0++;
    if (int'((a_renewed - a_bit1) / RING_PERIOD) < shortest_report)
      shortest_report = int'((a_renewed - a_bit1) / RING_PERIOD);
  endtask

  // A reset of four cycles, whose report is the shortest (the level from edge k + 4 to the renewed
  // snapshot at k + 39, 35 core cycles), with edge k + 4 phase ns after a ring edge
  task automatic short_report(input real phase);
    int  start = edge_index($realtime) + 20;
    int  fall_edge = start;
    real best = 1.0e9;
    int  first;
    status_every_cycle = 1'b1;
    clear_flag();
    start = edge_index($realtime) + 20;
    first = served_count;
    for (int index = start; index < start + 48; index++) begin
      real error = ring_phase(edge_at_index(index + 4)) - phase;
      if (error < 0.0)
        error = -error;
      if (error > RING_PERIOD / 2.0)
        error = RING_PERIOD - error;
      if (error < best) begin
        best = error;
        fall_edge = index;
      end
    end
    context_text = $sformatf("short: a reset of four cycles with edge k + 4 %0.3f ns after a ring edge", phase);
    core_pulse_at(edge_at_index(fall_edge) - 0.3, 4 * core_period);
    wait_until(rise_time[resets] + (RENEWED_BOUND + 3) * RING_PERIOD);
    check_single(first, resets);
    check_model();
  endtask

  // A of 7.2 ns placed so that m + 34, the first edge that can take its renewed snapshot with
  // two-cycle synchronizers, comes phase ns after a ring edge; gives m, the edge after A's release
  task automatic place_first(input real phase, output int release_edge);
    int  start = edge_index($realtime) + 20;
    real best = 1.0e9;
    release_edge = start;
    for (int index = start; index < start + 48; index++) begin
      real error = ring_phase(edge_at_index(index + 34)) - phase;
      if (error < 0.0)
        error = -error;
      if (error > RING_PERIOD / 2.0)
        error = RING_PERIOD - error;
      if (error < best) begin
        best = error;
        release_edge = index;
      end
    end
    core_pulse_at(edge_at_index(release_edge) - 0.3 - A_LOW, A_LOW);
  endtask

  // B falls offset ns from the first edge that can take A's renewed snapshot, or in the exact
  // sequence 0.8 ns before edge m + 31 for 6.5 ns
  task automatic fault_pair(input real phase, input real offset, input real low, input bit exact, input string name);
    int first;
    int a;
    int release_edge;
    int settle_edge;
    int errors_before;
    status_every_cycle = 1'b1;
    clear_flag();
    errors_before = error_count;
    first = served_count;
    place_first(phase, release_edge);
    a = resets;
    wait (core_fall_edge[a] >= 0);
    settle_edge = core_fall_edge[a] + SETTLE_EDGES;
    context_text = exact ? $sformatf("%s: A of %0.1f ns released before edge m, B 0.8 ns before edge m + 31 for %0.1f ns, edge m + 34 %0.2f ns after a ring edge",
                                     name, A_LOW, low, phase)
                         : $sformatf("%s: A of %0.1f ns, B of %0.3f ns falling %0.3f ns from A's first renewed edge, %0.2f ns after a ring edge",
                                     name, A_LOW, low, offset, phase);
    if (exact)
      core_pulse_at(edge_at_index(release_edge + 31) - 0.8, low);
    else
      core_pulse_at(edge_at_index(settle_edge) + offset, low);
    wait_until(rise_time[a + 1] + (RENEWED_BOUND + 3) * RING_PERIOD);
    check_pair(first, a, a + 1, exact, release_edge);
    check_model();
    if (error_count > errors_before && exact)
      exact_failed++;
    else if (error_count > errors_before)
      sweeps_failed++;
  endtask

  // Fault 2: a reset's report long over and ERROR read, then a reset falling within one ring cycle
  // after that read; software waits for bit 1 at 0 and clears bit 7, which must stay set
  task automatic fault_flag(input int a_cycles, input int b_cycles, input real delay, input int status_delay,
                            input real phase, input string name);
    logic [31:0] value;
    real a_fall;
    real error_read;
    real status_read;
    int  b;
    status_every_cycle = 1'b0;
    context_text = $sformatf("%s: A of %0d cycles, ERROR read, B of %0d cycles %0.1f ns after it, STATUS from %0d ring cycles on",
                             name, a_cycles, b_cycles, delay, status_delay);
    a_fall = ring_edge_from($realtime + 12.0) + phase;
    core_pulse_at(a_fall, a_cycles * core_period);
    error_read = ring_edge_from(rise_time[resets] + 20 * RING_PERIOD);
    access_at(error_read - 2 * RING_PERIOD, ADDRESS_STATUS, 1'b0, 32'd0, value);
    if (value[1:0] !== 2'b00 || status_epoch(value, resets) != resets)
      mismatch("setup", $sformatf("STATUS read %08h 18 ring cycles after A's release", value));
    fork
      expect_error(error_read, ERROR_RESET, "flag", "after a core reset whose report was over", value);
      core_pulse_at(error_read + delay, b_cycles * core_period);
    join
    b = resets;

    wait_report_end(error_read, status_delay, status_read);
    access_at(status_read + RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    access_at(status_read + 3 * RING_PERIOD, ADDRESS_ERROR, 1'b0, 32'd0, value);
    lost_checks++;
    if (value !== ERROR_RESET) begin
      mismatch("flag lost", $sformatf("ERROR read %08h two ring cycles after a clear served at %0.3f ns: core reset %0d fell after the last ERROR read (%0.1f ns after it at %0.3f ns), so bit 7 must stay set",
               value, status_read + RING_PERIOD, b, fall_time[b] - error_read, error_read));
      return;
    end

    // that read saw B's report, which is over, so the next clear takes
    access_at(status_read + 4 * RING_PERIOD, ADDRESS_STATUS, 1'b0, 32'd0, value);
    if (value[1:0] !== 2'b00)
      mismatch("setup", $sformatf("STATUS read %08h after B's report had ended", value));
    access_at(status_read + 5 * RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    expect_error(status_read + 7 * RING_PERIOD, 32'd0, "flag not cleared",
                 "two ring cycles after a clear that followed a read of bit 7 as 1 with no report begun since", value);
    cleared_checks++;
    check_model();
  endtask

  // One reset and one ERROR read some ring cycles after its fall, then the clear once bit 1 reads 0:
  // bit 7 is cleared when that read showed it, and stays set when the report began after the read.
  task automatic converse_clear(input int a_cycles, input int read_cycle, input real phase, input string name);
    logic [31:0] value;
    logic [31:0] seen;
    real start;
    real a_fall;
    real error_read;
    real status_read;
    int  a;
    status_every_cycle = 1'b0;
    context_text = $sformatf("%s: A of %0d cycles, ERROR read in ring cycle %0d after its fall", name, a_cycles, read_cycle);
    start = ring_edge_from($realtime + 12.0);
    expect_error(start, 32'd0, "setup", "before the core reset", value);
    a_fall = start + RING_PERIOD + phase;
    error_read = ring_edge_from(a_fall + read_cycle * RING_PERIOD);
    fork
      core_pulse_at(a_fall, a_cycles * core_period);
      access_at(error_read, ADDRESS_ERROR, 1'b0, 32'd0, seen);
    join
    a = resets;
    if (seen !== 32'd0 && seen !== ERROR_RESET)
      mismatch("error bits", $sformatf("ERROR read %08h", seen));
    if (seen[7] !== 1'b1 && error_read >= a_fall + FIRST_BOUND * RING_PERIOD)
      mismatch("flag late", $sformatf("ERROR read %08h %0.1f ring cycles after rst_n fell (bound %0d)", seen,
               (error_read - a_fall) / RING_PERIOD, FIRST_BOUND));

    wait_report_end(error_read, 6, status_read);
    access_at(status_read + RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    access_at(status_read + 3 * RING_PERIOD, ADDRESS_ERROR, 1'b0, 32'd0, value);
    if (seen[7] === 1'b1) begin
      cleared_checks++;
      if (value !== 32'd0)
        mismatch("flag not cleared", $sformatf("ERROR read %08h two ring cycles after a clear served once bit 1 read 0, the last ERROR read (%08h at %0.3f ns) having shown core reset %0d",
                 value, seen, error_read, a));
      check_model();
      return;
    end

    held_checks++;
    if (value !== ERROR_RESET) begin
      mismatch("flag lost", $sformatf("ERROR read %08h two ring cycles after a clear served at %0.3f ns: the report of core reset %0d began after the last ERROR read (%08h at %0.3f ns), so bit 7 must stay set",
               value, status_read + RING_PERIOD, a, seen, error_read));
      check_model();
      return;
    end
    access_at(status_read + 4 * RING_PERIOD, ADDRESS_STATUS, 1'b0, 32'd0, value);
    access_at(status_read + 5 * RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    expect_error(status_read + 7 * RING_PERIOD, 32'd0, "flag not cleared",
                 "two ring cycles after a clear that followed a read of bit 7 as 1 with no report begun since", value);
    cleared_checks++;
    check_model();
  endtask

  // A, ERROR read in every ring cycle until it shows bit 7, then B falling delay ns after that
  // read; merged into A's report, one clear once bit 1 reads 0 takes bit 7 to 0 for good
  task automatic converse_merged(input int a_cycles, input int b_cycles, input real delay, input real phase, input string name);
    logic [31:0] value;
    real start;
    real a_fall;
    real error_read;
    real status_read;
    int  a;
    int  settle_edge;
    bit  merged;
    status_every_cycle = 1'b0;
    context_text = $sformatf("%s: A of %0d cycles, B of %0d cycles %0.1f ns after the first ERROR read of bit 7", name,
                             a_cycles, b_cycles, delay);
    start = ring_edge_from($realtime + 12.0);
    expect_error(start, 32'd0, "setup", "before the core reset", value);
    a_fall = start + RING_PERIOD + phase;
    error_read = ring_edge_from(a_fall);
    fork
      core_pulse_at(a_fall, a_cycles * core_period);
      for (int poll = 0; poll < 12; poll++) begin
        access_at(error_read, ADDRESS_ERROR, 1'b0, 32'd0, value);
        if (value[7] === 1'b1)
          break;
        error_read += RING_PERIOD;
      end
    join
    a = resets;
    if (value[7] !== 1'b1) begin
      mismatch("flag late", $sformatf("ERROR never read bit 7 as 1 after rst_n fell, the last read %08h", value));
      return;
    end
    if (error_read + delay > rise_time[a] + 2 * core_period)
      core_pulse_at(error_read + delay, b_cycles * core_period);
    else
      core_pulse_at(rise_time[a] + 2 * core_period + 0.05, b_cycles * core_period);

    wait_report_end(error_read, 6, status_read);
    access_at(status_read + RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
    wait (core_rise_edge[a + 1] >= 0);
    settle_edge = core_fall_edge[a] + SETTLE_EDGES;
    merged = capture_from(settle_edge) > core_rise_edge[a + 1];
    if (merged) begin
      merged_clears++;
      expect_error(status_read + 3 * RING_PERIOD, 32'd0, "flag not cleared",
                   "two ring cycles after a clear that followed the merged report, with the read in its first part", value);
      expect_error(status_read + 13 * RING_PERIOD, 32'd0, "flag not cleared",
                   "twelve ring cycles after a clear that followed the merged report", value);
    end else begin
      merged_apart++;
      expect_error(status_read + 3 * RING_PERIOD, ERROR_RESET, "flag lost",
                   "two ring cycles after a clear, with core reset B reported apart and falling after the last ERROR read", value);
      access_at(status_read + 4 * RING_PERIOD, ADDRESS_STATUS, 1'b0, 32'd0, value);
      access_at(status_read + 5 * RING_PERIOD, ADDRESS_ERROR, 1'b1, ERROR_RESET, value);
      expect_error(status_read + 7 * RING_PERIOD, 32'd0, "flag not cleared", "two ring cycles after the second clear", value);
    end
    check_model();
  endtask

  function automatic string late_setting();
`ifdef RING_SLOW_SYNC
    int share = 50;
    int window = 100;
    string only = "";
    void'($value$plusargs("late_share=%d", share));
    void'($value$plusargs("late_window=%d", window));
    if ($value$plusargs("late_only=%s", only))
      return $sformatf(" (%0d%% of the changes in the last %0d%% of a period late, in %s only)", share, window, only);
    return $sformatf(" (%0d%% of the changes in the last %0d%% of a period late)", share, window);
`else
    return "";
`endif
  endfunction

  initial begin
    real offset;
    real phases [4];
    int  step;
    clock_ps = 943;
    seed = 1;
    void'($value$plusargs("clock_ps=%d", clock_ps));
    void'($value$plusargs("seed=%d", seed));
    core_period = clock_ps / 1000.0;
    clk_origin = 1.0 + $floor(core_period * ((seed * 379) % 1000)) / 1000.0;
    phases = '{1.0, 3.5, 6.0, 8.5};

    error_count = 0;
    resets = 1;
    fall_time[1] = 0.0;
    rise_time[1] = 1.0e18;
    core_rise_edge[1] = -1;
    core_fall_edge[1] = -1;
    capture_count = 0;
    toggle_last = 1'b0;
    request_set = 1'b0;
    status_every_cycle = 1'b0;
    sent_valid = 1'b0;
    pairs_armed = 1'b0;
    pair_previous_bit1 = 1'b0;
    twin_in_addr = 4'd0;
    sent_count = 0;
    served_count = 0;
    longest_gap = 0;
    shortest_report = 1000;
    longest_gap_context = "none";
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_addr = 4'd0;
    ring_in_data = 32'd0;

    // power-up: both resets from time zero, the core's counted as the first
    epoch = 16'd0;
    count = 16'd0;
    reset_seen = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0 ring_rst_n = 1'b1;
    #20.0 rst_n = 1'b1;
    rise_time[1] = $realtime;
    #(RENEWED_BOUND * RING_PERIOD + 100.0);
    context_text = "power-up";
    pairs_armed = 1'b1;

    // fault 1: the sequence as found, at twenty placements of edge m + 34 in the ring cycle
    for (int phase = 0; phase < EXACT_PHASES; phase++)
      fault_pair(0.25 + phase * RING_PERIOD / EXACT_PHASES, 0.0, 6.5, 1'b1, "exact");

    // fault 1 swept: B from 8 edges before to 4 after A's first renewed edge in 0.1 ns steps,
    // starting 0.05 ns off the edges
    for (int phase = 0; phase < SWEEP_PHASES; phase++)
      for (int b_cycles = 4; b_cycles <= 8; b_cycles++)
        for (offset = -8.0 * core_period + 0.05; offset < 4.0 * core_period; offset += 0.1)
          fault_pair(phases[phase], offset, b_cycles * core_period, 1'b0, "sweep");

    // the shortest report at fine steps of the ring cycle, which a synchronizer that resolves the
    // level's rise late and its fall on time shows for a single ring cycle at 833 ps
    for (int phase = 0; phase < SHORT_PHASES; phase++)
      short_report(phase * RING_PERIOD / SHORT_PHASES);

    // fault 2, and a clear that must take
    step = 0;
    for (int a_cycles = 4; a_cycles <= 24; a_cycles++)
      for (int b_cycles = 4; b_cycles <= 8; b_cycles++)
        for (int point = 0; point < 6; point++) begin
          fault_flag(a_cycles, b_cycles, 0.3 + 1.9 * point, 6 + step % 3, phases[step % 4], "flag");
          step++;
        end
    for (int a_cycles = 4; a_cycles <= 24; a_cycles += 4)
      for (int read_cycle = 0; read_cycle < 10; read_cycle++)
        for (int phase = 0; phase < 4; phase++)
          converse_clear(a_cycles, read_cycle, phases[phase], "clear");
    step = 0;
    for (int a_cycles = 12; a_cycles <= 24; a_cycles += 4)
      for (int b_cycles = 4; b_cycles <= 8; b_cycles += 2)
        for (int point = 0; point < 3; point++) begin
          converse_merged(a_cycles, b_cycles, 1.5 + 3.5 * point, phases[step % 4], "merged");
          step++;
        end

    context_text = "run";
    if (exact_at_edge == 0 || merged_count == 0 || separate_count == 0 || separate_shown == 0)
      mismatch("coverage", "the placements did not give merged resets, resets apart and a later reset shown in bit 0 before the renewed snapshot loaded");
    if (lost_checks == 0 || held_checks == 0 || cleared_checks == 0 || merged_clears == 0)
      mismatch("coverage", "a check of the clear never ran");
    if (short_runs == 0)
      mismatch("coverage", "no reset of four cycles was measured");
    if (pair_first == 0)
      mismatch("coverage", "ERROR bit 7 was never read beside the first read of bit 1 as 1");

    $display("REPORT RUN clock %0d ps, %s synchronizers%s, seed %0d, %0d core resets, %0.1f us", clock_ps, SYNCHRONIZERS,
             late_setting(), seed, resets, $realtime / 1000.0);
    $display("REPORT EXACT %0d placements: A's renewed snapshot at edge m + 34, B's edge k + 3, in %0d, with bit 0 showing B before it loaded in %0d; %0d failed",
             exact_runs, exact_at_edge, exact_shown, exact_failed);
    $display("REPORT SWEEP %0d pairs: %0d merged, %0d apart (%0d with B in bit 0 before A's renewed snapshot, %0d with B never in bit 0, %0d with A's renewed edge after its first), %0d with bit 1 at 0 between the reports; %0d failed",
             sweeps, merged_count, separate_count, separate_shown, short_separate, renewed_late_edges, separate_gaps, sweeps_failed);
    $display("REPORT GAP longest bit 1 at 0 between reports apart: %0d ring cycles (bound %0d), %s", longest_gap, APART_BOUND,
             longest_gap_context);
    $display("REPORT SHORT %0d resets of four cycles, %0d of them never in bit 0: the shortest report %0d ring cycles from the first read of bit 1 to the renewed snapshot",
             short_runs, short_unseen_bit0, shortest_report);
    $display("REPORT BESIDE %0d ring cycles with STATUS and ERROR read, one at each ring: %0d with a core reset in bit 0 or 1, %0d in the first read of bit 1 as 1",
             pair_reads, pair_required, pair_first);
    $display("REPORT FLAG %0d resets falling after an ERROR read and kept, %0d reports begun after the read and kept, %0d clears taken, merged reports cleared by one clear %0d (apart %0d)",
             lost_checks, held_checks, cleared_checks, merged_clears, merged_apart);
    foreach (message_count[kind])
      $display("REPORT MISMATCHES %s: %0d", kind, message_count[kind]);
    if (error_count == 0) begin
      $display("REPORT PASS");
      $finish;
    end else begin
      $display("REPORT FAIL %0d mismatches", error_count);
      $fatal(1, "report bench failed");
    end
  end

endmodule
