source [file join [file dirname [info script]] open.tcl]

open_stage 4_cts 1
set block [ord::get_db_block]
unset_dont_use [get_lib_cells $hold_cells]
free_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route, then repair on its wires
global_route -verbose -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
correct_port_budgets 5_route
repair_timing -setup_margin 0 -hold_margin $hold_margin
restore_port_buffers 5_route
detailed_placement
global_route -start_incremental
global_route -end_incremental

report_worst_slack -max -digits 1 > $report_dir/5_global_route_timing.txt
report_tns -max -digits 1 >> $report_dir/5_global_route_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/5_global_route_timing.txt
report_tns -min -digits 1 >> $report_dir/5_global_route_timing.txt

# fill before detailed routing, so the router sees every cell
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -droute_end_iter $detailed_route_iterations -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# the routed repair must have left every port its buffer, since none can be added here
set ports [unbuffered_ports]
if {[llength $ports]} {
    error "ports without a buffer of their own after the routed repair: $ports"
}

# ASAP7's technology LEF states no antenna rules, so this finds nothing, and says so.
check_antennas -report_file $report_dir/5_route_antennas.txt
check_placement -verbose
check_wiring
drt::check_drc -output_file $report_dir/5_route_drc_final.rpt

# the database and DEF before extraction, which drops the router's patches
write_db $build_dir/5_route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# routed timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
correct_port_budgets 5_routed
report_worst_slack -max -digits 1 > $report_dir/5_route_timing.txt
report_tns -max -digits 1 >> $report_dir/5_route_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/5_route_timing.txt
report_tns -min -digits 1 >> $report_dir/5_route_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report_dir/5_route_timing.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 >> $report_dir/5_route_timing.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/5_route_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_route_limits.txt
report_wire_length -summary > $report_dir/5_route_wire.txt
report_design_area > $report_dir/5_route_area.txt
report_cell_usage -verbose > $report_dir/5_route_cells.txt
report_clock_pins $report_dir/5_route_clocks.txt

# scan chains as routed, traced from each scan output back to its scan input against the stitched lists
set stitched {}
set handle [open $build_dir/scan_chains.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock name
    dict lappend stitched $chain $name
}
close $handle
set handle [open $report_dir/5_route_scan.txt w]
set broken 0
dict for {chain names} $stitched {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set traced {}
    set reached 0
    while {$net ne "NULL"} {
        if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
            set reached 1
            break
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} break
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            lappend traced [$driver getName]
            set net [[$driver findITerm SI] getNet]
        } else {
            set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    set ok [expr {$reached && [lreverse $traced] eq $names}]
    if {!$ok} {
        incr broken
    }
    puts $handle [format "chain %2d %5d flops %s" $chain [llength $traced] [expr {$ok ? "as stitched" : "differs from the stitched list"}]]
}
close $handle
if {$broken} {
    error "$broken scan chains differ from their stitched lists, see $report_dir/5_route_scan.txt"
}
