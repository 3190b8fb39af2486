source [file join [file dirname [info script]] open.tcl]

open_stage 3_place
unset_dont_use [get_lib_cells $hold_cells]
free_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder would give the RAMs a tree of their own, clocked well ahead of the registers,
# so each RAM clock pin's own clock gate is taken off the tree before it is built and hung on the
# register tree after it. A RAM pin with no gate in front is taken off itself and gets a buffer.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            lappend macro_clocks [list $iterm $gate $gate_clock]
            $gate_clock disconnect
        } else {
            lappend macro_clocks [list $iterm "" $iterm]
            $iterm disconnect
        }
    }
}

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$clock_tree_options

# Each RAM clock pin gets a buffer of its own, fed from the net of the ungated register tree that
# brings it closest to its aim near by: ahead of the registers by the set lead, which covers the
# RAMs' 50 ps of hold on their inputs and gives their read data more time.
estimate_parasitics -placement
set register_latency 0.0
set registers 0
set tree_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        set register_latency [expr {$register_latency + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
        incr registers
        continue
    }
    if {![string match clkbuf* [$inst getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set net [$output getNet]
    if {[clock_source $net] ne {clk 0}} continue
    lassign [$inst getLocation] x y
    set arrival [get_property [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
    lappend tree_nets [list $net $x $y $arrival]
}
set macro_target [expr {$register_latency / $registers - $macro_clock_lead}]

proc tree_net_for {x y aim} {
    global tree_nets macro_distance_cost
    set best ""
    set best_cost 1e12
    foreach tree_net $tree_nets {
        lassign $tree_net net net_x net_y arrival
        set cost [expr {abs($arrival - $aim) + $macro_distance_cost * (abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
        if {$cost < $best_cost} {
            set best [list $net $arrival]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no net of the register tree near ($x, $y)"
    }
    return $best
}
proc pin_arrival {iterm} {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

set buffers {}
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm gate hang
    lassign [$iterm getAvgXY] found x y
    set index [llength $buffers]
    if {$gate eq ""} {
        lassign [tree_net_for $x $y [expr {$macro_target - $macro_buffer_delay}]] feed feed_arrival
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_macro_$index"]
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set hang [$buffer findITerm A]
    } else {
        # the gate alone is too weak for the RAM's clock pin, so a buffer at the pin follows it
        lassign [tree_net_for $x $y [expr {$macro_target - $macro_buffer_delay - $macro_gate_delay}]] feed feed_arrival
        set gated_net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_macro_$index"]
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $hang connect $feed
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $iterm $buffer $hang $x $y $feed_arrival]
}
detailed_placement
estimate_parasitics -placement

# one more look, now that each buffer's and gate's own delay is known
foreach entry $buffers {
    lassign $entry iterm buffer hang x y feed_arrival
    set miss [expr {$macro_target - [pin_arrival $iterm]}]
    if {abs($miss) > $macro_clock_tolerance} {
        lassign [tree_net_for $x $y [expr {$feed_arrival + $miss}]] feed
        $hang disconnect
        $hang connect $feed
    }
}
estimate_parasitics -placement
set handle [open $report_dir/4_cts_macro_clocks.txt w]
puts $handle [format "mean late register latency %.1f ps, aim at the RAM clock pins %.1f ps" [expr {$register_latency / $registers}] $macro_target]
foreach entry $buffers {
    lassign $entry iterm buffer hang
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set feed_name [[$hang getNet] getName]
    set hang_arrival [pin_arrival $hang]
    set arrival [pin_arrival $iterm]
    set miss [expr {$arrival - $macro_target}]
    set note [expr {abs($miss) > $macro_clock_tolerance ? [format "%s by %.1f ps" [expr {$miss > 0 ? "late" : "early"}] [expr {abs($miss)}]] : ""}]
    puts $handle [format "%-50s %6.1f ps, %-55s %6.1f ps from %s %s" $pin_name $arrival \
        "[[$hang getInst] getName]/[[$hang getMTerm] getName]" $hang_arrival $feed_name $note]
}
close $handle
repair_clock_nets

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
unset_dont_use [get_lib_cells $hold_cells]
free_repair_cells
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
correct_port_budgets 4_cts

# A gate whose enable comes from an input port has its clock pin near the root of the tree, well
# ahead of the registers that launch into the port's budget, and little time is left for its
# enable. The repair does not resize a clock gate, so a gate with little enable slack takes the
# gate of a faster threshold, whose setup time is 16 ps (LVT) or 23 ps (SLVT) shorter at the slow
# corner.
set handle [open $report_dir/4_cts_clock_gates.txt w]
set fast_gate [[ord::get_db] findMaster $clock_gate_fast_cell]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set slack [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
    if {$slack < $clock_gate_slack_limit} {
        $inst swapMaster $fast_gate
        puts $handle [format "%-55s enable slack %6.1f ps, now %s" [$inst getName] $slack $clock_gate_fast_cell]
    } else {
        puts $handle [format "%-55s enable slack %6.1f ps" [$inst getName] $slack]
    }
}
close $handle
estimate_parasitics -placement

repair_timing -setup_margin 0 -hold_margin $hold_margin
restore_port_buffers 4_cts
detailed_placement

check_placement -verbose

save_stage 4_cts

# tree and timing
estimate_parasitics -placement
report_cts -out_file $report_dir/4_cts_tree.txt
report_clock_pins $report_dir/4_cts_clocks.txt
report_clock_skew -digits 1 >> $report_dir/4_cts_clocks.txt
report_clock_latency -digits 1 >> $report_dir/4_cts_clocks.txt
report_worst_slack -max -digits 1 > $report_dir/4_cts_timing.txt
report_tns -max -digits 1 >> $report_dir/4_cts_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/4_cts_timing.txt
report_tns -min -digits 1 >> $report_dir/4_cts_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report_dir/4_cts_timing.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 >> $report_dir/4_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_limits.txt
report_design_area > $report_dir/4_cts_area.txt

# scan enable tree: levels of buffers and the widest net
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set handle [open $report_dir/4_cts_scan_enable.txt w]
while {[llength $nets]} {
    set next {}
    set sinks 0
    set widest 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            if {[llength $outputs] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[lindex $outputs 0] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts $handle [format "level %d: %4d nets, widest %3d loads, %5d scan enable and gate pins" $level [llength $nets] $widest $sinks]
    set nets $next
    incr level
}
close $handle
