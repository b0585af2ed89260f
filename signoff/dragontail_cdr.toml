include = "signoff/dragontail_cdr.limits.toml"
design = "design.json"

# the layout to judge; a working run may point it at an earlier stage's database (-D layout=3_place)
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/dragontail_cdr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dragontail_cdr/base/${layout}.odb"
gds = "build/flow/results/asap7/dragontail_cdr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own simulation models: the kit's fakeram model ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL declares the ports with the outputs tied low"
