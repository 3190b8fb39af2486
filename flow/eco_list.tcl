source [file join [file dirname [info script]] open.tcl]

open_stage 5_route 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
correct_port_budgets 6_eco_list

# A hold buffer on a path short of setup takes the faster threshold of the same cell, which keeps
# its footprint and wiring, as long as the path keeps the hold margin. The flow's extracted timing
# reads these paths some 7 ps better than sign-off does (run r47), so paths are mended up to
# eco_setup_margin. Extraction drops the router's patches, so this session only writes the list,
# and flow/eco.tcl applies it to the routed database.
set handle [open $report_dir/6_eco_swaps.txt w]
set list [open $build_dir/eco_swaps.tsv w]
puts $handle [format "%-22s %-26s %-26s %9s %9s" instance from to setup hold]
set swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        set endpoint [get_property $path_end endpoint]
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || ![string match $eco_buffer_pattern [get_full_name $cell]]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
            set name [get_full_name $cell]
            replace_cell $name ${stem}L
            set hold [get_property $endpoint slack_min]
            if {$hold < $hold_margin} {
                replace_cell $name $master
                continue
            }
            puts $handle [format "%-22s %-26s %-26s %9.1f %9.1f" $name $master ${stem}L \
                [get_property $endpoint slack_max] $hold]
            puts $list "$name\t$master\t${stem}L"
            incr swaps
            set changed 1
            break
        }
    }
    if {!$changed} break
}
puts $handle "$swaps swaps in [expr {min($round, $eco_rounds)}] rounds"

# A hold buffer of a faster threshold, which the repair may give a path for its setup, on a path
# under eco_hold_margin takes the next slower threshold of the same cell, as long as the path
# keeps eco_setup_margin of setup.
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin] {
        set endpoint [get_property $path_end endpoint]
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || ![string match $eco_buffer_pattern [get_full_name $cell]]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem threshold]} continue
            set name [get_full_name $cell]
            set hold [get_property $endpoint slack_min]
            set target $stem[dict get $slower $threshold]
            replace_cell $name $target
            if {[get_property $endpoint slack_max] < $eco_setup_margin || [get_property $endpoint slack_min] <= $hold} {
                replace_cell $name $master
                continue
            }
            puts $handle [format "%-22s %-26s %-26s %9.1f %9.1f" $name $master $target \
                [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
            puts $list "$name\t$master\t$target"
            incr hold_swaps
            set changed 1
            break
        }
    }
    if {!$changed} break
}
puts $handle "$hold_swaps swaps for hold in [expr {min($round, $eco_rounds)}] rounds"
close $handle

close $list
report_worst_slack -max -digits 1 > $report_dir/6_eco_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/6_eco_timing.txt
