source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $build_dir/3_place.odb
with_output_to_variable messages { read_constraints }
set block [ord::get_db_block]
set faults {}

# constraints that match nothing
foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*not found} $line]} {
        lappend faults "constraint matches nothing: $line"
    }
}

# Endpoints without a check. A register behind an asynchronous input is timed by its
# set_max_delay alone, which check_setup does not count, so every endpoint it names is timed once more.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin]] == 0} {
        lappend faults "unconstrained endpoint: $name"
    }
}

# macros placed, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement} message]} {
    lappend faults "placement: $message"
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend faults "supply $net is not connected throughout: $message"
    }
}

set handle [open $report_dir/3_place_checks.txt w]
puts $handle "faults: [llength $faults]"
foreach fault $faults {
    puts $handle $fault
}
close $handle
if {[llength $faults]} {
    error "[llength $faults] faults in the placed design, see $report_dir/3_place_checks.txt"
}
