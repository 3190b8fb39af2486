# Spare cells for metal-only fixes, run inside the placement stage once the scan chains are
# stitched, so that the stitcher never takes a spare flop, and the cells are legalized. The groups
# are fixed there, and the detailed placement that follows moves the cells that they cover.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$spare_distance * $dbu}]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_kind {cell} {
    string tolower [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $cell {}]
}

# registers in their legal places
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [list $inst {*}[centre_of $inst]]
    }
}

# row segments by height, and the sites that fixed cells already take
set rows {}
set taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the cells of each kind of group, widest first, and the row length that they take
proc group_cells {mix} {
    global db spare_tie_cell spare_group_rows
    set cells {}
    dict for {cell count} $mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cell $cell is in no library"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list [$master getWidth] $master $index]
        }
    }
    set tie_master [$db findMaster $spare_tie_cell]
    lappend cells [list [$tie_master getWidth] $tie_master 0]
    set cells [lsort -integer -decreasing -index 0 $cells]
    set width [expr {[tcl::mathop::+ {*}[lmap entry $cells { lindex $entry 0 }]] / $spare_group_rows}]
    list $cells $width
}

set extra_mix $spare_cells
dict for {cell count} $spare_extra_cells {
    dict incr extra_mix $cell $count
}
set kinds [dict create normal [group_cells $spare_cells] extra [group_cells $extra_mix]]
foreach name $spare_extra_groups {
    if {$name ni [lmap group $spare_groups { lindex $group 0 }]} {
        error "spare group '$name' takes extra cells but is not a named group"
    }
}

proc segment_at {y left right} {
    global rows
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach segment [dict get $rows $y] {
        lassign $segment segment_left segment_right orient
        if {$left >= $segment_left && $right <= $segment_right} {
            return $segment
        }
    }
    return ""
}

proc site_after {x} {
    global site_width row_origin
    expr {$row_origin + (($x - $row_origin + $site_width - 1) / $site_width) * $site_width}
}

# The cells of a group as {master index x y orient}, packed into the rows above the given corner,
# each into the row that is least filled and around the fixed cells there, or nothing when a row
# segment cannot hold them.
proc pack {group_cells row_width left bottom} {
    global spare_group_rows row_height taken
    set occupied $taken
    set lines {}
    for {set line 0} {$line < $spare_group_rows} {incr line} {
        set y [expr {$bottom + $line * $row_height}]
        set segment [segment_at $y $left [expr {$left + $row_width}]]
        if {$segment eq ""} {
            return ""
        }
        lappend lines [list $y [site_after $left] $segment]
    }
    set placed {}
    foreach entry $group_cells {
        lassign $entry width master index
        set at [lsearch -exact $lines [lindex [lsort -integer -index 1 $lines] 0]]
        lassign [lindex $lines $at] y cursor segment
        lassign $segment segment_left segment_right orient
        set moved 1
        while {$moved} {
            set moved 0
            foreach interval [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
                lassign $interval from to
                if {$cursor < $to && $from < $cursor + $width} {
                    set cursor [site_after $to]
                    set moved 1
                }
            }
        }
        if {$cursor + $width > $segment_right} {
            return ""
        }
        lappend placed [list $master $index $cursor $y $orient]
        dict lappend occupied $y [list $cursor [expr {$cursor + $width}]]
        lset lines $at [list $y [expr {$cursor + $width}] $segment]
    }
    return $placed
}

# Offsets from a group's aim, nearest first, in steps of four sites and one row.
set offsets {}
set reach [expr {round(2 * $spare_distance * $dbu / $row_height)}]
for {set rows_up [expr {-$reach}]} {$rows_up <= $reach} {incr rows_up} {
    for {set steps [expr {-$reach}]} {$steps <= $reach} {incr steps} {
        set dx [expr {$steps * 4 * $site_width}]
        set dy [expr {$rows_up * $row_height}]
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# Each group goes to the free place nearest its aim, as instances fixed there with their own tie.
set groups {}
proc place_group {name kind pattern aim_x aim_y} {
    global block offsets rows row_height spare_group_rows spare_prefix taken groups registers kinds
    lassign [dict get $kinds $kind] group_cells row_width
    set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
    set left [expr {$aim_x - $row_width / 2}]
    set bottom [expr {$aim_y - $spare_group_rows * $row_height / 2}]
    set bottom [expr {$first_row + round(double($bottom - $first_row) / $row_height) * $row_height}]
    set placed ""
    foreach offset $offsets {
        lassign $offset distance dx dy
        set placed [pack $group_cells $row_width [expr {$left + $dx}] [expr {$bottom + $dy}]]
        if {$placed ne ""} break
    }
    if {$placed eq ""} {
        error "no free place for the spare group $name near ([expr {$aim_x / 1000.0}], [expr {$aim_y / 1000.0}]) um"
    }

    set tie_net [odb::dbNet_create $block "$spare_prefix${name}_low"]
    set insts {}
    foreach cell $placed {
        lassign $cell master index x y orient
        set inst [odb::dbInst_create $block $master "$spare_prefix${name}_[cell_kind [$master getName]]_$index"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        lappend insts $inst
        if {[$master getType] eq "CORE_TIELOW"} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    $pin connect $tie_net
                }
            }
        }
    }

    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    # The flops take the ungated clock of the register nearest the group. A named group looks only
    # at the registers that its pattern matches, because the ring's group and the snapshot group
    # lie among registers of the other clock.
    set nearest ""
    set nearest_distance 1e30
    foreach register $registers {
        lassign $register inst x y
        if {$pattern ne "" && ![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set clock [lindex [clock_source [[$nearest findITerm CLK] getNet]] 0]
    if {$clock eq ""} {
        error "the register [$nearest getName] near the spare group $name has no clock port"
    }
    set clock_net [[$block findBTerm $clock] getNet]

    foreach inst $insts {
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            if {[[$pin getMTerm] getName] eq "CLK"} {
                $pin connect $clock_net
            } else {
                $pin connect $tie_net
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    lappend groups [list $name $centre_x $centre_y $clock [llength $insts] [string map {\\ {}} [$nearest getName]]]
    return [list $centre_x $centre_y]
}

# Distance from each register to its nearest group, kept as the groups are placed.
set nearest {}
foreach register $registers {
    lappend nearest 1e30
}
proc cover {centre} {
    global registers nearest
    lassign $centre x y
    set index 0
    foreach register $registers {
        set distance [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}

# groups beside the units that the settings name, at the centre of their registers
foreach group $spare_groups {
    lassign $group name pattern
    set xs {}
    set ys {}
    foreach register $registers {
        lassign $register inst x y
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs] || [string first _ $name] >= 0} {
        error "spare group '$name' has an underscore or matches no register ($pattern)"
    }
    set kind [expr {$name in $spare_extra_groups ? "extra" : "normal"}]
    cover [place_group $name $kind $pattern [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each further group goes where the registers lie farthest from every group so far, at the centre of
# the uncovered registers within the distance of the farthest one.
for {set count 1} {$count <= $spare_cover_groups} {incr count} {
    set far [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
    lassign [lindex $registers $far] far_inst far_x far_y
    set xs [list $far_x]
    set ys [list $far_y]
    set index 0
    foreach register $registers {
        lassign $register inst x y
        if {$index != $far && [lindex $nearest $index] > $limit && hypot($x - $far_x, $y - $far_y) <= $limit} {
            lappend xs $x
            lappend ys $y
        }
        incr index
    }
    cover [place_group cover$count normal "" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
global_connect

# groups and the distance left
set worst [tcl::mathfunc::max {*}$nearest]
set worst_register [lindex $registers [lsearch -exact $nearest $worst] 0]
set handle [open $report_dir/3_place_spares.txt w]
set cells [tcl::mathop::+ {*}[lmap group $groups { lindex $group 4 }]]
puts $handle [format "%d spare groups, %d cells in all" [llength $groups] $cells]
puts $handle [format "greatest distance from a register to its nearest group before the last legalization: %.1f um (%s), limit %.1f um" \
    [expr {$worst / $dbu}] [string map {\\ {}} [$worst_register getName]] $spare_distance]
puts $handle [format "%-12s %8s %8s %-9s %5s  %s" group x_um y_um clock cells "clock taken from"]
foreach group $groups {
    lassign $group name x y clock cells register
    puts $handle [format "%-12s %8.2f %8.2f %-9s %5d  %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock $cells $register]
}
close $handle
