source [file join [file dirname [info script]] open.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints
set block [ord::get_db_block]

# core size from the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed_area [expr {($cell_area + $macro_area) / $starting_utilization}]

# The top sees the die, so the die holds the aspect ratio and the core is the die less the margin.
# The die height that gives the needed core area exactly at the aspect ratio is rounded to the
# nearest whole step (eight rows), which keeps rows, the macros' M4 pins and the core's top edge on
# one grid; the width is the aspect ratio times the height, a whole number of sites for any step
# count. Rounding to the nearest step, not up, keeps the start within a fraction of a point of the
# starting utilization either way.
set a $aspect_ratio
set m [expr {2.0 * $core_margin}]
set b [expr {-($a + 1.0) * $m}]
set c [expr {$m * $m - $needed_area}]
set exact_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set steps [expr {round($exact_height / $floorplan_step)}]

# a die held to an area takes the most whole steps within it
if {[info exists die_area_limit]} {
    set exact_height [expr {sqrt($die_area_limit / $aspect_ratio)}]
    set steps [expr {int(floor($exact_height / $floorplan_step + 1e-9))}]
}
set die_height [expr {$steps * $floorplan_step}]
set die_width [expr {$aspect_ratio * $die_height}]
set site_width 0
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL" && $found ne ""} {
        set site_width [expr {[$found getWidth] / 1000.0}]
    }
}
if {$site_width == 0} {
    error "site $site not found in the libraries"
}
if {abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
    error "die width $die_width um is not a whole number of $site_width um sites"
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die [list 0 0 $die_width $die_height]
lassign $core core_left core_bottom core_right core_top

set size_lines [list \
    [format "cell area        %10.1f um2 (netlist, before scan)" $cell_area] \
    [format "macro area       %10.1f um2" $macro_area] \
    [format "utilization      %10.2f" $starting_utilization] \
    [format "needed core      %10.1f um2" $needed_area] \
    [format "exact die        %10.3f x %.3f um at the aspect ratio, %d steps of %.2f um %s" \
        [expr {$aspect_ratio * $exact_height}] $exact_height $steps $floorplan_step \
        [expr {[info exists die_area_limit] ? "within $die_area_limit um2" : "nearest"}]] \
    [format "die              %10.3f x %.3f um = %.1f um2, aspect %.3f" $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]] \
    [format "core             %10.3f x %.3f um = %.1f um2, aspect %.3f" $core_width $core_height \
        [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]] \
    [format "core margin      %10.3f um" $core_margin] \
    [format "utilization then %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]]
set handle [open $report_dir/1_floorplan_size.txt w]
foreach line $size_lines {
    puts $handle $line
    puts "outline: $line"
}
close $handle

initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros by name
set patch_rams {}
set template_rams {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $patch_ram_cell} {
        if {![regexp $patch_ram_pattern [$inst getName] -> list index half]} {
            error "patch RAM [$inst getName] does not match $patch_ram_pattern"
        }
        if {[info exists patch_ram_halves]} {
            dict set patch_rams $list $index $half [$inst getName]
        } else {
            dict set patch_rams $list $index [$inst getName]
        }
    } elseif {$cell eq $template_ram_cell} {
        if {![regexp $template_ram_pattern [$inst getName] -> index]} {
            error "template RAM [$inst getName] does not match $template_ram_pattern"
        }
        dict set template_rams $index [$inst getName]
    }
}
if {[llength [dict keys $patch_rams]] != 2 || [llength [dict keys $template_rams]] != 2} {
    error "expected two lists of patch RAMs and two template RAMs, found $patch_rams $template_rams"
}

set patch_master [[ord::get_db] findMaster $patch_ram_cell]
set patch_width [expr {[$patch_master getWidth] / 1000.0}]
set patch_height [expr {[$patch_master getHeight] / 1000.0}]
set template_master [[ord::get_db] findMaster $template_ram_cell]
set template_width [expr {[$template_master getWidth] / 1000.0}]
set template_height [expr {[$template_master getHeight] / 1000.0}]

# A RAM's M4 pins must be reached along M4 from the channel. Where the pin column lies on an M5
# track, the router drops vias onto the pins instead, which the 144 nm pin pitch does not allow, so
# each RAM is moved east by under one M5 pitch until its pin column falls between two tracks.
proc place_ram {name x y width orient} {
    global m5_pitch m5_offset
    set pin_x [expr {$orient in {MY R180} ? $x + $width - 0.012 : $x + 0.012}]
    set between [expr {round(($m5_offset + $m5_pitch / 2.0) * 1000)}]
    set step [expr {round($m5_pitch * 1000)}]
    set shift [expr {(($between - round($pin_x * 1000)) % $step + $step) % $step}]
    set x [expr {$x + $shift / 1000.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    return $x
}

# template RAMs: a mirror pair at the west edge, flush north, pins facing the channel between them
set template_bottom [expr {$core_top - $template_height}]
set x [place_ram [dict get $template_rams 0] $core_left $template_bottom $template_width MY]
set x [place_ram [dict get $template_rams 1] [expr {$x + $template_width + $template_channel}] $template_bottom \
    $template_width R0]
set template_right [expr {$x + $template_width}]

# Patch RAMs: index 2 * buffer + bank. Each bank's two buffers form a mirror pair around one
# channel, where they share the write data and the buffer select of the read data. List 0 lies
# west of the template RAMs' logic, list 1 is its mirror image about the core's centre line, true
# to within the track shift above.
set patch_bottom [expr {$core_top - $patch_height}]
set mirror_sum [expr {[info exists list_mirror_axis] ? 2.0 * $list_mirror_axis : $core_left + $core_right}]
set group_left [expr {ceil(($template_right + $template_gap) / $macro_step) * $macro_step}]
if {[info exists east_strip]} {
    set mirror_sum [expr {$group_left + $core_right - $east_strip}]
}
set x $group_left
if {![info exists patch_ram_halves]} {
    foreach bank {0 1} {
        foreach buffer {0 1} {
            set index [expr {2 * $buffer + $bank}]
            set orient [expr {$buffer ? "R0" : "MY"}]
            set mirror_orient [expr {$buffer ? "MY" : "R0"}]
            set x [place_ram [dict get $patch_rams 0 $index] $x $patch_bottom $patch_width $orient]
            place_ram [dict get $patch_rams 1 $index] [expr {$mirror_sum - $x - $patch_width}] $patch_bottom \
                $patch_width $mirror_orient
            set x [expr {$x + $patch_width + ($buffer ? $patch_back_gap : $patch_channel)}]
        }
    }
    set pair_width [expr {2 * $patch_width + $patch_channel}]
    set group_right [expr {$group_left + 2 * $pair_width}]
} else {
    # Each bank's word is split over two macros a buffer, so a bank gives two mirror pairs, one
    # for the low halves and one for the high halves, each around a channel of its own.
    foreach bank {0 1} {
        foreach half $patch_ram_halves {
            foreach buffer {0 1} {
                set index [expr {2 * $buffer + $bank}]
                set orient [expr {$buffer ? "R0" : "MY"}]
                set mirror_orient [expr {$buffer ? "MY" : "R0"}]
                set x [place_ram [dict get $patch_rams 0 $index $half] $x $patch_bottom $patch_width $orient]
                place_ram [dict get $patch_rams 1 $index $half] [expr {$mirror_sum - $x - $patch_width}] \
                    $patch_bottom $patch_width $mirror_orient
                set x [expr {$x + $patch_width + ($buffer ? $patch_back_gap : $patch_channel)}]
            }
        }
    }
    set pair_width [expr {2 * (2 * $patch_width + $patch_channel + $patch_back_gap)}]
    set group_right [expr {$x - $patch_back_gap}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# taps, with endcaps so that short rows beside the macros get their own
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface and edge. The patch data of each bank enters above the channel between its
# two RAMs and a little over their pin edges, so the wires drop straight into the channel.
proc ports_of {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
proc bus_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

foreach list {0 1} {
    foreach bank {0 1} {
        set left [expr {$group_left + $bank * $pair_width + $patch_width - $patch_pin_overhang}]
        set right [expr {$left + $patch_channel + 2 * $patch_pin_overhang}]
        if {$list} {
            lassign [list [expr {$mirror_sum - $right}] [expr {$mirror_sum - $left}]] left right
        }
        set bits [bus_bits pat${list}_data [expr {128 * $bank}] [expr {128 * $bank + 127}]]
        set_io_pin_constraint -pin_names $bits -region top:$left-$right
    }
    set left [expr {$list ? $mirror_sum - $group_right : $group_left}]
    set right [expr {$list ? $mirror_sum - $group_left : $group_right}]
    set_io_pin_constraint -pin_names [ports_of [list pat${list}_valid pat${list}_ready pat${list}_last pat${list}_tag*]] \
        -region top:$left-$right
}

set centre [expr {($core_left + $core_right) / 2.0}]
set half_span [expr {$centre_pin_share * $core_width / 2.0}]
set_io_pin_constraint -pin_names [ports_of {cand_* res_* clk rst_n}] \
    -region bottom:[expr {$centre - $half_span}]-[expr {$centre + $half_span}]
set_io_pin_constraint -pin_names [ports_of tpl_*] \
    -region left:$core_bottom-[expr {$template_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [ports_of {ring_* scan_en}] -region right:*

# Scan pins go up the east edge in chain order, each pair at the height of its chain's band.
set die_right [lindex $die 2]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $scan_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list $die_right [expr {$y - 0.5}]] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list $die_right [expr {$y + 0.5}]] \
        -force_to_die_boundary
}
# Pins of a release on another outline keep their edge and order. Each edge's section of the pin
# file moves its pins to the die's edge (edge) or along by a distance in um, on x or y.
# A map move takes a place along the edge by straight lines between anchors (old place, new
# place), so the pins keep their order, and puts it on the nearest pin track.
proc map_between {anchors value} {
    foreach {old_a new_a} [lrange $anchors 0 end-2] {old_b new_b} [lrange $anchors 2 end] {
        if {$old_b eq ""} break
        if {$value >= $old_a && $value <= $old_b} {
            return [expr {$new_a + ($value - $old_a) * ($new_b - $new_a) / ($old_b - $old_a)}]
        }
    }
    error "the pin place $value lies outside the anchors $anchors"
}
proc snap_to_track {value} {
    global m5_pitch m5_offset
    return [expr {$m5_offset + round(($value - $m5_offset) / $m5_pitch) * $m5_pitch}]
}

proc move_pins {source moves die target} {
    lassign $die die_left die_bottom die_right die_top
    set input [open $source]
    set output [open $target w]
    puts $output "# $source moved to the die $die_right x $die_top um by flow/floorplan.tcl"
    set edge ""
    while {[gets $input line] >= 0} {
        if {[regexp {^#Edge: (\w+)} $line -> edge]} {
            if {![dict exists $moves $edge]} {
                error "no move is given for the pins of the edge $edge in $source"
            }
            continue
        }
        if {![regexp {^(place_pin .* -location \{)(\S+) (\S+)(\}.*)$} $line -> head x y tail]} {
            if {[string match "place_pin*" $line]} {
                error "cannot read the pin place '$line' in $source"
            }
            continue
        }
        if {$edge eq ""} {
            error "the pin place '$line' in $source comes before any edge"
        }
        foreach {axis move} [dict get $moves $edge] {
            if {$move eq "edge"} {
                set value [expr {$axis eq "x" ? $die_right : $die_top}]
            } elseif {[lindex $move 0] eq "map"} {
                set value [snap_to_track [map_between [lindex $move 1] [set $axis]]]
            } else {
                set value [expr {[set $axis] + $move}]
            }
            set $axis [format %.3f $value]
        }
        puts $output "$head$x $y$tail"
    }
    close $input
    close $output
}

# Anchors of the north edge for split patch banks: the span of each bank's data pins in the pin
# file goes to the span from its low channel to its high channel, a pin overhang beyond each.
proc top_bank_anchors {} {
    global pin_places die patch_width patch_channel patch_back_gap patch_pin_overhang group_left mirror_sum
    set input [open $pin_places]
    set text [read $input]
    close $input
    set spans {}
    foreach list {0 1} {
        foreach bank {0 1} {
            set xs {}
            for {set bit [expr {128 * $bank}]} {$bit < 128 * $bank + 128} {incr bit} {
                set pattern [format {pin_name \{pat%d_data\[%d\]\} [^\n]*-location \{(\S+) } $list $bit]
                if {![regexp $pattern $text -> x]} {
                    error "$pin_places gives no place for pat${list}_data\[$bit\]"
                }
                lappend xs $x
            }
            set xs [lsort -real $xs]
            set pair [expr {2 * (2 * $patch_width + $patch_channel + $patch_back_gap)}]
            set left [expr {$group_left + $bank * $pair + $patch_width - $patch_pin_overhang}]
            set right [expr {$group_left + $bank * $pair + 3 * $patch_width + 2 * $patch_channel + $patch_back_gap \
                + $patch_pin_overhang}]
            if {$list} {
                lassign [list [expr {$mirror_sum - $right}] [expr {$mirror_sum - $left}]] left right
            }
            lappend spans [list [lindex $xs 0] $left [lindex $xs end] $right]
        }
    }
    if {[info exists ::pin_top_extra_anchors]} {
        foreach {old new} $::pin_top_extra_anchors {
            lappend spans [list $old $new]
        }
    }
    set anchors [list 0.0 0.0]
    foreach span [lsort -real -index 0 $spans] {
        lappend anchors {*}$span
    }
    lappend anchors $::pin_source_width [lindex $die 2]
    return $anchors
}

if {$pin_places eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -write_pin_placement $report_dir/1_floorplan_pins.txt
} else {
    # a release's pins, kept so that a top can take this layout in the same slot
    if {[info exists pin_moves]} {
        if {[info exists pin_top_bank_map]} {
            set pin_moves [dict replace $pin_moves TOP [list y edge x [list map [top_bank_anchors]]]]
            puts "north pin anchors: [dict get $pin_moves TOP]"
            set pin_moves [string map [list AXIS [format %.3f [expr {$mirror_sum / 2.0}]]] $pin_moves]
        }
        move_pins $pin_places $pin_moves $die $report_dir/1_floorplan_pins.tcl
        source $report_dir/1_floorplan_pins.tcl
    } else {
        source $pin_places
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            error "$pin_places gives no place for the port [$bterm getName]"
        }
    }
    file copy -force [expr {[info exists pin_moves] ? "$report_dir/1_floorplan_pins.tcl" : $pin_places}] \
        $report_dir/1_floorplan_pins.txt
}

# The placer moves a pin off a track that another pin holds, which would change the order on the
# edge, so every pin must lie where its file puts it along its edge.
if {$pin_places ne ""} {
    set placed_file [expr {[info exists pin_moves] ? "$report_dir/1_floorplan_pins.tcl" : $pin_places}]
    set input [open $placed_file]
    while {[gets $input line] >= 0} {
        if {![regexp {^place_pin -pin_name \{(\S+)\} .*-location \{(\S+) (\S+)\}} $line -> name x y]} continue
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set placed_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set placed_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set across_x [expr {abs($x) < 1.0 || abs($x - [lindex $die 2]) < 1.0}]
        set wanted [expr {$across_x ? $y : $x}]
        set found [expr {$across_x ? $placed_y : $placed_x}]
        if {abs($wanted - $found) > 0.001} {
            error "pin $name lies at $found um along its edge, not at $wanted um as $placed_file puts it: another pin holds its track"
        }
    }
    close $input
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[options $strap_m7]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via6_cut_pitch

# The patch RAMs' supply pins run east-west on M4; straps over them reach the core grid's M7.
define_pdn_grid -name patch_rams -macro -cells $patch_ram_cell -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid patch_rams -layer M5 {*}[options $patch_strap_m5]
add_pdn_stripe -grid patch_rams -layer M6 {*}[options $patch_strap_m6]
add_pdn_connect -grid patch_rams -layers {M4 M5}
add_pdn_connect -grid patch_rams -layers {M5 M6}
add_pdn_connect -grid patch_rams -layers {M6 M7} -cut_pitch $via6_cut_pitch

# The template RAMs draw about 5 W/mm2, so their straps are denser.
define_pdn_grid -name template_rams -macro -cells $template_ram_cell -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid template_rams -layer M5 {*}[options $template_strap_m5]
add_pdn_stripe -grid template_rams -layer M6 {*}[options $template_strap_m6]
add_pdn_connect -grid template_rams -layers {M4 M5}
add_pdn_connect -grid template_rams -layers {M5 M6}
add_pdn_connect -grid template_rams -layers {M6 M7} -cut_pitch $via6_cut_pitch
pdngen

# feed points where the top's M8 straps cross the M7 straps
set feed [open $build_dir/feed_points.toml w]
puts $feed "# generated by flow/floorplan.tcl from the floorplan; do not edit"
puts $feed "# the top's M8 straps of each supply every $top_m8_pitch um, VDD from y = $top_m8_offset um, VSS half a pitch above"
puts $feed {[power]}
foreach net {VDD VSS} shift {0.0 0.5} {
    set xs {}
    set bottom 1e9
    set top 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] > [$box getDY]} continue
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set bottom [expr {min($bottom, [$box yMin] / 1000.0)}]
            set top [expr {max($top, [$box yMax] / 1000.0)}]
        }
    }
    set points {}
    for {set y [expr {$top_m8_offset + $shift * $top_m8_pitch}]} {$y < $top} {set y [expr {$y + $top_m8_pitch}]} {
        if {$y <= $bottom} continue
        foreach x [lsort -real -unique $xs] {
            lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
    }
    puts $feed "sources.$net = \[[join $points {, }]\]"
}
close $feed

set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area > $report_dir/1_floorplan_area.txt
save_stage 1_floorplan
