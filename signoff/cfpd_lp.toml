# Release 2.0 of the base revision, with its power goal while imaging
include = ["signoff/cfpd_lp.limits.toml", "signoff/cfpd_lp.common.toml"]
name = "cfpd_lp"
