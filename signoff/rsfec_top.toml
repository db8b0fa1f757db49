include = "signoff/rsfec_top.limits.toml"
design = "designs/rsfec_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
