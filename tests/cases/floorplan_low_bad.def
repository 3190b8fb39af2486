# the low-profile outline's floorplan cut down to its macros and one flop a chain, with the high
# half of list 1's bank 1 moved 2 um east, pat1_ready west of the lists' mirror line and no other cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maracas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 399600 79920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 7320 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 7320 BY 1 STEP 54 0 ;
COMPONENTS 42 ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_high fakeram_256x64 + FIXED ( 78128 35760 ) FN ;
    - patch_list\[0\].patch_bank\[0\].patch_ram.ram_low fakeram_256x64 + FIXED ( 37616 35760 ) FN ;
    - patch_list\[0\].patch_bank\[1\].patch_ram.ram_high fakeram_256x64 + FIXED ( 159152 35760 ) FN ;
    - patch_list\[0\].patch_bank\[1\].patch_ram.ram_low fakeram_256x64 + FIXED ( 118640 35760 ) FN ;
    - patch_list\[0\].patch_bank\[2\].patch_ram.ram_high fakeram_256x64 + FIXED ( 101784 35760 ) N ;
    - patch_list\[0\].patch_bank\[2\].patch_ram.ram_low fakeram_256x64 + FIXED ( 61272 35760 ) N ;
    - patch_list\[0\].patch_bank\[3\].patch_ram.ram_high fakeram_256x64 + FIXED ( 182808 35760 ) N ;
    - patch_list\[0\].patch_bank\[3\].patch_ram.ram_low fakeram_256x64 + FIXED ( 142296 35760 ) N ;
    - patch_list\[1\].patch_bank\[0\].patch_ram.ram_high fakeram_256x64 + FIXED ( 322920 35760 ) N ;
    - patch_list\[1\].patch_bank\[0\].patch_ram.ram_low fakeram_256x64 + FIXED ( 363432 35760 ) N ;
    - patch_list\[1\].patch_bank\[1\].patch_ram.ram_high fakeram_256x64 + FIXED ( 243896 35760 ) N ;
    - patch_list\[1\].patch_bank\[1\].patch_ram.ram_low fakeram_256x64 + FIXED ( 282408 35760 ) N ;
    - patch_list\[1\].patch_bank\[2\].patch_ram.ram_high fakeram_256x64 + FIXED ( 299264 35760 ) FN ;
    - patch_list\[1\].patch_bank\[2\].patch_ram.ram_low fakeram_256x64 + FIXED ( 339776 35760 ) FN ;
    - patch_list\[1\].patch_bank\[3\].patch_ram.ram_high fakeram_256x64 + FIXED ( 218240 35760 ) FN ;
    - patch_list\[1\].patch_bank\[3\].patch_ram.ram_low fakeram_256x64 + FIXED ( 258752 35760 ) FN ;
    - template_half\[0\].template_ram.macro fakeregfile_128x64 + FIXED ( 2200 44160 ) FN ;
    - template_half\[1\].template_ram.macro fakeregfile_128x64 + FIXED ( 18360 44160 ) N ;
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
END COMPONENTS
PINS 61 ;
    - pat0_valid + NET pat0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 200172 79920 ) N ;
    - pat0_ready + NET pat0_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 201036 79920 ) N ;
    - pat1_valid + NET pat1_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 216588 79920 ) N ;
    - pat1_ready + NET pat1_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 205020 79920 ) N ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 211596 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 238284 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 225132 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 127692 0 ) N ;
    - tpl_valid + NET tpl_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 33948 ) E ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 26460 ) W ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 20508 ) W ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 28380 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 32988 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 3228 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 4236 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 6378 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 7386 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 9528 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 10536 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 12678 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 13686 ) W ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 15828 ) W ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 16836 ) W ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 18978 ) W ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 19986 ) W ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 22128 ) W ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 23136 ) W ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 25278 ) W ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 26286 ) W ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 28428 ) W ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 29436 ) W ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 31578 ) W ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 32586 ) W ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 34728 ) W ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 35736 ) W ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 37878 ) W ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 38886 ) W ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 41028 ) W ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 42036 ) W ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 44178 ) W ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 45186 ) W ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 47328 ) W ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 48336 ) W ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 50478 ) W ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 51486 ) W ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 53628 ) W ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 54636 ) W ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 56778 ) W ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 57786 ) W ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 59928 ) W ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 60936 ) W ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 63078 ) W ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 64086 ) W ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 66228 ) W ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 67236 ) W ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 69378 ) W ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 70386 ) W ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 72528 ) W ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 73536 ) W ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 75678 ) W ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 399600 76686 ) W ;
END PINS
NETS 50 ;
    - clk ( PIN clk ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) ( chain_flop_8 CLK ) ( chain_flop_9 CLK ) ( chain_flop_10 CLK ) ( chain_flop_11 CLK ) ( chain_flop_12 CLK ) ( chain_flop_13 CLK ) ( chain_flop_14 CLK ) ( chain_flop_15 CLK ) ( chain_flop_16 CLK ) ( chain_flop_17 CLK ) ( chain_flop_18 CLK ) ( chain_flop_19 CLK ) ( chain_flop_20 CLK ) ( chain_flop_21 CLK ) ( chain_flop_22 CLK ) ( chain_flop_23 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( chain_flop_0 CLK ) + USE CLOCK ;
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
END NETS
END DESIGN
