source [file join [file dirname [info script]] open.tcl]

# rows of a revision's spare mapping: instance and its pin=net pairs
proc read_mapping {path} {
    set rows {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "$path: expected 5 fields, found [llength $fields]: $line"
        }
        lassign $fields name group function pins reason
        if {$reason eq ""} {
            error "$path: $name has no reason"
        }
        lappend rows [list $name $pins]
    }
    close $handle
    return $rows
}

proc eco_iterm {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the mapping names $name, which the layout does not hold"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    return $iterm
}

proc inside {x y rect} {
    expr {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]}
}

# A tie net's wire written anew without the cuts that land on freed pins: a cut whose lower layer
# is a pin shape's layer and whose centre lies in that shape. A path left with one point and no
# cut is dropped; every other path is kept as it was.
proc cut_freed_pins {net shapes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path {}
    set removed {}
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 {
                if {[llength $path]} { lappend paths $path }
                set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
            }
            4 {
                lassign [$decoder getPoint] x y
                lappend path [list point $x $y]
            }
            7 {
                set via [$decoder getTechVia]
                set layer [[lindex $path 0 1] getName]
                set freed ""
                foreach shape $shapes {
                    lassign $shape pin shape_layer rect
                    if {$shape_layer eq $layer && [inside $x $y $rect]} {
                        set freed $pin
                    }
                }
                if {$freed ne ""} {
                    lappend removed [list $freed $layer $x $y [$via getName]]
                } else {
                    lappend path [list via $via]
                }
            }
            8 {
                lappend path [list rect {*}[$decoder getRect]]
            }
            9 - 10 {}
            12 {
                if {[llength $path]} { lappend paths $path }
                break
            }
            default {
                error "[$net getName]: wire opcode $opcode is not rewritten here"
            }
        }
    }

    set pin_shapes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "M2"} {
                lappend pin_shapes $rect
            }
        }
    }
    lassign [prune_dead_ends $paths $pin_shapes] paths pruned
    foreach piece $pruned {
        lappend removed [list - {*}$piece]
    }
    set ::tie_paths([$net getName]) $paths
    hold_paths $net $paths
    return $removed
}

# an end that no other piece meets, at its own ends or along it, and that lies on no kept pin
proc loose_end {layer x y ends pieces self pin_shapes} {
    if {[dict get $ends "[$layer getName],$x,$y"] != 1} {
        return 0
    }
    if {[$layer getName] eq "M2"} {
        foreach rect $pin_shapes {
            if {[inside $x $y $rect]} {
                return 0
            }
        }
    }
    foreach other $pieces {
        if {$other ne $self && [lindex $other 0] eq "segment" && [lindex $other 1] eq $layer
            && [on_segment $x $y $other]} {
            return 0
        }
    }
    return 1
}

proc on_segment {x y segment} {
    lassign $segment kind layer type x0 y0 x1 y1
    expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}
}

# A tie net's pieces on M2 and M3, and its V2 cuts, that lead only to freed pins. Left in place
# they hem in the pins that the revision connects. A piece ends at a kept pin where a first-level
# cut or a pin's own M2 shape meets it, and pieces on M4 and above, the M3 under a V3 cut and the
# V3 cuts themselves are never taken, so that every layer from V3 up stays as released.
proc prune_dead_ends {paths pin_shapes} {
    set pieces {}
    foreach path $paths {
        lassign [lindex $path 0] kind layer type
        set last {}
        foreach item [lrange $path 1 end] {
            switch -- [lindex $item 0] {
                point {
                    lassign $item kind x y
                    if {[llength $last]} {
                        lappend pieces [list segment $layer $type {*}$last $x $y]
                    }
                    set last [list $x $y]
                }
                via {
                    set via [lindex $item 1]
                    lappend pieces [list via $layer $type {*}$last $via]
                    if {[$via getBottomLayer] eq $layer} {
                        set layer [$via getTopLayer]
                    } else {
                        set layer [$via getBottomLayer]
                    }
                }
                rect {
                    lappend pieces [list rect $layer $type {*}$last {*}[lrange $item 1 end]]
                }
            }
        }
    }

    set pruned {}
    set up {}
    while {1} {
        set ends {}
        foreach piece $pieces {
            lassign $piece kind layer type x y
            switch -- $kind {
                segment {
                    lassign [lrange $piece 5 6] x1 y1
                    dict incr ends "[$layer getName],$x,$y"
                    dict incr ends "[$layer getName],$x1,$y1"
                }
                via {
                    set via [lindex $piece 5]
                    dict incr ends "[[$via getBottomLayer] getName],$x,$y"
                    dict incr ends "[[$via getTopLayer] getName],$x,$y"
                    if {[[$via getBottomLayer] getName] ni {M1 M2}} {
                        dict set up "[[$via getBottomLayer] getName],$x,$y" 1
                    }
                }
            }
        }
        set kept {}
        set taken 0
        foreach piece $pieces {
            lassign $piece kind layer type x y
            set loose 0
            if {$kind eq "segment" && [$layer getName] in {M2 M3}
                && ![dict exists $up "[$layer getName],$x,$y"] && ![dict exists $up "[$layer getName],[lindex $piece 5],[lindex $piece 6]"]} {
                foreach {px py} [list $x $y {*}[lrange $piece 5 6]] {
                    if {[loose_end $layer $px $py $ends $pieces $piece $pin_shapes]} { set loose 1 }
                }
            } elseif {$kind eq "via" && [[[lindex $piece 5] getBottomLayer] getName] eq "M2"} {
                set via [lindex $piece 5]
                foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
                    if {[loose_end $end $x $y $ends $pieces $piece $pin_shapes]} { set loose 1 }
                }
            }
            if {$loose} {
                lappend pruned [list [$layer getName] $x $y [lindex $piece 0]]
                set taken 1
            } else {
                lappend kept $piece
            }
        }
        set pieces $kept
        if {!$taken} break
    }

    # a patch stays only where a kept piece still ends
    set ends {}
    foreach piece $pieces {
        lassign $piece kind layer type x y
        if {$kind eq "rect"} continue
        dict set ends "[$layer getName],$x,$y" 1
        if {$kind eq "segment"} {
            dict set ends "[$layer getName],[lindex $piece 5],[lindex $piece 6]" 1
        }
    }
    set paths {}
    foreach piece $pieces {
        lassign $piece kind layer type x y
        switch -- $kind {
            segment { lappend paths [list [list path $layer $type] [list point $x $y] [list point {*}[lrange $piece 5 6]]] }
            via { lappend paths [list [list path $layer $type] [list point $x $y] [list via [lindex $piece 5]]] }
            rect {
                if {[dict exists $ends "[$layer getName],$x,$y"]} {
                    lappend paths [list [list path $layer $type] [list point $x $y] [list rect {*}[lrange $piece 5 end]]]
                } else {
                    lappend pruned [list [$layer getName] $x $y rect]
                }
            }
        }
    }
    return [list $paths $pruned]
}

proc write_paths {net paths} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        if {[llength $path] == 2 && [lindex $path 1 0] eq "point"} continue
        lassign [lindex $path 0] kind layer type
        $encoder newPath $layer $type
        foreach item [lrange $path 1 end] {
            switch -- [lindex $item 0] {
                point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                via { $encoder addTechVia [lindex $item 1] }
                rect { $encoder addRect {*}[lrange $item 1 end] }
            }
        }
    }
    $encoder end
}

# A tie net's cut wire, held as special wiring while the router works, so that the router takes
# it as fixed and neither prunes nor reroutes it. Each segment keeps the half-width extension of
# a routed wire.
proc hold_paths {net paths} {
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach path $paths {
        set layer [lindex $path 0 1]
        set half [expr {[$layer getWidth] / 2}]
        set last {}
        foreach item [lrange $path 1 end] {
            switch -- [lindex $item 0] {
                point {
                    lassign $item kind x y
                    if {[llength $last]} {
                        lassign $last x0 y0
                        odb::dbSBox_create $swire $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
                            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}] NONE
                    }
                    set last [list $x $y]
                }
                via {
                    lassign $last x y
                    odb::dbSBox_create $swire [lindex $item 1] $x $y NONE
                }
                rect {
                    lassign $last x y
                    lassign [lrange $item 1 end] x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                }
            }
        }
    }
}

proc release_paths {net paths} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    odb::dbWire_create $net
    write_paths $net $paths
}

set mapping [read_mapping $::env(ECO_MAPPING)]
source $::env(ECO_ROUTE_HOOKS)
read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $report_dir

# Free the spares' inputs from their tie nets before the router's edit session opens, so that the
# tie nets keep every wire but the cut onto each freed pin. Left to the session, the tie nets would
# be pruned down to their remaining pins, on M4 too, and wires put back after it would short.
set freed {}
foreach row $mapping {
    lassign $row name pins
    if {![string match spare_* $name]} continue
    foreach pair $pins {
        lassign [split $pair =] pin target
        set iterm [eco_iterm $block $name $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![string match spare_*_low [$net getName]]} {
            error "$name/$pin is on [$net getName], not on its group's tie net"
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING"} {
                dict lappend freed [$net getName] [list $name/$pin [$layer getName] $rect]
            }
        }
        [$iterm getInst] setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
    }
}
set handle [open $report_dir/eco_tie_cuts.txt w]
puts $handle "net\tpin\tlayer\tx\ty\tcut"
set count 0
dict for {name shapes} $freed {
    set net [$block findNet $name]
    set pins [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set removed [cut_freed_pins $net $shapes]
    foreach cut $removed {
        puts $handle [join [list $name {*}$cut] \t]
    }
    set cut_pins [lsort -unique [lmap cut $removed { lindex $cut 0 }]]
    foreach pin $pins {
        if {$pin ni $cut_pins} {
            error "no cut of $name lands on the freed pin $pin"
        }
    }
    incr count [llength $removed]
}
close $handle
puts "freed [llength [concat {*}[dict values $freed]]] pin shapes; removed $count cuts from [dict size $freed] tie nets"

# The change is routed on M2 and M3 alone, with the first-level cuts onto the pins, so that M4 and
# every layer above it stay as released. The clock layers stay as they are, since the detailed
# router takes its top layer from them and would route anew every net with wire above it.
set eco_layers M2-M3
set_routing_layers -signal $eco_layers -clock $clock_layers
eco_route_open
set changed {}
foreach row $mapping {
    lassign $row name pins
    foreach pair $pins {
        lassign [split $pair =] pin target
        set iterm [eco_iterm $block $name $pin]
        [$iterm getInst] setDoNotTouch 0
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            if {![string match eco*_* $target]} {
                error "$name/$pin: $target is neither in the layout nor a new net of the revision"
            }
            set net [odb::dbNet_create $block $target]
            $net setSigType SIGNAL
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed $target 1
    }
    if {[string match spare_* $name]} {
        [$block findInst $name] setDoNotTouch 1
    }
}
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
puts "connected [llength $mapping] cells; nets with changed pins: [dict size $changed]"

eco_route_finish $report_dir

# the tie nets back as routed wires
foreach name [array names ::tie_paths] {
    release_paths [$block findNet $name] $::tie_paths($name)
}
eco_route_check $report_dir
drt::check_drc -output_file $report_dir/eco_drc.rpt
set handle [open $report_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers DRC markers after the tie nets were put back, see $report_dir/eco_drc.rpt"
}

write_db $build_dir/5_route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# timing on extracted wires, and the paths through every pin that the revision connects
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/eco_timing.txt
report_tns -max -digits 1 >> $report_dir/eco_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/eco_timing.txt
report_tns -min -digits 1 >> $report_dir/eco_timing.txt
set handle [open $report_dir/eco_paths.txt w]
close $handle
foreach row $mapping {
    lassign $row name pins
    foreach pair $pins {
        lassign [split $pair =] pin target
        set pin_name $name/$pin
        if {[get_property [get_pins $pin_name] direction] ne "input"} continue
        report_checks -path_delay max -through [get_pins $pin_name] -digits 1 >> $report_dir/eco_paths.txt
        report_checks -path_delay min -through [get_pins $pin_name] -digits 1 >> $report_dir/eco_paths.txt
    }
}
