// The low-profile derivative's patch RAM: the same ports and function as rtl/maracas_patch_ram.sv,
// with the 128-bit word held in two 256x64 macros, the low half (bits 63:0) in ram_low and the
// high half (bits 127:64) in ram_high, at the same address and with the same controls. The build
// takes this file in place of rtl/maracas_patch_ram.sv for the low-profile outline (OUTLINE=low).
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

  logic       access;
  logic [7:0] address;
  logic       ram_clock_low;
  logic       ram_clock_high;

  assign access  = read_enable || write_enable;
  // the write port wins, although the two never meet on one bank
  assign address = write_enable ? write_address : read_address;

  // Each macro has a gate of its own beside its clock pin, enabled by the bank's accesses, so that
  // the two halves, which the floorplan puts in different channels, are clocked only in cycles
  // that access the bank, and read data holds in between as it does when ce_in is low.
  maracas_clock_gate ram_gate_low (
    .clock       (clock),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clock (ram_clock_low)
  );

  maracas_clock_gate ram_gate_high (
    .clock       (clock),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clock (ram_clock_high)
  );

  fakeram_256x64 ram_low (
    .clk     (ram_clock_low),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 ram_high (
    .clk     (ram_clock_high),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
