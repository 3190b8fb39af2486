# The layout tool's edit session routes only the nets whose pins change and keeps the rest of the
# routed design, its unchanged wires included.
# A design read from DEF has wires but no global routes, so the session opens on extracted wires.
proc eco_route_open {} {
    global platform_dir
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    follow_edits
}

proc eco_route_finish {report_dir} {
    global detailed_route_iterations
    set result [follow_edits -detailed -route_args [list -droute_end_iter $detailed_route_iterations]]
    puts "edit session: $result"
    set handle [open $report_dir/eco_route.txt w]
    puts $handle $result
    set faults [check_wiring -verbose]
    puts $handle "wiring faults: $faults"
    close $handle
    if {[dict get $result violations] != 0 || $faults != 0} {
        error "the revision's routing left [dict get $result violations] violations and $faults wiring faults"
    }
}

# Once the tie nets are back, the only faults allowed are their dead ends where a cut onto a freed
# pin was taken out.
proc eco_route_check {report_dir} {
    with_output_to_variable text { set faults [check_wiring -verbose] }
    set handle [open $report_dir/eco_wiring.txt w]
    puts $handle $text
    puts $handle "wiring faults after the tie nets were put back: $faults"
    close $handle
    set listed 0
    foreach line [split $text \n] {
        if {[regexp {^(\w+) (\S+) } $line -> kind net]} {
            incr listed
            if {$kind ne "DeadEnd" || ![string match spare_*_low $net]} {
                error "wiring fault other than a tie net's dead end: $line"
            }
        }
    }
    if {$listed != $faults} {
        error "check_wiring counted $faults faults and listed $listed"
    }
}
