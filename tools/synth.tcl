lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count $threads

# slow corner; the first file sets ps and fF, and the macros come last
read_liberty {*}$::env(SYNTH_LIBERTY)

# wires
read_lef {*}$::env(SYNTH_LEF)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells kept out
# Every flop must have a scan twin (SDFHx1 to SDFHx4) for the swap after the floorplan, so DFFHQx4,
# the falling-edge, set-reset and latch cells are barred. The fractional-drive cells are barred as in
# the platform, and the scan and clock gate cells are placed only by hand or by the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# registers as written
# The register check of sign-off pairs registers by name with the RTL and cannot follow constant or
# equal registers that are joined, so every register stays, under its own name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, module borders kept for the cell count per module
set_keep_hierarchy -all -across
read_rtl -top maracas {*}$rtl_files

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' own clock, so synthesis takes the clocks as ideal rather than
# adding an estimated tree depth to the inputs.
set_clock_latency 0 [all_clocks]

# instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
write_register_record -flat $out_dir/registers.tsv

# netlists
write_netlist $out_dir/maracas_hier.v
write_netlist -flat -paths $out_dir/maracas.v
