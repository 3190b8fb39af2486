source [file join [file dirname [info script]] open.tcl]

open_stage 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# every switching port meets a buffer of its own, scan ports included now that they are stitched
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Legalization moved some registers by up to 20 um, so the spare groups are aimed at the legal
# places, and the cells under the groups are then legalized again around them.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
check_placement -verbose

save_stage 3_place

# netlist for the equivalence check, less the physical-only cells
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build_dir/3_place.v

# placed timing, slow corner
estimate_parasitics -placement
report_design_area > $report_dir/3_place_area.txt
report_cell_usage -verbose > $report_dir/3_place_cells.txt

# placed cells with and without the spares, as report_cell_usage counts them (macros and taps included)
set placed [llength [$block getInsts]]
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] "$spare_prefix*"]]
set handle [open $report_dir/3_place_spares.txt a]
puts $handle [format "placed cells %d with spares, %d without, %d spares (%.2f%%)" $placed [expr {$placed - $spares}] \
    $spares [expr {100.0 * $spares / ($placed - $spares)}]]
close $handle
report_worst_slack -max -digits 1 > $report_dir/3_place_timing.txt
report_tns -max -digits 1 >> $report_dir/3_place_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/3_place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report_dir/3_place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/3_place_endpoints.txt
report_failing_paths -format tsv -file $report_dir/3_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_limits.txt

# the functional mode alone, with scan enable held low as sign-off holds it
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
report_worst_slack -max -digits 1 > $report_dir/3_place_timing_func.txt
report_tns -max -digits 1 >> $report_dir/3_place_timing_func.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report_dir/3_place_timing_func.txt
unset ::env(SIGNOFF_MODE)

# congestion at this placement, judged by a trial global route that is not kept
global_route -verbose -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt
