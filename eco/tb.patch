--- a/tb/maracas_tb.sv
+++ b/tb/maracas_tb.sv
@@ -24,14 +24,14 @@
   localparam logic [3:0] ADDRESS_ERROR = 4'h3;
   localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
   localparam logic [3:0] ADDRESS_CYCLES = 4'h5;
-  localparam logic [31:0] ID_VALUE = 32'h4D41_0200;
+  localparam logic [31:0] ID_VALUE = 32'h4D41_0201;
 
   // beats later than this many ring cycles after a ring reset must be served
   localparam int RING_RESET_SETTLE = 4;
-  // cycles after rst_n rises within which every ready must rise
+  // cycles after rst_n rises in_report which every ready must rise
   localparam int CORE_READY_BOUND = 8;
   localparam int LATENCY_BOUND = 20;
-  // STATUS bit 3 follows a HOLD write or a block's result within this many ring cycles
+  // STATUS bit 3 follows a HOLD write or a block's result in_report this many ring cycles
   localparam int HELD_BOUND = 8;
   // the held run's core resets: rst_n low this many ring cycles, as releases up to 1.3 needed
   localparam int CORE_RESET_SHOWN = 4;
@@ -39,6 +39,13 @@
   // reads from this many after it rises
   localparam int STALE_BOUND = 5;
   localparam int RENEWED_BOUND = 8;
+  // a clear of ERROR bit 7 takes effect at most this many ring cycles after bit 1 first reads 0
+  localparam int CLEAR_ALLOWANCE = 1;
+  localparam logic [31:0] ERROR_RESET = 32'h0000_0080;
+  // expected values of ERROR bit 7; Verilator has no unknown value to stand for either
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_EITHER = 2;
   localparam real RING_PERIOD = 10.0;
   localparam int STATUS_LOG_DEPTH = 1024;
   localparam int BLOCK_CYCLES_BOUND = 256;
@@ -262,6 +269,8 @@
   realtime ring_release_time;
   bit     ring_reset_window;
   bit     ring_status_reads;
+  bit     ring_error_reads;
+  bit     ring_read_parity;
 
   // every STATUS read served, with the time of the ring edge that served it
   logic [31:0] status_log_value [STATUS_LOG_DEPTH];
@@ -274,6 +283,36 @@
   int     blocks_log_count;
   bit     blocks_polling;
 
+  // every ERROR read and every write to ERROR served, with the time of the serving edge
+  logic [31:0] error_log_value [STATUS_LOG_DEPTH];
+  realtime error_log_time [STATUS_LOG_DEPTH];
+  int     error_log_count;
+  realtime clear_log_time [STATUS_LOG_DEPTH];
+  int     clear_log_count;
+  bit     error_polling;
+  int     error_poll_interval;
+
+  // ERROR bit 7 as the bench expects it: flag_before up to flag_start, either value until
+  // flag_from, and flag_value from then on
+  int     flag_before;
+  int     flag_value;
+  realtime flag_start;
+  realtime flag_from;
+  realtime flag_core_release;
+  realtime flag_ring_release;
+
+  // worst cases of the reset flag run, in ring cycles
+  real    flag_worst_zero;
+  real    flag_least_lead;
+  real    flag_worst_poll;
+  int     flag_polls_missed;
+  real    flag_latest_kept;
+  int     flag_unread_clears [2];
+  real    flag_earliest_cleared;
+  real    flag_worst_ring_set;
+  real    flag_worst_ring_clear;
+  int     flag_resets_measured;
+
   // worst cases of the short-reset run, in ring cycles
   real    worst_quiet;
   real    worst_stale_onset;
@@ -668,6 +707,13 @@
           fail($sformatf("unused address %h read %h", ring_history[1].addr, observed.data));
         if (ring_history[1].addr == ADDRESS_STATUS)
           status_served(observed.data, ring_served_time);
+        if (ring_history[1].addr == ADDRESS_ERROR)
+          error_served(observed.data, ring_served_time);
+      end
+      if (match && observed.valid === 1'b1 && ring_history[1].valid && !ring_history[1].done
+          && ring_history[1].hop == 0 && ring_history[1].write && ring_history[1].addr == ADDRESS_ERROR) begin
+        clear_log_time[clear_log_count % STATUS_LOG_DEPTH] = ring_served_time;
+        clear_log_count++;
       end
       if (ring_history[1].valid && !ring_history[1].done && ring_history[1].hop == 0
           && !ring_history_request[1] && ring_stream_reads) begin
@@ -696,6 +742,12 @@
     end else if (ring_stream_reads || ring_status_reads) begin
       next_beat.valid = 1'b1;
       next_beat.addr = ring_status_reads ? ADDRESS_STATUS : ADDRESS_ID;
+      // ERROR and STATUS in turn, so that bit 7 and bit 1 are read in neighbouring cycles
+      if (ring_status_reads && ring_error_reads) begin
+        ring_read_parity = !ring_read_parity;
+        if (ring_read_parity)
+          next_beat.addr = ADDRESS_ERROR;
+      end
       next_beat.data = next_random(STREAMS + 1);
     end else if (ring_random_traffic) begin
       next_beat.data = next_random(STREAMS + 1);
@@ -790,6 +842,83 @@
     status_log_count++;
   endtask
 
+  task automatic error_served(input logic [31:0] value, input realtime served);
+    error_log_value[error_log_count % STATUS_LOG_DEPTH] = value;
+    error_log_time[error_log_count % STATUS_LOG_DEPTH] = served;
+    error_log_count++;
+  endtask
+
+  function automatic int flag_expected(input realtime served);
+    if (served >= flag_from)
+      return flag_value;
+    if (served < flag_start)
+      return flag_before;
+    return FLAG_EITHER;
+  endfunction
+
+  // bit 7 changes to value, which may read from start and must from settle; a core reset keeps a
+  // flag that is already set (steady), a ring reset clears it in between
+  task automatic flag_event(input int value, input realtime start, input realtime settle, input bit steady);
+    int now_value;
+    now_value = flag_expected(start);
+    flag_before = now_value;
+    flag_start = start;
+    flag_from = steady && now_value == value ? start : settle;
+    flag_value = value;
+  endtask
+
+  task automatic flag_known(input logic value);
+    flag_before = int'(value);
+    flag_value = int'(value);
+    flag_start = 0.0;
+    flag_from = 0.0;
+  endtask
+
+  // rst_n falls: bit 7 reads 1 from STALE_BOUND ring cycles on, counted from the end of a ring
+  // reset that has just risen
+  task automatic flag_core_fall();
+    realtime settle;
+    settle = $realtime + STALE_BOUND * RING_PERIOD;
+    if (flag_ring_release + (RING_RESET_SETTLE + STALE_BOUND) * RING_PERIOD > settle)
+      settle = flag_ring_release + (RING_RESET_SETTLE + STALE_BOUND) * RING_PERIOD;
+    flag_event(FLAG_SET, $realtime, settle, 1'b1);
+  endtask
+
+  // ring_rst_n rises after falling at fall: bit 7 is cleared, and set again if a core reset is
+  // still reported as the ring reset ends. The renewed snapshot is taken no earlier than 31 core
+  // cycles after rst_n rises, so a ring reset that reaches the core side 4 core cycles after its
+  // fall, and earlier than that, keeps the report.
+  task automatic flag_ring_rise(input realtime fall);
+    flag_ring_release = $realtime;
+    if (rst_n !== 1'b1 || flag_core_release > fall - 27 * period_ns)
+      flag_event(FLAG_SET, fall, $realtime + (RING_RESET_SETTLE + STALE_BOUND) * RING_PERIOD, 1'b0);
+    else if (flag_core_release + (RENEWED_BOUND + 1) * RING_PERIOD < fall)
+      flag_event(FLAG_CLEAR, fall, fall + RING_RESET_SETTLE * RING_PERIOD, 1'b0);
+    else
+      flag_event(FLAG_EITHER, fall, fall, 1'b0);
+  endtask
+
+  function automatic bit flag_wrong(input logic [31:0] value, input realtime served);
+    int flag;
+    flag = flag_expected(served);
+    return flag != FLAG_EITHER && value[7] !== 1'(flag);
+  endfunction
+
+  function automatic string flag_text(input realtime served);
+    int flag;
+    flag = flag_expected(served);
+    return flag == FLAG_EITHER ? "either" : $sformatf("%0d", flag);
+  endfunction
+
+  // ERROR: bits 6:0 under mask, bit 7 as the bench expects it at the serving edge, bits 31:8 zero
+  task automatic error_expect(input logic [6:0] mask, input logic [6:0] expected, input string what);
+    logic [31:0] value;
+    ring_read(ADDRESS_ERROR, value);
+    if ((value[6:0] & mask) !== (expected & mask) || value[31:8] !== 24'h0 || flag_wrong(value, ring_result_time))
+      fail($sformatf("%s: ERROR read %h, expected causes %h under mask %h and bit 7 %s", what, value,
+                     expected, mask, flag_text(ring_result_time)));
+  endtask
+
   function automatic bit status_seen(input int first, input logic [31:0] mask, input logic [31:0] expected);
     for (int i = first; i < status_log_count; i++)
       if ((status_log_value[i % STATUS_LOG_DEPTH] & mask) === (expected & mask))
@@ -1439,6 +1568,7 @@
     set_gaps(0, 0);
     core_cycles(12);
     #0.31 rst_n = 1'b0;
+    flag_core_fall();
     core_cycles(6);
     if (read_ring) begin
       logic [31:0] errors;
@@ -1448,6 +1578,8 @@
       if ((errors[6:0] & expected_error) !== expected_error)
         fail($sformatf("ERROR during core reset read %h, the causes raised before were %h", errors,
                        expected_error));
+      if (errors[7] !== 1'b1 || flag_wrong(errors, ring_result_time))
+        fail($sformatf("ERROR during core reset read %h, bit 7 clear with STATUS showing the reset", errors));
       // the last snapshot may miss results delivered just before the reset
       ring_read(ADDRESS_BLOCKS, value);
       if ($isunknown(value) || value > 32'(blocks_since_core_reset) || value + 2 < 32'(blocks_since_core_reset))
@@ -1465,10 +1597,11 @@
       first_ready_cycle[s] = -1;
     release_cycle = cycle;
     #0.23 rst_n = 1'b1;
+    flag_core_release = $realtime;
     core_cycles(CORE_READY_BOUND + 4);
     for (int s = 0; s < STREAMS; s++)
       if (first_ready_cycle[s] < 0 || first_ready_cycle[s] - release_cycle > CORE_READY_BOUND + 1)
-        fail($sformatf("stream %0d ready did not rise within %0d cycles of the core reset release", s,
+        fail($sformatf("stream %0d ready did not rise in_report %0d cycles of the core reset release", s,
                        CORE_READY_BOUND));
     for (int s = 0; s < STREAMS; s++) begin
       source_gap[s] = gap_saved[s];
@@ -1481,6 +1614,7 @@
     @(posedge clk);
     #0.31 rst_n = 1'b0;
     core_fall_time = $realtime;
+    flag_core_fall();
     core_cycles(length);
     rewind_block = results_received;
     rewind_request++;
@@ -1488,6 +1622,7 @@
     held_valid = 0;
     #0.31 rst_n = 1'b1;
     core_release_time = $realtime;
+    flag_core_release = $realtime;
   endtask
 
   // after a core reset: STATUS live and fresh again, BLOCKS back at zero
@@ -1517,6 +1652,7 @@
     ring_reset_time = $realtime;
     ring_cycles(length);
     #2.9 ring_rst_n = 1'b1;
+    flag_ring_rise(ring_reset_time);
     ring_cycles(RING_RESET_SETTLE + 8);
     ring_stream_reads = 0;
     ring_cycles(3);
@@ -1529,7 +1665,7 @@
   task automatic idle_checks(input string what);
     wait_snapshot(what);
     ring_expect(ADDRESS_STATUS, 32'h0003_1F0F, 32'h0, {what, ": STATUS when idle"});
-    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), {what, ": ERROR"});
+    error_expect(7'h7F, expected_error, {what, ": ERROR"});
   endtask
 
   // power-up: both resets from time zero, ERROR must read zero
@@ -1544,13 +1680,16 @@
     $asserton;
     release_cycle = cycle;
     #0.7 ring_rst_n = 1'b1;
+    flag_ring_release = $realtime;
+    flag_event(FLAG_SET, 0.0, $realtime, 1'b0);
     ring_cycles(RING_RESET_SETTLE);
-    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-up, core still in reset");
+    error_expect(7'h7F, 7'h0, "ERROR after power-up, core still in reset");
     ring_expect(ADDRESS_STATUS, 32'h3, 32'h3, "STATUS with the core in reset");
     #0.13 rst_n = 1'b1;
+    flag_core_release = $realtime;
     core_cycles(40);
     ring_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
-    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-up");
+    error_expect(7'h7F, 7'h0, "ERROR after power-up");
     ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after power-up");
     check_after_core_reset();
   endtask
@@ -1620,11 +1759,12 @@
       timed_block(q, 1'b1);
       causes = expected_word(q)[260:254];
       ring_read(ADDRESS_ERROR, value);
-      if (value[6:0] !== causes)
-        fail($sformatf("block %0d: ERROR read %h, expected causes %h", q, value, causes));
+      if (value[6:0] !== causes || value[31:8] !== 24'h0 || flag_wrong(value, ring_result_time))
+        fail($sformatf("block %0d: ERROR read %h, expected causes %h and bit 7 %s", q, value, causes,
+                       flag_text(ring_result_time)));
       if (causes != 0) begin
         ring_write(ADDRESS_ERROR, 32'(causes));
-        ring_expect(ADDRESS_ERROR, 32'h7F, 32'h0, "ERROR after write one to clear");
+        error_expect(7'h7F, 7'h0, "ERROR after write one to clear");
       end
       expected_error = 0;
     end
@@ -1643,7 +1783,7 @@
     // mid-traffic, with ERROR holding a cause from block 1
     wait_results(4, 20000, "before the first core reset");
     wait_snapshot("before the first core reset");
-    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR before the core reset");
+    error_expect(7'h7F, expected_error, "ERROR before the core reset");
     while (source_beat[PAT0] < 5)
       @(posedge clk);
     core_reset(300, 1'b1);
@@ -1705,10 +1845,10 @@
     // ring reset in mid-traffic clears ERROR and CONTROL while results go on
     wait_results(4, 20000, "before the ring reset");
     wait_snapshot("before the ring reset");
-    ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR before the ring reset");
+    error_expect(7'h7F, expected_error, "ERROR before the ring reset");
     mark = results_received;
     ring_reset(6);
-    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the ring reset");
+    error_expect(7'h7F, 7'h0, "ERROR after the ring reset");
     ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after the ring reset");
     expected_error = 0;
     wait_results(mark + 3, 20000, "results after the ring reset");
@@ -1779,17 +1919,22 @@
     for (int q = 2; q < 9; q++) begin
       timed_block(q, 1'b0);
       wait_snapshot("error block");
-      ring_expect(ADDRESS_ERROR, 32'h7F, 32'(expected_error), "ERROR accumulating");
+      error_expect(7'h7F, expected_error, "ERROR accumulating");
     end
-    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h7F, "ERROR with every cause");
+    error_expect(7'h7F, 7'h7F, "ERROR with every cause");
     ring_write(ADDRESS_ERROR, 32'h0);
-    ring_expect(ADDRESS_ERROR, 32'h7F, 32'h7F, "ERROR after writing zero");
+    error_expect(7'h7F, 7'h7F, "ERROR after writing zero");
     ring_write(ADDRESS_ERROR, 32'h05);
-    ring_expect(ADDRESS_ERROR, 32'h7F, 32'h7A, "ERROR after clearing bits 0 and 2");
+    error_expect(7'h7F, 7'h7A, "ERROR after clearing bits 0 and 2");
     ring_write(ADDRESS_ERROR, 32'h7A);
-    ring_expect(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing the rest");
+    error_expect(7'h7F, 7'h0, "ERROR after clearing the rest");
     expected_error = 0;
 
+    // bit 7, kept by the writes above, cleared by its own
+    ring_write(ADDRESS_ERROR, ERROR_RESET);
+    flag_known(1'b0);
+    error_expect(7'h7F, 7'h0, "ERROR after clearing bit 7");
+
     // HOLD stops issue; two patch buffers fill and patch ready stays low
     ring_write(ADDRESS_CONTROL, 32'h1);
     core_cycles(8);
@@ -2244,6 +2389,7 @@
     ring_cycles(length);
     #1.7 ring_rst_n = 1'b1;
     ring_release_time = $realtime;
+    flag_ring_rise(ring_reset_time);
     ring_cycles(RING_RESET_SETTLE + 2);
     ring_reset_window = 0;
   endtask
@@ -2457,6 +2603,651 @@
     idle_checks("short reset");
   endtask
 
+  // software that reads ERROR every error_poll_interval ring cycles, at fixed ring edges
+  task automatic poll_error();
+    logic [31:0] value;
+    bit served;
+    while (error_polling) begin
+      fork
+        ring_access(1'b0, ADDRESS_ERROR, 32'h0, value, served);
+        ring_cycles(error_poll_interval);
+      join
+      if (!served && !ring_reset_window)
+        fail($sformatf("ring read of %h not served", ADDRESS_ERROR));
+    end
+  endtask
+
+  // the first ERROR read since first, served from from on, with bit 7 at value; -1 if none
+  function automatic realtime error_seen(input int first, input realtime from, input logic value);
+    for (int i = first; i < error_log_count; i++)
+      if (error_log_time[i % STATUS_LOG_DEPTH] >= from && error_log_value[i % STATUS_LOG_DEPTH][7] === value)
+        return error_log_time[i % STATUS_LOG_DEPTH];
+    return -1.0;
+  endfunction
+
+  // Bit 7 cleared once the last report has ended, then HOLD cleared and set again with bit 3 read
+  // as 1. The anchor is the serving edge of that read, one ring cycle after a snapshot load, and the
+  // loads follow every third ring cycle.
+  task automatic flag_prepare(input string what, output realtime anchor);
+    int first;
+    wait_status(32'h3, 32'h0, 400, what);
+    ring_cycles(CLEAR_ALLOWANCE);
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    ring_write(ADDRESS_ERROR, ERROR_RESET);
+    flag_known(1'b0);
+    error_expect(7'h7F, expected_error, {what, ": ERROR before the core reset"});
+    ring_cycles(HELD_BOUND);
+    first = status_log_count;
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    held_anchor(first, what, anchor);
+  endtask
+
+  // Bit 7 over a core reset, or two reported as one, in the reads served from fall up to window_end: 1
+  // in every ERROR read from the first read of STATUS bit 1 as 1, or from STALE_BOUND ring cycles
+  // after the fall if that comes first, and bits 6:0 as raised before. Gives the first read of bit 1
+  // as 1 and the renewed snapshot's first read.
+  task automatic check_flag_reset(input int status_first, input int error_first, input realtime fall,
+                                  input realtime window_end, input string what, output realtime shown,
+                                  output realtime renewed);
+    realtime bound;
+    realtime last_zero;
+    realtime first_one;
+    realtime late_time;
+    logic [31:0] late_value;
+    logic [31:0] causes_value;
+    int late;
+    int wrong_causes;
+    int reads;
+    int in_report;
+    shown = -1.0;
+    renewed = -1.0;
+    last_zero = -1.0;
+    first_one = -1.0;
+    late_time = 0.0;
+    late_value = '0;
+    causes_value = '0;
+    late = 0;
+    wrong_causes = 0;
+    reads = 0;
+    in_report = 0;
+    if (status_log_count - status_first > STATUS_LOG_DEPTH || error_log_count - error_first > STATUS_LOG_DEPTH)
+      abort({what, ": more reads than the logs hold"});
+
+    for (int i = status_first; i < status_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      value = status_log_value[i % STATUS_LOG_DEPTH];
+      served = status_log_time[i % STATUS_LOG_DEPTH];
+      if (served < fall || served >= window_end)
+        continue;
+      if (shown < 0.0 && value[1] === 1'b1)
+        shown = served;
+      else if (shown >= 0.0 && renewed < 0.0 && value[1:0] === 2'b00)
+        renewed = served;
+    end
+    bound = fall + STALE_BOUND * RING_PERIOD;
+    if (shown >= 0.0 && shown < bound)
+      bound = shown;
+
+    for (int i = error_first; i < error_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      value = error_log_value[i % STATUS_LOG_DEPTH];
+      served = error_log_time[i % STATUS_LOG_DEPTH];
+      if (served < fall || served >= window_end)
+        continue;
+      reads++;
+      if (shown >= 0.0 && served >= shown && (renewed < 0.0 || served < renewed))
+        in_report++;
+      if (value[7] === 1'b1) begin
+        if (first_one < 0.0)
+          first_one = served;
+      end else begin
+        last_zero = served;
+        if (served >= bound - 0.001) begin
+          if (late == 0) begin
+            late_value = value;
+            late_time = served;
+          end
+          late++;
+        end
+      end
+      if (value[6:0] !== expected_error || value[31:8] !== 24'h0) begin
+        if (wrong_causes == 0)
+          causes_value = value;
+        wrong_causes++;
+      end
+    end
+
+    if (shown < 0.0)
+      fail($sformatf("%s: bit 1 read 1 in no STATUS read after rst_n fell", what));
+    if (reads == 0)
+      fail($sformatf("%s: no ERROR read was served after rst_n fell", what));
+    else if (first_one < 0.0)
+      fail($sformatf("%s: bit 7 read 1 in none of the %0d ERROR reads after rst_n fell", what, reads));
+    if (late > 0)
+      fail($sformatf("%s: bit 7 read 0 in %0d ERROR reads from the first read of STATUS bit 1 as 1 or %0d ring cycles after rst_n fell, the first %h at %0.1f ring cycles after the fall",
+                     what, late, STALE_BOUND, late_value, (late_time - fall) / RING_PERIOD));
+    if (wrong_causes > 0)
+      fail($sformatf("%s: %0d ERROR reads did not show the causes %h raised before, the first %h", what,
+                     wrong_causes, expected_error, causes_value));
+    if (last_zero >= 0.0 && (last_zero - fall) / RING_PERIOD > flag_worst_zero)
+      flag_worst_zero = (last_zero - fall) / RING_PERIOD;
+    if (first_one >= 0.0 && shown >= 0.0 && last_zero >= 0.0 && (shown - last_zero) / RING_PERIOD < flag_least_lead)
+      flag_least_lead = (shown - last_zero) / RING_PERIOD;
+    flag_resets_measured++;
+    $display("%s: bit 7 read 0 until %0.1f and 1 from %0.1f ring cycles after rst_n fell, bit 1 1 from %0.1f to the renewed snapshot at %0.1f, %0d of %0d ERROR reads in between",
+             what, last_zero < 0.0 ? -1.0 : (last_zero - fall) / RING_PERIOD, first_one < 0.0 ? -1.0 : (first_one - fall) / RING_PERIOD,
+             shown < 0.0 ? -1.0 : (shown - fall) / RING_PERIOD, renewed < 0.0 ? -1.0 : (renewed - fall) / RING_PERIOD, in_report, reads);
+  endtask
+
+  // until a report seen in the STATUS reads since first has ended: bit 1 read 1, then bits 1:0 00
+  task automatic wait_report_end(input int first, input string what);
+    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
+      bit shown;
+      shown = 0;
+      for (int i = first; i < status_log_count; i++)
+        if (status_log_value[i % STATUS_LOG_DEPTH][1] === 1'b1)
+          shown = 1;
+        else if (shown && status_log_value[i % STATUS_LOG_DEPTH][1:0] === 2'b00)
+          return;
+      @(posedge ring_clk);
+    end
+    abort({what, ": no STATUS read showed the end of the report"});
+  endtask
+
+  // clear bit 7 once bit 1 reads 0, and see it read 0 with the causes kept
+  task automatic flag_clear_after(input string what, output realtime cleared);
+    logic [31:0] value;
+    wait_status(32'h3, 32'h0, 400, what);
+    ring_cycles(CLEAR_ALLOWANCE);
+    ring_write(ADDRESS_ERROR, ERROR_RESET);
+    cleared = ring_result_time;
+    ring_read(ADDRESS_ERROR, value);
+    if (value !== 32'(expected_error))
+      fail($sformatf("%s: ERROR read %h after a clear of bit 7 served once the report had ended, expected %h",
+                     what, value, 32'(expected_error)));
+    flag_known(1'b0);
+  endtask
+
+  // Core resets of length cycles at the short-reset run's four handshake phases, offset ns into the
+  // ring cycle. With interval above 0, software reads ERROR every interval ring cycles, one read
+  // served 0 to 3 ring cycles and offset ns before rst_n falls, until a read shows bit 7; STATUS
+  // is read in every other cycle, and reads change no register. With interval 0, ERROR and STATUS
+  // are read in turn in every cycle.
+  task automatic flag_poll_phases(input int length, input real offset, input int interval, input string what);
+    for (int phase = 0; phase < 4; phase++) begin
+      string name;
+      int status_first;
+      int error_first;
+      realtime anchor;
+      realtime start;
+      realtime first_poll;
+      realtime seen;
+      realtime shown;
+      realtime renewed;
+      realtime cleared;
+      if (interval > 0)
+        name = $sformatf("%s: core reset of %0d cycles at phase %0d, %0.1f ns, ERROR read every %0d ring cycles",
+                         what, length, phase, offset, interval);
+      else
+        name = $sformatf("%s: core reset of %0d cycles at phase %0d, %0.1f ns, ERROR and STATUS read in turn",
+                         what, length, phase, offset);
+      flag_prepare(name, anchor);
+      start = anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + offset;
+      first_poll = anchor + 5 * RING_PERIOD;
+      status_first = status_log_count;
+      error_first = error_log_count;
+      seen = -1.0;
+      fork
+        begin
+          if (interval > 0) begin
+            #(first_poll - 2 * RING_PERIOD + 1.0 - $realtime);
+            error_poll_interval = interval;
+            error_polling = 1;
+            poll_error();
+          end else begin
+            ring_error_reads = 1;
+          end
+        end
+        begin
+          #(start - $realtime);
+          pulse_core_reset(length);
+          for (int wait_cycles = 0; wait_cycles < STALE_BOUND + 2 * interval + 4 && seen < 0.0; wait_cycles++) begin
+            @(posedge ring_clk);
+            seen = error_seen(error_first, core_fall_time, 1'b1);
+          end
+          error_polling = 0;
+          ring_error_reads = 0;
+        end
+      join
+      if (interval > 0 && seen >= 0.0 && (seen - core_fall_time) / RING_PERIOD > flag_worst_poll)
+        flag_worst_poll = (seen - core_fall_time) / RING_PERIOD;
+      flag_clear_after(name, cleared);
+      check_flag_reset(status_first, error_first, core_fall_time, cleared, name, shown, renewed);
+      if (interval > 0 && seen >= 0.0 && shown >= 0.0 && renewed >= 0.0 && error_seen(error_first, shown, 1'b1) >= renewed)
+        flag_polls_missed++;
+    end
+  endtask
+
+  // Core resets of length cycles at one handshake phase, offset ns into the ring cycle, each with a
+  // clear of bit 7 served k ring cycles after the first ring edge after rst_n falls, k from 0 up to
+  // cycles - 1. Bit 7 must read 1 afterwards if bit 1 read 1 at the write or later, and 0 if the
+  // write came CLEAR_ALLOWANCE ring cycles or more after bit 1 first read 0.
+  task automatic flag_clear_sweep(input int length, input int phase, input real offset, input int cycles,
+                                  input string what);
+    for (int k = 0; k < cycles; k++) begin
+      string name;
+      int status_first;
+      realtime anchor;
+      realtime start;
+      realtime written;
+      realtime shown;
+      realtime renewed;
+      realtime reported;
+      logic [31:0] value;
+      int expected;
+      name = $sformatf("%s: core reset of %0d cycles at phase %0d, %0.1f ns, bit 7 cleared in ring cycle %0d",
+                       what, length, phase, offset, k);
+      flag_prepare(name, anchor);
+      start = anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + offset;
+      status_first = status_log_count;
+      fork
+        begin
+          #(start - $realtime);
+          pulse_core_reset(length);
+        end
+        begin
+          #(anchor + (4 + phase + k) * RING_PERIOD + 1.0 - $realtime);
+          ring_write(ADDRESS_ERROR, ERROR_RESET);
+          written = ring_result_time;
+        end
+      join
+      wait_report_end(status_first, name);
+      ring_cycles(2);
+      ring_read(ADDRESS_ERROR, value);
+
+      // the report: bit 1 first read 1, its last read of 1 and the renewed snapshot's first read
+      shown = -1.0;
+      renewed = -1.0;
+      reported = -1.0;
+      for (int i = status_first; i < status_log_count; i++) begin
+        logic [31:0] status;
+        realtime served;
+        status = status_log_value[i % STATUS_LOG_DEPTH];
+        served = status_log_time[i % STATUS_LOG_DEPTH];
+        if (served < core_fall_time)
+          continue;
+        if (shown < 0.0 && status[1] === 1'b1)
+          shown = served;
+        if (shown >= 0.0 && renewed < 0.0 && status[1:0] === 2'b00)
+          renewed = served;
+        if (renewed < 0.0 && status[1] === 1'b1)
+          reported = served;
+      end
+      if (shown < 0.0 || renewed < 0.0) begin
+        fail($sformatf("%s: STATUS did not show the report and the renewed snapshot", name));
+        continue;
+      end
+      if (written <= core_fall_time || written > core_fall_time + RING_PERIOD * (k + 1))
+        abort($sformatf("%s: the clear was served %0.1f ring cycles after rst_n fell", name,
+                        (written - core_fall_time) / RING_PERIOD));
+      expected = FLAG_EITHER;
+      if (written <= reported + 0.001)
+        expected = FLAG_SET;
+      else if (written >= renewed + CLEAR_ALLOWANCE * RING_PERIOD - 0.001)
+        expected = FLAG_CLEAR;
+      if (value[6:0] !== expected_error || value[31:8] !== 24'h0)
+        fail($sformatf("%s: ERROR read %h, the causes raised before were %h", name, value, expected_error));
+      if (expected == FLAG_SET && value[7] !== 1'b1)
+        fail($sformatf("%s: a clear served %0.1f ring cycles after rst_n fell, with bit 1 reading 1 until %0.1f, left bit 7 at 0 (ERROR %h)",
+                       name, (written - core_fall_time) / RING_PERIOD, (reported - core_fall_time) / RING_PERIOD, value));
+      if (expected == FLAG_CLEAR && value[7] !== 1'b0)
+        fail($sformatf("%s: a clear served %0.1f ring cycles after bit 1 first read 0 left bit 7 set (ERROR %h)",
+                       name, (written - renewed) / RING_PERIOD, value));
+      if (written > reported + 0.001 && value[7] === 1'b0 && (written - renewed) / RING_PERIOD < flag_earliest_cleared)
+        flag_earliest_cleared = (written - renewed) / RING_PERIOD;
+      if (written > reported + 0.001 && value[7] === 1'b1 && (written - renewed) / RING_PERIOD > flag_latest_kept)
+        flag_latest_kept = (written - renewed) / RING_PERIOD;
+      if (written > reported + 0.001 && written < renewed - 0.001)
+        flag_unread_clears[value[7]]++;
+      $display("%s: clear served %0.1f ring cycles after rst_n fell and %0.1f after bit 1 first read 0 (bit 1 1 from %0.1f to %0.1f), bit 7 then read %b",
+               name, (written - core_fall_time) / RING_PERIOD, (written - renewed) / RING_PERIOD,
+               (shown - core_fall_time) / RING_PERIOD, (reported - core_fall_time) / RING_PERIOD, value[7]);
+      flag_known(value[7]);
+    end
+  endtask
+
+  // Two core resets of length cycles, the second falling gap core cycles after the first rises, so
+  // STATUS reports them as one. A clear served in the second reset's report leaves bit 7 set, and
+  // one served after the report clears it.
+  task automatic flag_back_to_back(input int length, input int gap, input string what);
+    string name;
+    int status_first;
+    int error_first;
+    realtime anchor;
+    realtime first_fall;
+    realtime written;
+    realtime shown;
+    realtime renewed;
+    realtime cleared;
+    logic [31:0] value;
+    name = $sformatf("%s: core resets of %0d cycles, %0d cycles apart", what, length, gap);
+    flag_prepare(name, anchor);
+    status_first = status_log_count;
+    error_first = error_log_count;
+    ring_error_reads = 1;
+    fork
+      begin
+        #(anchor + 5 * RING_PERIOD + 2.0 - $realtime);
+        pulse_core_reset(length);
+        first_fall = core_fall_time;
+        core_cycles(gap - 1);
+        pulse_core_reset(length);
+      end
+      begin
+        #(anchor + 5 * RING_PERIOD + 2.0 + (length + gap) * period_ns - $realtime);
+        ring_cycles(2);
+        ring_write(ADDRESS_ERROR, ERROR_RESET);
+        written = ring_result_time;
+      end
+    join
+    wait_status(32'h3, 32'h0, 400, name);
+    ring_error_reads = 0;
+    ring_read(ADDRESS_ERROR, value);
+    if (value[7] !== 1'b1)
+      fail($sformatf("%s: bit 7 read 0 after a clear served in the report, %0.1f ring cycles after the second rst_n fell (ERROR %h)",
+                     name, (written - core_fall_time) / RING_PERIOD, value));
+    flag_clear_after(name, cleared);
+    check_flag_reset(status_first, error_first, first_fall, cleared, name, shown, renewed);
+    if (renewed >= 0.0 && written >= renewed)
+      fail($sformatf("%s: the clear was served after the renewed snapshot", name));
+  endtask
+
+  // A core reset of length cycles, its report ended and bit 7 cleared, then a second reset falling
+  // delay ring cycles after the clear: bit 7 must be set again
+  task automatic flag_apart(input int length, input int delay, input string what);
+    string name;
+    int status_first;
+    int error_first;
+    realtime anchor;
+    realtime first_renewed;
+    realtime cleared;
+    realtime shown;
+    realtime renewed;
+    name = $sformatf("%s: core reset of %0d cycles, %0d ring cycles after bit 7 was cleared for an earlier one",
+                     what, length, delay);
+    flag_prepare(name, anchor);
+    #(anchor + 5 * RING_PERIOD + 2.0 - $realtime);
+    status_first = status_log_count;
+    pulse_core_reset(length);
+    wait_report_end(status_first, name);
+    flag_clear_after(name, cleared);
+    shown = -1.0;
+    first_renewed = -1.0;
+    for (int i = status_first; i < status_log_count && first_renewed < 0.0; i++) begin
+      if (shown < 0.0 && status_log_value[i % STATUS_LOG_DEPTH][1] === 1'b1)
+        shown = status_log_time[i % STATUS_LOG_DEPTH];
+      if (shown >= 0.0 && status_log_value[i % STATUS_LOG_DEPTH][1:0] === 2'b00)
+        first_renewed = status_log_time[i % STATUS_LOG_DEPTH];
+    end
+    status_first = status_log_count;
+    error_first = error_log_count;
+    ring_error_reads = 1;
+    ring_cycles(delay);
+    #1.0;
+    pulse_core_reset(length);
+    ring_cycles(RENEWED_BOUND + 4);
+    ring_error_reads = 0;
+    $display("%s: the second rst_n fell %0.1f ring cycles after the first renewed snapshot read and %0.1f after the clear", name,
+             (core_fall_time - first_renewed) / RING_PERIOD, (core_fall_time - cleared) / RING_PERIOD);
+    flag_clear_after(name, cleared);
+    check_flag_reset(status_first, error_first, core_fall_time, cleared, name, shown, renewed);
+  endtask
+
+  // bits 6:0 and bit 7 set and cleared each by its own data bit, in a report and after it
+  task automatic flag_causes(input int length, input string what);
+    string name;
+    realtime anchor;
+    realtime cleared;
+    logic [31:0] value;
+    logic [6:0] kept;
+    int first;
+    name = $sformatf("%s: causes and bit 7 written apart", what);
+    flag_prepare(name, anchor);
+    #(anchor + 5 * RING_PERIOD + 1.0 - $realtime);
+    pulse_core_reset(length);
+    wait_status(32'h2, 32'h2, 40, name);
+
+    // in the report: a cause cleared, a zero written, bit 7 kept
+    kept = expected_error & ~7'h02;
+    ring_write(ADDRESS_ERROR, 32'h02);
+    ring_write(ADDRESS_ERROR, 32'h0);
+    ring_read(ADDRESS_ERROR, value);
+    if (value !== {24'h0, 1'b1, kept})
+      fail($sformatf("%s: ERROR read %h after clearing cause bit 1 in the report, expected %h", name, value,
+                     {24'h0, 1'b1, kept}));
+    expected_error = kept;
+
+    // after the report: bit 7 alone, then with a cause
+    flag_clear_after(name, cleared);
+    #(cleared + 5 * RING_PERIOD + 3.0 - $realtime);
+    first = status_log_count;
+    pulse_core_reset(length);
+    wait_report_end(first, name);
+    ring_cycles(CLEAR_ALLOWANCE);
+    ring_read(ADDRESS_ERROR, value);
+    if (value !== {24'h0, 1'b1, expected_error})
+      fail($sformatf("%s: ERROR read %h after the second reset, expected %h", name, value, {24'h0, 1'b1, expected_error}));
+    kept = expected_error & ~7'h08;
+    ring_write(ADDRESS_ERROR, ERROR_RESET | 32'h08);
+    ring_read(ADDRESS_ERROR, value);
+    if (value !== {25'h0, kept})
+      fail($sformatf("%s: ERROR read %h after clearing bit 7 and cause bit 3, expected %h", name, value, {25'h0, kept}));
+    expected_error = kept;
+    flag_known(1'b0);
+  endtask
+
+  // A core reset of 4 cycles leaves bit 7 set, then a ring reset of length ring cycles alone at
+  // four phases of the handshake, offset ns into the ring cycle: bit 7 reads 0 from RING_RESET_SETTLE
+  // ring cycles after ring_rst_n falls, through the first snapshot and beyond
+  task automatic flag_ring_alone(input int length, input real offset, input string what);
+    for (int phase = 0; phase < 4; phase++) begin
+      string name;
+      int status_first;
+      int error_first;
+      int reads_before;
+      int after;
+      int wrong;
+      realtime anchor;
+      realtime last_one;
+      realtime loaded;
+      logic [31:0] example;
+      name = $sformatf("%s: ring reset of %0d cycles alone at phase %0d, %0.1f ns", what, length, phase, offset);
+      flag_prepare(name, anchor);
+      #(anchor + 5 * RING_PERIOD + 1.0 - $realtime);
+      status_first = status_log_count;
+      pulse_core_reset(4);
+      wait_report_end(status_first, name);
+      ring_cycles(HELD_BOUND);
+      ring_write(ADDRESS_CONTROL, 32'h0);
+      ring_cycles(HELD_BOUND);
+      status_first = status_log_count;
+      ring_write(ADDRESS_CONTROL, 32'h1);
+      held_anchor(status_first, name, anchor);
+      status_first = status_log_count;
+      error_first = error_log_count;
+      ring_error_reads = 1;
+      pulse_ring_reset(length, anchor - RING_PERIOD + (6 + phase) * RING_PERIOD + offset);
+      ring_cycles(HELD_BOUND + 8);
+      ring_error_reads = 0;
+
+      reads_before = 0;
+      after = 0;
+      wrong = 0;
+      example = '0;
+      last_one = -1.0;
+      loaded = -1.0;
+      for (int i = status_first; i < status_log_count && loaded < 0.0; i++)
+        if (status_log_time[i % STATUS_LOG_DEPTH] > ring_release_time && status_log_value[i % STATUS_LOG_DEPTH][1] === 1'b0)
+          loaded = status_log_time[i % STATUS_LOG_DEPTH];
+      for (int i = error_first; i < error_log_count; i++) begin
+        logic [31:0] value;
+        realtime served;
+        value = error_log_value[i % STATUS_LOG_DEPTH];
+        served = error_log_time[i % STATUS_LOG_DEPTH];
+        if (served < ring_reset_time) begin
+          reads_before++;
+          if (value !== {24'h0, 1'b1, expected_error}) begin
+            if (wrong == 0)
+              example = value;
+            wrong++;
+          end
+        end else if (served > ring_reset_time + RING_RESET_SETTLE * RING_PERIOD) begin
+          if (loaded >= 0.0 && served > loaded)
+            after++;
+          if (value !== 32'h0) begin
+            if (wrong == 0)
+              example = value;
+            wrong++;
+          end
+        end
+        if (served >= ring_reset_time && value[7] === 1'b1)
+          last_one = served;
+      end
+      if (reads_before == 0 || after == 0)
+        fail($sformatf("%s: %0d ERROR reads before the ring reset and %0d after the first snapshot", name, reads_before, after));
+      if (wrong > 0)
+        fail($sformatf("%s: %0d ERROR reads wrong, the first %h; before the ring reset %h, from %0d ring cycles after ring_rst_n fell 0",
+                       name, wrong, example, {24'h0, 1'b1, expected_error}, RING_RESET_SETTLE));
+      if (last_one >= 0.0 && (last_one - ring_reset_time) / RING_PERIOD > flag_worst_ring_clear)
+        flag_worst_ring_clear = (last_one - ring_reset_time) / RING_PERIOD;
+      $display("%s: bit 7 last read 1 at %0.1f ring cycles after ring_rst_n fell, %0d reads after the first snapshot at %0.1f ring cycles after ring_rst_n rose",
+               name, last_one < 0.0 ? -1.0 : (last_one - ring_reset_time) / RING_PERIOD, after,
+               loaded < 0.0 ? -1.0 : (loaded - ring_release_time) / RING_PERIOD);
+      expected_error = 0;
+      flag_known(1'b0);
+    end
+  endtask
+
+  // a core reset of core_length cycles falling offset ns after a ring reset of ring_length cycles
+  // falls, before it when negative, with bit 7 clear before: the report is still up as the ring
+  // reset ends, so bit 7 reads 1 from STALE_BOUND ring cycles after the ring reset's end
+  task automatic flag_overlap(input int core_length, input int ring_length, input real offset, input string what);
+    string name;
+    int error_first;
+    int late;
+    int reads;
+    realtime anchor;
+    realtime ring_start;
+    realtime bound;
+    realtime first_one;
+    realtime cleared;
+    logic [31:0] example;
+    name = $sformatf("%s: core reset of %0d cycles %0.1f ns after a ring reset of %0d cycles falls", what,
+                     core_length, offset, ring_length);
+    flag_prepare(name, anchor);
+    ring_start = anchor + 6 * RING_PERIOD + 1.7;
+    error_first = error_log_count;
+    ring_error_reads = 1;
+    fork
+      pulse_ring_reset(ring_length, ring_start);
+      begin
+        #(ring_start + offset - $realtime);
+        pulse_core_reset(core_length);
+      end
+    join
+    ring_cycles(RING_RESET_SETTLE + HELD_BOUND + 4);
+    ring_error_reads = 0;
+    expected_error = 0;
+    bound = ring_release_time + (RING_RESET_SETTLE + STALE_BOUND) * RING_PERIOD;
+    if (core_fall_time + STALE_BOUND * RING_PERIOD > bound)
+      bound = core_fall_time + STALE_BOUND * RING_PERIOD;
+    late = 0;
+    reads = 0;
+    example = '0;
+    first_one = -1.0;
+    for (int i = error_first; i < error_log_count; i++) begin
+      logic [31:0] value;
+      realtime served;
+      value = error_log_value[i % STATUS_LOG_DEPTH];
+      served = error_log_time[i % STATUS_LOG_DEPTH];
+      if (served > ring_release_time && value[7] === 1'b1 && first_one < 0.0)
+        first_one = served;
+      if (served >= bound) begin
+        reads++;
+        if (value !== ERROR_RESET) begin
+          if (late == 0)
+            example = value;
+          late++;
+        end
+      end
+    end
+    if (reads == 0)
+      fail($sformatf("%s: no ERROR read came %0d ring cycles after ring_rst_n rose", name, RING_RESET_SETTLE + STALE_BOUND));
+    else if (late > 0)
+      fail($sformatf("%s: %0d ERROR reads from %0.1f ring cycles after ring_rst_n rose were not %h, the first %h", name,
+                     late, (bound - ring_release_time) / RING_PERIOD, ERROR_RESET, example));
+    if (first_one >= 0.0 && (first_one - ring_release_time) / RING_PERIOD > flag_worst_ring_set)
+      flag_worst_ring_set = (first_one - ring_release_time) / RING_PERIOD;
+    $display("%s: rst_n fell %0.2f ring cycles after ring_rst_n, bit 7 read 1 again from %0.1f ring cycles after ring_rst_n rose (bound %0.1f)",
+             name, (core_fall_time - ring_reset_time) / RING_PERIOD,
+             first_one < 0.0 ? -1.0 : (first_one - ring_release_time) / RING_PERIOD, (bound - ring_release_time) / RING_PERIOD);
+    flag_clear_after(name, cleared);
+  endtask
+
+  // ERROR bit 7 with every cause raised before: software polling, clears in every ring cycle of a
+  // report, resets back to back and apart, causes written apart from bit 7, then ring resets
+  task automatic run_reset_flag();
+    real offsets [4];
+    offsets = '{1.0, 3.5, 6.0, 8.5};
+    set_gaps(0, 0);
+    ready_mode = READY_HIGH;
+    set_limits(9);
+    wait_results(9, 40000, "reset flag: blocks with every cause");
+    wait_snapshot("reset flag");
+    error_expect(7'h7F, 7'h7F, "reset flag: ERROR with every cause");
+    ring_write(ADDRESS_ERROR, 32'h25);
+    expected_error = 7'h5A;
+    error_expect(7'h7F, expected_error, "reset flag: ERROR after clearing causes 0, 2 and 5");
+    ring_status_reads = 1;
+
+    foreach (offsets[k]) begin
+      flag_poll_phases(4, offsets[k], 9, "reset flag");
+      flag_poll_phases(4, offsets[k], 10, "reset flag");
+      flag_poll_phases(4, offsets[k], 0, "reset flag");
+    end
+    $display("reset flag: worst of %0d core resets: bit 7 last read 0 at %0.1f ring cycles after rst_n fell (bound %0d), at least %0.1f ring cycles before bit 1 first read 1, a poll first saw it %0.1f ring cycles after the fall, %0d resets with no poll inside the report",
+             flag_resets_measured, flag_worst_zero, STALE_BOUND, flag_least_lead, flag_worst_poll, flag_polls_missed);
+
+    flag_clear_sweep(4, 0, 1.0, 11, "reset flag");
+    flag_clear_sweep(4, 1, 6.0, 11, "reset flag");
+    $display("reset flag: clears served after the last read of bit 1 as 1: the latest that left bit 7 set at %0.1f and the earliest that cleared it at %0.1f ring cycles after bits 1:0 first read 00 (allowance %0d); of those served in the ring cycle between, %0d cleared it and %0d left it",
+             flag_latest_kept, flag_earliest_cleared, CLEAR_ALLOWANCE, flag_unread_clears[0], flag_unread_clears[1]);
+
+    flag_back_to_back(4, 8, "reset flag");
+    flag_back_to_back(4, 24, "reset flag");
+    flag_apart(4, 1, "reset flag");
+    flag_apart(4, 3, "reset flag");
+    flag_causes(4, "reset flag");
+
+    flag_ring_alone(4, 1.7, "reset flag");
+    flag_overlap(4, 4, -15.0, "reset flag");
+    flag_overlap(4, 4, -3.0, "reset flag");
+    flag_overlap(4, 4, 12.0, "reset flag");
+    flag_overlap(4, 4, 37.0, "reset flag");
+    flag_overlap(4, 4, 70.0, "reset flag");
+    flag_overlap(60, 4, -15.0, "reset flag");
+    $display("reset flag: ring resets: bit 7 last read 1 at %0.1f ring cycles after ring_rst_n fell alone (bound %0d), and read 1 again from %0.1f ring cycles after ring_rst_n rose with a core reset",
+             flag_worst_ring_clear, RING_RESET_SETTLE, flag_worst_ring_set);
+
+    ring_status_reads = 0;
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    set_limits(sequence_length);
+    wait_results(sequence_length, 600 * sequence_length, "reset flag run");
+    idle_checks("reset flag");
+  endtask
+
   // clocks
   initial begin
     real high;
@@ -2530,6 +3321,28 @@
     ring_release_time = 0.0;
     ring_reset_window = 0;
     ring_status_reads = 0;
+    ring_error_reads = 0;
+    ring_read_parity = 0;
+    error_log_count = 0;
+    clear_log_count = 0;
+    error_polling = 0;
+    error_poll_interval = 1;
+    flag_before = FLAG_EITHER;
+    flag_value = FLAG_EITHER;
+    flag_start = 0.0;
+    flag_from = 0.0;
+    flag_core_release = -1.0e9;
+    flag_ring_release = -1.0e9;
+    flag_worst_zero = 0.0;
+    flag_least_lead = 1000.0;
+    flag_worst_poll = 0.0;
+    flag_polls_missed = 0;
+    flag_latest_kept = -1000.0;
+    flag_unread_clears = '{0, 0};
+    flag_earliest_cleared = 1000.0;
+    flag_worst_ring_set = 0.0;
+    flag_worst_ring_clear = -1.0;
+    flag_resets_measured = 0;
     worst_quiet = 0.0;
     worst_stale_onset = 0.0;
     worst_last_stale = 0.0;
@@ -2603,6 +3416,7 @@
         case_name = "workload";
         repeats = 4;
       end
+      "reset_flag": case_name = "registers";
       default: abort({"unknown test ", test_name});
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -2625,6 +3439,7 @@
       "result_ready": run_result_ready();
       "held": run_held();
       "short_reset": run_short_reset();
+      "reset_flag": run_reset_flag();
       default: ;
     endcase
     if (results_received != sequence_length)
