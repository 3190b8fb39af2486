# The compact derivative (release 4.0): release 3.0's netlist on a 3.5:1 die of at most 29,760 um2.
# Read at the end of flow/settings.tcl when MARACAS_OUTLINE is compact, after the grade's file.

# The die is the tallest of whole steps within the area, not sized from the starting utilization.
set die_area_limit 29760

# List 1 mirrors list 0 about release 3.0's centre line, not the new core's, so that the macros and
# the centre keep their x places and the width comes out of the strip east of list 1.
set list_mirror_axis 170.10

# Release 3.0's pins, moved with the outline: north and east pins to the new edges, west pins south
# with the template RAMs by the 6.48 um that the core's top edge moves (135 M4 tracks). The scan
# pins follow the chains' bands of the shorter core, and at the ring pins' old heights scan_in[12]
# would take the track of ring_in_data[6]; 18 tracks south (0.864 um) is the nearest shift of the
# ring pins that leaves every scan pin a track of its own.
set pin_moves {TOP {y edge} RIGHT {x edge y -0.864} LEFT {y -6.48} BOTTOM {}}

# In the 1.20 GHz grade the template inputs into the skid, with five hold buffers each, missed setup
# at sign-off by 6.7 ps (run r47), so that grade's routed layout gets a scripted change of threshold
# on such buffers (flow/eco.tcl).
if {[info exists ::env(MARACAS_GRADE)] && $::env(MARACAS_GRADE) eq "1g20"} {
    set eco_setup_margin 15.0
    set eco_buffer_pattern hold*
    set eco_rounds 6
}
