# Release 1.1 of the base revision: the LAGS register, added by a script to the routed 1.0 base
include = "signoff/cfpd_lags.common.toml"
name = "cfpd_lags"

# Power while the engine images: from the first to the last coherence output of the workload
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
