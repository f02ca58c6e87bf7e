include = "signoff/serin_ppk.limits.toml"
design = "designs/serin_ppk.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en is 0 in the functional modes"

[[mode]]
name = "func"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "func_eol"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "shift_eol"
sdc = ["constraints/serin_ppk.sdc"]

[files]
synth = "build/flow/serin_ppk/results/asap7/serin_ppk/base/1_2_yosys.v"
odb = "build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.odb"
gds = "build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.gds"
