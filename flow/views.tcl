source [file join [file dirname [info script]] settings.tcl]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set views_step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "abstract"}]
set views_threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
set work_dir $views_dir/work
file mkdir $work_dir
set_thread_count $views_threads

# routed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}

# abstract: pins as routed, every layer in use blocked over the die
if {$views_step eq "abstract"} {
    read_def $build_dir/final.def
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# One process corner per session. With several corners loaded, the model writer can give every
# corner the slow corner's clock-to-output.
set process $views_step
if {$process ni [dict values $corners]} {
    error "VIEWS_STEP is abstract or one of [dict values $corners], not '$process'"
}
set library $platform_dir/lib/NLDM
foreach vt $thresholds {
    read_liberty $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach cell $macro_cells {
    read_liberty $library/$cell.lib
}
read_def $build_dir/final.def

# The layout's constraints drive every input with a buffer named from the slow library, which the
# other corners do not load, and a model must not count the top's driver into its arcs. The model
# is therefore made from a copy without set_driving_cell.
set handle [open $build_dir/final.sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $work_dir/${design}_${process}.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $handle
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics at this corner
# The technology LEF gives no via resistance, so extraction takes the platform's values.
source $platform_dir/setRC.tcl
set spef $views_dir/${design}_${process}.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# slack on the extracted parasitics, then the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_${process} -cell_name $design $views_dir/${design}_${process}.lib
