include = "signoff/serin_ppk.limits.toml"
design = "designs/serin_ppk.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
