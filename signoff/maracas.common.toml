# Entries that hold for every grade of the block, included by each grade's configuration

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_en is held low in functional mode"

# the stream ports keep their functional budgets in shift mode
[[timing.port]]
name = ["pat0_*", "pat1_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cand_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["tpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in the domain that it resets (ring_rst_n in both)"

[[crossing]]
scheme = "synchroniser"
from = ["ring.acknowledge", "ring.control_hold"]
reason = "ring to core: the snapshot acknowledge and the HOLD bit are single levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring.toggle", "ring.reset_line", "handshake_reset_sync.reset"]
reason = "core to ring: the snapshot toggle, the core-in-reset level on each of the two report lines and the handshake's reset level are single bits, each taken through a two-flop synchronizer; the ring keeps a state of its own for each line, so the two lines may resolve in either order"

[[crossing]]
scheme = "synchroniser"
from = ["ring.report_line"]
reason = "core to ring: the core reset report is a level on the line of the report's parity, set by the core's reset and cleared by the renewed snapshot, high for at least 33 core cycles, each line taken through a two-flop synchronizer; the ring keeps a state of its own for each line, so the two lines may resolve in either order"

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_renewed"]
reason = "core to ring: the renewed-snapshot flag is a snapshot field, changed only when the core takes a snapshot and read by the ring only in the cycle in which it loads one, on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_held"]
reason = "core to ring: HELD is a snapshot field, changed only when the core takes a snapshot and loaded by the ring only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_*"]
reason = "core status held in the snapshot registers while the ring loads it; the load follows the synchronized toggle"

[[retimed]]
registers = ["sequencer.unreachable"]
reason = "the sequencer writes its out-of-range flags only when it issues a neighbour, at one of the 72 directions and offsets that the search reaches, which the testbench's offset checker asserts in every bench run (make check-offset); without this entry the register check reports the next state of bit 3 as different and leaves bits 0 to 2 undecided, so what the flags feed rests on the random runs, and make equiv proves the synthesized netlist equal to the RTL"

[[coverage.exclude]]
module = "maracas_sorter"
text = ["end else if (insert) begin"]
reason = "the sorter's clock gate opens only for a reset, a clear or an insert, so the arm with none of them never runs"

[[coverage.exclude]]
module = "maracas_template_queue"
text = ["? slot_tag[read_slot] : 8'd0;", "? slot_beats[read_slot] : 3'd0;"]
reason = "read_slot counts 0 to 23 and wraps, so the guard's arm for the eight unused slot codes is never taken"
