include = "signoff/ppk_lane.limits.toml"
design = "designs/ppk_lane.json"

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
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "func_eol"
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "shift_eol"
sdc = ["constraints/ppk_lane.sdc"]

[files]
synth = "build/flow/ppk_lane/results/asap7/ppk_lane/base/1_2_yosys.v"
odb = "build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.odb"
gds = "build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.gds"
