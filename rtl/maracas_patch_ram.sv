module maracas_patch_ram (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic access;
  logic ram_clock;

  assign access = read_enable || write_enable;

  // the macro's clock runs only in cycles that access it, and read data holds in between as it
  // does when ce_in is low
  maracas_clock_gate ram_gate (
    .clock       (clock),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  // the write port wins, although the two never meet on one macro
  fakeram_256x128 ram (
    .clk     (ram_clock),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
