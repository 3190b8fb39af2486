source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $report_dir

proc read_libraries {} {
    global platform_dir thresholds corners macro_cells
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $macro_cells {
        read_lef $platform_dir/lef/$cell.lef
    }

    # one corner per process, macros with their typical view everywhere
    define_corners {*}[dict keys $corners]
    set library $platform_dir/lib/NLDM
    dict for {corner process} $corners {
        foreach vt $thresholds {
            read_liberty -corner $corner $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        }
        foreach cell $macro_cells {
            read_liberty -corner $corner $library/$cell.lib
        }
    }
}

proc read_constraints {} {
    global platform_dir sdc_file dont_use_cells repair_only_cells
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    if {[llength $repair_only_cells]} {
        set_dont_use $repair_only_cells
    }
}

# The port budgets count from the register nearest the tree's mean arrival at every corner loaded,
# chosen when the constraints are read. In the flow that is before any parasitics and with three
# corners at once, so the register can lie tens of ps from a corner's mean, where sign-off, one
# corner at a time on extracted wires, takes the register at that corner's mean. Once the wires are
# estimated, the core clock's budgets get a second constraint each, shifted by the register's
# distance from the mean at the fast corner for hold and at the slow corner for setup, where that
# distance makes the flow's view the lighter one, so the repair works to sign-off's view.
proc corner_arrival {pin corner} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of clk at $pin in the corner $corner"
    }
    expr {($early + $late) / 2}
}
proc correct_port_budgets {stage} {
    global port_budget_corners sdc_file report_dir
    if {![info exists port_budget_corners]} return
    lassign $port_budget_corners hold_corner setup_corner
    set pin [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]
    if {$pin eq ""} {
        error "the core clock's port budgets have no reference register"
    }
    set hold [expr {[corner_arrival $pin $hold_corner] - [mean_clock_arrival clk $hold_corner]}]
    set setup [expr {[corner_arrival $pin $setup_corner] - [mean_clock_arrival clk $setup_corner]}]
    set handle [open $report_dir/port_budget_offsets.txt a]
    puts $handle [format "%-10s reference %s, %+.1f ps from the mean at %s, %+.1f ps at %s" $stage \
        [get_full_name $pin] $hold $hold_corner $setup $setup_corner]
    close $handle

    set input [open $sdc_file]
    set lines [split [read $input] \n]
    close $input
    set found 0
    foreach line $lines {
        if {![regexp {^set_port_budget \$core (\S+) (.+)$} $line -> budget patterns]} continue
        set budget [uplevel #0 [list subst $budget]]
        set patterns [uplevel #0 [list subst $patterns]]
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        if {[llength $inputs] && $hold > 0} {
            set_input_delay {*}$::core -min -add_delay [expr {-$hold}] $inputs
        }
        if {[llength $inputs] && $setup < 0} {
            set_input_delay {*}$::core -max -add_delay [expr {$budget - $setup}] $inputs
        }
        if {[llength $outputs] && $hold < 0} {
            set_output_delay {*}$::core -min -add_delay $hold $outputs
        }
        if {[llength $outputs] && $setup > 0} {
            set_output_delay {*}$::core -max -add_delay [expr {$budget + $setup}] $outputs
        }
        incr found
    }
    if {!$found} {
        error "no port budget of the core clock found in $sdc_file"
    }
}


# Timing repair after the tree may use the repair-only cells, but still none that the flow bars.
proc free_repair_cells {} {
    global dont_use_cells repair_only_cells
    if {[llength $repair_only_cells]} {
        unset_dont_use [get_lib_cells $repair_only_cells]
        set_dont_use $dont_use_cells
    }
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
}

# ports whose net meets logic with no buffer between: an input's net must drive one buffer alone,
# and an output's net must be driven by a buffer
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {clk ring_clk}} continue
        set pins [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $pins] == 0} continue
            set buffered [expr {[llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]]}]
        } else {
            set buffered 0
            foreach pin $pins {
                if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
                    set buffered [expr {[llength $pins] == 1}]
                }
            }
        }
        if {!$buffered} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# Setup repair takes out buffers that it finds of no use, a port's own buffer among them, while
# every switching port must meet a buffer of its own, so such a port gets a new one.
proc restore_port_buffers {stage} {
    global report_dir port_buffer_cell
    set ports [unbuffered_ports]
    set handle [open $report_dir/${stage}_port_buffers.txt w]
    foreach port $ports {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
        puts $handle "$port: buffer put back"
    }
    puts $handle "[llength $ports] ports without a buffer of their own after the repair"
    close $handle
}

proc options {settings} {
    concat {*}[lmap {key value} $settings { list -$key $value }]
}

# Behind the clock tree the port budgets count from the tree's mean arrival, so the constraints
# are read with ::clock_tree_built set.
proc open_stage {name {tree_built 0}} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
}

# the clock port behind a clock net, through buffers, inverters and clock gates, and whether a gate
# lies on the way
proc clock_source {net} {
    set gated 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $gated]
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Clock arrival at register and RAM clock pins by corner, midway between early and late as the port
# budgets count it, and the slews at those pins against the limit at the typical corner.
proc report_clock_pins {file} {
    global corners clock_pin_slew_limit macro_cells
    set handle [open $file w]
    puts $handle [format "%-9s %-8s %-9s %5s %8s %8s %8s %8s" clock corner pins count first mean last "max slew"]
    set over 0
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set pins [all_registers -clock $clock -clock_pins]
        foreach corner [dict keys $corners] {
            set rows {}
            foreach pin $pins {
                set inst [$pin instance]
                if {[string match ICG* [get_property $inst ref_name]]} continue
                set kind [expr {[get_property $inst ref_name] in $macro_cells ? "RAMs" : "registers"}]
                with_output_to_variable arrival { report_arrival -scene $corner -digits 2 $pin }
                with_output_to_variable slew { report_slews -scenes $corner $pin }
                if {![regexp {\(\S+ \^\) r ([\d.]+):([\d.]+)} $arrival -> early late]} continue
                regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $slew -> rise fall
                dict lappend rows $kind [list [expr {($early + $late) / 2.0}] [expr {max($rise, $fall)}] [get_full_name $pin]]
            }
            dict for {kind values} $rows {
                set times [lmap value $values { lindex $value 0 }]
                set slews [lsort -real -index 1 $values]
                puts $handle [format "%-9s %-8s %-9s %5d %8.1f %8.1f %8.1f %8.1f" $name $corner $kind [llength $values] \
                    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                    [tcl::mathfunc::max {*}$times] [lindex $slews end 1]]
                if {$corner eq "typical"} {
                    foreach value $values {
                        if {[lindex $value 1] > $clock_pin_slew_limit} {
                            puts $handle "  slew [lindex $value 1] over $clock_pin_slew_limit ps at [lindex $value 2]"
                            incr over
                        }
                    }
                }
            }
        }
    }
    puts $handle "clock pins over the typical slew limit of $clock_pin_slew_limit ps: $over"
    close $handle
}
