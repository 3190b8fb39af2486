include = "signoff/maracas.limits.toml"
design = "design.json"

[files]
synth = "build/syn/maracas.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[timing]
max_delay_ns = 0.943

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/maracas.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maracas.sdc"]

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

# scan ports: half the core clock's period in each mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
from = ["ring.toggle", "core_reset_sync.reset", "handshake_reset_sync.reset"]
reason = "core to ring: the snapshot toggle, the core-in-reset level and the handshake's reset level are single bits, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_*"]
reason = "core status held in the snapshot registers while the ring loads it; the load follows the synchronized toggle"

[[retimed]]
registers = ["sequencer.unreachable"]
reason = "synthesis simplifies the out-of-range flags on the offsets that the sequencer can reach, so their next state differs from the RTL only in states that are never reached; the equivalence check proves the netlist equal to the RTL from reset"

[[coverage.exclude]]
module = "maracas_sorter"
text = ["end else if (insert) begin"]
reason = "the sorter's clock gate opens only for a reset, a clear or an insert, so the arm with none of them never runs"

[[coverage.exclude]]
module = "maracas_template_queue"
text = ["? slot_tag[read_slot] : 8'd0;", "? slot_beats[read_slot] : 3'd0;"]
reason = "read_slot counts 0 to 23 and wraps, so the guard's arm for the eight unused slot codes is never taken"
