# Register cloning by lane group, run inside the placement stage after global placement and before
# the scan chains are stitched. A register's loads are the cell pins that its output reaches through
# buffers and inverters, and a load belongs to the lane group whose registers its logic feeds.

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc group_of_name {name} {
    global lane_groups
    set index 0
    foreach group $lane_groups {
        if {[regexp [lindex $group 1] [plain_name $name]]} {
            return $index
        }
        incr index
    }
    return -1
}

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# registers, clock gates and macros end the logic
proc ends_logic {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Lane groups that each cell feeds, traced back from the data pins of every group's registers
# through the logic in front of them.
array unset feeds
foreach inst [$block getInsts] {
    set group [group_of_name [$inst getName]]
    if {$group < 0 || ![is_register $inst]} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        lappend pending($group) $net
    }
}
set index 0
foreach group $lane_groups {
    if {![info exists pending($index)]} {
        error "lane group '[lindex $group 0]' matches no register ([lindex $group 1])"
    }
    incr index
}
foreach group [array names pending] {
    array unset net_seen
    set nets $pending($group)
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[info exists net_seen([$net getId])]} continue
        set net_seen([$net getId]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[ends_logic $driver]} continue
            set name [$driver getName]
            if {[info exists feeds($name)] && $group in $feeds($name)} continue
            lappend feeds($name) $group
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}

proc load_group {iterm} {
    global feeds
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [group_of_name $name]
        }
        return -1
    }
    if {[info exists feeds($name)] && [llength $feeds($name)] == 1} {
        return [lindex $feeds($name) 0]
    }
    return -1
}

# The loads behind a register's output, each {pin net kind} with the net that it sits on, and the
# buffers and inverters on the way, each {inst input output}, drivers ahead of their loads.
proc trace_loads {net} {
    set loads {}
    set tree {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend loads [list $bterm $net port]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [llength $outputs] == 1
                    && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" && ![$inst isDoNotTouch]} {
                set output [[lindex $outputs 0] getNet]
                lappend tree [list $inst $net $output]
                lappend pending $output
            } else {
                lappend loads [list $iterm $net pin]
            }
        }
    }
    list $loads $tree
}

proc load_point {load} {
    lassign $load pin net kind
    if {$kind eq "port"} {
        lassign [$pin getFirstPinLocation] found x y
        return [list $x $y]
    }
    inst_centre [$pin getInst]
}

proc box_of_loads {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [load_point $load] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc box_text {box} {
    lassign $box left bottom right top
    format "%.1f %.1f %.1f %.1f" [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] [expr {$right / 1000.0}] [expr {$top / 1000.0}]
}

proc box_size {box} {
    lassign $box left bottom right top
    list [expr {($right - $left) / 1000.0}] [expr {($top - $bottom) / 1000.0}]
}

# registers whose loads lie in more than one lane group
estimate_parasitics -placement
set cloned {}
set candidates {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [$output isDoNotTouch]} continue
    lassign [trace_loads $output] loads tree
    set groups {}
    foreach load $loads {
        lassign $load pin net kind
        if {$kind eq "pin"} {
            set group [load_group $pin]
            if {$group >= 0 && $group ni $groups} {
                lappend groups $group
            }
        }
    }
    if {[llength $groups] < 2} continue
    set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
    lassign [box_size [box_of_loads $loads]] width height
    set spread [expr {max($width, $height)}]
    set timed [string is double -strict $slack]
    if {$clone_rule eq "groups"} {
        set decision cloned
        set reason "its loads lie in [llength $groups] lane groups"
    } elseif {$clone_rule ne "timing"} {
        error "unknown clone rule '$clone_rule'"
    } elseif {[info exists clone_spread_always] && $spread > $clone_spread_always} {
        set decision cloned
        set reason [format "loads spread over %.1f um, over %.1f um" $spread $clone_spread_always]
    } elseif {!$timed} {
        set decision kept
        set reason "its output has no timed path"
    } elseif {$slack >= $clone_slack_limit} {
        set decision kept
        set reason [format "slack %.1f ps is not under %.1f ps" $slack $clone_slack_limit]
    } elseif {$spread <= $clone_spread_limit} {
        set decision kept
        set reason [format "loads spread over %.1f um, not over %.1f um" $spread $clone_spread_limit]
    } else {
        set decision cloned
        set reason [format "slack %.1f ps under %.1f ps, loads spread over %.1f um" $slack $clone_slack_limit $spread]
    }
    lappend candidates [list [plain_name [$inst getName]] [llength $groups] [llength $loads] [format %.1f $spread] \
        [expr {$timed ? [format %.1f $slack] : "none"}] $decision $reason]
    if {$decision eq "cloned"} {
        lappend cloned [list $inst $output $loads $tree [lsort -integer $groups] $slack]
    }
}
set handle [open $build_dir/clone_candidates.tsv w]
puts $handle [join {register lane_groups loads spread_um placed_slack_ps decision reason} \t]
foreach row $candidates {
    puts $handle [join $row \t]
}
close $handle

# Every further lane group gets a copy of the register with the same data, clock and scan
# connections, placed at the centroid of its loads, and a copy of the buffers and inverters in front
# of them, so each copy keeps the polarity and the drive that synthesis gave. Loads of no group stay
# with the register, and buffers and inverters left without loads are removed.
proc has_loads {net} {
    expr {[llength [$net getBTerms]] || [llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]}
}

# cells of a tree that drive nothing go, loads ahead of their drivers
proc prune {tree} {
    set kept {}
    foreach entry [lreverse $tree] {
        lassign $entry inst input output
        if {[has_loads $output]} {
            lappend kept $entry
        } else {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    lreverse $kept
}

proc subtree_points {net tree} {
    set points {}
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend points [list $x $y]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set entry [lsearch -inline -index 0 $tree [$iterm getInst]]
        if {$entry ne ""} {
            lappend points {*}[subtree_points [lindex $entry 2] $tree]
        } else {
            lappend points [inst_centre [$iterm getInst]]
        }
    }
    return $points
}

proc point_centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point point_x point_y
        set x [expr {$x + $point_x}]
        set y [expr {$y + $point_y}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set rows {}
set copies 0
set tree_copies 0
set tree_removed 0
foreach entry $cloned {
    lassign $entry original output loads tree groups slack
    set name [$original getName]
    set first [lindex $groups 0]
    set before [box_of_loads $loads]

    set by_group {}
    foreach load $loads {
        lassign $load pin net kind
        set group [expr {$kind eq "pin" ? [load_group $pin] : -1}]
        dict lappend by_group [expr {$group < 0 ? $first : $group}] $load
    }

    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$original getMaster] "$name$clone_suffix$group"]
        foreach pin {CLK D SE SI} {
            set net [[$original findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            # the scan inputs' tie net is held against repair until stitching
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $pin] connect $net
            $net setDoNotTouch $held
        }
        set copy_output [odb::dbNet_create $block "[$copy getName]_q"]
        [$copy findITerm QN] connect $copy_output

        set net_map [dict create [$output getId] $copy_output]
        set copy_tree {}
        set index 0
        foreach cell $tree {
            lassign $cell inst input tree_output
            set cell_copy [odb::dbInst_create $block [$inst getMaster] "[$copy getName]_tree$index"]
            set net_copy [odb::dbNet_create $block "[$copy getName]_tree${index}_out"]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    [$cell_copy findITerm [[$pin getMTerm] getName]] connect [dict get $net_map [$input getId]]
                } elseif {[$pin isOutputSignal]} {
                    [$cell_copy findITerm [[$pin getMTerm] getName]] connect $net_copy
                }
            }
            dict set net_map [$tree_output getId] $net_copy
            lappend copy_tree [list $cell_copy [dict get $net_map [$input getId]] $net_copy]
            incr index
        }
        foreach load [dict get $by_group $group] {
            lassign $load pin net
            $pin disconnect
            $pin connect [dict get $net_map [$net getId]]
        }

        set copy_tree [prune $copy_tree]
        incr tree_copies [llength $copy_tree]
        set group_points [subtree_points $copy_output $copy_tree]
        lassign [point_centroid $group_points] x y
        place_at $copy $x $y
        foreach cell $copy_tree {
            lassign $cell inst input tree_output
            place_at $inst {*}[point_centroid [subtree_points $tree_output $copy_tree]]
        }
        incr copies
    }
    set kept [prune $tree]
    incr tree_removed [expr {[llength $tree] - [llength $kept]}]

    lassign [box_size $before] before_width before_height
    foreach group $groups {
        set group_loads [dict get $by_group $group]
        set copy_name [expr {$group == $first ? $name : "$name$clone_suffix$group"}]
        set after [box_of_loads $group_loads]
        lassign [box_size $after] width height
        lappend rows [list [plain_name $name] [plain_name $copy_name] [lindex $lane_groups $group 0] \
            [llength $group_loads] [box_text $after] $width $height [llength $loads] $before_width $before_height \
            [expr {[string is double -strict $slack] ? [format %.1f $slack] : "none"}]]
    }
}
global_connect

set handle [open $build_dir/clones.tsv w]
puts $handle [join {register copy lane_group loads load_box_um box_width_um box_height_um \
    original_loads original_width_um original_height_um placed_slack_ps} \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

# summary: spread of the loads before and after, the larger side of each box
set before_sides {}
set after_sides {}
set seen {}
foreach row $rows {
    lassign $row register copy group loads box width height original_loads original_width original_height
    lappend after_sides [expr {max($width, $height)}]
    if {$register ni $seen} {
        lappend seen $register
        lappend before_sides [expr {max($original_width, $original_height)}]
    }
}
set handle [open $report_dir/3_place_clones.txt w]
puts $handle "[llength $cloned] registers cloned: $copies copies, $tree_copies buffers and inverters copied in front of their loads,\
    $tree_removed left without loads and removed"
if {[llength $cloned]} {
    puts $handle [format "larger side of the load box before: mean %.1f um, largest %.1f um" \
        [expr {[tcl::mathop::+ {*}$before_sides] / [llength $before_sides]}] [tcl::mathfunc::max {*}$before_sides]]
    puts $handle [format "larger side of the load box after:  mean %.1f um, largest %.1f um" \
        [expr {[tcl::mathop::+ {*}$after_sides] / [llength $after_sides]}] [tcl::mathfunc::max {*}$after_sides]]
}
close $handle
