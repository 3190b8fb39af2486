module maracas_patch_ram (
  input  logic         clock,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // the write port wins, although the two never meet on one macro
  fakeram_256x128 ram (
    .clk     (clock),
    .ce_in   (read_enable || write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
