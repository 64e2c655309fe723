# Block top level, as built by the make flow
include = "signoff/rim_top.limits.toml"
design = "design.json"

# SRAMs

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
