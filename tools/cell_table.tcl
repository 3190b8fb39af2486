lassign $argv folder top

proc lookup {dictionary default args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return $default
}

proc base_name {module} {
    regsub {\$.*$} $module {} module
    regsub {__[0-9a-f]+$} $module {} module
    return $module
}

# cells and submodules of each module, from the hierarchical report
set handle [open $folder/cells_by_module.txt]
set module ""
set counting 0
set modules {}
while {[gets $handle line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        set counting 0
        if {$module ne ""} {
            dict set modules $module {cells 0 area 0.0 children {}}
        }
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+\d+\s+\S+\s+cells$} $line]} {
        set counting 1
        continue
    }
    if {!$counting || ![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count cell_area cell]} continue
    if {$cell eq "submodules"} continue
    if {$cell_area eq "-"} {
        dict set modules $module children $cell [expr {[lookup $modules 0 $module children $cell] + $count}]
    } else {
        dict set modules $module cells [expr {[dict get $modules $module cells] + $count}]
        dict set modules $module area [expr {[dict get $modules $module area] + $cell_area}]
    }
}
close $handle
if {![dict exists $modules $top]} {
    error "cell_table: no module $top in $folder/cells_by_module.txt"
}

# instances of each module below the top, along every path, since a module can have several parents
proc count_instances {module copies} {
    global modules instances
    dict incr instances $module $copies
    dict for {child count} [dict get $modules $module children] {
        if {![dict exists $modules $child]} {
            error "cell_table: $module instantiates $child, which the report lacks"
        }
        count_instances $child [expr {$count * $copies}]
    }
}
set instances {}
count_instances $top 1

# per module, variants joined
set rows {}
dict for {module copies} $instances {
    set name [base_name $module]
    set cells [expr {$copies * [dict get $modules $module cells]}]
    set area [expr {$copies * [dict get $modules $module area]}]
    dict update rows $name row {
        dict incr row instances $copies
        dict incr row cells $cells
        dict set row area [expr {[lookup $row 0.0 area] + $area}]
    }
}

puts [format "%-28s %9s %9s %9s %12s" module instances each cells area_um2]
set total 0
set total_area 0.0
foreach name [lsort [dict keys $rows]] {
    set row [dict get $rows $name]
    set copies [dict get $row instances]
    set cells [dict get $row cells]
    set area [dict get $row area]
    puts [format "%-28s %9d %9d %9d %12.1f" $name $copies [expr {round(double($cells) / $copies)}] $cells $area]
    incr total $cells
    set total_area [expr {$total_area + $area}]
}
puts [format "%-28s %9s %9s %9d %12.1f" total "" "" $total $total_area]

# flops, macros and thresholds, from the flat report
set handle [open $folder/cells.txt]
set counts {}
while {[gets $handle line] >= 0} {
    if {$line eq "=== design hierarchy ==="} break
    if {[regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
        dict incr counts $cell $count
    }
}
close $handle

set flops 0
set macros 0
set logic 0
set thresholds {}
dict for {cell count} $counts {
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        incr logic $count
        dict incr thresholds $vt $count
    } else {
        incr macros $count
    }
}
if {$total != $logic + $macros} {
    error "cell_table: the module table counts $total cells, the flat report [expr {$logic + $macros}]"
}
puts ""
puts "standard cells $logic, macros $macros, flops $flops"
foreach vt {R L SL} {
    set count [lookup $thresholds 0 $vt]
    puts [format "threshold %-3s %9d %6.1f%%" $vt $count [expr {100.0 * $count / max($logic, 1)}]]
}
