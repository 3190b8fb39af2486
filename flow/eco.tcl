source [file join [file dirname [info script]] open.tcl]

open_stage 5_route 1

# the threshold changes that flow/eco_list.tcl found on the extracted routed layout
set input [open $build_dir/eco_swaps.tsv]
set swaps 0
while {[gets $input line] >= 0} {
    lassign [split $line \t] name from to
    if {[get_property [get_cells $name] ref_name] ne $from} {
        error "$name is not a $from, so the list does not fit this layout"
    }
    replace_cell $name $to
    incr swaps
}
close $input
puts "eco: $swaps cells changed"

write_db $build_dir/6_eco.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc
