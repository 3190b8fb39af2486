# The low-profile derivative (release 5.0): release 3.0's function with each patch bank in two
# 256x64 macros, on a 5:1 die of at most 33,160 um2. Read at the end of flow/settings.tcl when
# MARACAS_OUTLINE is low, after the grade's file.

set macro_cells {fakeram_256x64 fakeregfile_128x64}
set patch_ram_cell fakeram_256x64
set patch_ram_pattern {patch_list\D*(\d)\D*patch_bank\D*(\d)\D*patch_ram\.ram_(low|high)}
set patch_ram_halves {low high}

# The 52% start needs a die of 33,390 um2 at 5:1, over the slot, so the die is the tallest of whole
# steps within the area (37 steps, 399.60 x 79.92 um).
set aspect_ratio 5.0
set die_area_limit 33160

# Each channel serves the low or the high halves of one bank, half of release 3.0's bits, so it is
# half of release 3.0's channel. The strip east of list 1 leaves the ring and scan pins room to
# turn down into the band below the macros; list 1 mirrors list 0 about the centre of the span
# from the first patch macro to that strip.
set patch_channel 6.912
set east_strip 17.28

# Release 3.0's pins, moved with the outline: north pins to the new edge, each patch bank's data
# pins spread from its low channel to its high channel (flow/floorplan.tcl), west pins below the
# template RAMs' keep-out (release 3.0's 2.16 to 60.36 um to 2.16 to 43.08 um) and south pins about
# the new centre, by straight lines between anchors of release 3.0's die (340.20 x 97.20 um), so the
# order holds. The east pins move south as one block by
# 21.84 um (455 tracks), into the band below the macros; that is the nearest such shift that leaves
# every scan pin a track of its own.
set pin_source_width 340.20
set pin_top_bank_map 1
# Each list's valid, ready, last and tag pins keep release 3.0's spacing in the gap between the lists,
# where a straight line from bank to bank would crowd them onto shared tracks.
set pin_top_extra_anchors {131.00 200.00 132.30 201.30 208.00 215.50 209.30 216.80}
set pin_moves {
    TOP {y edge}
    RIGHT {x edge y -21.84}
    LEFT {y {map {0.0 0.0 2.16 2.16 60.36 43.08 97.20 79.92}}}
    BOTTOM {x {map {0.0 0.0 170.10 AXIS 340.20 399.60}}}
}

# Spares: every register within 22.5 um of a group, nearer than release 3.0's farthest register
# (22.8 and 23.5 um), with the further groups that the longer band needs.
set spare_distance 22.5
set spare_cover_groups 31

# Lane groups of two lanes each. Under a list of 162 um a group of four lanes would spread over
# about 80 um, where one copy of a lane-wide register could not serve it. A register whose loads lie
# in several groups and spread over more than 40 um gets copies whatever its slack, since its wire
# alone costs some 18 ps at 80 um and 72 ps at 160 um.
set lane_groups {
    {{list 0 lanes 0-1} {^read_list\[0\]\.interp_lane\[[01]\]\.}}
    {{list 0 lanes 2-3} {^read_list\[0\]\.interp_lane\[[23]\]\.}}
    {{list 0 lanes 4-5} {^read_list\[0\]\.interp_lane\[[45]\]\.}}
    {{list 0 lanes 6-7} {^read_list\[0\]\.interp_lane\[[67]\]\.}}
    {{list 1 lanes 0-1} {^read_list\[1\]\.interp_lane\[[01]\]\.}}
    {{list 1 lanes 2-3} {^read_list\[1\]\.interp_lane\[[23]\]\.}}
    {{list 1 lanes 4-5} {^read_list\[1\]\.interp_lane\[[45]\]\.}}
    {{list 1 lanes 6-7} {^read_list\[1\]\.interp_lane\[[67]\]\.}}
}
set clone_spread_always 40.0

# On the 400 um row the tree builder left the registers' arrivals 126 ps apart at the slow corner
# (268 to 394 ps), and sign-off's port registers 53 ps from their mean, over its 5% of the period
# (run r54). Clustering the sinks helps, but how much follows the placement: groups of up to 20
# within 50 um gave 31 ps on that placement and 141 ps (267 to 408 ps) on the 1.06 GHz placement of
# the repaired ring, whose port registers then lay 66 ps from their mean at sign-off (run r65's
# first build). Groups of up to 24 within 60 um gave 31 ps there and 34 ps on the 1.20 GHz
# placement (38 ps before), and groups within 40 um 26 and 49 ps.
set clock_tree_options {-sink_clustering_enable -sink_clustering_max_diameter 60 -sink_clustering_size 24}
