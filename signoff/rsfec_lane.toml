include = "signoff/rsfec_lane.limits.toml"
design = "designs/rsfec_lane.json"
