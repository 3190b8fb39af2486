# Setup (SS, max) or hold (FF, min) slack of the worst path into and out of each register that a
# release adds, on a routed layout and a sign-off run's parasitics in mode func: openroad -exit
# scripts/new_paths.tcl with NEW_DEF, NEW_SPEF, NEW_SDC, NEW_CORNER, NEW_DELAY, NEW_REGISTERS
# (patterns of cell names), NEW_MACROS (the design's macro cells) and NEW_OUT.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(NEW_CORNER)
set delay $::env(NEW_DELAY)
set macro_cells $::env(NEW_MACROS)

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
read_def $::env(NEW_DEF)
read_spef $::env(NEW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$delay eq "max" ? "slow" : "fast"}]
read_sdc $::env(NEW_SDC)
set_propagated_clock [all_clocks]

# the registers that the patterns name, each alone
set out [open $::env(NEW_OUT) w]
puts $out "kind\tregister\tslack_ps\tstartpoint\tendpoint"
foreach pattern $::env(NEW_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        error "no register of the layout matches $pattern"
    }
    foreach cell $cells {
        foreach kind {to from} {
            set paths [find_timing_paths -$kind $cell -path_delay $::env(NEW_DELAY) -group_path_count 1]
            # hold is not timed across the two clocks, so a register that only the crossing reaches has no min path
            if {![llength $paths]} {
                puts $out [format "%s\t%s\tnone\tno constrained %s path\t" $kind [get_full_name $cell] $::env(NEW_DELAY)]
                continue
            }
            set path [lindex $paths 0]
            puts $out [format "%s\t%s\t%.1f\t%s\t%s" $kind [get_full_name $cell] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
