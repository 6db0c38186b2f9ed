# Idle power of release 3.0 of the revision, measured by the power and IR checks alone and recorded without a goal
include = ["signoff/cfpd_100mhz.limits.toml", "signoff/cfpd_eco_hs.common.toml"]
name = "cfpd_eco_hs_idle"

# Both clocks run with the engine disabled while the configuration is written through the ring
[power]
workload = "test=workload"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
