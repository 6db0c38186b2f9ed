# Release 2.0 of the base revision, with its power goal while idle
include = ["signoff/cfpd_lp_idle.limits.toml", "signoff/cfpd_lp.common.toml"]
name = "cfpd_lp_idle"
