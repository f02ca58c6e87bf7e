include = "signoff/ppk_lane.limits.toml"
design = "designs/ppk_lane.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
