include = ["signoff/dragontail_cdr.limits.toml", "signoff/dragontail_cdr.common.toml"]
name = "dragontail_cdr"
design = "build/apb_error/design.json"

# release 1.2: the APB access-error ECO on release 1.1's final database
[vars]
results = "build/flow/results/asap7/dragontail_cdr/apb_error"
start = "build/flow/results/asap7/dragontail_cdr/base/6_final.odb"

[files]
synth = "${results}/1_2_yosys.v"
odb = "${results}/6_final.odb"
gds = "${results}/6_final.gds"

[frozen]
start = "${start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_86870_", "_86871_", "_86872_", "_86873_", "_86874_"]
reason = "release 1.2 is a functional ECO of release 1.1's final database; the five excepted cells formed the old next-state logic of u_apb_regs.apb_pslverr and were left without a load by the patch, which removed them (build/flow/apb_error/patch.json)"
# ECO targets: the functional patch at most 100 cells added and 50 removed (own check, scripts/eco_budget.py),
# with the hold buffers at most 200 cells added in all, and no start cell moved
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
