# Release 3.0 of the base revision, with its power goal while idle
include = ["signoff/cfpd_hs_idle.limits.toml", "signoff/cfpd_hs.common.toml"]
name = "cfpd_hs_idle"
