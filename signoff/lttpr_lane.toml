include = "signoff/lttpr_lane.limits.toml"
design  = "designs/lttpr_lane.json"

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]
