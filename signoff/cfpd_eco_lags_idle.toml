# Idle power of release 1.1 of the revision with the coherence port on the north edge
include = "signoff/cfpd_eco_lags.common.toml"
name = "cfpd_eco_lags_idle"

# Both clocks run with the engine disabled while the configuration is written through the ring
[power]
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
