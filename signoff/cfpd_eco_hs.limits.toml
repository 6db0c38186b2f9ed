# Spatial-coherence power Doppler engine, 100 MHz speed grade of the revision with the coherence port on the north
# edge: the same limits and sustained power goal as the base. The revision's port budgets are in its configuration.
include = "signoff/cfpd_hs.limits.toml"
