module maracas_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
  localparam logic [31:0] STATUS_MASK = 32'h0003_1F0F;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_INPUT_DELAY = 4.0;
  localparam int RESET_LIMIT = 65536;
  localparam int TAG_SPAN = 127;
  localparam int MESSAGE_LIMIT = 6;
  localparam int RING_PHASE_BINS = 10;
  localparam int HANDSHAKE_PHASE_BINS = 6;

  // Bounds in ring cycles. A synchronizer that takes three cycles adds one to the first bound, two
  // to the second, and one to the ring reset's settling and to the gap between two reports.
`ifdef RING_SLOW_SYNC
  localparam string SYNCHRONIZERS = "three-cycle";
  localparam int FIRST_BOUND = 6;
  localparam int RENEWED_BOUND = 10;
  localparam int RING_SETTLE = 5;
  localparam int HELD_BOUND = 10;
  localparam int APART_BOUND = 4;
`else
  localparam string SYNCHRONIZERS = "two-cycle";
  localparam int FIRST_BOUND = 5;
  localparam int RENEWED_BOUND = 8;
  localparam int RING_SETTLE = 4;
  localparam int HELD_BOUND = 8;
  localparam int APART_BOUND = 3;
`endif

  localparam int KIND_CORE = 0;
  localparam int KIND_BACK_TO_BACK = 1;
  localparam int KIND_RING = 2;
  localparam int KIND_OVERLAP = 3;
  localparam int KINDS = 4;

  localparam int PLACE_BEFORE = 0;
  localparam int PLACE_INSIDE = 1;
  localparam int PLACE_RELEASE = 2;
  localparam int PLACE_AFTER = 3;
  localparam int PLACES = 4;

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
  logic [15:0] delivery;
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

  // The model's BLOCKS holds the number of core resets so far in its upper half and a delivery
  // count, cleared by each core reset, in its lower half. STATUS bits 17:16 and 12:8 carry the
  // reset number modulo 127, plus one. Every read thus names the core reset whose snapshot it shows,
  // and 0 is left to the ring reset's values.
  assign epoch_tag = epoch == 16'd0 ? 7'd0 : 7'(((epoch - 16'd1) % 16'(TAG_SPAN)) + 16'd1);
  assign blocks = {epoch, count};

  // deliveries in about one core cycle in four, from a generator of the model's own
  always @(posedge clk) begin
    reset_seen <= reset;
    delivery <= {delivery[14:0], delivery[15] ^ delivery[13] ^ delivery[12] ^ delivery[10]};
    if (reset && !reset_seen)
      epoch <= epoch + 16'd1;
    if (reset)
      count <= 16'd0;
    else if (delivery[1:0] == 2'd0)
      count <= count + 16'd1;
  end

  // run settings
  real core_period;
  int  clock_ps;
  int  seed;
  int  events;

  // core resets, numbered from 1, the power-up reset first
  int  resets;
  real fall_time [RESET_LIMIT];
  real rise_time [RESET_LIMIT];
  bit  overlap [RESET_LIMIT];
  bit  shown [RESET_LIMIT];
  bit  bit0_seen [RESET_LIMIT];
  bit  bit1_seen [RESET_LIMIT];
  bit  renewed_seen [RESET_LIMIT];
  bit  over [RESET_LIMIT];
  real over_time [RESET_LIMIT];
  real first_bit1 [RESET_LIMIT];
  bit  first_bit1_exact [RESET_LIMIT];
  real first_renewed [RESET_LIMIT];
  int  unshown;
  bit  next_overlap;

  // ring resets, numbered from 1, the power-up reset first
  int  ring_resets;
  real ring_fall_time [RESET_LIMIT];
  real ring_rise_time [RESET_LIMIT];
  bit  ring_alone [RESET_LIMIT];
  bit  ring_fresh_seen [RESET_LIMIT];
  bit  ring_loaded [RESET_LIMIT];
  bit  next_ring_alone;

  // ring master
  logic [3:0] sent_address;
  logic       sent_write;
  bit         previous_status;
  bit         previous_bit1;
  real        previous_status_time;
  bit         hold_pending;
  int unsigned choice_state;
  real        hold_time;
  int         last_epoch;
  real        edge_time;

  // trace of reads and resets between two times, for the diagnosis of a failed run
  real trace_from;
  real trace_to;

  // results
  int  error_count;
  int  message_count [string];
  int  reads;
  int  status_reads;
  int  kind_count [KINDS];
  int  place_count [PLACES];
  int  ring_phase_count [RING_PHASE_BINS];
  int  handshake_phase_count [HANDSHAKE_PHASE_BINS];
  real acknowledge_time;
  logic acknowledge_last;
  real worst_fall_to_bit1;
  int  worst_fall_reset;
  real worst_renewed;
  int  worst_renewed_reset;
  real worst_overlap_renewed;
  int  worst_overlap_reset;
  real worst_ring_fresh;
  real shortest_report;
  real longest_apart;
  int  shortest_report_reset;
  int  measured_falls;
  int  measured_renewed;
  int  measured_overlap;
  int  measured_ring;

  function automatic void mismatch(input string kind, input string text);
    error_count++;
    if (!message_count.exists(kind))
      message_count[kind] = 0;
    message_count[kind]++;
    if (message_count[kind] <= MESSAGE_LIMIT)
      $display("MISMATCH at %0.3f ns: %s", edge_time, text);
  endfunction

  // latest core reset and ring reset that fell before the serving edge
  function automatic int core_reset_at(input real time_value);
    int index = resets;
    while (index > 1 && fall_time[index] >= time_value)
      index--;
    return index;
  endfunction

  function automatic int ring_reset_at(input real time_value);
    int index = ring_resets;
    while (index > 1 && ring_fall_time[index] >= time_value)
      index--;
    return index;
  endfunction

  // the latest core reset up to limit whose number matches a STATUS tag
  function automatic int epoch_from_tag(input int tag, input int limit);
    if (tag == 0)
      return 0;
    return limit - ((((limit - tag) % TAG_SPAN) + TAG_SPAN) % TAG_SPAN);
  endfunction

  // events of the two reset inputs
  always @(negedge rst_n) begin
    resets++;
    fall_time[resets] = $realtime;
    rise_time[resets] = 1.0e18;
    overlap[resets] = next_overlap;
    if (edge_time > 0.0) begin
      ring_phase_count[int'($floor((($realtime - edge_time) / RING_PERIOD) * RING_PHASE_BINS)) % RING_PHASE_BINS]++;
      handshake_phase_count[handshake_bin()]++;
    end
  end

  always @(posedge rst_n)
    rise_time[resets] = $realtime;

  always @(negedge ring_rst_n) begin
    ring_resets++;
    ring_fall_time[ring_resets] = $realtime;
    ring_rise_time[ring_resets] = 1.0e18;
    ring_alone[ring_resets] = next_ring_alone;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_time[ring_resets] = $realtime;
    hold_pending = 1'b1;
  end

  function automatic int handshake_bin();
    real phase = ($realtime - acknowledge_time) / RING_PERIOD;
    int bin = int'($floor(phase * 2.0));
    if (bin >= HANDSHAKE_PHASE_BINS)
      bin = HANDSHAKE_PHASE_BINS - 1;
    return bin;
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
    #(core_period * $urandom_range(999) / 1000.0);
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(core_period - high_time);
    end
  end

  // one read or write at this node in every ring cycle
  function automatic void check_read(input logic [3:0] address, input logic write);
    int  core = core_reset_at(edge_time);
    int  ring_index = ring_reset_at(edge_time);
    real ring_fall = ring_fall_time[ring_index];
    real ring_rise = ring_rise_time[ring_index];
    bit  settling = edge_time > ring_fall && edge_time <= ring_fall + RING_SETTLE * RING_PERIOD;
    bit  held = edge_time > ring_fall && edge_time <= ring_rise + RING_SETTLE * RING_PERIOD;
    bit  is_status = address == ADDRESS_STATUS;
    bit  bit0;
    bit  bit1;
    bit  bit3;
    int  tag;
    int  seen_epoch;
    bit  need_shown;
    bit  need_renewed;
    bit  hold_known;
    real last_release;
    real shown_deadline;

    if (edge_time >= trace_from && edge_time <= trace_to)
      $display("TRACE %0.3f ns  %s %s valid %b data %08h  core reset %0d (%0.3f to %0.3f)  ring reset %0d (%0.3f to %0.3f)",
               edge_time, write ? "write" : "read ", address == ADDRESS_STATUS ? "STATUS " : address == ADDRESS_BLOCKS ? "BLOCKS " : "CONTROL",
               ring_out_valid, ring_out_data, core, fall_time[core], rise_time[core], ring_index, ring_fall, ring_rise);
    if (!ring_out_valid) begin
      previous_status = 1'b0;
      if (!held)
        mismatch("unserved", $sformatf("the beat for address %0d came back without valid", address));
      return;
    end
    if (!ring_out_done || ring_out_addr != address || ring_out_write != write || ring_out_hop != 4'd0) begin
      mismatch("unserved", $sformatf("the beat for address %0d came back as valid %b done %b write %b hop %0d address %0d",
               address, ring_out_valid, ring_out_done, ring_out_write, ring_out_hop, ring_out_addr));
      return;
    end
    // a write served around a ring reset may be lost to it, so it is sent again
    if (write) begin
      if (address == ADDRESS_CONTROL && !held) begin
        hold_pending = 1'b0;
        hold_time = edge_time;
      end
      previous_status = 1'b0;
      return;
    end
    reads++;

    if (is_status) begin
      status_reads++;
      bit0 = ring_out_data[0];
      bit1 = ring_out_data[1];
      bit3 = ring_out_data[3];
      tag = {ring_out_data[17:16], ring_out_data[12:8]};
      seen_epoch = epoch_from_tag(tag, core);
      if (bit1 && bit3)
        mismatch("held stale", $sformatf("STATUS reads bit 3 as 1 with bit 1 at 1 (%08h)", ring_out_data));
      if (bit0 || bit1)
        for (int index = core; index >= 1 && !shown[index]; index--)
          shown[index] = 1'b1;
      if (bit0)
        bit0_seen[core] = 1'b1;
      if (bit1 && !bit1_seen[core]) begin
        bit1_seen[core] = 1'b1;
        first_bit1[core] = edge_time;
        first_bit1_exact[core] = previous_status && !previous_bit1 && edge_time - previous_status_time < 1.5 * RING_PERIOD
                                 && previous_status_time > fall_time[core];
      end
      // a report still open from an earlier reset counts for it too
      if (bit1)
        for (int index = core - 1; index >= 2 && !renewed_seen[index] && !bit1_seen[index]; index--) begin
          bit1_seen[index] = 1'b1;
          first_bit1[index] = edge_time;
        end
      previous_status = 1'b1;
      previous_bit1 = bit1;
      previous_status_time = edge_time;
    end else begin
      previous_status = 1'b0;
      seen_epoch = ring_out_data[31:16];
    end

    // every core reset shows in bit 0 or bit 1, by a ring cycle after the first bound or after the ring reset
    while (unshown <= resets && (shown[unshown] || fall_time[unshown] >= edge_time))
      if (shown[unshown]) unshown++;
      else break;
    shown_deadline = fall_time[unshown] + (FIRST_BOUND + 1) * RING_PERIOD;
    if (ring_fall < shown_deadline && ring_rise + RING_SETTLE * RING_PERIOD > fall_time[unshown]
        && ring_rise + (RING_SETTLE + 2) * RING_PERIOD > shown_deadline)
      shown_deadline = ring_rise + (RING_SETTLE + 2) * RING_PERIOD;
    if (unshown <= resets && !shown[unshown] && edge_time > shown_deadline) begin
      mismatch("not shown", $sformatf("core reset %0d, from %0.3f ns, was never shown in STATUS bits 1:0", unshown,
               fall_time[unshown]));
      shown[unshown] = 1'b1;
    end

    // the reads just after ring_rst_n falls may show any snapshot field
    if (settling)
      return;

    if (is_status && (ring_out_data & ~STATUS_MASK) != 32'd0 || is_status && ring_out_data[2])
      mismatch("status bits", $sformatf("STATUS reads %08h, with bits that the core model never sets", ring_out_data));
    if (seen_epoch > core || seen_epoch < 0) begin
      mismatch("future", $sformatf("address %0d reads %08h, a snapshot that the core never took", address, ring_out_data));
      return;
    end

    // HOLD, cleared by each ring reset, is set again by the bench from the ring cycle after its write
    if (is_status && ring_out_data[3] && !(hold_time > ring_fall && edge_time > hold_time))
      mismatch("held without hold", $sformatf("STATUS reads bit 3 as 1 with CONTROL.HOLD clear (%08h)", ring_out_data));

    // snapshots load in order, and a ring reset alone returns them to zero
    if (seen_epoch == 0) begin
      if (ring_loaded[ring_index])
        mismatch("zero", $sformatf("address %0d reads the ring reset's values (%08h) after a snapshot had loaded",
                 address, ring_out_data));
      if (is_status && !bit1)
        mismatch("zero", $sformatf("STATUS reads %08h, the ring reset's fields with bit 1 at 0", ring_out_data));
      if (!is_status && ring_out_data != 32'd0)
        mismatch("zero", $sformatf("BLOCKS reads %08h with the ring reset's tag", ring_out_data));
    end else begin
      if (seen_epoch < last_epoch)
        mismatch("order", $sformatf("address %0d reads the snapshot of core reset %0d after one of core reset %0d",
                 address, seen_epoch, last_epoch));
      last_epoch = seen_epoch;
      ring_loaded[ring_index] = 1'b1;
    end

    // ring reset alone: the time to the first fresh STATUS
    if (is_status && ring_index > 1 && ring_alone[ring_index] && !ring_fresh_seen[ring_index] && !bit1
        && seen_epoch != 0 && edge_time > ring_rise) begin
      ring_fresh_seen[ring_index] = 1'b1;
      measured_ring++;
      if ((edge_time - ring_rise) / RING_PERIOD > worst_ring_fresh)
        worst_ring_fresh = (edge_time - ring_rise) / RING_PERIOD;
    end

    // the renewed snapshot of a core reset, which may first load after the next reset has started
    if (seen_epoch > 1 && !renewed_seen[seen_epoch]) begin
      renewed_seen[seen_epoch] = 1'b1;
      first_renewed[seen_epoch] = edge_time;
      if (!bit1_seen[seen_epoch])
        mismatch("renewed early", $sformatf("%s reads the renewed snapshot of core reset %0d (%08h) before bit 1 read 1",
                 is_status ? "STATUS" : "BLOCKS", seen_epoch, ring_out_data));
    end

    if (is_status) begin
      if (bit1 && seen_epoch == core && core > 1)
        mismatch("stale renewed", $sformatf("STATUS reads bit 1 as 1 with the renewed snapshot of core reset %0d (%08h)",
                 core, ring_out_data));
      if (bit1 && over[core] && over_time[core] > ring_fall)
        mismatch("again", $sformatf("STATUS bit 1 reads 1 again after bits 1:0 read 00 for core reset %0d (%08h)",
                 core, ring_out_data));
      if (!bit0 && !bit1) begin
        if (seen_epoch == core) begin
          if (!over[core]) begin
            over[core] = 1'b1;
            over_time[core] = edge_time;
          end
          hold_known = hold_time > ring_fall && edge_time >= hold_time + HELD_BOUND * RING_PERIOD;
          if (hold_known && !bit3)
            mismatch("held", $sformatf("STATUS reads bit 3 as 0 with HOLD set and the core idle (%08h)", ring_out_data));
        end else if (seen_epoch >= 1 && renewed_seen[seen_epoch]
                     && first_renewed[seen_epoch] - RING_PERIOD > fall_time[seen_epoch + 1]) begin
          // two resets reported apart: the earlier one's renewed snapshot loaded after the next one fell
          if (!over[seen_epoch]) begin
            over[seen_epoch] = 1'b1;
            over_time[seen_epoch] = edge_time;
          end
          if (edge_time - first_renewed[seen_epoch] > longest_apart)
            longest_apart = edge_time - first_renewed[seen_epoch];
          if (edge_time > first_renewed[seen_epoch] + (APART_BOUND - 0.5) * RING_PERIOD)
            mismatch("apart", $sformatf("STATUS bits 1:0 read 00 between the reports of core resets %0d and %0d for more than %0d ring cycles (%08h)",
                     seen_epoch, seen_epoch + 1, APART_BOUND, ring_out_data));
        end else if (!overlap[core] && core > 1 && (bit0_seen[core] || bit1_seen[core])) begin
          mismatch("old after shown", $sformatf("STATUS bits 1:0 read 00 with the snapshot of core reset %0d, from before core reset %0d, after that reset showed (%08h)",
                   seen_epoch, core, ring_out_data));
          if (!over[core]) begin
            over[core] = 1'b1;
            over_time[core] = edge_time;
          end
        end
      end
    end else if (seen_epoch != 0 && seen_epoch < core && over[core] && over_time[core] > ring_fall) begin
      mismatch("blocks old", $sformatf("BLOCKS reads %08h, the count from before core reset %0d, after bits 1:0 read 00",
               ring_out_data, core));
    end

    // first bound: bit 1 reads 1 until the renewed snapshot
    need_shown = core > 1 && edge_time >= fall_time[core] + FIRST_BOUND * RING_PERIOD && seen_epoch != core;
    if (is_status && need_shown && !bit1)
      mismatch("first bound", $sformatf("STATUS reads bit 1 as 0 %0.1f ring cycles after rst_n fell for core reset %0d (%08h, bound %0d)",
               (edge_time - fall_time[core]) / RING_PERIOD, core, ring_out_data, FIRST_BOUND));

    // second bound: the renewed snapshot after the last release of either reset
    last_release = rise_time[core];
    if (ring_rise > last_release)
      last_release = ring_rise;
    need_renewed = edge_time >= last_release + RENEWED_BOUND * RING_PERIOD;
    if (need_renewed && seen_epoch != core)
      mismatch("second bound", $sformatf("%s reads %08h %0.1f ring cycles after the last release, not the renewed snapshot of core reset %0d (bound %0d)",
               is_status ? "STATUS" : "BLOCKS", ring_out_data, (edge_time - last_release) / RING_PERIOD, core, RENEWED_BOUND));
    if (need_renewed && is_status && bit1)
      mismatch("stuck", $sformatf("STATUS bit 1 still reads 1 %0.1f ring cycles after the last release (%08h, bound %0d)",
               (edge_time - last_release) / RING_PERIOD, ring_out_data, RENEWED_BOUND));
  endfunction

  function automatic string late_setting();
`ifdef RING_SLOW_SYNC
    int share = 50;
    int window = 100;
    void'($value$plusargs("late_share=%d", share));
    void'($value$plusargs("late_window=%d", window));
    return $sformatf(" (%0d%% of the changes in the last %0d%% of a period late)", share, window);
`else
    return "";
`endif
  endfunction

  // the ring master's own generator, apart from the one of the reset events
  function automatic int unsigned next_choice();
    choice_state = choice_state ^ (choice_state << 13);
    choice_state = choice_state ^ (choice_state >> 17);
    choice_state = choice_state ^ (choice_state << 5);
    return choice_state;
  endfunction

  function automatic string counts(input int values []);
    string text = "";
    foreach (values[index])
      text = {text, $sformatf(" %0d", values[index])};
    return text;
  endfunction

  // figures of each core reset once the next one has started or the run has ended
  function automatic void measure(input int index);
    real time_value;
    if (index < 2)
      return;
    if (!overlap[index] && first_bit1_exact[index] && bit1_seen[index]) begin
      measured_falls++;
      time_value = (first_bit1[index] - fall_time[index]) / RING_PERIOD;
      if (time_value > worst_fall_to_bit1) begin
        worst_fall_to_bit1 = time_value;
        worst_fall_reset = index;
      end
    end
    if (renewed_seen[index] && rise_time[index] < first_renewed[index]) begin
      if (!overlap[index]) begin
        measured_renewed++;
        time_value = (first_renewed[index] - rise_time[index]) / RING_PERIOD;
        if (time_value > worst_renewed) begin
          worst_renewed = time_value;
          worst_renewed_reset = index;
        end
      end else begin
        measured_overlap++;
        time_value = first_renewed[index] - rise_time[index];
        for (int ring_index = 1; ring_index <= ring_resets; ring_index++)
          if (ring_rise_time[ring_index] < first_renewed[index] && ring_rise_time[ring_index] > fall_time[index] - 200.0
              && first_renewed[index] - ring_rise_time[ring_index] < time_value)
            time_value = first_renewed[index] - ring_rise_time[ring_index];
        time_value = time_value / RING_PERIOD;
        if (time_value > worst_overlap_renewed) begin
          worst_overlap_renewed = time_value;
          worst_overlap_reset = index;
        end
      end
    end
    if (renewed_seen[index] && bit1_seen[index] && !overlap[index]) begin
      time_value = (first_renewed[index] - first_bit1[index]) / RING_PERIOD;
      if (time_value < shortest_report) begin
        shortest_report = time_value;
        shortest_report_reset = index;
      end
    end
  endfunction

  initial begin
    logic [3:0] address;
    bit         write;
    forever begin
      @(posedge ring_clk);
      edge_time = $realtime;
      #1;
      // handshake phase for coverage only: the ring's acknowledge changes with each snapshot load
      if (ring.acknowledge != acknowledge_last) begin
        acknowledge_last = ring.acknowledge;
        acknowledge_time = edge_time;
      end
      check_read(sent_address, sent_write);
      #(RING_INPUT_DELAY - 1.0);
      // Bit 1 can read 1 for a single ring cycle, after a core reset and in the node's first cycle
      // out of a ring reset, so only STATUS is read from the fall of either reset until bit 1 has
      // read 1 or a snapshot has loaded. STATUS carries the same snapshot as BLOCKS meanwhile.
      write = 1'b0;
      address = ADDRESS_STATUS;
      if (!ring_rst_n || !ring_loaded[ring_resets] || !rst_n || !bit1_seen[resets] && !renewed_seen[resets])
        address = ADDRESS_STATUS;
      else if (sent_address == ADDRESS_STATUS && hold_pending)
        write = 1'b1;
      else if (sent_address == ADDRESS_STATUS && next_choice() % 3 == 0)
        address = ADDRESS_BLOCKS;
      if (write)
        address = ADDRESS_CONTROL;
      ring_in_valid = 1'b1;
      ring_in_write = write;
      ring_in_done = 1'b0;
      ring_in_hop = 4'd0;
      ring_in_addr = address;
      ring_in_data = write ? 32'd1 : 32'hDEAD_0000;
      sent_address = address;
      sent_write = write;
    end
  end

  // reset events
  function automatic real random_time(input real low, input real high);
    return low + (high - low) * $urandom_range(100000) / 100000.0;
  endfunction

  task automatic core_pulse(input int cycles);
    rst_n = 1'b0;
    #(cycles * core_period);
    rst_n = 1'b1;
  endtask

  task automatic quiet();
    #(random_time(RENEWED_BOUND * RING_PERIOD + 30.0, RENEWED_BOUND * RING_PERIOD + 80.0));
  endtask

  task automatic check_model();
    repeat (8) @(posedge clk);
    if (epoch != 16'(resets))
      mismatch("model", $sformatf("the core saw %0d resets where rst_n fell %0d times", epoch, resets));
  endtask

  task automatic run_core_reset();
    kind_count[KIND_CORE]++;
    next_overlap = 1'b0;
    #(random_time(0.0, 30.0));
    core_pulse($urandom_range(4, 15));
    check_model();
    quiet();
  endtask

  task automatic run_back_to_back();
    int pulses = $urandom_range(2, 4);
    kind_count[KIND_BACK_TO_BACK]++;
    next_overlap = 1'b0;
    #(random_time(0.0, 30.0));
    for (int pulse = 0; pulse < pulses; pulse++) begin
      core_pulse($urandom_range(4, 15));
      if (pulse < pulses - 1)
        #(random_time(20.0, 80.0));
    end
    check_model();
    quiet();
  endtask

  task automatic run_ring_reset();
    real low = $urandom_range(1) == 0 ? 40.0 : random_time(40.0, 150.0);
    kind_count[KIND_RING]++;
    next_ring_alone = 1'b1;
    #(random_time(0.0, 30.0));
    ring_rst_n = 1'b0;
    #(low);
    ring_rst_n = 1'b1;
    next_ring_alone = 1'b0;
    quiet();
  endtask

  // a ring reset of at least four cycles of each clock with a core reset ending before it, inside it,
  // near its release (inside the core side's handshake reset) or after it
  task automatic run_overlap();
    int  cycles = $urandom_range(4, 15);
    real ring_low = $urandom_range(1) == 0 ? 40.0 : random_time(40.0, 150.0);
    real core_low = cycles * core_period;
    int  place = $urandom_range(PLACES - 1);
    real core_rise;
    real core_fall;
    real start;
    case (place)
      PLACE_BEFORE:  core_rise = random_time(-20.0, 10.0);
      PLACE_INSIDE:  core_rise = random_time(10.0, ring_low - 6.0);
      PLACE_RELEASE: core_rise = ring_low + random_time(-6.0, 4.0);
      default:       core_rise = ring_low + random_time(4.0, 40.0);
    endcase
    core_fall = core_rise - core_low;
    start = core_fall < 0.0 ? core_fall : 0.0;
    kind_count[KIND_OVERLAP]++;
    place_count[place]++;
    next_overlap = 1'b1;
    #(random_time(0.0, 30.0));
    fork
      begin
        #(core_fall - start);
        core_pulse(cycles);
      end
      begin
        #(-start);
        ring_rst_n = 1'b0;
        #(ring_low);
        ring_rst_n = 1'b1;
      end
    join
    next_overlap = 1'b0;
    check_model();
    quiet();
  endtask

  // stimulus and verdict
  initial begin
    int choice;
    clock_ps = 943;
    seed = 1;
    events = 1000;
    void'($value$plusargs("clock_ps=%d", clock_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    trace_from = 1.0e18;
    trace_to = 0.0;
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    core_period = clock_ps / 1000.0;
    // every event holds at most four core resets, and BLOCKS counts them in 16 bits
    if (events < 1 || 4 * events + 2 >= RESET_LIMIT)
      $fatal(1, "events=%0d is outside 1 to %0d", events, (RESET_LIMIT - 3) / 4);
    void'($urandom(seed));
    choice_state = seed * 32'h2545_F491 + 32'h6A09_E667;

    error_count = 0;
    worst_fall_to_bit1 = 0.0;
    worst_renewed = 0.0;
    worst_overlap_renewed = 0.0;
    worst_ring_fresh = 0.0;
    shortest_report = 1.0e9;
    longest_apart = -1.0;
    hold_pending = 1'b1;
    hold_time = -1.0e18;
    edge_time = 0.0;
    acknowledge_time = 0.0;
    sent_address = ADDRESS_STATUS;
    sent_write = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_addr = 4'd0;
    ring_in_data = 32'd0;

    // power-up: both resets from time zero, counted as the first of each
    epoch = 16'd0;
    count = 16'd0;
    delivery = 16'hACE1;
    reset_seen = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets = 1;
    fall_time[1] = 0.0;
    rise_time[1] = 1.0e18;
    overlap[1] = 1'b1;
    unshown = 2;
    ring_resets = 1;
    ring_fall_time[1] = 0.0;
    ring_rise_time[1] = 1.0e18;
    ring_fresh_seen[1] = 1'b1;
    #60.0 ring_rst_n = 1'b1;
    #20.0 rst_n = 1'b1;
    #(RENEWED_BOUND * RING_PERIOD + 100.0);

    for (int event_index = 0; event_index < events; event_index++) begin
      choice = $urandom_range(99);
      if (choice < 40)
        run_core_reset();
      else if (choice < 60)
        run_back_to_back();
      else if (choice < 70)
        run_ring_reset();
      else
        run_overlap();
    end
    #(RENEWED_BOUND * RING_PERIOD + 50.0);

    for (int index = 2; index <= resets; index++) begin
      measure(index);
      if (!shown[index])
        mismatch("not shown", $sformatf("core reset %0d, from %0.3f ns, was never shown in STATUS bits 1:0", index,
                 fall_time[index]));
    end

    // the run must have reached every kind of event and every phase
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_count[kind] == 0)
        mismatch("coverage", $sformatf("no event of kind %0d ran", kind));
    for (int place = 0; place < PLACES; place++)
      if (place_count[place] == 0)
        mismatch("coverage", $sformatf("no overlapping reset of placement %0d ran", place));
    for (int bin = 0; bin < RING_PHASE_BINS; bin++)
      if (ring_phase_count[bin] == 0)
        mismatch("coverage", $sformatf("no core reset fell in tenth %0d of the ring cycle", bin));
    for (int bin = 0; bin < HANDSHAKE_PHASE_BINS; bin++)
      if (handshake_phase_count[bin] == 0)
        mismatch("coverage", $sformatf("no core reset fell %0.1f ring cycles after a snapshot load", bin * 0.5));
    if (measured_falls == 0 || measured_renewed == 0 || measured_overlap == 0 || measured_ring == 0)
      mismatch("coverage", "a bound was never measured");

    $display("RING RUN clock %0d ps, %s synchronizers%s, seed %0d, %0d events (core %0d, back-to-back %0d, ring %0d, overlapping %0d)",
             clock_ps, SYNCHRONIZERS, late_setting(), seed, events, kind_count[KIND_CORE], kind_count[KIND_BACK_TO_BACK],
             kind_count[KIND_RING], kind_count[KIND_OVERLAP]);
    $display("RING RUN %0d core resets, %0d ring resets, %0d reads (%0d of STATUS), %0.1f us", resets, ring_resets, reads,
             status_reads, $realtime / 1000.0);
    $display("RING PHASES core resets by tenth of the ring cycle:%s", counts(ring_phase_count));
    $display("RING PHASES core resets by half ring cycles after a snapshot load:%s", counts(handshake_phase_count));
    $display("RING PLACES core resets ending before, inside, at the release of and after the ring reset:%s",
             counts(place_count));
    $display("RING WORST fall of rst_n to bit 1: %0.2f ring cycles (bound %0d, reset %0d, %0d measured)",
             worst_fall_to_bit1, FIRST_BOUND, worst_fall_reset, measured_falls);
    $display("RING WORST rise of rst_n to the renewed snapshot: %0.2f ring cycles (bound %0d, reset %0d, %0d measured)",
             worst_renewed, RENEWED_BOUND, worst_renewed_reset, measured_renewed);
    $display("RING WORST later release to the renewed snapshot, with a ring reset: %0.2f ring cycles (bound %0d, reset %0d, %0d measured)",
             worst_overlap_renewed, RENEWED_BOUND, worst_overlap_reset, measured_overlap);
    $display("RING WORST rise of ring_rst_n to a fresh STATUS, ring reset alone: %0.2f ring cycles (%0d measured)",
             worst_ring_fresh, measured_ring);
    $display("RING SHORTEST report, first bit 1 to the renewed snapshot: %0.2f ring cycles (reset %0d)", shortest_report,
             shortest_report_reset);
    $display("RING LONGEST bits 1:0 at 00 between two resets reported apart: %0.0f ring cycles", longest_apart / RING_PERIOD + 1.0);
    foreach (message_count[kind])
      $display("RING MISMATCHES %s: %0d", kind, message_count[kind]);
    if (error_count == 0) begin
      $display("RING PASS");
      $finish;
    end else begin
      $display("RING FAIL %0d mismatches", error_count);
      $fatal(1, "ring bench failed");
    end
  end

endmodule
