VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maracas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 8 ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_low fakeram_256x64 + FIXED ( 2160 15000 ) N ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_high fakeram_256x64 + FIXED ( 24000 15000 ) N ;
    - patch_list\[0\].patch_bank\[1\].patch_ram.ram_low fakeram_256x64 + FIXED ( 46000 15000 ) N ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_low.gate ICGx1_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_high.gate ICGx1_ASAP7_75t_R + PLACED ( 40000 4320 ) N ;
    - clkbuf_macro_0 BUFx8_ASAP7_75t_L + PLACED ( 10000 8640 ) N ;
    - clkbuf_macro_1 BUFx8_ASAP7_75t_L + PLACED ( 30000 8640 ) N ;
    - clkbuf_macro_2 BUFx8_ASAP7_75t_L + PLACED ( 50000 8640 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31000 0 ) N ;
    - test_enable + NET test_enable + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_low.gate CLK )
      ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_high.gate CLK ) + USE SIGNAL ;
    - enable ( PIN enable ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_low.gate ENA )
      ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_high.gate ENA )
      ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_low ce_in ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_high ce_in )
      ( patch_list\[0\].patch_bank\[1\].patch_ram.ram_low ce_in ) + USE SIGNAL ;
    - test_enable ( PIN test_enable ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_low.gate SE )
      ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_high.gate SE ) + USE SIGNAL ;
    - gated_low ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_low.gate GCLK ) ( clkbuf_macro_0 A )
      ( clkbuf_macro_1 A ) + USE SIGNAL ;
    - gated_high ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_gate_high.gate GCLK ) ( clkbuf_macro_2 A ) + USE SIGNAL ;
    - macro_clock_0 ( clkbuf_macro_0 Y ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_low clk ) + USE SIGNAL ;
    - macro_clock_1 ( clkbuf_macro_1 Y ) ( patch_list\[0\].patch_bank\[0\].patch_ram.ram_high clk ) + USE SIGNAL ;
    - macro_clock_2 ( clkbuf_macro_2 Y ) ( patch_list\[0\].patch_bank\[1\].patch_ram.ram_low clk ) + USE SIGNAL ;
END NETS
END DESIGN
