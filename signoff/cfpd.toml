# Base revision of the coherence engine
include = "signoff/cfpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/cfpd.v"
def = "build/flow/final.def"
gds = "build/flow/final/cfpd.gds"

[timing]
max_slew_ns = 1.0

# The SRAM Liberty limits these inputs to 0.04 ns, which no cell of the library can drive; the constraints hold them to
# the design's own limit instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*"]
reason = "the SRAM view asks 0.04 ns of slew on its address and mask inputs, below what any sky130hd cell drives"

[[mode]]
name = "func"
sdc = ["constraints/cfpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfpd_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Register handshake between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_registers.answer_toggle"]
stages = 3
gated_by = ["u_registers.u_ring_reset_sync.stage", "u_ring.u_main_reset_sync.stage"]
reason = "request and answer toggles of the register handshake; each chain is cleared by the other domain's synchronized reset, which has one stage fewer, so the clear always comes first"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request"]
to = ["u_registers.held_address", "u_registers.held_data", "u_registers.held_write"]
reason = "the ring's receive register holds the request, which the main domain captures only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_data", "u_registers.answer_refused"]
to = ["u_ring.response"]
reason = "the answer is held in the main domain and loaded into the response only after the synchronized answer toggle changes"

# Resets into each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n enters the main domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_main_reset_sync.stage"]
modes = ["func"]
reason = "rst_n reaches the ring domain through a two-stage synchronizer used as a synchronous clear of the handshake"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_registers.u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring_rst_n reaches the main domain through a two-stage synchronizer used as a synchronous clear of the handshake"

# Outline fixed at RTL freeze: 48% utilization as a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
max = 7430000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.45
max = 1.55
