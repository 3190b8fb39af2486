# Sign-off names the mode (func or shift). The layout flow leaves it unset, which gives the
# functional clocks with scan_en free, so that the shift paths get hold repair too.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "maracas.sdc: unknown mode '$mode'"
}

# Grade: the 1.06 GHz grade (1g06, the default) runs the core clock at 943 ps and the 1.20 GHz grade
# (1g20) at 833 ps. The flow and sign-off name the grade in MARACAS_GRADE.
set grade 1g06
if {[info exists ::env(MARACAS_GRADE)] && $::env(MARACAS_GRADE) ne ""} {
    set grade $::env(MARACAS_GRADE)
}
set grade_periods {1g06 943 1g20 833}
if {![dict exists $grade_periods $grade]} {
    error "maracas.sdc: unknown grade '$grade'"
}
set func_period [dict get $grade_periods $grade]

# core clock
set core_period $func_period
set core_setup_uncertainty 28
if {$mode eq "shift"} {
    set core_period 10000
    set core_setup_uncertainty 300
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan enable
if {$mode eq "func"} {
    # functional mode: scan enable held low, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift mode: scan enable held high, every flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only; the low-profile outline (MARACAS_OUTLINE low) holds the patch
# buffers in 256x64 macros
set patch_ram_cell fakeram_256x128
if {[info exists ::env(MARACAS_OUTLINE)] && $::env(MARACAS_OUTLINE) eq "low"} {
    set patch_ram_cell fakeram_256x64
}
set typical_only [get_lib_cells [list */$patch_ram_cell */fakeregfile_128x64]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc set_port_budget {reference budget patterns} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -min 0 $inputs
        set_input_delay {*}$reference -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0 $outputs
        set_output_delay {*}$reference -max $budget $outputs
    }
}

# patch streams
set_port_budget $core 400 {pat0_* pat1_*}

# candidates
set_port_budget $core 380 cand_*

# results
set_port_budget $core 420 res_*

# templates
set_port_budget $core 520 tpl_*

# register ring
set_port_budget $ring 5000 {ring_in_* ring_out_*}

# scan chains, half the core period, chain 0 on the ring clock
set scan_budget [expr {$core_period / 2.0}]
set_port_budget $ring $scan_budget {scan_in[0] scan_out[0]}
set scan_core_ports {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend scan_core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core $scan_budget $scan_core_ports

# scan enable in the layout flow
# scan_en changes only between shift and capture, so it is given the whole core period.
if {$mode eq ""} {
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}

# asynchronous resets
set asynchronous_bound $func_period
set resets [get_ports {rst_n ring_rst_n}]
# each reset enters a two-flop synchronizer of its own domain; bound the wire from the pin to one core period
set_max_delay -ignore_clock_latency $asynchronous_bound -from $resets
# the synchronizer absorbs any arrival, so the reset inputs have no hold requirement
set_false_path -hold -from $resets

# clock domain crossings
# ring to core: control bits enter two-flop synchronizers; bound the wire so a bit lands within one core period
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core: the clocks are asynchronous, so a hold check has no meaning here
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: the held snapshot and its toggle settle within one core period, long before the ring samples them
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring: the clocks are asynchronous, so a hold check has no meaning here
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
