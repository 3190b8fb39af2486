--- a/tb/maracas_tb.sv
+++ b/tb/maracas_tb.sv
@@ -24,13 +24,19 @@
   localparam logic [3:0] ADDRESS_ERROR = 4'h3;
   localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
   localparam logic [3:0] ADDRESS_CYCLES = 4'h5;
-  localparam logic [31:0] ID_VALUE = 32'h4D41_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D41_0101;
 
   // beats later than this many ring cycles after a ring reset must be served
   localparam int RING_RESET_SETTLE = 4;
   // cycles after rst_n rises within which every ready must rise
   localparam int CORE_READY_BOUND = 8;
   localparam int LATENCY_BOUND = 20;
+  // STATUS bit 3 follows a HOLD write or a block's result within this many ring cycles
+  localparam int HELD_BOUND = 8;
+  // a core reset shows in STATUS and BLOCKS only if rst_n stays low this many ring cycles
+  localparam int CORE_RESET_SHOWN = 4;
+  localparam real RING_PERIOD = 10.0;
+  localparam int STATUS_LOG_DEPTH = 1024;
   localparam int BLOCK_CYCLES_BOUND = 256;
 
   // inputs change at their budgeted delay after the clock edge; the ring's stays clear of
@@ -194,6 +200,7 @@
   logic   source_valid [STREAMS];
   int     packets_sent [STREAMS];
   longint packet_done_cycle [STREAMS][SEQUENCE_DEPTH];
+  realtime packet_done_time [STREAMS][SEQUENCE_DEPTH];
   bit [31:0] random_state [STREAMS + 2];
   int     rewind_request;
   int     rewind_served;
@@ -208,6 +215,11 @@
   int     ready_chance;
   longint result_first_valid [SEQUENCE_DEPTH];
   longint result_taken [SEQUENCE_DEPTH];
+  realtime result_written_time [SEQUENCE_DEPTH];
+  realtime core_edge_time;
+  realtime core_edge_previous;
+  realtime core_fall_time;
+  realtime core_release_time;
   int     back_to_back;
   longint last_transfer_cycle;
   logic   held_valid;
@@ -238,6 +250,22 @@
   int     ring_stream_lost;
   int     ring_checked_served;
   int     ring_checked_passed;
+  realtime ring_edge_time;
+  realtime ring_served_time;
+  realtime ring_result_time;
+  realtime ring_reset_time;
+  bit     ring_status_reads;
+
+  // every STATUS read served, with the time of the ring edge that served it
+  logic [31:0] status_log_value [STATUS_LOG_DEPTH];
+  realtime status_log_time [STATUS_LOG_DEPTH];
+  int     status_log_count;
+
+  // BLOCKS reads polled around a core reset
+  logic [31:0] blocks_log_value [STATUS_LOG_DEPTH];
+  realtime blocks_log_time [STATUS_LOG_DEPTH];
+  int     blocks_log_count;
+  bit     blocks_polling;
 
   // pseudo-random numbers, identical in every simulator
   function automatic int next_random(int index);
@@ -428,6 +456,7 @@
       if (source_valid[s] && ready_now) begin
         if (source_beat[s] + 1 >= packet_beats(s, source_block[s])) begin
           packet_done_cycle[s][source_block[s]] = cycle;
+          packet_done_time[s][source_block[s]] = $realtime;
           source_beat[s] = 0;
           source_block[s]++;
           packets_sent[s]++;
@@ -497,6 +526,8 @@
   always @(posedge clk) begin : result_check
     logic next_ready;
     logic transfer;
+    core_edge_previous = core_edge_time;
+    core_edge_time = $realtime;
     if (rst_n === 1'b0) begin
       core_low_cycles++;
       core_high_cycles = 0;
@@ -515,9 +546,12 @@
         fail("a ready output or res_valid is not low while the core is in reset");
 
       transfer = res_valid === 1'b1 && res_ready;
+      // the result was written at the previous edge at the latest
       if (res_valid === 1'b1 && results_received < sequence_length
-          && result_first_valid[results_received] < 0)
+          && result_first_valid[results_received] < 0) begin
         result_first_valid[results_received] = cycle;
+        result_written_time[results_received] = core_edge_previous;
+      end
 
       if (held_valid && core_low_cycles == 0 && core_high_cycles > 1
           && (res_valid !== 1'b1 || result_fields() !== held_fields))
@@ -580,6 +614,8 @@
     bit lenient;
     bit match;
 
+    ring_served_time = ring_edge_time;
+    ring_edge_time = $realtime;
     if (ring_rst_n === 1'b0)
       ring_since_low = 0;
     else if (ring_since_low < 1000)
@@ -613,6 +649,8 @@
           fail($sformatf("ID read %h", observed.data));
         if (ring_history[1].addr > ADDRESS_CYCLES && observed.data !== 32'h0)
           fail($sformatf("unused address %h read %h", ring_history[1].addr, observed.data));
+        if (ring_history[1].addr == ADDRESS_STATUS)
+          status_served(observed.data, ring_served_time);
       end
       if (ring_history[1].valid && !ring_history[1].done && ring_history[1].hop == 0
           && !ring_history_request[1] && ring_stream_reads) begin
@@ -625,6 +663,7 @@
 
     if (ring_history_request[1]) begin
       ring_result_data = observed.data;
+      ring_result_time = ring_served_time;
       ring_result_served = match && observed.valid === 1'b1 && observed.done === 1'b1;
       ring_completed_count++;
     end
@@ -637,9 +676,9 @@
       next_beat = ring_request_beat;
       ring_history_request[0] = 1;
       ring_injected_count++;
-    end else if (ring_stream_reads) begin
+    end else if (ring_stream_reads || ring_status_reads) begin
       next_beat.valid = 1'b1;
-      next_beat.addr = ADDRESS_ID;
+      next_beat.addr = ring_status_reads ? ADDRESS_STATUS : ADDRESS_ID;
       next_beat.data = next_random(STREAMS + 1);
     end else if (ring_random_traffic) begin
       next_beat.data = next_random(STREAMS + 1);
@@ -721,6 +760,276 @@
     fail($sformatf("%s: BLOCKS read %h, expected %0d", what, value, blocks_since_core_reset));
   endtask
 
+  // STATUS bit 3 (HELD) never reads 1 with the core in reset, the snapshot stale or a block in flight
+  task automatic status_served(input logic [31:0] value, input realtime served);
+    if (value[3] !== 1'b0 && value[0] !== 1'b0)
+      fail($sformatf("STATUS read %h: HELD with the core in reset", value));
+    else if (value[3] !== 1'b0 && value[1] !== 1'b0)
+      fail($sformatf("STATUS read %h: HELD with the snapshot stale", value));
+    else if (value[3] !== 1'b0 && value[2] !== 1'b0)
+      fail($sformatf("STATUS read %h: HELD with a block in flight", value));
+    status_log_value[status_log_count % STATUS_LOG_DEPTH] = value;
+    status_log_time[status_log_count % STATUS_LOG_DEPTH] = served;
+    status_log_count++;
+  endtask
+
+  function automatic bit status_seen(input int first, input logic [31:0] mask, input logic [31:0] expected);
+    for (int i = first; i < status_log_count; i++)
+      if ((status_log_value[i % STATUS_LOG_DEPTH] & mask) === (expected & mask))
+        return 1;
+    return 0;
+  endfunction
+
+  // bit 3 in the STATUS reads logged since first: the old value in every read served up to
+  // old_end, the new one in every read served bound ring cycles after reference or later, and
+  // no return to the old value in between
+  task automatic check_held(input int first, input logic old_value, input realtime old_end,
+                            input logic new_value, input realtime reference, input int bound,
+                            input string what);
+    realtime settled;
+    realtime changed;
+    int broken;
+    int checked;
+    logic [31:0] example;
+    realtime example_time;
+    settled = reference + bound * RING_PERIOD - 0.001;
+    changed = -1.0;
+    broken = 0;
+    checked = 0;
+    example = '0;
+    example_time = 0.0;
+    if (status_log_count - first > STATUS_LOG_DEPTH)
+      abort({what, ": more STATUS reads than the log holds"});
+    for (int i = first; i < status_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      bit wrong;
+      value = status_log_value[i % STATUS_LOG_DEPTH];
+      served = status_log_time[i % STATUS_LOG_DEPTH];
+      if (served <= old_end + 0.001)
+        wrong = value[3] !== old_value;
+      else
+        wrong = (served >= settled || changed >= 0.0) && value[3] !== new_value;
+      if (served > old_end + 0.001 && changed < 0.0 && value[3] === new_value)
+        changed = served;
+      if (served >= settled)
+        checked++;
+      if (wrong) begin
+        if (broken == 0) begin
+          example = value;
+          example_time = served;
+        end
+        broken++;
+      end
+    end
+    if (checked == 0)
+      fail($sformatf("%s: no STATUS read came %0d ring cycles after the reference", what, bound));
+    if (broken > 0)
+      fail($sformatf("%s: bit 3 wrong in %0d STATUS reads, the first %h at %0.1f ring cycles after the reference, where it should read %b",
+                     what, broken, example, (example_time - reference) / RING_PERIOD,
+                     example_time <= old_end + 0.001 ? old_value : new_value));
+    else if (checked > 0)
+      $display("%s: bit 3 read %b from %0.1f ring cycles after the reference on (bound %0d), %0d reads checked",
+               what, new_value, (changed - reference) / RING_PERIOD, bound, status_log_count - first);
+  endtask
+
+  // bit 3 over a core reset with HOLD set and the core idle: 0 from the first read of bit 0 as 1
+  // while bit 1 reads 1, then 1 from the first fresh snapshot on
+  task automatic check_held_core_reset(input int first, input string what);
+    int phase;
+    int broken;
+    logic [31:0] example;
+    phase = 0;
+    broken = 0;
+    example = '0;
+    for (int i = first; i < status_log_count; i++) begin
+      logic [31:0] value;
+      value = status_log_value[i % STATUS_LOG_DEPTH];
+      if (phase == 0 && value[0] === 1'b1)
+        phase = 1;
+      if (phase == 1 && value[1] === 1'b0)
+        phase = 2;
+      if ((phase == 1 && value[3] !== 1'b0) || (phase == 2 && value[3] !== 1'b1)) begin
+        if (broken == 0)
+          example = value;
+        broken++;
+      end
+    end
+    if (phase == 0)
+      fail({what, ": no STATUS read showed the core in reset"});
+    else if (phase == 1)
+      fail({what, ": no STATUS read showed a snapshot taken after the core reset"});
+    if (broken > 0)
+      fail($sformatf("%s: bit 3 wrong in %0d STATUS reads, the first %h", what, broken, example));
+    else if (phase == 2)
+      $display("%s: bit 3 read 0 in the reset and 1 again from the first fresh snapshot, %0d reads checked",
+               what, status_log_count - first);
+  endtask
+
+  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
+                             input string what);
+    int first;
+    first = status_log_count;
+    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
+      if (status_seen(first, mask, expected))
+        return;
+      @(posedge ring_clk);
+    end
+    abort($sformatf("%s: no STATUS read matched %h under mask %h", what, expected, mask));
+  endtask
+
+  // serving edge of the first STATUS read since first that shows bit 3; the ring loaded that
+  // snapshot one ring cycle earlier
+  task automatic held_anchor(input int first, input string what, output realtime anchor);
+    for (int wait_cycles = 0; wait_cycles < 2 * HELD_BOUND; wait_cycles++) begin
+      for (int i = first; i < status_log_count; i++)
+        if (status_log_value[i % STATUS_LOG_DEPTH][3] === 1'b1) begin
+          anchor = status_log_time[i % STATUS_LOG_DEPTH];
+          return;
+        end
+      @(posedge ring_clk);
+    end
+    fail({what, ": bit 3 did not read 1 after HOLD was set"});
+    anchor = ring_edge_time;
+  endtask
+
+  // bits 17:16 in the reads since first that show bit 3, logged and not checked, because HELD
+  // says nothing of results that wait behind a low res_ready
+  task automatic log_held_results(input int first, input string what);
+    int queued [4];
+    int held;
+    held = 0;
+    for (int q = 0; q < 4; q++)
+      queued[q] = 0;
+    for (int i = first; i < status_log_count; i++) begin
+      logic [31:0] value;
+      value = status_log_value[i % STATUS_LOG_DEPTH];
+      if (value[3] === 1'b1 && !$isunknown(value[17:16])) begin
+        held++;
+        queued[int'(value[17:16])]++;
+      end
+    end
+    $display("%s: bit 3 read 1 in %0d reads, with bits 17:16 at 0, 1, 2 and 3 in %0d, %0d, %0d and %0d",
+             what, held, queued[0], queued[1], queued[2], queued[3]);
+  endtask
+
+  task automatic poll_blocks();
+    logic [31:0] value;
+    while (blocks_polling) begin
+      ring_read(ADDRESS_BLOCKS, value);
+      blocks_log_value[blocks_log_count % STATUS_LOG_DEPTH] = value;
+      blocks_log_time[blocks_log_count % STATUS_LOG_DEPTH] = ring_result_time;
+      blocks_log_count++;
+      // every other poll waits a cycle more, so the reads do not keep one phase of the
+      // three-cycle handshake
+      if (blocks_log_count % 2 == 0)
+        @(posedge ring_clk);
+    end
+  endtask
+
+  // a core reset in STATUS and BLOCKS: bit 0 or bit 1 shows it, bit 1 stays set as long as BLOCKS
+  // can read the count from before it, and bit 3 reads 1 again from the first fresh snapshot on
+  task automatic check_reset_shown(input int status_first, input int blocks_first, input int earlier_count,
+                                   input string what);
+    realtime settled;
+    realtime shown;
+    realtime fresh;
+    realtime renewed;
+    realtime stale;
+    realtime returned;
+    int wrong_held;
+    int late;
+    int checked;
+    logic [31:0] example;
+    settled = core_release_time + 4 * period_ns + HELD_BOUND * RING_PERIOD;
+    shown = -1.0;
+    fresh = -1.0;
+    renewed = -1.0;
+    stale = -1.0;
+    returned = -1.0;
+    wrong_held = 0;
+    late = 0;
+    checked = 0;
+    example = '0;
+    if (status_log_count - status_first > STATUS_LOG_DEPTH || blocks_log_count - blocks_first > STATUS_LOG_DEPTH)
+      abort({what, ": more reads than the logs hold"});
+
+    for (int i = status_first; i < status_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      value = status_log_value[i % STATUS_LOG_DEPTH];
+      served = status_log_time[i % STATUS_LOG_DEPTH];
+      if (shown < 0.0 && value[1:0] !== 2'b00)
+        shown = served;
+      else if (shown >= 0.0 && fresh < 0.0 && value[1:0] === 2'b00)
+        fresh = served;
+      if (fresh >= 0.0 && value[1:0] !== 2'b00) begin
+        if (returned < 0.0)
+          returned = served;
+      end else if (fresh >= 0.0 && value[3] !== 1'b1) begin
+        if (wrong_held == 0)
+          example = value;
+        wrong_held++;
+      end
+      if (served >= settled) begin
+        checked++;
+        if (value[1:0] !== 2'b00 || value[3] !== 1'b1)
+          late++;
+      end
+    end
+
+    for (int i = blocks_first; i < blocks_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      value = blocks_log_value[i % STATUS_LOG_DEPTH];
+      served = blocks_log_time[i % STATUS_LOG_DEPTH];
+      if (value === 32'h0) begin
+        if (renewed < 0.0)
+          renewed = served;
+      end else if (value === 32'(earlier_count)) begin
+        stale = served;
+      end else begin
+        fail($sformatf("%s: BLOCKS read %h at %0.1f ring cycles after rst_n fell, expected %0d or 0", what,
+                       value, (served - core_fall_time) / RING_PERIOD, earlier_count));
+      end
+      if (served >= settled && value !== 32'h0)
+        late++;
+    end
+
+    if (shown < 0.0)
+      fail($sformatf("%s: no STATUS read showed the core reset in bit 0 or bit 1, %0d reads", what,
+                     status_log_count - status_first));
+    else if (renewed >= 0.0 && renewed < shown)
+      fail($sformatf("%s: BLOCKS read 0 at %0.1f ring cycles after rst_n fell, before STATUS showed the reset at %0.1f",
+                     what, (renewed - core_fall_time) / RING_PERIOD, (shown - core_fall_time) / RING_PERIOD));
+    else if (fresh < 0.0)
+      fail({what, ": no STATUS read showed a snapshot taken after the core reset"});
+    if (fresh >= 0.0 && stale > fresh)
+      fail($sformatf("%s: STATUS read bits 1:0 as 00 at %0.1f ring cycles after rst_n fell, and BLOCKS read %0d from before the reset at %0.1f",
+                     what, (fresh - core_fall_time) / RING_PERIOD, earlier_count, (stale - core_fall_time) / RING_PERIOD));
+    if (returned >= 0.0)
+      fail($sformatf("%s: bit 1 read 1 again at %0.1f ring cycles after rst_n fell, after bits 1:0 read 00 at %0.1f",
+                     what, (returned - core_fall_time) / RING_PERIOD, (fresh - core_fall_time) / RING_PERIOD));
+    if (wrong_held > 0)
+      fail($sformatf("%s: bit 3 not 1 in %0d STATUS reads after the fresh snapshot, the first %h", what,
+                     wrong_held, example));
+    if (renewed < 0.0)
+      fail({what, ": BLOCKS never read 0 after the core reset"});
+    else if (stale > renewed)
+      fail($sformatf("%s: BLOCKS read %0d from before the reset at %0.1f ring cycles after rst_n fell, after reading 0 at %0.1f",
+                     what, earlier_count, (stale - core_fall_time) / RING_PERIOD, (renewed - core_fall_time) / RING_PERIOD));
+    if (checked == 0)
+      fail($sformatf("%s: no STATUS read came %0d ring cycles after the core reset", what, HELD_BOUND));
+    else if (late > 0)
+      fail($sformatf("%s: %0d reads from %0d ring cycles after the core reset on were not those of a fresh snapshot with HOLD set", what,
+                     late, HELD_BOUND));
+    if (shown >= 0.0 && fresh >= 0.0)
+      $display("%s: bits 1:0 read nonzero from %0.1f and 00 again from %0.1f, BLOCKS 0 from %0.1f ring cycles after rst_n fell (released at %0.1f), %0d STATUS and %0d BLOCKS reads",
+               what, (shown - core_fall_time) / RING_PERIOD, (fresh - core_fall_time) / RING_PERIOD,
+               (renewed - core_fall_time) / RING_PERIOD, (core_release_time - core_fall_time) / RING_PERIOD,
+               status_log_count - status_first, blocks_log_count - blocks_first);
+  endtask
+
   // source control
   task automatic set_limit(input int stream, input int limit);
     source_limit[stream] = limit;
@@ -885,6 +1194,20 @@
     end
   endtask
 
+  // rst_n low for exactly length clk edges, with every source idle
+  task automatic pulse_core_reset(input int length);
+    @(posedge clk);
+    #0.31 rst_n = 1'b0;
+    core_fall_time = $realtime;
+    core_cycles(length);
+    rewind_block = results_received;
+    rewind_request++;
+    blocks_since_core_reset = 0;
+    held_valid = 0;
+    #0.31 rst_n = 1'b1;
+    core_release_time = $realtime;
+  endtask
+
   // after a core reset: STATUS live and fresh again, BLOCKS back at zero
   task automatic check_after_core_reset();
     logic [31:0] value;
@@ -909,6 +1232,7 @@
     ring_stream_reads = 1;
     ring_cycles(5);
     #1.7 ring_rst_n = 1'b0;
+    ring_reset_time = $realtime;
     ring_cycles(length);
     #2.9 ring_rst_n = 1'b1;
     ring_cycles(RING_RESET_SETTLE + 8);
@@ -922,7 +1246,7 @@
 
   task automatic idle_checks(input string what);
     wait_snapshot(what);
-    ring_expect(ADDRESS_STATUS, 32'h0003_1F07, 32'h0, {what, ": STATUS when idle"});
+    ring_expect(ADDRESS_STATUS, 32'h0003_1F0F, 32'h0, {what, ": STATUS when idle"});
     ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), {what, ": ERROR"});
   endtask
 
@@ -1206,8 +1530,8 @@
                      source_beat[PAT0], source_beat[PAT1]));
     ring_read(ADDRESS_STATUS, value);
     $display("registers: STATUS under HOLD with three blocks waiting: %h", value);
-    if (value[12:8] !== 5'd3 || value[17:16] !== 2'd0 || value[1:0] !== 2'd0)
-      fail($sformatf("STATUS under HOLD read %h, expected 3 templates and no results queued", value));
+    if (value[12:8] !== 5'd3 || value[17:16] !== 2'd0 || value[1:0] !== 2'd0 || value[3] !== 1'b1)
+      fail($sformatf("STATUS under HOLD read %h, expected HELD, 3 templates and no results queued", value));
     opened = cycle;
     ring_write(ADDRESS_CONTROL, 32'h0);
     wait_results(12, 4000, "blocks after HOLD cleared");
@@ -1288,6 +1612,246 @@
     idle_checks("result ready");
   endtask
 
+  // HOLD written in the ring cycle that takes the block's last candidate beat, ahead ns before
+  // its serving edge, with res_ready low; the block may be issued before HOLD reaches the core
+  task automatic held_last_beat(input int number, input real ahead, input string what);
+    int first;
+    real delay;
+    realtime write_time;
+    realtime last_time;
+    realtime reference;
+    bit issued;
+    set_limit(PAT0, number + 1);
+    set_limit(PAT1, number + 1);
+    set_limit(TPL, number + 1);
+    wait_packets(PAT0, number + 1, 4000, {what, ", patch 0"});
+    wait_packets(PAT1, number + 1, 4000, {what, ", patch 1"});
+    wait_packets(TPL, number + 1, 4000, {what, ", template"});
+    core_cycles(24);
+    ready_mode = READY_LOW;
+
+    // the write goes out at the next ring edge and is served at the one after
+    @(posedge ring_clk);
+    #1.0;
+    first = status_log_count;
+    delay = 2 * RING_PERIOD - 1.0 - ahead - (packet_beats(CAND, number) + 0.5) * period_ns;
+    if (delay < 0.0)
+      abort({what, ": candidate packet too long to place its last beat"});
+    fork
+      ring_write(ADDRESS_CONTROL, 32'h1);
+      begin
+        #(delay);
+        set_limit(CAND, number + 1);
+      end
+    join
+    write_time = ring_result_time;
+    wait_packets(CAND, number + 1, 40, {what, ", candidates"});
+    last_time = packet_done_time[CAND][number];
+    if (last_time <= write_time - RING_PERIOD || last_time >= write_time)
+      abort($sformatf("%s: last candidate beat taken %0.2f ns before the write's serving edge, outside its ring cycle",
+                      what, write_time - last_time));
+
+    for (int wait_cycles = 0; wait_cycles < 2000 && result_first_valid[number] < 0; wait_cycles++)
+      @(posedge clk);
+    issued = result_first_valid[number] >= 0;
+    reference = issued ? result_written_time[number] : write_time;
+    ring_cycles(HELD_BOUND + 8);
+    $display("%s: last beat %0.2f ns before the write's serving edge, block %0d %s", what,
+             write_time - last_time, number, issued ? "issued before HOLD reached the core" : "held back");
+    check_held(first, 1'b0, reference, 1'b1, reference, HELD_BOUND, what);
+    log_held_results(first, what);
+
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    ready_mode = READY_HIGH;
+    wait_results(number + 1, 4000, {what, ", result"});
+  endtask
+
+  // HOLD set with two results queued behind a low res_ready: bit 3 reads 1 all the same and
+  // stays 1 while they leave
+  task automatic held_results_queued(input int number, input string what);
+    int first;
+    realtime hold_time;
+    ready_mode = READY_LOW;
+    set_limits(number + 2);
+    wait_status(32'h0003_0004, 32'h0002_0000, 400, {what, ", two results queued"});
+    first = status_log_count;
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    hold_time = ring_result_time;
+    ring_cycles(HELD_BOUND + 8);
+    ready_mode = READY_HIGH;
+    wait_results(number + 2, 4000, {what, ", results"});
+    ring_cycles(HELD_BOUND + 8);
+    check_held(first, 1'b0, hold_time, 1'b1, hold_time, HELD_BOUND, what);
+    log_held_results(first, what);
+    ring_write(ADDRESS_CONTROL, 32'h0);
+  endtask
+
+  // core resets of length clk cycles at four phases of the status handshake, one ring cycle
+  // apart, each after one block and with HOLD set and bit 3 read as 1
+  task automatic held_reset_phases(input int length, input string what);
+    for (int phase = 0; phase < 4; phase++) begin
+      string name;
+      int earlier_count;
+      int status_first;
+      int blocks_first;
+      realtime anchor;
+      realtime start;
+      name = $sformatf("%s: core reset of %0d cycles at phase %0d", what, length, phase);
+      ring_write(ADDRESS_CONTROL, 32'h0);
+      set_limits(results_received + 1);
+      wait_results(results_received + 1, 4000, name);
+      wait_snapshot(name);
+      earlier_count = blocks_since_core_reset;
+
+      // loads follow every third ring cycle from the one that showed bit 3
+      status_first = status_log_count;
+      ring_write(ADDRESS_CONTROL, 32'h1);
+      held_anchor(status_first, name, anchor);
+      start = anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + 1.0;
+      blocks_first = blocks_log_count;
+      blocks_polling = 1;
+      fork
+        poll_blocks();
+        begin
+          if (start > $realtime)
+            #(start - $realtime);
+          status_first = status_log_count;
+          pulse_core_reset(length);
+          #(4 * period_ns + (HELD_BOUND + 4) * RING_PERIOD);
+          blocks_polling = 0;
+        end
+      join
+      $display("%s: rst_n fell %0.2f ring cycles after a snapshot load", name,
+               (core_fall_time - anchor + RING_PERIOD) / RING_PERIOD);
+      check_reset_shown(status_first, blocks_first, earlier_count, name);
+      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, {name, ": CONTROL after the core reset"});
+    end
+    ring_write(ADDRESS_CONTROL, 32'h0);
+  endtask
+
+  task automatic run_held();
+    int first;
+    realtime hold_time;
+    realtime result_time;
+    set_gaps(0, 0);
+    ready_mode = READY_HIGH;
+    set_limits(0);
+    ring_status_reads = 1;
+
+    // HOLD set while block 0 is searched, then block 1 queued behind it
+    first = status_log_count;
+    set_limit(PAT0, 1);
+    set_limit(PAT1, 1);
+    set_limit(TPL, 1);
+    wait_packets(PAT0, 1, 4000, "patch 0");
+    wait_packets(PAT1, 1, 4000, "patch 1");
+    wait_packets(TPL, 1, 4000, "template");
+    set_limit(CAND, 1);
+    wait_packets(CAND, 1, 4000, "candidates");
+    core_cycles(40);
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    hold_time = ring_result_time;
+    set_limits(2);
+    wait_results(1, 4000, "block 0 under HOLD");
+    result_time = result_written_time[0];
+    $display("held: HOLD set %0.1f ring cycles before block 0's result", (result_time - hold_time) / RING_PERIOD);
+    if (result_time < hold_time + 4 * period_ns)
+      abort("held: block 0 ended before HOLD reached the core");
+    for (int s = 0; s < STREAMS; s++)
+      wait_packets(s, 2, 4000, "block 1 under HOLD");
+    ring_cycles(HELD_BOUND + 40);
+    if (results_received != 1)
+      fail("held: a block was issued while HOLD was set");
+    check_held(first, 1'b0, result_time, 1'b1, result_time, HELD_BOUND, "held: HOLD set with a block in flight");
+
+    // HOLD cleared with block 1 waiting, which is then issued
+    first = status_log_count;
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    hold_time = ring_result_time;
+    wait_results(2, 4000, "block 1 after HOLD was cleared");
+    ring_cycles(HELD_BOUND + 12);
+    check_held(first, 1'b1, hold_time, 1'b0, hold_time, HELD_BOUND, "held: HOLD cleared with a block waiting");
+    if (!status_seen(first, 32'h4, 32'h4))
+      fail("held: no STATUS read showed block 1 in flight");
+
+    // HOLD set and cleared with the core idle
+    first = status_log_count;
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    hold_time = ring_result_time;
+    ring_cycles(HELD_BOUND + 24);
+    check_held(first, 1'b0, hold_time, 1'b1, hold_time, HELD_BOUND, "held: HOLD set when idle");
+    first = status_log_count;
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    hold_time = ring_result_time;
+    ring_cycles(HELD_BOUND + 24);
+    check_held(first, 1'b1, hold_time, 1'b0, hold_time, HELD_BOUND, "held: HOLD cleared when idle");
+
+    // core reset with HELD read as 1, HOLD kept
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    ring_cycles(HELD_BOUND + 4);
+    ring_expect(ADDRESS_STATUS, 32'hF, 32'h8, "held: STATUS before the core reset");
+    first = status_log_count;
+    core_reset(100, 1'b1);
+    check_after_core_reset();
+    ring_cycles(HELD_BOUND + 8);
+    check_held_core_reset(first, "held: core reset");
+    ring_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "held: CONTROL after the core reset");
+
+    // ring resets with HELD read as 1, at four phases of the status handshake, each clearing
+    // HOLD and bit 3 together
+    for (int phase = 0; phase < 4; phase++) begin
+      if (phase > 0) begin
+        ring_write(ADDRESS_CONTROL, 32'h1);
+        ring_cycles(HELD_BOUND + 4 + phase);
+        ring_expect(ADDRESS_STATUS, 32'hF, 32'h8, "held: STATUS before the ring reset");
+      end
+      first = status_log_count;
+      ring_reset(6);
+      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "held: CONTROL after the ring reset");
+      ring_cycles(HELD_BOUND + 4);
+      check_held(first, 1'b1, ring_reset_time, 1'b0, ring_reset_time, RING_RESET_SETTLE,
+                 $sformatf("held: ring reset %0d", phase + 1));
+    end
+
+    // block 2 issued with HOLD cleared by the ring reset
+    first = status_log_count;
+    set_limits(3);
+    wait_results(3, 4000, "block 2 after the ring reset");
+    ring_cycles(HELD_BOUND + 4);
+    if (status_seen(first, 32'h8, 32'h8))
+      fail("held: bit 3 read 1 after the ring reset cleared HOLD");
+
+    // HOLD set as the last candidate beat of blocks 3 and 4 is taken, early and late in the
+    // write's ring cycle
+    held_last_beat(3, 8.5, "held: HOLD set as the last beat is taken, early");
+    held_last_beat(4, 0.6, "held: HOLD set as the last beat is taken, late");
+
+    held_results_queued(5, "held: HOLD set with two results queued");
+
+    // core resets of the shortest length that STATUS must show, rounded up to whole cycles
+    held_reset_phases(int'($ceil(CORE_RESET_SHOWN * RING_PERIOD / period_ns)), "held");
+    ring_status_reads = 0;
+
+    set_limits(sequence_length);
+    wait_results(sequence_length, 600 * sequence_length, "held run");
+    idle_checks("held");
+  endtask
+
+  // core resets shorter than STATUS must show, kept out of the run list because the
+  // specification keeps them as a known fault of metal revision 1
+  task automatic run_held_short_reset();
+    set_gaps(0, 0);
+    ready_mode = READY_HIGH;
+    set_limits(0);
+    ring_status_reads = 1;
+    held_reset_phases(4, "held short reset");
+    held_reset_phases(9, "held short reset");
+    ring_status_reads = 0;
+    set_limits(sequence_length);
+    wait_results(sequence_length, 600 * sequence_length, "held short reset run");
+    idle_checks("held short reset");
+  endtask
+
   // clocks
   initial begin
     real high;
@@ -1354,6 +1918,18 @@
     ring_stream_lost = 0;
     ring_checked_served = 0;
     ring_checked_passed = 0;
+    ring_edge_time = 0.0;
+    ring_served_time = 0.0;
+    ring_result_time = 0.0;
+    ring_reset_time = 0.0;
+    ring_status_reads = 0;
+    status_log_count = 0;
+    blocks_log_count = 0;
+    blocks_polling = 0;
+    core_edge_time = 0.0;
+    core_edge_previous = 0.0;
+    core_fall_time = 0.0;
+    core_release_time = 0.0;
     for (int i = 0; i < 2; i++) begin
       ring_history[i] = '0;
       ring_history_request[i] = 0;
@@ -1373,8 +1949,11 @@
     for (int q = 0; q < SEQUENCE_DEPTH; q++) begin
       result_first_valid[q] = -1;
       result_taken[q] = -1;
+      result_written_time[q] = 0.0;
       for (int s = 0; s < STREAMS; s++)
         packet_done_cycle[s][q] = -1;
+      for (int s = 0; s < STREAMS; s++)
+        packet_done_time[s][q] = 0.0;
     end
     for (int w = 0; w < 3; w++)
       for (int h = 0; h < 3; h++)
@@ -1403,6 +1982,8 @@
       "ring_reset": case_name = "reset";
       "registers": case_name = "registers";
       "result_ready": case_name = "ready";
+      "held": case_name = "workload";
+      "held_short_reset": case_name = "workload";
       default: abort({"unknown test ", test_name});
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -1422,6 +2003,8 @@
       "ring_reset": run_ring_reset();
       "registers": run_registers();
       "result_ready": run_result_ready();
+      "held": run_held();
+      "held_short_reset": run_held_short_reset();
       default: ;
     endcase
     if (results_received != sequence_length)
