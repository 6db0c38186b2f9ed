# Spatial-coherence power Doppler engine, 100 MHz speed grade of the base revision: its power goal while idle
include = "signoff/cfpd_100mhz.limits.toml"

# Power while idle: both clocks running and the engine disabled while the configuration is written through the ring,
# as the bench prints the window in the workload run
[power]
workload = "test=workload"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# Idle power at tt. The figure holds the 5 mW that the supply plan assumes for each of the ten SRAMs (50 mW), so the
# block's own estimate is at most 20 mW, as in the 82 MHz grade.
[[goal]]
figure = "power_mw"
max = 70
