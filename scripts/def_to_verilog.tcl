set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $::env(CHECK_MACROS) {
    read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_VERILOG)
