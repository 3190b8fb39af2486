--- a/tb/maracas_tb.sv
+++ b/tb/maracas_tb.sv
@@ -24,13 +24,17 @@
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
+  localparam real RING_PERIOD = 10.0;
+  localparam int STATUS_LOG_DEPTH = 1024;
   localparam int BLOCK_CYCLES_BOUND = 256;
 
   // inputs change at their budgeted delay after the clock edge; the ring's stays clear of
@@ -208,6 +212,9 @@
   int     ready_chance;
   longint result_first_valid [SEQUENCE_DEPTH];
   longint result_taken [SEQUENCE_DEPTH];
+  realtime result_written_time [SEQUENCE_DEPTH];
+  realtime core_edge_time;
+  realtime core_edge_previous;
   int     back_to_back;
   longint last_transfer_cycle;
   logic   held_valid;
@@ -238,6 +245,16 @@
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
 
   // pseudo-random numbers, identical in every simulator
   function automatic int next_random(int index);
@@ -497,6 +514,8 @@
   always @(posedge clk) begin : result_check
     logic next_ready;
     logic transfer;
+    core_edge_previous = core_edge_time;
+    core_edge_time = $realtime;
     if (rst_n === 1'b0) begin
       core_low_cycles++;
       core_high_cycles = 0;
@@ -515,9 +534,12 @@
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
@@ -580,6 +602,8 @@
     bit lenient;
     bit match;
 
+    ring_served_time = ring_edge_time;
+    ring_edge_time = $realtime;
     if (ring_rst_n === 1'b0)
       ring_since_low = 0;
     else if (ring_since_low < 1000)
@@ -613,6 +637,8 @@
           fail($sformatf("ID read %h", observed.data));
         if (ring_history[1].addr > ADDRESS_CYCLES && observed.data !== 32'h0)
           fail($sformatf("unused address %h read %h", ring_history[1].addr, observed.data));
+        if (ring_history[1].addr == ADDRESS_STATUS)
+          status_served(observed.data, ring_served_time);
       end
       if (ring_history[1].valid && !ring_history[1].done && ring_history[1].hop == 0
           && !ring_history_request[1] && ring_stream_reads) begin
@@ -625,6 +651,7 @@
 
     if (ring_history_request[1]) begin
       ring_result_data = observed.data;
+      ring_result_time = ring_served_time;
       ring_result_served = match && observed.valid === 1'b1 && observed.done === 1'b1;
       ring_completed_count++;
     end
@@ -637,9 +664,9 @@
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
@@ -721,6 +748,112 @@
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
   // source control
   task automatic set_limit(input int stream, input int limit);
     source_limit[stream] = limit;
@@ -909,6 +1042,7 @@
     ring_stream_reads = 1;
     ring_cycles(5);
     #1.7 ring_rst_n = 1'b0;
+    ring_reset_time = $realtime;
     ring_cycles(length);
     #2.9 ring_rst_n = 1'b1;
     ring_cycles(RING_RESET_SETTLE + 8);
@@ -922,7 +1056,7 @@
 
   task automatic idle_checks(input string what);
     wait_snapshot(what);
-    ring_expect(ADDRESS_STATUS, 32'h0003_1F07, 32'h0, {what, ": STATUS when idle"});
+    ring_expect(ADDRESS_STATUS, 32'h0003_1F0F, 32'h0, {what, ": STATUS when idle"});
     ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), {what, ": ERROR"});
   endtask
 
@@ -1206,8 +1340,8 @@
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
@@ -1288,6 +1422,104 @@
     idle_checks("result ready");
   endtask
 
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
+    ring_status_reads = 0;
+
+    set_limits(sequence_length);
+    wait_results(sequence_length, 600 * sequence_length, "held run");
+    idle_checks("held");
+  endtask
+
   // clocks
   initial begin
     real high;
@@ -1354,6 +1586,14 @@
     ring_stream_lost = 0;
     ring_checked_served = 0;
     ring_checked_passed = 0;
+    ring_edge_time = 0.0;
+    ring_served_time = 0.0;
+    ring_result_time = 0.0;
+    ring_reset_time = 0.0;
+    ring_status_reads = 0;
+    status_log_count = 0;
+    core_edge_time = 0.0;
+    core_edge_previous = 0.0;
     for (int i = 0; i < 2; i++) begin
       ring_history[i] = '0;
       ring_history_request[i] = 0;
@@ -1373,6 +1613,7 @@
     for (int q = 0; q < SEQUENCE_DEPTH; q++) begin
       result_first_valid[q] = -1;
       result_taken[q] = -1;
+      result_written_time[q] = 0.0;
       for (int s = 0; s < STREAMS; s++)
         packet_done_cycle[s][q] = -1;
     end
@@ -1403,6 +1644,7 @@
       "ring_reset": case_name = "reset";
       "registers": case_name = "registers";
       "result_ready": case_name = "ready";
+      "held": case_name = "workload";
       default: abort({"unknown test ", test_name});
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -1422,6 +1664,7 @@
       "ring_reset": run_ring_reset();
       "registers": run_registers();
       "result_ready": run_result_ready();
+      "held": run_held();
       default: ;
     endcase
     if (results_received != sequence_length)
