# Spatial-coherence power Doppler engine, low-power implementation of the base revision: the specification's limits,
# and its power goal while imaging
include = "signoff/cfpd.limits.toml"

# Power while the engine images: the workload run with two tissue components, from its first coherence output to its
# last, as the bench prints them
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Sustained power at tt. The figure holds the 5 mW that the supply plan assumes for each of the ten SRAMs (50 mW), so
# the block's own estimate is at most 55 mW.
[[goal]]
figure = "power_mw"
max = 105
