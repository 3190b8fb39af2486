# Clock gates of the RAM clock pins on a routed layout, at one corner: each gate's insertion delay
# (its clock pin to the RAM pin, through the buffer at the pin), the worst slack of its enable and
# of the RAM's other input pins. openroad -exit scripts/gate_timing.tcl with the variables
# SLACK_DEF, SLACK_SPEF, SLACK_SDC, SLACK_CORNER (SS or FF), SLACK_DELAY (max or min), SLACK_OUT
# and SLACK_MACROS (the design's macro cells). A negative slack, a RAM clock pin without a gate of
# its own in the RAM's wrapper in front, or a macro cell that the layout does not hold fails the run.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLACK_CORNER)
set delay $::env(SLACK_DELAY)
set macro_cells $::env(SLACK_MACROS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
set library $platform_dir/lib/NLDM
foreach vt {R L SL} {
    read_liberty $library/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach cell $macro_cells {
    read_liberty $library/$cell.lib
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$delay eq "max" ? "slow" : "fast"}]
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set edge [expr {$delay eq "max" ? "max" : "min"}]
set failures 0
set gate_pins [dict create]
set held_cells {}
set handle [open $::env(SLACK_OUT) w]
puts $handle "ram_pin\tgate\tgate_clock_ps\tram_clock_ps\tinsertion_ps\tenable_slack_ps\tram_input_slack_ps"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $macro_cells} continue
    lappend held_cells [[$inst getMaster] getName]
    set ram [$inst getName]
    set worst_input 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {clk rclk wclk}} continue
        set slack [get_property [get_pins "$ram/$name"] slack_$edge]
        if {$slack ne "INF" && $slack < $worst_input} {
            set worst_input $slack
        }
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk rclk wclk}} continue
        # the pin's driver is the buffer at the pin, fed by the gate
        set gate ""
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set feed [[$buffer findITerm A] getNet]
        if {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
            set driver [[$feed getFirstOutput] getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate $driver
            }
        }
        if {$gate eq ""} {
            puts "error: $ram/$name has no clock gate in front"
            incr failures
            continue
        }
        set gate_name [$gate getName]
        dict lappend gate_pins $gate_name $ram/$name
        # a gate's wrapper is its name less its last two parts (the gate and its cell), a RAM's its name less the last
        if {[join [lrange [split $gate_name .] 0 end-2] .] ne [join [lrange [split $ram .] 0 end-1] .]} {
            puts "error: $ram/$name is clocked by $gate_name, outside the RAM's own wrapper"
            incr failures
        }
        set gate_clock [get_property [get_pins "$gate_name/CLK"] arrival_${edge}_rise]
        set ram_clock [get_property [get_pins "$ram/$name"] arrival_${edge}_rise]
        set enable [get_property [get_pins "$gate_name/ENA"] slack_$edge]
        puts $handle [format "%s/%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $ram $name $gate_name $gate_clock $ram_clock \
            [expr {$ram_clock - $gate_clock}] $enable $worst_input]
        if {$enable < 0 || $worst_input < 0} {
            puts "error: $ram/$name: enable slack $enable ps, RAM input slack $worst_input ps at $corner"
            incr failures
        }
    }
}
close $handle

# one gate for each RAM clock pin, and every macro cell of the design in the layout
dict for {gate_name pins} $gate_pins {
    if {[llength $pins] > 1} {
        puts "error: $gate_name clocks [llength $pins] RAM clock pins, [join $pins {, }]"
        incr failures
    }
}
foreach cell $macro_cells {
    if {$cell ni $held_cells} {
        puts "error: the layout holds no $cell"
        incr failures
    }
}
if {$failures} {
    error "$failures RAM clock pins fail at $corner"
}
