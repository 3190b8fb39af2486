# Scan chains by location, run inside the placement stage after global placement. Chain 0 holds the
# ring_clk domain, chains 1 to 23 the clk domain cut into east-west bands of equal flop count,
# in the order of their pins up the east edge.

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    if {$port ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk or ring_clk"
    }
    dict lappend domains $port [list [$inst getName] {*}[centre $inst]]
}

# A band runs west along its lower half and back east along its upper half, so that both ends of
# the chain lie near its pins on the east edge.
proc order_band {flops} {
    set flops [lsort -real -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
        [lsort -real -index 1 [lrange $flops $half end]]
}

set chains [dict create $scan_ring_chain [order_band [dict get $domains ring_clk]]]
set core_flops [lsort -real -index 2 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set first [expr {($chain - 1) * $count / $core_chains}]
    set last [expr {$chain * $count / $core_chains - 1}]
    dict set chains $chain [order_band [lrange $core_flops $first $last]]
}

# A synchronizer's first stage is followed by its own second stage, taken from whichever chain of
# the domain holds it, so that its output feeds that stage alone and never ends a chain.
dict for {chain flops} $chains {
    dict set chains $chain [lmap flop $flops { lindex $flop 0 }]
}
dict for {chain names} $chains {
    foreach name $names {
        if {![string match $synchronizer_first_stage $name]} continue
        set second [string map {first second} $name]
        set found 0
        dict for {other others} $chains {
            set at [lsearch -exact $others $second]
            if {$at >= 0 && ($other == $scan_ring_chain) == ($chain == $scan_ring_chain)} {
                dict set chains $other [lreplace $others $at $at]
                set found 1
            }
        }
        if {!$found} {
            error "synchronizer stage $name has no second stage $second in its clock domain"
        }
        set names [dict get $chains $chain]
        set names [linsert $names [expr {[lsearch -exact $names $name] + 1}] $second]
        dict set chains $chain $names
    }
}
dict for {chain names} $chains {
    if {[string match $synchronizer_first_stage [lindex $names end]]} {
        error "chain $chain ends on the synchronizer stage [lindex $names end]"
    }
}

# stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}
# The RTL ties each scan output low, which synthesis leaves as a tie cell, perhaps behind buffers.
proc remove_constant {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} {
            return
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $drivers] != 1} {
            error "net [$net getName] of a scan output has [llength $drivers] drivers"
        }
        set inst [lindex $drivers 0]
        set master [$inst getMaster]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
            set next "NULL"
        } elseif {[string match BUF* [$master getName]] && [llength $inputs] == 1} {
            set next [[lindex $inputs 0] getNet]
        } else {
            error "a scan output is driven by [$inst getName] ([$master getName]), not by a constant"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
dict for {chain names} $chains {
    set scan_in [port_net $block "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach name $names {
        set flop [$block findInst $name]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            $qn connect $net
        }
    }

    # the scan output's constant from synthesis goes, and the last flop drives the port
    set scan_out [port_net $block "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_constant $old
    }
    $scan_out connect $net
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# chain lists
set handle [open $build_dir/scan_chains.tsv w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain names} $chains {
    set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
    set position 0
    foreach name $names {
        puts $handle "$chain\t$position\t$clock\t$name"
        incr position
    }
}
close $handle
set handle [open $report_dir/3_scan_chains.txt w]
dict for {chain names} $chains {
    set flops [llength $names]
    puts $handle [format "chain %2d %-8s %5d flops%s" $chain \
        [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}] $flops \
        [expr {$flops > $scan_chain_limit ? " over the limit of $scan_chain_limit" : ""}]]
}
close $handle
