VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maracas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 6 ;
    - input_buffer INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - other_buffer INVx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P__clone1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - read_list\[0\]\.interp_lane\[0\]\.interp\.prediction\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - read_list\[0\]\.interp_lane\[4\]\.interp\.prediction\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 10000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 10000 ) S ;
    - phase_in + NET phase_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2000 ) E ;
    - other_in + NET other_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4000 ) E ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P_ CLK ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P__clone1 CLK )
      ( read_list\[0\]\.interp_lane\[0\]\.interp\.prediction\[0\]\$_DFF_P_ CLK ) ( read_list\[0\]\.interp_lane\[4\]\.interp\.prediction\[0\]\$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P_ SE ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P__clone1 SE )
      ( read_list\[0\]\.interp_lane\[0\]\.interp\.prediction\[0\]\$_DFF_P_ SE ) ( read_list\[0\]\.interp_lane\[4\]\.interp\.prediction\[0\]\$_DFF_P_ SE ) + USE SIGNAL ;
    - phase_in ( PIN phase_in ) ( input_buffer A ) + USE SIGNAL ;
    - other_in ( PIN other_in ) ( other_buffer A ) + USE SIGNAL ;
    - phase_next ( input_buffer Y ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P_ D ) + USE SIGNAL ;
    - other_next ( other_buffer Y ) ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P__clone1 D ) + USE SIGNAL ;
    - phase ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P_ QN ) ( read_list\[0\]\.interp_lane\[0\]\.interp\.prediction\[0\]\$_DFF_P_ D ) + USE SIGNAL ;
    - phase_copy ( read_list\[0\]\.patch_read\.lane_phase_across\[0\]\$_DFF_P__clone1 QN ) ( read_list\[0\]\.interp_lane\[4\]\.interp\.prediction\[0\]\$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
