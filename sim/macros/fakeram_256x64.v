// The 256x64 single-port macro of the low-profile derivative, written from its documented function:
// 256 words of 64 bits; on a rising clock edge with ce_in high, a write (we_in high) stores wd_in at
// addr_in, and rd_out takes the word at addr_in as it was before the edge. With ce_in low the macro
// does nothing and rd_out holds. The kit's model ORs a new word into the old one; this model
// overwrites, as the macro does.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
