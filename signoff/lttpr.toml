include = "signoff/lttpr.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]
