set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHECK_OUT)
set thresholds {R L SL}
set corners {RVT LVT SLVT}
set macro_cells {fakeram_256x128 fakeregfile_128x64}

# libraries, slow corner only
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
set library $platform_dir/lib/NLDM
foreach vt $corners {
    read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach cell $macro_cells {
    read_liberty $library/$cell.lib
}

# design, functional mode
read_def $::env(CHECK_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    read_spef $parasitics
}
if {$::env(CHECK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

proc value {number} {
    if {$number eq "INF" || $number eq "-INF" || $number eq ""} {
        return "none"
    }
    return [format %.1f $number]
}

# endpoints: register data pins, macro inputs and clock gate enables
set endpoints [open $out/endpoints.tsv w]
set registers [open $out/registers.tsv w]
puts $endpoints "pin\tslack_ps"
puts $registers "instance\tcell\toutput_slack_ps\tclock_arrival_ps"
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^(SDFH|DFF)} $master]} {
        puts $endpoints "$name/D\t[value [get_property [get_pins $name/D] slack_max]]"
        set arrival 0.0
        if {$::env(CHECK_PROPAGATED)} {
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        }
        puts $registers "$name\t$master\t[value [get_property [get_pins $name/QN] slack_max]]\t[value $arrival]"
    } elseif {[regexp {^ICG} $master]} {
        puts $endpoints "$name/ENA\t[value [get_property [get_pins $name/ENA] slack_max]]"
    } elseif {$master in $macro_cells} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set pin_name [get_property $pin lib_pin_name]
            if {$pin_name in {clk rclk wclk}} continue
            puts $endpoints "[get_full_name $pin]\t[value [get_property $pin slack_max]]"
        }
    }
}
close $endpoints
close $registers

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

set done [open $out/done w]
puts $done "[expr {$::env(CHECK_PROPAGATED) ? "propagated" : "ideal"}] clocks, parasitics from [file tail $parasitics]"
close $done
