--- a/tb/maracas_ring_tb.sv
+++ b/tb/maracas_ring_tb.sv
@@ -4,6 +4,10 @@
 
   localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
   localparam logic [3:0] ADDRESS_STATUS = 4'h2;
+  localparam logic [3:0] ADDRESS_ERROR = 4'h3;
+  localparam logic [31:0] ERROR_RESET = 32'h0000_0080;
+  // a clear of ERROR bit 7 takes effect at most this many ring cycles after bit 1 first reads 0
+  localparam int CLEAR_ALLOWANCE = 1;
   localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
   localparam logic [31:0] STATUS_MASK = 32'h0003_1F0F;
   localparam real RING_PERIOD = 10.0;
@@ -125,6 +129,46 @@
     .hold             (hold)
   );
 
+  // A second ring with the same inputs, but for a read of STATUS or ERROR, which it takes at the
+  // other of the two addresses. Reads change no register, so both rings hold the same state, and
+  // every ring cycle that reads STATUS at one of them shows ERROR bit 7 beside bits 1:0.
+  logic [3:0]  twin_in_addr;
+  logic        twin_out_valid;
+  logic        twin_out_write;
+  logic        twin_out_done;
+  logic [3:0]  twin_out_hop;
+  logic [3:0]  twin_out_addr;
+  logic [31:0] twin_out_data;
+  logic        twin_hold;
+
+  maracas_ring twin (
+    .ring_clock       (ring_clk),
+    .ring_reset       (ring_reset),
+    .ring_in_valid    (ring_in_valid),
+    .ring_in_write    (ring_in_write),
+    .ring_in_done     (ring_in_done),
+    .ring_in_hop      (ring_in_hop),
+    .ring_in_addr     (twin_in_addr),
+    .ring_in_data     (ring_in_data),
+    .ring_out_valid   (twin_out_valid),
+    .ring_out_write   (twin_out_write),
+    .ring_out_done    (twin_out_done),
+    .ring_out_hop     (twin_out_hop),
+    .ring_out_addr    (twin_out_addr),
+    .ring_out_data    (twin_out_data),
+    .clock            (clk),
+    .reset            (reset),
+    .handshake_reset  (handshake_reset),
+    .busy             (1'b0),
+    .templates_queued (epoch_tag[4:0]),
+    .results_queued   (epoch_tag[6:5]),
+    .blocks           (blocks),
+    .cycles           (count),
+    .error_valid      (1'b0),
+    .error_causes     (7'd0),
+    .hold             (twin_hold)
+  );
+
   // The model's BLOCKS holds the number of core resets so far in its upper half and a delivery
   // count, cleared by each core reset, in its lower half. STATUS bits 17:16 and 12:8 carry the
   // reset number modulo 127, plus one. Every read thus names the core reset whose snapshot it shows,
@@ -188,6 +232,55 @@
   int         last_epoch;
   real        edge_time;
 
+  // ERROR bit 7: required from a STATUS read that shows a core reset's report, zero after a ring
+  // reset alone or after a clear served once the report had ended, free otherwise
+  bit  flag_required;
+  real flag_required_time;
+  int  flag_required_reset;
+  bit  flag_zero;
+  bit  flag_zero_ring;
+  bit  ring_zero_set [RESET_LIMIT];
+  real last_clear_time;
+  bit  error_next;
+  bit  clear_next;
+  int  clear_after_cycles;
+  bit  clear_followed;
+  bit  clear_unsure;
+  bit  clear_was_reported;
+  int  flag_reads;
+  real error_read_time;
+  bit  flag_kept;
+  real flag_kept_clear;
+  int  flag_kept_reset;
+  int  clears_kept;
+  int  kept_reads;
+  int  flag_adjacent;
+  int  flag_bound_reads;
+  int  clears_in_report;
+  int  clears_after_report;
+  int  clears_unsure_taken;
+  int  clears_unsure_held;
+  int  ring_zero_reads;
+  real earliest_clear_after;
+
+  // software's clear after a reset that falls just after its read of ERROR, at the end of the run
+  bit         directed;
+  bit         directed_set;
+  logic [3:0] directed_address;
+  bit         directed_write;
+  int         directed_runs;
+
+  // STATUS and ERROR read in the same ring cycle, one at each ring
+  logic [3:0] twin_sent_address;
+  int  pair_reads;
+  int  pair_required;
+  int  pair_first;
+  int  pair_after_clear;
+  bit  pair_previous_bit1;
+  real pair_previous_time;
+  real pair_report_since;
+  int  pair_report_reset;
+
   // trace of reads and resets between two times, for the diagnosis of a failed run
   real trace_from;
   real trace_to;
@@ -251,6 +344,7 @@
 
   // events of the two reset inputs
   always @(negedge rst_n) begin
+    flag_zero = 1'b0;
     resets++;
     fall_time[resets] = $realtime;
     rise_time[resets] = 1.0e18;
@@ -265,6 +359,9 @@
     rise_time[resets] = $realtime;
 
   always @(negedge ring_rst_n) begin
+    flag_required = 1'b0;
+    flag_kept = 1'b0;
+    flag_zero = 1'b0;
     ring_resets++;
     ring_fall_time[ring_resets] = $realtime;
     ring_rise_time[ring_resets] = 1.0e18;
@@ -331,6 +428,8 @@
       $display("TRACE %0.3f ns  %s %s valid %b data %08h  core reset %0d (%0.3f to %0.3f)  ring reset %0d (%0.3f to %0.3f)",
                edge_time, write ? "write" : "read ", address == ADDRESS_STATUS ? "STATUS " : address == ADDRESS_BLOCKS ? "BLOCKS " : "CONTROL",
                ring_out_valid, ring_out_data, core, fall_time[core], rise_time[core], ring_index, ring_fall, ring_rise);
+    if (edge_time >= trace_from && edge_time <= trace_to && address == ADDRESS_ERROR)
+      $display("TRACE %0.3f ns  ERROR %s", edge_time, write ? "clear" : "read");
     if (!ring_out_valid) begin
       previous_status = 1'b0;
       if (!held)
@@ -342,17 +441,35 @@
                address, ring_out_valid, ring_out_done, ring_out_write, ring_out_hop, ring_out_addr));
       return;
     end
+    // a ring reset alone clears bit 7 once it reaches the ring's registers
+    if (!settling && ring_alone[ring_index] && !ring_zero_set[ring_index] && fall_time[core] < ring_fall) begin
+      ring_zero_set[ring_index] = 1'b1;
+      flag_zero = 1'b1;
+      flag_zero_ring = 1'b1;
+      flag_required = 1'b0;
+    end
+
     // a write served around a ring reset may be lost to it, so it is sent again
     if (write) begin
       if (address == ADDRESS_CONTROL && !held) begin
         hold_pending = 1'b0;
         hold_time = edge_time;
       end
+      if (address == ADDRESS_ERROR)
+        flag_clear_served(core, ring_fall, ring_rise, held);
       previous_status = 1'b0;
       return;
     end
     reads++;
 
+    if (address == ADDRESS_ERROR) begin
+      previous_status = 1'b0;
+      error_read_time = edge_time;
+      if (!settling)
+        check_flag(ring_out_data, core, ring_index, ring_fall);
+      return;
+    end
+
     if (is_status) begin
       status_reads++;
       bit0 = ring_out_data[0];
@@ -367,6 +484,8 @@
           shown[index] = 1'b1;
       if (bit0)
         bit0_seen[core] = 1'b1;
+      if (!held)
+        flag_status(bit0, bit1, bit1 && !bit1_seen[core], core, ring_index);
       if (bit1 && !bit1_seen[core]) begin
         bit1_seen[core] = 1'b1;
         first_bit1[core] = edge_time;
@@ -463,6 +582,12 @@
           if (!over[core]) begin
             over[core] = 1'b1;
             over_time[core] = edge_time;
+            // in half of the reports, software reads ERROR in the next cycle and clears bit 7 one or
+            // two cycles after that read
+            if (next_choice() % 2 == 0) begin
+              error_next = 1'b1;
+              clear_after_cycles = 2 + next_choice() % 2;
+            end
           end
           hold_known = hold_time > ring_fall && edge_time >= hold_time + HELD_BOUND * RING_PERIOD;
           if (hold_known && !bit3)
@@ -512,6 +637,169 @@
                (edge_time - last_release) / RING_PERIOD, ring_out_data, RENEWED_BOUND));
   endfunction
 
+  // a STATUS read: bit 0, or bit 1 once a snapshot has loaded since the last ring reset, is part of
+  // a core reset's report, and bit 7 must read 1 from then on
+  function automatic void flag_status(input bit bit0, input bit bit1, input bit first, input int core,
+                                      input int ring_index);
+    if (clear_followed) begin
+      clear_followed = 1'b0;
+      if (bit1 && ring_loaded[ring_index] && clear_was_reported)
+        clears_in_report++;
+      if (clear_unsure && !bit1 && !bit0)
+        error_next = 1'b1;
+      else
+        clear_unsure = 1'b0;
+    end
+    // the read is checked 1 ns after its serving edge, so a reset that fell in that time is left out
+    if ((bit0 || bit1 && ring_loaded[ring_index]) && ring_index == ring_resets) begin
+      if (!flag_required) begin
+        flag_required_time = edge_time;
+        flag_required_reset = core;
+      end
+      flag_required = 1'b1;
+      flag_zero = 1'b0;
+      // after the first read of bit 1, ERROR or a clear in a third of the reports each, and a
+      // clear in a tenth of the other cycles of a report
+      if (first) begin
+        case (next_choice() % 3)
+          0: error_next = 1'b1;
+          1: clear_next = 1'b1;
+          default: ;
+        endcase
+      end else if (bit1 && next_choice() % 10 == 0) begin
+        clear_next = 1'b1;
+      end
+    end
+  endfunction
+
+  // A clear served once the report has ended takes effect if ERROR was read after the report
+  // began, which a read after the report's end was, and no report has begun since. A reset that
+  // fell after the last ERROR read, with the reports before it over at that read, keeps bit 7 set.
+  function automatic void flag_clear_served(input int core, input real ring_fall, input real ring_rise, input bit held);
+    bit report_over = !held && core == resets && ring_fall_time[ring_resets] < edge_time && over[core]
+                      && over_time[core] > ring_rise + RING_SETTLE * RING_PERIOD
+                      && edge_time >= over_time[core] + CLEAR_ALLOWANCE * RING_PERIOD - 0.001;
+    last_clear_time = edge_time;
+    clear_followed = 1'b1;
+    clear_was_reported = flag_required;
+    clear_unsure = 1'b0;
+    flag_kept = report_over && core > 2 && error_read_time < fall_time[core] && error_read_time > ring_rise + RING_SETTLE * RING_PERIOD
+                && over[core - 1] && over_time[core - 1] <= error_read_time;
+    if (flag_kept) begin
+      clears_kept++;
+      flag_kept_clear = edge_time;
+      flag_kept_reset = core;
+    end
+    if (report_over && error_read_time >= over_time[core]) begin
+      clears_after_report++;
+      flag_zero = 1'b1;
+      flag_zero_ring = 1'b0;
+      if ((edge_time - over_time[core]) / RING_PERIOD < earliest_clear_after)
+        earliest_clear_after = (edge_time - over_time[core]) / RING_PERIOD;
+    end else begin
+      // bit 1 may have read 0 in the cycle of the clear: the next STATUS read tells
+      clear_unsure = flag_required;
+      flag_zero = 1'b0;
+    end
+    flag_required = 1'b0;
+  endfunction
+
+  function automatic void check_flag(input logic [31:0] value, input int core, input int ring_index, input real ring_fall);
+    flag_reads++;
+    if (value[31:8] != 24'd0 || value[6:0] != 7'd0)
+      mismatch("error bits", $sformatf("ERROR reads %08h, with causes that the core model never raises", value));
+    if (clear_unsure) begin
+      clear_unsure = 1'b0;
+      if (value[7])
+        clears_unsure_held++;
+      else
+        clears_unsure_taken++;
+    end
+    if (flag_required) begin
+      if (edge_time - flag_required_time < 1.5 * RING_PERIOD)
+        flag_adjacent++;
+      if (!value[7])
+        mismatch("flag late", $sformatf("ERROR bit 7 reads 0 (%08h) after STATUS showed the report of core reset %0d at %0.3f ns",
+                 value, flag_required_reset, flag_required_time));
+    end
+    if (flag_zero && value[7])
+      mismatch(flag_zero_ring ? "flag after ring reset" : "flag not cleared",
+               flag_zero_ring ? $sformatf("ERROR bit 7 reads 1 (%08h) after ring reset %0d alone", value, ring_index)
+               : $sformatf("ERROR bit 7 reads 1 (%08h) after a clear at %0.3f ns, once the report of core reset %0d had ended",
+                           value, last_clear_time, core));
+    if (flag_zero && flag_zero_ring)
+      ring_zero_reads++;
+    if (flag_kept) begin
+      kept_reads++;
+      if (!value[7])
+        mismatch("flag lost", $sformatf("ERROR bit 7 reads 0 (%08h) after a clear at %0.3f ns, with core reset %0d falling after the last ERROR read before it",
+                 value, flag_kept_clear, flag_kept_reset));
+    end
+    if (core > 1 && !overlap[core] && ring_fall < fall_time[core] && last_clear_time < fall_time[core]
+        && edge_time >= fall_time[core] + FIRST_BOUND * RING_PERIOD) begin
+      flag_bound_reads++;
+      if (!value[7])
+        mismatch("flag bound", $sformatf("ERROR bit 7 reads 0 (%08h) %0.1f ring cycles after rst_n fell for core reset %0d (bound %0d)",
+                 value, (edge_time - fall_time[core]) / RING_PERIOD, core, FIRST_BOUND));
+    end
+  endfunction
+
+  // The second ring must return the first one's beat, with its own address and, for a read at the
+  // other address, its own data. In the cycle of a STATUS read, bit 7 must read 1 when bit 0 does,
+  // and when bit 1 does once a snapshot has loaded since the last ring reset, as for the ERROR reads.
+  function automatic void check_twin(input logic [3:0] address, input logic write, input logic [3:0] twin_address);
+    int  core = core_reset_at(edge_time);
+    int  ring_index = ring_reset_at(edge_time);
+    real ring_fall = ring_fall_time[ring_index];
+    real ring_rise = ring_rise_time[ring_index];
+    bit  held = edge_time > ring_fall && edge_time <= ring_rise + RING_SETTLE * RING_PERIOD;
+    logic [31:0] status;
+    logic [31:0] error;
+    bit  first;
+    bit  after_clear;
+
+    if (twin_hold !== hold || twin_out_valid !== ring_out_valid || twin_out_done !== ring_out_done
+        || twin_out_write !== ring_out_write || twin_out_hop !== ring_out_hop
+        || ring_out_valid && twin_out_addr !== twin_address
+        || (twin_address == address || !ring_out_valid) && twin_out_data !== ring_out_data) begin
+      mismatch("twin", $sformatf("the second ring returned valid %b done %b write %b hop %0d address %0d data %08h hold %b beside valid %b done %b write %b hop %0d address %0d data %08h hold %b, out of step with the first",
+               twin_out_valid, twin_out_done, twin_out_write, twin_out_hop, twin_out_addr, twin_out_data, twin_hold,
+               ring_out_valid, ring_out_done, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, hold));
+      return;
+    end
+    if (!ring_out_valid || write || twin_address == address)
+      return;
+
+    status = address == ADDRESS_STATUS ? ring_out_data : twin_out_data;
+    error = address == ADDRESS_STATUS ? twin_out_data : ring_out_data;
+    pair_reads++;
+    first = status[1] && !pair_previous_bit1 && edge_time - pair_previous_time < 1.5 * RING_PERIOD;
+    pair_previous_bit1 = status[1];
+    pair_previous_time = edge_time;
+    if (!(status[0] || status[1] && !held && ring_loaded[ring_index] && ring_index == ring_resets)) begin
+      pair_report_since = 1.0e18;
+      return;
+    end
+
+    // the message names a clear served after this core reset first showed here
+    if (pair_report_since > edge_time || pair_report_reset != core) begin
+      pair_report_since = edge_time;
+      pair_report_reset = core;
+    end
+    after_clear = last_clear_time > pair_report_since;
+    pair_required++;
+    if (first)
+      pair_first++;
+    if (after_clear && edge_time - last_clear_time < 1.5 * RING_PERIOD)
+      pair_after_clear++;
+    if (!error[7])
+      mismatch(after_clear ? "flag after a clear" : "flag beside bit 1",
+               $sformatf("ERROR bit 7 reads 0 (%08h) in the ring cycle in which STATUS reads %08h, bit %0d for core reset %0d%s",
+                         error, status, status[0] ? 0 : 1, core,
+                         after_clear ? $sformatf(", after a clear served at %0.3f ns", last_clear_time)
+                         : first ? ", the first read of bit 1 as 1" : ""));
+  endfunction
+
   function automatic string late_setting();
 `ifdef RING_SLOW_SYNC
     int share = 50;
@@ -595,6 +883,7 @@
         acknowledge_last = ring.acknowledge;
         acknowledge_time = edge_time;
       end
+      check_twin(sent_address, sent_write, twin_sent_address);
       check_read(sent_address, sent_write);
       #(RING_INPUT_DELAY - 1.0);
       // Bit 1 can read 1 for a single ring cycle, after a core reset and in the node's first cycle
@@ -602,22 +891,40 @@
       // read 1 or a snapshot has loaded. STATUS carries the same snapshot as BLOCKS meanwhile.
       write = 1'b0;
       address = ADDRESS_STATUS;
-      if (!ring_rst_n || !ring_loaded[ring_resets] || !rst_n || !bit1_seen[resets] && !renewed_seen[resets])
+      if (directed_set) begin
+        address = directed_address;
+        write = directed_write;
+        directed_set = 1'b0;
+      end else if (directed || !ring_rst_n || !ring_loaded[ring_resets] || !rst_n || !bit1_seen[resets] && !renewed_seen[resets]) begin
         address = ADDRESS_STATUS;
-      else if (sent_address == ADDRESS_STATUS && hold_pending)
+      end else if (sent_address == ADDRESS_STATUS && hold_pending) begin
         write = 1'b1;
-      else if (sent_address == ADDRESS_STATUS && next_choice() % 3 == 0)
-        address = ADDRESS_BLOCKS;
-      if (write)
         address = ADDRESS_CONTROL;
+      end else if (clear_next || clear_after_cycles == 1) begin
+        write = 1'b1;
+        address = ADDRESS_ERROR;
+        clear_next = 1'b0;
+      end else if (error_next) begin
+        address = ADDRESS_ERROR;
+        error_next = 1'b0;
+      end else if (sent_address == ADDRESS_STATUS && next_choice() % 3 == 0) begin
+        address = ADDRESS_BLOCKS;
+      end else if (sent_address == ADDRESS_STATUS && next_choice() % 4 == 0) begin
+        address = ADDRESS_ERROR;
+      end
+      if (clear_after_cycles > 0)
+        clear_after_cycles--;
       ring_in_valid = 1'b1;
       ring_in_write = write;
       ring_in_done = 1'b0;
       ring_in_hop = 4'd0;
       ring_in_addr = address;
-      ring_in_data = write ? 32'd1 : 32'hDEAD_0000;
+      ring_in_data = !write ? 32'hDEAD_0000 : address == ADDRESS_ERROR ? ERROR_RESET : 32'd1;
       sent_address = address;
       sent_write = write;
+      twin_in_addr = write ? address : address == ADDRESS_STATUS ? ADDRESS_ERROR
+                     : address == ADDRESS_ERROR ? ADDRESS_STATUS : address;
+      twin_sent_address = twin_in_addr;
     end
   end
 
@@ -632,6 +939,54 @@
     rst_n = 1'b1;
   endtask
 
+  // the access that the master sends after this edge, served at the next one
+  task automatic directed_access(input logic [3:0] address, input bit write);
+    #2.0;
+    directed_address = address;
+    directed_write = write;
+    directed_set = 1'b1;
+    @(posedge ring_clk);
+  endtask
+
+  // Core reset A, ERROR read 20 ring cycles after it rises, B falling delay ns after that read, and
+  // software's wait for bit 1 at 0 (STATUS 6 ring cycles after the read, then every three), its
+  // clear, and ERROR two ring cycles later, which must keep bit 7. The next round's clear, after a
+  // read that showed B's report, takes effect. The master reads STATUS in every other cycle.
+  task automatic flag_after_read(input int earlier_cycles, input int later_cycles, input real delay);
+    real read_time;
+    real status_time;
+    int  kept_before = kept_reads;
+    int  cleared_before = clears_after_report;
+    directed_runs++;
+    @(posedge ring_clk);
+    #1.3 core_pulse(earlier_cycles);
+    repeat (20) @(posedge ring_clk);
+    directed_access(ADDRESS_ERROR, 1'b0);
+    read_time = $realtime;
+    #(delay) core_pulse(later_cycles);
+
+    status_time = read_time + 6 * RING_PERIOD;
+    for (int poll = 0; poll < 20; poll++) begin
+      #(status_time + 1.5 - $realtime);
+      if (ring_out_addr == ADDRESS_STATUS && ring_out_data[1] === 1'b0)
+        break;
+      status_time += 3 * RING_PERIOD;
+    end
+    directed_access(ADDRESS_ERROR, 1'b1);
+    @(posedge ring_clk);
+    directed_access(ADDRESS_ERROR, 1'b0);
+    @(posedge ring_clk);
+    directed_access(ADDRESS_ERROR, 1'b1);
+    @(posedge ring_clk);
+    directed_access(ADDRESS_ERROR, 1'b0);
+    #1.5;
+    if (kept_reads == kept_before || clears_after_report == cleared_before)
+      mismatch("coverage", $sformatf("the clears after core reset %0d, which fell %0.1f ns after an ERROR read, were not both checked",
+               resets, fall_time[resets] - read_time));
+    check_model();
+    quiet();
+  endtask
+
   task automatic quiet();
     #(random_time(RENEWED_BOUND * RING_PERIOD + 30.0, RENEWED_BOUND * RING_PERIOD + 80.0));
   endtask
@@ -737,6 +1092,28 @@
     choice_state = seed * 32'h2545_F491 + 32'h6A09_E667;
 
     error_count = 0;
+    flag_required = 1'b0;
+    flag_required_time = 0.0;
+    flag_required_reset = 0;
+    flag_zero = 1'b0;
+    flag_zero_ring = 1'b0;
+    last_clear_time = -1.0e18;
+    error_next = 1'b0;
+    clear_next = 1'b0;
+    clear_after_cycles = 0;
+    clear_followed = 1'b0;
+    clear_unsure = 1'b0;
+    clear_was_reported = 1'b0;
+    earliest_clear_after = 1.0e9;
+    error_read_time = -1.0e18;
+    flag_kept = 1'b0;
+    directed = 1'b0;
+    directed_set = 1'b0;
+    twin_sent_address = ADDRESS_ERROR;
+    pair_previous_bit1 = 1'b0;
+    pair_previous_time = -1.0e18;
+    pair_report_since = 1.0e18;
+    pair_report_reset = 0;
     worst_fall_to_bit1 = 0.0;
     worst_renewed = 0.0;
     worst_overlap_renewed = 0.0;
@@ -755,6 +1132,7 @@
     ring_in_hop = 4'd0;
     ring_in_addr = 4'd0;
     ring_in_data = 32'd0;
+    twin_in_addr = 4'd0;
 
     // power-up: both resets from time zero, counted as the first of each
     epoch = 16'd0;
@@ -789,6 +1167,13 @@
     end
     #(RENEWED_BOUND * RING_PERIOD + 50.0);
 
+    directed = 1'b1;
+    for (int earlier = 4; earlier <= 24; earlier += 4)
+      for (int later = 4; later <= 8; later += 2)
+        for (int point = 0; point < 4; point++)
+          flag_after_read(earlier, later, 0.5 + 3.0 * point);
+    directed = 1'b0;
+
     for (int index = 2; index <= resets; index++) begin
       measure(index);
       if (!shown[index])
@@ -811,6 +1196,12 @@
         mismatch("coverage", $sformatf("no core reset fell %0.1f ring cycles after a snapshot load", bin * 0.5));
     if (measured_falls == 0 || measured_renewed == 0 || measured_overlap == 0 || measured_ring == 0)
       mismatch("coverage", "a bound was never measured");
+    if (flag_adjacent == 0 || flag_bound_reads == 0 || clears_in_report == 0 || clears_after_report == 0 || ring_zero_reads == 0)
+      mismatch("coverage", "a check of ERROR bit 7 never ran");
+    if (directed_runs == 0 || clears_kept == 0 || kept_reads == 0)
+      mismatch("coverage", "no clear followed a reset that fell after the last ERROR read");
+    if (pair_first == 0 || pair_after_clear == 0)
+      mismatch("coverage", "ERROR bit 7 was never read beside the first read of bit 1 as 1, or beside bit 1 after a clear");
 
     $display("RING RUN clock %0d ps, %s synchronizers%s, seed %0d, %0d events (core %0d, back-to-back %0d, ring %0d, overlapping %0d)",
              clock_ps, SYNCHRONIZERS, late_setting(), seed, events, kind_count[KIND_CORE], kind_count[KIND_BACK_TO_BACK],
@@ -832,6 +1223,14 @@
     $display("RING SHORTEST report, first bit 1 to the renewed snapshot: %0.2f ring cycles (reset %0d)", shortest_report,
              shortest_report_reset);
     $display("RING LONGEST bits 1:0 at 00 between two resets reported apart: %0.0f ring cycles", longest_apart / RING_PERIOD + 1.0);
+    $display("RING FLAG %0d ERROR reads: %0d the cycle after bit 1 showed a report, %0d from the first bound, %0d after a ring reset alone",
+             flag_reads, flag_adjacent, flag_bound_reads, ring_zero_reads);
+    $display("RING FLAG %0d resets falling after an ERROR read, %0d of them at the end of the run: bit 7 kept in %0d reads after the clear",
+             clears_kept, directed_runs, kept_reads);
+    $display("RING FLAG clears: %0d in a report and kept, %0d after it and taken (the earliest %0.0f ring cycles after bits 1:0 read 00), in the cycle after the last read of bit 1 as 1: %0d taken, %0d held off",
+             clears_in_report, clears_after_report, earliest_clear_after, clears_unsure_taken, clears_unsure_held);
+    $display("RING FLAG %0d ring cycles with STATUS and ERROR read, one at each ring: %0d with a core reset in bit 0 or 1, %0d in the first read of bit 1 as 1, %0d the cycle after a clear served since the reset showed",
+             pair_reads, pair_required, pair_first, pair_after_clear);
     foreach (message_count[kind])
       $display("RING MISMATCHES %s: %0d", kind, message_count[kind]);
     if (error_count == 0) begin
--- a/tb/maracas_sync_slow.sv
+++ b/tb/maracas_sync_slow.sv
@@ -14,6 +14,7 @@
   realtime period;
   int      late_share;
   int      late_window;
+  string   late_only;
   int unsigned seed;
   int unsigned state;
   string   name;
@@ -28,6 +29,14 @@
     void'($value$plusargs("late_window=%d", late_window));
     void'($value$plusargs("seed=%d", seed));
     name = $sformatf("%m");
+    // the bench's second ring draws as its first one, so that the two stay in step
+    for (int start = 0; start + 6 <= name.len(); start++)
+      if (name.substr(start, start + 5) == ".twin.")
+        name = {name.substr(0, start), "ring", name.substr(start + 5, name.len() - 1)};
+    // +late_only=TEXT leaves late changes to the instances whose path holds TEXT
+    late_only = "";
+    if ($value$plusargs("late_only=%s", late_only) && !holds(name, late_only))
+      late_share = 0;
     state = seed * 32'h9E37_79B9 + 32'h1234_5677;
     foreach (name[index])
       state = (state ^ name[index]) * 32'h0100_0193;
@@ -39,6 +48,13 @@
     period = 0.0;
   end
 
+  function automatic bit holds(input string text, input string part);
+    for (int start = 0; start + part.len() <= text.len(); start++)
+      if (text.substr(start, start + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // each change draws once whether it resolves late
   always @(data) begin
     changed = $realtime;
