# Base revision of the coherence engine
include = "signoff/cfpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/cfpd.v"
def = "build/flow/final/cfpd.def"
gds = "build/flow/final/cfpd.gds"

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
