include = ["signoff/dragontail_cdr.limits.toml"]
design = "design.json"

# the flow's results; a working run may judge another build or an earlier stage (-D layout=3_place)
[vars]
results = "build/flow/results/asap7/dragontail_cdr/base"
layout = "6_final"

[files]
synth = "${results}/1_2_yosys.v"
odb = "${results}/${layout}.odb"
gds = "${results}/6_final.gds"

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

# the entry format is part of the specification, and no port shows bit 29 (dropped) of a stored entry, so this
# bench compares every write into the edge store macros with the model's entries
[[extra_bench]]
top = "edge_entries_tb"
files = ["tb/edge_entries_tb.sv"]
plusargs = ["+test=config", "+test=stress"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL declares the ports with the outputs tied low"

# structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register of the map has a field above bit 26, so these read bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only word accesses are decoded, and no writable field lies above bit 23"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q", "u_apb_regs.ack_q", "u_apb_regs.snap_req_q", "u_apb_regs.snap_ack_q"]
reason = "request and acknowledge lines of the command and status handshakes between pclk and clk_in, each into a cdr_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_regs.u_sync_core_ok.stage", "u_clkgen.u_sync_rst_in.stage"]
modes = ["func"]
reason = "rst_n clears the clk_in reset synchroniser and the pclk view of the clk_in reset"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.u_sync_rst_in.stage[1]"]
modes = ["func"]
reason = "the clk_in reset clears the synchronisers of the clk_div2 and clk_div4 resets, which release on their own clocks"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clkgen.u_sync_rst_p.stage"]
modes = ["func"]
reason = "presetn clears the pclk reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_lower", "u_apb_regs.cfg_mid", "u_apb_regs.cfg_upper", "u_apb_regs.cfg_kp", "u_apb_regs.cfg_ki", "u_apb_regs.cfg_ui", "u_apb_regs.cfg_recip", "u_apb_regs.req_abort_q"]
reason = "the configuration hold register and the command code are held while the request is up, and the clk_in side loads them only when its synchroniser shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_q"]
reason = "the status snapshot is held on clk_in while the acknowledge is up, and pclk copies it only when its synchroniser shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.apb_prdata"]
to = ["scan_out"]
reason = "scan_out carries the last flop of the only pclk chain, an APB read data register at the north end of its strip, and is read only in shift, where the APB clock mux puts every scan flop on clk_in"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the APB clock is clk_in, and both resets still clear only their synchronisers"
