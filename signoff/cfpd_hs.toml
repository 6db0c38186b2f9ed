# Release 3.0 of the base revision, with its power goal while imaging
include = ["signoff/cfpd_hs.limits.toml", "signoff/cfpd_hs.common.toml"]
name = "cfpd_hs"
