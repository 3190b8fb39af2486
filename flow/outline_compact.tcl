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

# Spares: with release 3.0's 23 further groups and 25 um, the greatest distance from a register to
# its nearest group came to 24.1 um (1.06 GHz) and 24.9 um (1.20 GHz) on the shorter die, against
# release 3.0's 22.8 and 23.5 um. One or two groups more left it at 23.2 to 24.6 um, since each
# further group goes to the centre of the registers within the distance of the farthest one; with
# that distance at 22.5 um and 31 further groups (37 in all, 524 cells) the placed distance is 19.4
# and 20.6 um, and the floorplan check holds every register within 22.5 um.
set spare_distance 22.5
set spare_cover_groups 31
