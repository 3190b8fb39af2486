# Compact derivative, 1.06 GHz grade: the block's limits in an outline of at most 90% of base-layer
# revision 3's die, with revision 3's power goal
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.5 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# patch streams, both lists
[[timing.port]]
name = ["pat0_*", "pat1_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# candidates
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# templates
[[timing.port]]
name = ["tpl_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "macro_area_um2"
min = 11797

# outline: a 3.5:1 slot of at most 90% of base-layer revision 3's die of 33,067.4 um2 (run r41)
[[goal]]
figure = "die_area_um2"
max = 29760

# power recovery of base-layer revision 3: sign-off's power at TT on the bench's workload run,
# at most 85% of release 2.1's 78.14 mW (run r33), with the same macro_mw and the same workload
[[goal]]
figure = "power_mw"
max = 66.4
