include = ["signoff/dragontail_cdr.limits.toml", "signoff/dragontail_cdr.common.toml"]
design = "design.json"

# the flow's results; a working run may judge another build or an earlier stage (-D layout=3_place)
[vars]
results = "build/flow/results/asap7/dragontail_cdr/base"
layout = "6_final"

[files]
synth = "${results}/1_2_yosys.v"
odb = "${results}/${layout}.odb"
gds = "${results}/6_final.gds"
