# Worst setup or hold slack of each interface's input and output ports on a routed layout, in one
# openroad session at one corner: openroad -exit scripts/interface_slack.tcl with the variables
# SLACK_DEF, SLACK_SPEF, SLACK_SDC, SLACK_CORNER (SS or FF), SLACK_DELAY (max or min), SLACK_OUT
# and SLACK_MACROS (the design's macro cells).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLACK_CORNER)
set delay $::env(SLACK_DELAY)
set macro_cells $::env(SLACK_MACROS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
set library $platform_dir/lib/NLDM
foreach vt {R L SL} {
    read_liberty $library/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach cell $macro_cells {
    read_liberty $library/$cell.lib
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$delay eq "max" ? "slow" : "fast"}]
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(SLACK_OUT) w]
puts $handle "interface\tdirection\tslack_ps\tport"
foreach interface {pat0 pat1 cand res tpl ring_in ring_out} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${interface}_*]
        if {![llength $ports]} continue
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }
        if {![llength $paths]} {
            error "no $delay path at the $direction ports of $interface"
        }
        set path [lindex $paths 0]
        set port [get_full_name [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
        puts $handle [format "%s\t%s\t%.1f\t%s" $interface $direction [expr {[get_property $path slack]}] $port]
    }
}
close $handle
