# Spatial-coherence power Doppler engine, 100 MHz speed grade of the base revision: the grade's limits and its power
# goal while imaging
include = "signoff/cfpd_100mhz.limits.toml"

# Power while the engine images: the workload run with two tissue components, from its first coherence output to its
# last, as the bench prints them
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Sustained power at tt. The figure holds the 5 mW that the supply plan assumes for each of the ten SRAMs (50 mW), so
# the block's own estimate is at most 70 mW: the 82 MHz grade's 53.7 mW at 100/82 of its pixel rate is 65.5 mW, and
# the rest is for the pipeline registers and stronger cells of the shorter period.
[[goal]]
figure = "power_mw"
max = 120
