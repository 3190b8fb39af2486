module maracas_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;
  // the reset synchronizers take four edges, so outputs are judged from the eighth
  localparam int CORE_SETTLE = 8;
  localparam int RING_SETTLE = 6;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RESULT_TIMEOUT = 2000;
  localparam logic [7:0] TAG = 8'h5A;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         pat0_valid = 1'b0;
  logic         pat0_ready;
  logic         pat0_last = 1'b0;
  logic [7:0]   pat0_tag = '0;
  logic [255:0] pat0_data = '0;
  logic         pat1_valid = 1'b0;
  logic         pat1_ready;
  logic         pat1_last = 1'b0;
  logic [7:0]   pat1_tag = '0;
  logic [255:0] pat1_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic         cand_last = 1'b0;
  logic [7:0]   cand_tag = '0;
  logic [1:0]   cand_width = '0;
  logic [1:0]   cand_height = '0;
  logic [17:0]  cand_mv0_x = '0;
  logic [17:0]  cand_mv0_y = '0;
  logic [17:0]  cand_mv1_x = '0;
  logic [17:0]  cand_mv1_y = '0;
  logic         tpl_valid = 1'b0;
  logic         tpl_ready;
  logic         tpl_last = 1'b0;
  logic [7:0]   tpl_tag = '0;
  logic [127:0] tpl_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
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
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_done = 1'b0;
  logic [3:0]   ring_in_hop = '0;
  logic [3:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [3:0]   ring_out_hop;
  logic [3:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  maracas dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  int errors = 0;
  int seen [string];

  // each unknown signal is reported at its first appearance and counted after
  task automatic unknown(input string what, input string where);
    errors++;
    if (seen.exists(what)) begin
      seen[what]++;
    end else begin
      seen[what] = 1;
      $display("XCHECK X %s at %t (%s)", what, $realtime, where);
      $error("%s is unknown", what);
    end
  endtask

  // control outputs, judged at every falling edge once the resets have acted
  int core_edges = 0;
  int ring_edges = 0;

  always @(negedge clk) begin
    core_edges++;
    if (core_edges > CORE_SETTLE) begin
      if ($isunknown(pat0_ready))
        unknown("pat0_ready", "core");
      if ($isunknown(pat1_ready))
        unknown("pat1_ready", "core");
      if ($isunknown(cand_ready))
        unknown("cand_ready", "core");
      if ($isunknown(tpl_ready))
        unknown("tpl_ready", "core");
      if ($isunknown(res_valid))
        unknown("res_valid", "core");
      if ($isunknown(res_error))
        unknown("res_error", "core");
      if ($isunknown(scan_out))
        unknown("scan_out", "core");
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > RING_SETTLE) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", "ring");
      if ($isunknown(ring_out_done))
        unknown("ring_out_done", "ring");
    end
  end

  // every field of an offered result must be known
  always @(negedge clk) begin
    if (core_edges > CORE_SETTLE && res_valid === 1'b1) begin
      if ($isunknown({res_tag, res_count, res_order, res_cost, res_refined_cost,
                      res_mv0_x, res_mv0_y, res_mv1_x, res_mv1_y}))
        unknown("a field of the offered result", "result");
    end
  end

  // register ring, one read served by this node
  task automatic ring_read(input logic [3:0] address, input string phase);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_addr = address;
    ring_in_data = 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if ($isunknown({ring_out_valid, ring_out_done})) begin
      unknown($sformatf("valid or done of a read of register %0d", address), phase);
    end else if (!ring_out_valid || !ring_out_done) begin
      errors++;
      $display("XCHECK NOT SERVED read of register %0d (%s)", address, phase);
      $error("read of register %0d not served", address);
    end else if ($isunknown(ring_out_data)) begin
      unknown($sformatf("read data %h of register %0d", ring_out_data, address), phase);
    end else begin
      $display("register %0d reads %h (%s)", address, ring_out_data, phase);
    end
  endtask

  task automatic read_all(input string phase);
    for (int address = 0; address < 16; address++)
      ring_read(4'(address), phase);
  endtask

  // streams: a beat is offered at a falling edge and taken at a rising edge with ready high
  task automatic send_patch(input int list);
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      if (list == 0) begin
        pat0_valid = 1'b1;
        pat0_last = beat == 31;
        pat0_tag = TAG;
        pat0_data = {8{32'(beat * 977 + 13)}};
      end else begin
        pat1_valid = 1'b1;
        pat1_last = beat == 31;
        pat1_tag = TAG;
        pat1_data = {8{32'(beat * 601 + 7)}};
      end
      do
        @(posedge clk);
      while ((list == 0 ? pat0_ready : pat1_ready) !== 1'b1);
    end
    @(negedge clk);
    pat0_valid = 1'b0;
    pat1_valid = 1'b0;
  endtask

  task automatic send_template();
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      tpl_valid = 1'b1;
      tpl_last = beat == 1;
      tpl_tag = TAG;
      tpl_data = {4{32'(beat * 4099 + 300)}};
      do
        @(posedge clk);
      while (tpl_ready !== 1'b1);
    end
    @(negedge clk);
    tpl_valid = 1'b0;
  endtask

  task automatic send_candidate();
    @(negedge clk);
    cand_valid = 1'b1;
    cand_last = 1'b1;
    cand_tag = TAG;
    cand_width = 2'd0;
    cand_height = 2'd0;
    cand_mv0_x = 18'sd21;
    cand_mv0_y = -18'sd34;
    cand_mv1_x = -18'sd5;
    cand_mv1_y = 18'sd9;
    do
      @(posedge clk);
    while (cand_ready !== 1'b1);
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("XCHECK START");
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_all("core in reset");

    rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    read_all("after both resets");

    send_patch(0);
    send_patch(1);
    send_template();
    send_candidate();
    res_ready = 1'b1;
    fork
      begin
        @(posedge clk iff res_valid === 1'b1);
        $display("result taken at %t", $realtime);
      end
      begin
        repeat (RESULT_TIMEOUT) @(posedge clk);
        errors++;
        $display("XCHECK NO RESULT within %0d cycles", RESULT_TIMEOUT);
        $error("no result");
      end
    join_any
    disable fork;
    repeat (12) @(posedge ring_clk);
    read_all("after one block");

    foreach (seen[what])
      $display("XCHECK COUNT %s unknown at %0d edges", what, seen[what]);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown values", errors);
    $finish;
  end

endmodule
