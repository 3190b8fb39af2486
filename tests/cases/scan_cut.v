module maracas (clk, ring_clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gated_clk;
  wire ring_q0;
  wire core_q0;
  wire core_q0_buffered;
  wire core_q1;
  wire core_q2;
  wire other_q0;
  wire tie_low;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));

  SDFHx1_ASAP7_75t_R ring_flop0 (.CLK(ring_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(ring_q0));
  SDFHx1_ASAP7_75t_R ring_flop1 (.CLK(ring_clk), .D(ring_q0), .SE(scan_en), .SI(ring_q0), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R core_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(core_q0));
  BUFx2_ASAP7_75t_R scan_buffer (.A(core_q0), .Y(core_q0_buffered));
  SDFHx1_ASAP7_75t_R core_flop1 (.CLK(gated_clk), .D(core_q0), .SE(scan_en), .SI(core_q0_buffered), .QN(core_q1));
  // the chain is cut here: the next flop shifts from a tie instead of core_q1
  SDFHx1_ASAP7_75t_R core_flop2 (.CLK(gated_clk), .D(core_q1), .SE(scan_en), .SI(tie_low), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_L other_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(other_q0));
  SDFHx1_ASAP7_75t_L other_flop1 (.CLK(clk), .D(other_q0), .SE(scan_en), .SI(other_q0), .QN(scan_out[2]));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
