set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
set delay $::env(CHECK_DELAY)
set mode $::env(CHECK_MODE)
set propagated $::env(CHECK_PROPAGATED)
set thresholds {R L SL}
set macro_cells $::env(CHECK_MACROS)

# libraries of one corner, macros with their typical view
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
set library $platform_dir/lib/NLDM
foreach vt $thresholds {
    read_liberty $library/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach cell $macro_cells {
    read_liberty $library/$cell.lib
}

# design
read_def $::env(CHECK_DEF)
source $platform_dir/setRC.tcl

# A SPEF is read before the constraints, as sign-off does, because the port budgets take the mean
# clock arrival while the SDC is read.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics ni {placement extract}} {
    read_spef $parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set handle [open $out/unannotated.txt w]
    puts -nonewline $handle $annotation
    close $handle
}

# constraints of one mode, named as sign-off names them
set ::clock_tree_built $propagated
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$delay eq "max" ? "slow" : "fast"}]
read_sdc $::env(CHECK_SDC)
if {$parasitics eq "placement"} {
    # clock wires as the layout flow estimates them, on M5 where the tree is routed
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

proc value {number} {
    if {$number eq "INF" || $number eq "-INF" || $number eq ""} {
        return "none"
    }
    return [format %.1f $number]
}

# worst path to every endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

proc endpoint_row {pin} {
    global worst
    if {![dict exists $worst $pin]} {
        return "$pin\tnone\t"
    }
    lassign [dict get $worst $pin] slack start
    return "$pin\t[value $slack]\t$start"
}

# endpoints: register data pins, macro inputs and clock gate enables
set endpoints [open $out/endpoints.tsv w]
set registers [open $out/registers.tsv w]
puts $endpoints "pin\tslack_ps\tstart"
puts $registers "instance\tcell\toutput_slack_ps\tclock_arrival_ps"
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^(SDFH|DFF)} $master]} {
        puts $endpoints [endpoint_row $name/D]
        set arrival 0.0
        if {$propagated} {
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        }
        puts $registers "$name\t$master\t[value [get_property [get_pins $name/QN] slack_$delay]]\t[value $arrival]"
    } elseif {[regexp {^ICG} $master]} {
        puts $endpoints [endpoint_row $name/ENA]
    } elseif {$master in $macro_cells} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set pin_name [get_property $pin lib_pin_name]
            if {$pin_name in {clk rclk wclk}} continue
            puts $endpoints [endpoint_row [get_full_name $pin]]
        }
    }
}
close $endpoints
close $registers

# Worst setup paths of each stage split into their parts: the launch clock's arrival, clock to
# output, cell delays, wire delays, then the capture clock's early arrival and what the capture end
# takes (the period plus that arrival, less the required time: the library's setup or gate check,
# the uncertainty, less any common-path credit). Path objects are read out before any pin is
# queried, since a pin query can start a new search that frees them.
proc stage_patterns {path} {
    set patterns {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] pattern group
        regsub -all {[][\\.$^(){}+?|]} $pattern {\\&} pattern
        lappend patterns "^[string map {* .*} $pattern]\$" $group
    }
    close $handle
    return $patterns
}
proc clock_pin_of {pin} {
    set inst [$pin instance]
    foreach name {CLK clk rclk wclk} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}
proc path_parts {end_pin} {
    set paths [find_timing_paths -to $end_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no setup path to $end_pin"
    }
    set path [lindex $paths 0]
    set path_slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_property $pin direction] [get_full_name [$pin instance]] [get_property $point arrival]]
    }
    lassign [lindex $points 0] first - first_inst arrival
    set launch $arrival
    set clock_to_output 0.0
    if {$first_inst ne ""} {
        set launch [get_property [clock_pin_of $first] arrival_max_rise]
        set clock_to_output [expr {$arrival - $launch}]
    }
    set cells 0.0
    set wires 0.0
    set previous $arrival
    set stages 0
    foreach point [lrange $points 1 end] {
        lassign $point pin direction inst arrival
        if {$direction eq "output" && $inst ne ""} {
            set cells [expr {$cells + $arrival - $previous}]
            incr stages
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
    }
    lassign [lindex $points end] end - end_inst
    set required [expr {$previous + $path_slack}]
    set capture 0.0
    if {$end_inst ne ""} {
        set clock_pin [clock_pin_of $end]
        if {$clock_pin ne ""} {
            set capture [get_property $clock_pin arrival_min_rise]
        }
    }
    set period [get_property [get_clocks clk] period]
    set end_check [expr {$period + $capture - $required}]
    return [list $path_slack $start $launch $clock_to_output $cells $stages $wires $capture $end_check]
}
if {$delay eq "max"} {
    set patterns [stage_patterns $::env(CHECK_STAGE_MAP)]
    set by_stage [dict create]
    dict for {end entry} $worst {
        foreach {pattern group} $patterns {
            if {[regexp $pattern $end]} {
                dict lappend by_stage $group [list [lindex $entry 0] $end]
                break
            }
        }
    }
    set handle [open $out/path_parts.tsv w]
    puts $handle "stage\tend\tslack_ps\tstart\tlaunch_ps\tclock_to_output_ps\tcells_ps\tcell_stages\twires_ps\tcapture_ps\tend_check_ps"
    dict for {group entries} $by_stage {
        set entries [lsort -real -index 0 [lmap entry $entries { expr {[lindex $entry 0] in {INF -INF ""} ? [continue] : $entry} }]]
        foreach entry [lrange $entries 0 2] {
            set end_name [lindex $entry 1]
            set end_object [expr {[string first / $end_name] >= 0 ? [get_pins $end_name] : [get_ports $end_name]}]
            lassign [path_parts $end_object] path_slack start launch clock_to_output cells stages wires capture end_check
            puts $handle [join [list $group [lindex $entry 1] [value $path_slack] $start [value $launch] [value $clock_to_output] \
                [value $cells] $stages [value $wires] [value $capture] [value $end_check]] \t]
        }
    }
    close $handle
}

# worst path of the session and the derates as read
set session [open $out/session.tsv w]
set least ""
dict for {end entry} $worst {
    if {$least eq "" || [lindex $entry 0] < [lindex $least 0]} {
        set least [list {*}$entry $end]
    }
}
if {$least eq ""} {
    error "no timed path"
}
lassign $least slack start end
puts $session "worst\t[value $slack]\t$start\t$end"
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/worst_path.rpt
write_sdc -no_timestamp $out/constraints.sdc
set handle [open $out/constraints.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_timing_derate} $line]} {
        puts $session "derate\t$line"
    }
}
close $handle
close $session

# template copy: queue read data to the staging register, staging register to the template register
proc register_pins {pattern pin} {
    set found {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found [get_pins [get_full_name $cell]/$pin]
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}
if {$delay eq "max"} {
    set template_outputs [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "direction == output"]
    set staging_inputs [register_pins {^template_queue\.template_data} D]
    set staging_clocks [register_pins {^template_queue\.template_data} CLK]
    set template_inputs [register_pins {^sad\.template_words\[\d+\]\.word_data} D]

    set handle [open $out/template_path.tsv w]
    puts $handle "segment\tslack_ps\tstart\tend"
    foreach {segment from to} [list read $template_outputs $staging_inputs copy $staging_clocks $template_inputs] {
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "no timed path for the template $segment segment"
        }
        set path [lindex $paths 0]
        puts $handle "$segment\t[value [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
    }
    close $handle
    report_checks -from $template_outputs -to $staging_inputs -path_delay max -fields {fanout capacitance slew} -digits 1 > $out/template_read.rpt
    report_checks -from $staging_clocks -to $template_inputs -path_delay max -fields {fanout capacitance slew} -digits 1 > $out/template_copy.rpt
}

set done [open $out/done w]
puts $done "$corner [expr {$propagated ? "propagated" : "ideal"}]"
close $done
