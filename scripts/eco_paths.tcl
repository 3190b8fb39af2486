# Setup (SS, max) or hold (FF, min) slack of the paths that a metal revision adds: into every pin
# of the revision's mapping, and out of its flops, on a routed layout and a sign-off run's
# parasitics in mode func: openroad -exit scripts/eco_paths.tcl with the variables ECO_DEF,
# ECO_SPEF, ECO_SDC, ECO_CORNER, ECO_DELAY, ECO_MAPPING and ECO_OUT.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
set delay $::env(ECO_DELAY)
set macro_cells {fakeram_256x128 fakeregfile_128x64}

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
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$delay eq "max" ? "slow" : "fast"}]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# every input pin that the revision connects, and the spare flops that it uses
set pins {}
set flops {}
set handle [open $::env(ECO_MAPPING)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] name group function connections
    foreach pair $connections {
        lassign [split $pair =] pin net
        set object [get_pins -quiet $name/$pin]
        if {![llength $object]} {
            error "the layout has no pin $name/$pin"
        }
        if {[get_property $object direction] ne "input"} continue
        lappend pins $object
        if {[string match spare_* $name] && [string match SDFH* [get_property [get_cells $name] ref_name]]} {
            lappend flops $name
        }
    }
}
close $handle
if {![llength $flops]} {
    error "the mapping uses no spare flop"
}

set out [open $::env(ECO_OUT) w]
puts $out "kind\tpin\tslack_ps\tstartpoint\tendpoint"
foreach pin $pins {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    # the constraints time no hold across the two clocks, so a pin that only the crossing reaches
    # has no min path
    if {![llength $paths]} {
        puts $out [format "through\t%s\tnone\tno constrained %s path\t" [get_full_name $pin] $delay]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "through\t%s\t%.1f\t%s\t%s" [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach flop [lsort -unique $flops] {
    set paths [find_timing_paths -from [get_cells $flop] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        puts $out [format "from\t%s\tnone\tno constrained %s path\t" $flop $delay]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "from\t%s\t%.1f\t%s\t%s" $flop [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
