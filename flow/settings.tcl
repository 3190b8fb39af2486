# design and platform
set design maracas
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set report_dir $build_dir/reports
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/syn/maracas.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/maracas.sdc"}]
set thread_count 8

# libraries, RVT and LVT as synthesis maps them
set thresholds {R L}
set corners {slow SS fast FF typical TT}
set macro_cells {fakeram_256x128 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_low_cell TIELOx1_ASAP7_75t_R
set filler_cells [concat {*}[lmap vt $thresholds { lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt } }]]

# floorplan
set starting_utilization 0.52
# The slot at the top is 3.5:1, so the die holds that ratio and the core is the die less the margin.
set aspect_ratio 3.5
# The margin is a whole number of 8-row steps (2.16 um), so rows, the macros' M4 pins and the
# core's top edge share one grid.
set core_margin 2.16
set floorplan_step 2.16
set macro_step 0.432
set macro_halo 1.08
set patch_channel 13.824
set template_channel 7.776
set template_gap 10.8
set patch_back_gap 0.096
set m5_pitch 0.048
set m5_offset 0.012

# macro instances, found by pattern in the netlist
set patch_ram_cell fakeram_256x128
set patch_ram_pattern {patch_list\D*(\d)\D*patch_bank\D*(\d)}
set template_ram_cell fakeregfile_128x64
set template_ram_pattern {template_half\D*(\d)}

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set centre_pin_share 0.40
# pins of an earlier release, or empty for pins placed in the regions above
set pin_places flow/pins_release_1_2.tcl
set patch_pin_overhang 4.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7 {width 0.288 spacing 2.412 pitch 5.400 offset 1.000}
set template_strap_m5 {width 0.120 spacing 0.072 pitch 1.080 offset 0.300}
set template_strap_m6 {width 0.288 spacing 0.096 pitch 2.160 offset 0.513}
set patch_strap_m5 {width 0.120 spacing 0.072 pitch 4.000 offset 1.000}
set patch_strap_m6 {width 0.288 spacing 0.096 pitch 4.000 offset 1.000}
# The deck wants 45 nm between V6 cuts, where the via rule leaves 34.
set via6_cut_pitch {0.340 0.080}
# pitch of the top level's M8 straps of each supply, which feed the block where they cross its M7
set top_m8_pitch 10.0
set top_m8_offset 2.5

# Routing stays within M7. M1 holds the cells' own wiring, and a signal routed on it broke the
# deck's V0 rule at a cell contact, so signals start on M2.
set signal_layers M2-M7
set clock_layers M2-M7

# scan
set scan_chains 24
set scan_ring_chain 0
set scan_chain_limit 500
set scan_flop {DFFHQNx(\d)_ASAP7_75t_(\w+)}
set scan_cell {SDFHx%s_ASAP7_75t_%s}
set synchronizer_first_stage {*sync[./]first*}

# placement
set place_density 0.60
set place_seed 1
set port_buffer_cell BUFx3_ASAP7_75t_R

# Register cloning. A lane group is the interpolator lanes of one list that lie together: global
# placement puts lanes 0 to 3 of each list south of lanes 4 to 7, about 15 um apart, so each list
# gives two groups. A register whose loads reach more than one group, and which the rule below
# picks, gets a copy for each further group, named with the suffix _clone and the group's index
# here. The SAD's lanes form no group: placement interleaves lanes 0 to 3 and 4 to 7 of the sum
# across the same 90 um, so a copy of the template select for lanes 4 to 7 spread its loads as
# wide as the register did (89.7 against 89.8 um), and the select has over 90 ps of placed slack.
set lane_groups {
    {{list 0 lanes 0-3} {^read_list\[0\]\.interp_lane\[[0-3]\]\.}}
    {{list 0 lanes 4-7} {^read_list\[0\]\.interp_lane\[[4-7]\]\.}}
    {{list 1 lanes 0-3} {^read_list\[1\]\.interp_lane\[[0-3]\]\.}}
    {{list 1 lanes 4-7} {^read_list\[1\]\.interp_lane\[[4-7]\]\.}}
}
set clone_suffix _clone
# Which registers of more than one lane group get copies: every one (groups), or only those whose
# output slack at global placement, before any repair, is under clone_slack_limit ps while their
# loads spread over more than clone_spread_limit um (timing). The limit is the most that the tree,
# repair and routing were seen to take from such a register between global placement and sign-off:
# 46.1 ps (lane_phase_across[2] of list 0 in the 1.20 GHz grade, run r10), rounded up.
set clone_rule timing
set clone_slack_limit 50
set clone_spread_limit 10.0

# Spare cells for metal-only fixes, in groups of the cells below and one tie cell that holds every
# input low. The named groups sit at the centre of the registers that their pattern matches, and
# each further group goes where registers lie farthest from every group so far. No register may lie
# farther than the distance from a group, centre to centre. Instance names are
# spare_GROUP_KIND_INDEX, so group names have no underscore.
set spare_prefix spare_
set spare_cells {
    INVx1_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# The ring's registers and the core side of the status handshake each get a group of their own,
# on their own clock. Metal revision 1 used every flop, OAI22 and AO22 of the groups there, so
# these two groups hold the extra cells below on top of the cells above.
set spare_groups {
    {sequencer {^sequencer\.}}
    {sorter {^sorter\.}}
    {ring {^ring\.(status_|error_sticky|control_hold|acknowledge(\$|$)|ring_out_|(toggle|core_reset|reset_report|handshake_reset)_sync(_even|_odd)?\.)|^ring_reset_sync\.}}
    {snapshot {^ring\.(snapshot_|toggle(\$|$)|pending|report_line|reset_line|report_parity|reset_settle|(acknowledge|hold)_sync\.)|^handshake_reset_sync\.}}
    {lanes0 {^read_list\[0\]\.patch_read\.lane_phase_}}
    {lanes1 {^read_list\[1\]\.patch_read\.lane_phase_}}
}
set spare_extra_groups {ring snapshot}
set spare_extra_cells {
    OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 1
}
set spare_cover_groups 23
set spare_distance 25.0
set spare_group_rows 2

# cells that only timing repair may use, after the clock tree; none in this grade
set repair_only_cells {}

# clock tree
# LVT clock buffers keep the insertion delay, and with it the 5% derate on the tree, short.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_lead 80
set macro_clock_tolerance 10
set macro_buffer_delay 35
set macro_gate_delay 45
set macro_distance_cost 0.5
set clock_max_skew 30
set clock_tree_options {}
# clock gates with less enable slack than this after the tree take the LVT gate
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_fast_cell ICGx1_ASAP7_75t_L
set clock_gate_slack_limit 20.0
set clock_max_slew 55
set clock_pin_slew_limit 60
set clock_wire_layer M5
set hold_margin 12
# The platform bars the slow HB cells along with every *xp* cell, but they pad hold with far fewer cells.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set detailed_route_iterations 64

# Port budgets. The register that they count from is chosen before any parasitics with three
# corners loaded, and on extracted wires it lies some ps from a corner's mean arrival, where
# sign-off takes its register: 35 and 39 ps after the fast and slow means on the low-profile
# outline (run r54), where the flow read the template inputs' hold 28 ps better than sign-off, and
# 7 ps on the compact outline at 1.20 GHz (hold +12.3 ps in the flow, +5.4 at sign-off, the first
# layout of the repaired ring). Every outline therefore corrects the budgets by those distances
# once wires are estimated (flow/open.tcl).
set port_budget_corners {fast slow}

# Change on the routed database. The template inputs into the skid pass several hold buffers, and
# missed setup at sign-off by 6.7 ps (compact outline, 1.20 GHz, run r47) and 0.9 ps (base outline,
# 1.06 GHz, the first layout of the repaired ring), so every routed layout gets the scripted change
# of threshold on such buffers (flow/eco.tcl), which changes nothing where no path is short.
set eco_setup_margin 15.0
set eco_hold_margin 18.0
set eco_buffer_pattern hold*
set eco_rounds 6

# sign-off views
set layout_picture_width 2400

# A grade other than the 1.06 GHz one (MARACAS_GRADE) changes the settings above in a file of its own.
if {[info exists ::env(MARACAS_GRADE)] && $::env(MARACAS_GRADE) ni {"" 1g06}} {
    source [file join [file dirname [info script]] grade_$::env(MARACAS_GRADE).tcl]
}

# An outline other than release 3.0's (MARACAS_OUTLINE) changes the floorplan's settings in a file of its own.
if {[info exists ::env(MARACAS_OUTLINE)] && $::env(MARACAS_OUTLINE) ni {"" base}} {
    source [file join [file dirname [info script]] outline_$::env(MARACAS_OUTLINE).tcl]
}
