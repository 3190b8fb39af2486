# The 1.20 GHz grade: the core clock at 833 ps (constraints/maracas.sdc), on the same die, macros,
# pins, grid and feed points as the 1.06 GHz grade. Read at the end of flow/settings.tcl when
# MARACAS_GRADE is 1g20.

# SLVT cells are loaded, but kept for timing repair after the clock tree (at the tree, at global
# route and after detailed route), so that only paths that still miss take them. Synthesis maps to
# RVT and LVT as in the 1.06 GHz grade, and the flops and clock buffers keep their threshold, as do
# the clock gates but those short of enable slack after the tree (below).
set thresholds {R L SL}
set repair_only_cells {*_ASAP7_75t_SL}

# Lane-group copies only where placed timing calls for them: a register's output slack at global
# placement, before any repair, under 25 ps (a margin for the detour that routing adds), with its
# loads spread over more than 10 um, so that a copy for each group shortens the wire that it drives.
set clone_rule timing
set clone_slack_limit 25
set clone_spread_limit 10.0

# SLVT cells sit in rows that need SLVT filler, so the fill takes every flavour.
set filler_cells [concat {*}[lmap vt $thresholds { lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt } }]]

# clock gates short of enable slack after the tree take the SLVT gate, as repair takes SLVT cells
set clock_gate_fast_cell ICGx1_ASAP7_75t_SL

# The RAM clock gates and their buffers take about 85 ps, and the tree's root net arrives at about
# 146 ps, so no RAM pin can reach 80 ps ahead of the registers' mean of about 298 ps. A 50 ps lead
# still covers the RAMs' 50 ps input hold together with the launching register's clock-to-output.
set macro_clock_lead 50
