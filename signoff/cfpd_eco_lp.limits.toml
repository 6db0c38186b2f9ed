# Spatial-coherence power Doppler engine, low-power implementation of the revision with the coherence port on the north
# edge: the same limits and sustained power goal as the base. The revision's port budgets are in its configuration.
include = "signoff/cfpd_lp.limits.toml"
