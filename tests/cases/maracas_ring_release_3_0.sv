module maracas_ring (
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic [3:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [3:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        clock,
  input  logic        reset,
  input  logic        handshake_reset,
  input  logic        busy,
  input  logic [4:0]  templates_queued,
  input  logic [1:0]  results_queued,
  input  logic [31:0] blocks,
  input  logic [15:0] cycles,
  input  logic        error_valid,
  input  logic [6:0]  error_causes,
  output logic        hold
);

  // second byte: base-layer revision; low byte: metal revision
  localparam logic [31:0] IDENTIFIER = 32'h4D41_0300;
  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_ERROR = 4'h3;
  localparam logic [3:0] ADDRESS_BLOCKS = 4'h4;
  localparam logic [3:0] ADDRESS_CYCLES = 4'h5;
  // core cycles from the end of a core reset to the earliest renewed snapshot: the report level then
  // stays high for at least 33 core cycles, 27.5 ns at 833 ps, longer than two ring cycles, so the
  // ring samples it high at least once a ring cycle before it can load the renewed snapshot
  localparam logic [4:0] RESET_SETTLE = 5'd31;

  // core side of the status handshake, reset by the ring reset only
  logic        toggle;
  logic        acknowledged;
  logic        capture;
  logic [6:0]  raised;
  logic [6:0]  pending;
  logic        reset_report;
  logic [4:0]  reset_settle;
  logic        renew;
  logic        snapshot_reset;
  logic        snapshot_renewed;
  logic        snapshot_busy;
  logic        snapshot_held;
  logic [4:0]  snapshot_templates;
  logic [1:0]  snapshot_results;
  logic [31:0] snapshot_blocks;
  logic [15:0] snapshot_cycles;
  logic [6:0]  snapshot_errors;

  logic        acknowledge;
  logic        control_hold;

  maracas_sync acknowledge_sync (
    .clock        (clock),
    .data         (acknowledge),
    .synchronized (acknowledged)
  );

  maracas_sync hold_sync (
    .clock        (clock),
    .data         (control_hold),
    .synchronized (hold)
  );

  // A core reset raises reset_report, a level that the ring synchronizes, and the first snapshot
  // taken after the reset, the renewed one, lowers it. That snapshot waits until the core has been
  // out of reset for RESET_SETTLE cycles, so that the ring sees the level however short the reset.
  assign renew = reset_report && !reset;
  assign capture = acknowledged == toggle && !(renew && reset_settle != 5'd0);
  assign raised = error_valid ? error_causes : 7'd0;

  always_ff @(posedge clock) begin
    if (reset || handshake_reset)
      reset_settle <= RESET_SETTLE;
    else if (reset_settle != 5'd0)
      reset_settle <= reset_settle - 5'd1;
  end

  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      toggle <= 1'b0;
      pending <= 7'd0;
      // a report raised before the handshake reset is kept, so that a renewed snapshot ends it
      reset_report <= reset || reset_report;
      snapshot_reset <= 1'b1;
      snapshot_renewed <= 1'b0;
      snapshot_busy <= 1'b0;
      snapshot_held <= 1'b0;
      snapshot_templates <= 5'd0;
      snapshot_results <= 2'd0;
      snapshot_blocks <= 32'd0;
      snapshot_cycles <= 16'd0;
      snapshot_errors <= 7'd0;
    end else if (capture) begin
      toggle <= !toggle;
      pending <= 7'd0;
      snapshot_errors <= pending | raised;
      snapshot_reset <= reset;
      snapshot_renewed <= renew;
      // drained: HOLD has reached the core and no block is in flight; never while in reset
      snapshot_held <= hold && !busy && !reset;
      reset_report <= reset || (reset_report && !renew);
      if (!reset) begin
        snapshot_busy <= busy;
        snapshot_templates <= templates_queued;
        snapshot_results <= results_queued;
        snapshot_blocks <= blocks;
        snapshot_cycles <= cycles;
      end
    end else begin
      pending <= pending | raised;
      reset_report <= reset || reset_report;
    end
  end

  // ring side
  logic        toggle_seen;
  logic        core_reset_seen;
  logic        reset_report_seen;
  logic        status_renewing;
  logic        status_stale;
  logic        handshake_reset_seen;
  logic        load;
  logic        serve;
  logic        clear_error;
  logic [6:0]  error_sticky;
  logic        reset_flag;
  logic        status_reset;
  logic        status_busy;
  logic        status_held;
  logic [4:0]  status_templates;
  logic [1:0]  status_results;
  logic [31:0] status_blocks;
  logic [15:0] status_cycles;
  logic [31:0] read_value;

  maracas_sync toggle_sync (
    .clock        (ring_clock),
    .data         (toggle),
    .synchronized (toggle_seen)
  );

  maracas_sync core_reset_sync (
    .clock        (ring_clock),
    .data         (reset),
    .synchronized (core_reset_seen)
  );

  maracas_sync reset_report_sync (
    .clock        (ring_clock),
    .data         (reset_report),
    .synchronized (reset_report_seen)
  );

  maracas_sync handshake_reset_sync (
    .clock        (ring_clock),
    .data         (handshake_reset),
    .synchronized (handshake_reset_seen)
  );

  // nothing is loaded while the core side is still in the ring reset
  assign load = toggle_seen != acknowledge && !handshake_reset_seen;
  assign serve = ring_in_valid && !ring_in_done && ring_in_hop == 4'd0;
  assign clear_error = serve && ring_in_write && ring_in_addr == ADDRESS_ERROR;
  // STATUS bit 1: the core is in reset, the loaded snapshot was taken in a reset, or the ring has
  // seen a core reset reported and not yet loaded the renewed snapshot that follows it
  assign status_stale = core_reset_seen || status_reset || status_renewing;
  // HELD reads only under HOLD: after a short ring reset the core side leaves its reset before the
  // ring's clears HOLD, and can take one more snapshot with the old HOLD

  always_comb begin
    case (ring_in_addr)
      ADDRESS_ID:      read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = {31'd0, control_hold};
      ADDRESS_STATUS:  read_value = {14'd0, status_results, 3'd0, status_templates, 4'd0,
                                     status_held && control_hold && !status_stale, status_busy,
                                     status_stale, core_reset_seen};
      ADDRESS_ERROR:   read_value = {24'd0, reset_flag || core_reset_seen, error_sticky};
      ADDRESS_BLOCKS:  read_value = status_blocks;
      ADDRESS_CYCLES:  read_value = {16'd0, status_cycles};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
      control_hold <= 1'b0;
      error_sticky <= 7'd0;
      reset_flag <= 1'b0;
      status_reset <= 1'b1;
      status_renewing <= 1'b0;
      status_busy <= 1'b0;
      status_held <= 1'b0;
      status_templates <= 5'd0;
      status_results <= 2'd0;
      status_blocks <= 32'd0;
      status_cycles <= 16'd0;
    end else begin
      if (load) begin
        acknowledge <= toggle_seen;
        status_reset <= snapshot_reset;
        status_busy <= snapshot_busy;
        status_held <= snapshot_held;
        status_templates <= snapshot_templates;
        status_results <= snapshot_results;
        status_blocks <= snapshot_blocks;
        status_cycles <= snapshot_cycles;
      end
      // The renewed snapshot ends the report, and wins over a report seen at the same edge, which is
      // the one that it ended. Bit 0 sets it too, since the report reaches the ring a cycle later.
      if (load && snapshot_renewed)
        status_renewing <= 1'b0;
      else if (reset_report_seen || core_reset_seen)
        status_renewing <= 1'b1;
      if (serve && ring_in_write && ring_in_addr == ADDRESS_CONTROL)
        control_hold <= ring_in_data[0];
      // a cause raised in the cycle of a clear stays set
      error_sticky <= (error_sticky & ~(clear_error ? ring_in_data[6:0] : 7'd0))
                    | (load ? snapshot_errors : 7'd0);
      // ERROR bit 7: set by every term of a core reset's report in STATUS bit 1 (status_reset only
      // through the load of a snapshot taken in the reset, since the ring reset also sets it), so
      // that a clear served while the reset is still being reported leaves it set
      reset_flag <= core_reset_seen || reset_report_seen || status_renewing || (load && snapshot_reset)
                  || (reset_flag && !(clear_error && ring_in_data[7]));
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hop <= 4'd0;
      ring_out_addr <= 4'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_done <= ring_in_done || serve;
      ring_out_hop <= (ring_in_valid && !ring_in_done && ring_in_hop != 4'd0) ? ring_in_hop - 4'd1 : ring_in_hop;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (serve && !ring_in_write) ? read_value : ring_in_data;
    end
  end

endmodule
