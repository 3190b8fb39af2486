# Low-profile derivative, 1.06 GHz grade: the block's limits with the patch buffers in 256x64
# macros, in a 5:1 outline of at most the block's die goal
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# a 256x64 patch macro holds half the bits of a 256x128 one and is assumed to draw half its 3 mW
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }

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

# outline: a 5:1 slot of at most the block's outline goal, too low for the 84 um patch macros
[[goal]]
figure = "die_area_um2"
max = 33160
