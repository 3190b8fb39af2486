VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maracas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 336960 99360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6160 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2160 96930 FS DO 6160 BY 1 STEP 54 0 ;
COMPONENTS 69 ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram fakeram_256x128 + FIXED ( 37584 13200 ) FN ;
    - patch_list\[0\].patch_bank\[1\].patch_ram.ram fakeram_256x128 + FIXED ( 84848 13200 ) FN ;
    - patch_list\[0\].patch_bank\[2\].patch_ram.ram fakeram_256x128 + FIXED ( 68128 13200 ) N ;
    - patch_list\[0\].patch_bank\[3\].patch_ram.ram fakeram_256x128 + FIXED ( 115392 13200 ) N ;
    - patch_list\[1\].patch_bank\[0\].patch_ram.ram fakeram_256x128 + FIXED ( 282656 13200 ) S ;
    - patch_list\[1\].patch_bank\[1\].patch_ram.ram fakeram_256x128 + FIXED ( 235392 13200 ) N ;
    - patch_list\[1\].patch_bank\[2\].patch_ram.ram fakeram_256x128 + FIXED ( 252112 13200 ) FN ;
    - patch_list\[1\].patch_bank\[3\].patch_ram.ram fakeram_256x128 + FIXED ( 204848 12120 ) FN ;
    - template_half\[0\].template_ram.macro fakeregfile_128x64 + FIXED ( 2160 63600 ) FN ;
    - template_half\[1\].template_ram.macro fakeregfile_128x64 + FIXED ( 18296 63600 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 70000 12420 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 300000 2160 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 301080 2160 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 302160 2160 ) N ;
    - chain_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 303240 2160 ) N ;
    - chain_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 304320 2160 ) N ;
    - chain_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 305400 2160 ) N ;
    - chain_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 306480 2160 ) N ;
    - chain_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 307560 2160 ) N ;
    - chain_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 308640 2160 ) N ;
    - chain_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 309720 2160 ) N ;
    - chain_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 310800 2160 ) N ;
    - chain_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 311880 2160 ) N ;
    - chain_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 312960 2160 ) N ;
    - chain_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 314040 2160 ) N ;
    - chain_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 315120 2160 ) N ;
    - chain_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 316200 2160 ) N ;
    - chain_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 317280 2160 ) N ;
    - chain_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 318360 2160 ) N ;
    - chain_flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 319440 2160 ) N ;
    - chain_flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 320520 2160 ) N ;
    - chain_flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 321600 2160 ) N ;
    - chain_flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 322680 2160 ) N ;
    - chain_flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 323760 2160 ) N ;
    - chain_flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 324840 2160 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 200000 2160 ) N ;
    - spare_ring_inv_0 INVx1_ASAP7_75t_R + FIXED ( 296000 43470 ) N ;
    - spare_ring_inv_1 INVx1_ASAP7_75t_R + FIXED ( 297400 43470 ) N ;
    - spare_ring_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 298800 43470 ) N ;
    - spare_ring_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 300200 43470 ) N ;
    - spare_ring_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 301600 43470 ) N ;
    - spare_ring_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 303000 43470 ) N ;
    - spare_ring_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 304400 43470 ) N ;
    - spare_ring_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 305800 43470 ) N ;
    - spare_ring_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 307200 43470 ) N ;
    - spare_ring_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 308600 43470 ) N ;
    - spare_ring_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 310000 43470 ) N ;
    - spare_ring_ao22_1 AO22x1_ASAP7_75t_R + FIXED ( 311400 43470 ) N ;
    - spare_ring_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 312800 43470 ) N ;
    - spare_ring_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 314200 43470 ) N ;
    - spare_ring_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 315600 43470 ) N ;
    - spare_ring_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 317000 43470 ) N ;
    - spare_ring_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 318400 43470 ) N ;
    - spare_snapshot_inv_0 INVx1_ASAP7_75t_R + FIXED ( 296000 49950 ) N ;
    - spare_snapshot_inv_1 INVx1_ASAP7_75t_R + FIXED ( 297400 49950 ) N ;
    - spare_snapshot_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 298800 49950 ) N ;
    - spare_snapshot_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 300200 49950 ) N ;
    - spare_snapshot_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 301600 49950 ) N ;
    - spare_snapshot_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 303000 49950 ) N ;
    - spare_snapshot_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 304400 49950 ) N ;
    - spare_snapshot_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 305800 49950 ) N ;
    - spare_snapshot_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 307200 49950 ) N ;
    - spare_snapshot_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 308600 49950 ) N ;
    - spare_snapshot_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 310000 49950 ) N ;
    - spare_snapshot_ao22_1 AO22x1_ASAP7_75t_R + FIXED ( 311400 49950 ) N ;
    - spare_snapshot_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 312800 49950 ) N ;
    - spare_snapshot_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 314200 49950 ) N ;
    - spare_snapshot_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 315600 49950 ) N ;
    - spare_snapshot_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 317000 49950 ) N ;
END COMPONENTS
PINS 59 ;
    - pat0_valid + NET pat0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 99360 ) N ;
    - pat1_valid + NET pat1_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 270000 99360 ) N ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 168000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 169000 0 ) N ;
    - tpl_valid + NET tpl_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 99360 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 336960 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 336960 41000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 167000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 166000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 336960 42000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 336960 43000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 50000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 50288 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 50576 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 50864 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 51152 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 51440 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 51728 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 52016 ) W ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 52304 ) W ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 52592 ) W ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 52880 ) W ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 53168 ) W ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 53456 ) W ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 53744 ) W ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 54032 ) W ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 54320 ) W ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 54608 ) W ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 54896 ) W ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 55184 ) W ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 55472 ) W ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 55760 ) W ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 56048 ) W ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 56336 ) W ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 56624 ) W ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 56912 ) W ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 57200 ) W ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 57488 ) W ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 57776 ) W ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 58064 ) W ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 58352 ) W ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 58640 ) W ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 58928 ) W ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 59216 ) W ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 59504 ) W ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 59792 ) W ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 60080 ) W ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 60368 ) W ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 60656 ) W ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 60944 ) W ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 61232 ) W ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 61520 ) W ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 61808 ) W ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 62096 ) W ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 62384 ) W ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 62672 ) W ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 62960 ) W ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 63248 ) W ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 336960 63536 ) W ;
END PINS
NETS 54 ;
    - pat0_valid ( PIN pat0_valid ) ( stray A ) + USE SIGNAL + ROUTED M5 ( 60000 99360 ) ( 60000 90000 ) VIA78 NEW M8 ( 60000 90000 ) ( 70000 90000 ) ;
    - clk ( PIN clk ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) ( chain_flop_8 CLK ) ( chain_flop_9 CLK ) ( chain_flop_10 CLK ) ( chain_flop_11 CLK ) ( chain_flop_12 CLK ) ( chain_flop_13 CLK ) ( chain_flop_14 CLK ) ( chain_flop_15 CLK ) ( chain_flop_16 CLK ) ( chain_flop_17 CLK ) ( chain_flop_18 CLK ) ( chain_flop_19 CLK ) ( chain_flop_20 CLK ) ( chain_flop_21 CLK ) ( chain_flop_22 CLK ) ( chain_flop_23 CLK ) ( loose_flop CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( chain_flop_0 CLK ) ( chain_flop_3 CLK ) ( spare_ring_sdfh_0 CLK ) ( spare_ring_sdfh_1 CLK ) ( spare_snapshot_sdfh_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_flop_7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_flop_8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_flop_9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_flop_10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_flop_11 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_flop_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_flop_12 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_flop_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_flop_13 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_flop_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_flop_14 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_flop_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_flop_15 QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( chain_flop_16 SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( chain_flop_16 QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( chain_flop_17 SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( chain_flop_17 QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( chain_flop_18 SI ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( chain_flop_18 QN ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( chain_flop_19 SI ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( chain_flop_19 QN ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( chain_flop_20 SI ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( chain_flop_20 QN ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( chain_flop_21 SI ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( chain_flop_21 QN ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( chain_flop_22 SI ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( chain_flop_22 QN ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( chain_flop_23 SI ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( chain_flop_23 QN ) + USE SIGNAL ;
    - spare_ring_low ( spare_ring_tielo_0 L ) ( spare_ring_inv_0 A ) ( spare_ring_inv_1 A ) ( spare_ring_nand2_0 A ) ( spare_ring_nand2_0 B ) ( spare_ring_nand2_1 A ) ( spare_ring_nand2_1 B ) ( spare_ring_nor2_0 A ) ( spare_ring_nor2_0 B ) ( spare_ring_nor2_1 A ) ( spare_ring_nor2_1 B ) ( spare_ring_aoi21_0 A1 ) ( spare_ring_aoi21_0 A2 ) ( spare_ring_aoi21_0 B ) ( spare_ring_oai21_0 A1 ) ( spare_ring_oai21_0 A2 ) ( spare_ring_oai21_0 B ) ( spare_ring_oai22_0 A1 ) ( spare_ring_oai22_0 A2 ) ( spare_ring_oai22_0 B1 ) ( spare_ring_oai22_0 B2 ) ( spare_ring_oai22_1 A1 ) ( spare_ring_oai22_1 A2 ) ( spare_ring_oai22_1 B1 ) ( spare_ring_oai22_1 B2 ) ( spare_ring_ao22_0 A1 ) ( spare_ring_ao22_0 A2 ) ( spare_ring_ao22_0 B1 ) ( spare_ring_ao22_0 B2 ) ( spare_ring_ao22_1 A1 ) ( spare_ring_ao22_1 A2 ) ( spare_ring_ao22_1 B1 ) ( spare_ring_ao22_1 B2 ) ( spare_ring_xor2_0 A ) ( spare_ring_xor2_0 B ) ( spare_ring_buf_0 A ) ( spare_ring_sdfh_0 D ) ( spare_ring_sdfh_0 SE ) ( spare_ring_sdfh_0 SI ) ( spare_ring_sdfh_1 D ) ( spare_ring_sdfh_1 SE ) ( spare_ring_sdfh_1 SI ) + USE SIGNAL ;
    - spare_snapshot_low ( spare_snapshot_tielo_0 L ) ( spare_snapshot_inv_0 A ) ( spare_snapshot_inv_1 A ) ( spare_snapshot_nand2_0 A ) ( spare_snapshot_nand2_0 B ) ( spare_snapshot_nand2_1 A ) ( spare_snapshot_nand2_1 B ) ( spare_snapshot_nor2_0 A ) ( spare_snapshot_nor2_0 B ) ( spare_snapshot_nor2_1 A ) ( spare_snapshot_nor2_1 B ) ( spare_snapshot_aoi21_0 A1 ) ( spare_snapshot_aoi21_0 A2 ) ( spare_snapshot_aoi21_0 B ) ( spare_snapshot_oai21_0 A1 ) ( spare_snapshot_oai21_0 A2 ) ( spare_snapshot_oai21_0 B ) ( spare_snapshot_oai22_0 A1 ) ( spare_snapshot_oai22_0 A2 ) ( spare_snapshot_oai22_0 B1 ) ( spare_snapshot_oai22_0 B2 ) ( spare_snapshot_oai22_1 A1 ) ( spare_snapshot_oai22_1 A2 ) ( spare_snapshot_oai22_1 B1 ) ( spare_snapshot_oai22_1 B2 ) ( spare_snapshot_ao22_0 A1 ) ( spare_snapshot_ao22_0 A2 ) ( spare_snapshot_ao22_0 B1 ) ( spare_snapshot_ao22_0 B2 ) ( spare_snapshot_ao22_1 A1 ) ( spare_snapshot_ao22_1 A2 ) ( spare_snapshot_ao22_1 B1 ) ( spare_snapshot_ao22_1 B2 ) ( spare_snapshot_xor2_0 A ) ( spare_snapshot_xor2_0 B ) ( spare_snapshot_buf_0 A ) ( spare_snapshot_sdfh_0 D ) ( spare_snapshot_sdfh_0 SE ) ( spare_snapshot_sdfh_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
