source [file join [file dirname [info script]] open.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
}

# one tie holds every scan input until the chains are stitched after placement
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
[$tie findITerm L] connect $tie_net

# every DFFHQN becomes the SDFH of the same drive and threshold; both have only QN
set swapped {}
foreach inst [$block getInsts] {
    if {![regexp "^$scan_flop\$" [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster [format $scan_cell $drive $vt]]
    if {$scan_master eq "NULL"} {
        error "no scan flop [format $scan_cell $drive $vt] for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $tie_net
    dict incr swapped [$scan_master getName]
}
global_connect

# The tie net is rebuilt into chains after placement, so repairs leave it alone.
set_dont_touch scan_tie_low

set left {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell] || [string match DLL* $cell] || [string match DHL* $cell]} {
        lappend left "[$inst getName] $cell"
    }
}
set handle [open $report_dir/2_scan_swap.txt w]
dict for {cell count} $swapped {
    puts $handle [format "%-24s %6d" $cell $count]
}
puts $handle [format "%-24s %6d" total [tcl::mathop::+ {*}[dict values $swapped]]]
puts $handle "registers without a scan twin: [llength $left]"
foreach line $left {
    puts $handle "  $line"
}
close $handle
if {[llength $left]} {
    error "[llength $left] registers have no scan twin, see $report_dir/2_scan_swap.txt"
}

save_stage 2_scan
