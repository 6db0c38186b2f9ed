# Spatial-coherence power Doppler engine, 100 MHz speed grade: the specification's limits with the main clock at
# 10.0 ns; every other figure is that of the 82 MHz grade

kind = "block"
kit = "sky130hd"

# planned size is 38,000 cells; synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# the IR-drop budget assumes this much for each SRAM
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# register ring, against ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan ports during shift: 40% of the shift period on each side of the tester
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# samples in, coherence out: the chip's budgets keep their values at the faster clock; every mode, so that a revision
# can narrow them by interface
[[timing.port]]
name = ["*"]
modes = ["*"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# sustained throughput with two tissue components: 122,000 pixels per second at 100 MHz
[[goal]]
figure = "bench_cycles_per_pixel"
max = 820

# outline of the 82 MHz grade, cells and SRAMs at 48% of the core, a rectangle of about 3:2
[[goal]]
figure = "die_area_um2"
max = 7430000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
