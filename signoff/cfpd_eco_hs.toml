# Release 3.0 of the revision with the coherence port on the north edge, with the base's power goal while imaging
include = ["signoff/cfpd_eco_hs.limits.toml", "signoff/cfpd_eco_hs.common.toml"]
name = "cfpd_eco_hs"
