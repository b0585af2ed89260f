#!/usr/bin/env bash
# usage: scan_shift.sh [NETLIST | ODB [STITCH_REPORT]], by default the placed database and the flow's stitch
# report (or SCAN_REPORT); SCAN_SHIFT_DIR names the folder for the runs
set -uo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/flow/results/asap7/dragontail_cdr/base
target=${1:-$results/3_place.odb}
report=${2:-${SCAN_REPORT:-$project/build/flow/reports/asap7/dragontail_cdr/base/scan_chains.rpt}}

fail() {
    echo "scan_shift $target: FAIL ($1)"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -n ${FLOW_HOME:-} && -d $cells ]] || fail "no ASAP7 cell models under \$FLOW_HOME"
models=("$project/tb/models/fakeram_256x128.sv" "$project/tb/models/fakeram_256x64.sv")
for file in "$project/tb/scan_shift_tb.sv" "${models[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done
[[ -f $target ]] || fail "missing $target"
[[ -f $report ]] || fail "missing stitch report $report"
source_path=$(realpath "$target")
name=$(basename "${source_path%.*}")_$(printf %s "$source_path" | md5sum | cut -c1-6)
run=${SCAN_SHIFT_DIR:-$project/build/sim/scan_shift}/$name
rm -rf "$run"
mkdir -p "$run"
start=$SECONDS

# netlist of a database
# Tap, filler and decap cells have no logic and are left out of the netlist. A netlist that is given
# keeps them, and the kit's empty modules stand in for the ones that the flow places.
if [[ $target == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$run/netlist.v
    cat > "$run/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
puts "netlist: $removed tap, filler and decap cells left out"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
EOF
    NETLIST_ODB=$source_path NETLIST_FILE=$netlist openroad -no_splash -exit "$run/write_netlist.tcl" \
        > "$run/write_netlist.log" 2>&1
    [[ -s $netlist ]] || fail "openroad wrote no netlist, see $run/write_netlist.log"
    grep -h "^netlist:" "$run/write_netlist.log"
else
    netlist=$source_path
fi

# chain trace, from each scan_in port through buffers, inverters and SDFH flops to its scan_out port
python3 - "$netlist" "$report" "$run/chains.txt" "$run/report_differs.txt" <<'EOF'
import re
import sys

netlist_path, report_path, chains_path, differs_path = sys.argv[1:5]
chain_count = 16
text = open(netlist_path).read()

def plain(name):
    return name.replace("\\", "").strip()

instances = {}
loads = {}
for cell, name, body in re.findall(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[plain(name)] = (cell, pins)

alias = {}
def root(net):
    while net in alias:
        net = alias[net]
    return net

for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    a, b = root(plain(left)), root(plain(right))
    if a != b:
        alias[a] = b

for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if net:
            loads.setdefault(root(net), []).append((name, pin))

def kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return None

# what a net reaches through buffers and inverters
def reach(net, scan_out):
    found, ends = [], []
    queue, seen = [(root(net), 0)], set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            ends.append(parity)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            role = kind(cell)
            if role == "scan" and pin == "SI":
                found.append((name, parity))
            elif role in ("buffer", "inverter") and pin == "A" and pins.get("Y"):
                queue.append((root(pins["Y"]), parity ^ (role == "inverter")))
    return found, ends

def trace(chain):
    net = f"scan_in[{chain}]"
    scan_out = root(f"scan_out[{chain}]")
    flops, inversions, member = [], 0, set()
    while True:
        found, ends = reach(net, scan_out)
        if len(found) == 1 and not ends:
            name, parity = found[0]
            if name in member:
                return flops, inversions, f"loops back to {name}"
            member.add(name)
            flops.append(name)
            inversions += parity + 1
            net = instances[name][1].get("QN", "")
            if not net:
                return flops, inversions, f"{name} has no QN net"
        elif not found and len(ends) == 1:
            return flops, inversions + ends[0], None
        elif not found:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, inversions, f"ends at {where} without reaching scan_out[{chain}]"
        else:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, inversions, f"{where} reaches {len(found)} scan inputs and {len(ends)} scan outputs"

stitched = {}
for line in open(report_path):
    match = re.match(r"chain (\d+) length (\d+) from (\S+) to (\S+)", line)
    if match:
        stitched[int(match[1])] = (int(match[2]), plain(match[3]), plain(match[4]))

# The trace sets the lengths; a stitch report that disagrees fails the chain but does not stop its shift.
scan_flops = sum(1 for cell, _ in instances.values() if kind(cell) == "scan")
chained = 0
with open(chains_path, "w") as out, open(differs_path, "w") as differs:
    for chain in range(chain_count):
        flops, inversions, problem = trace(chain)
        if problem:
            print(f"scan-shift: chain {chain:2d}: {problem}")
            out.write(f"{chain} 0 0\n")
            continue
        chained += len(flops)
        out.write(f"{chain} {len(flops)} {inversions}\n")
        if chain not in stitched:
            line = f"chain {chain:2d}: not in the stitch report"
        elif stitched[chain] != (len(flops), flops[0], flops[-1]):
            length, first, last = stitched[chain]
            line = (f"chain {chain:2d}: the netlist has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                    f"the stitch report {length} from {first} to {last}")
        else:
            continue
        print(f"scan-shift: {line}")
        differs.write(line + "\n")
print(f"scan-shift: {scan_flops} SDFH flops in the netlist, {chained} of them in traced chains")
EOF
[[ $? -eq 0 && -s $run/chains.txt ]] || fail "chain trace did not run"

# cell models, renamed to the design's flavours
# Flops get 10 ps to QN. Clock gates, the clock mux and clock buffers have no delay here, so without it
# the order of events within one time step would decide whether a flop behind them sees old or new data.
for flavour in L SL; do
    for file in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/^module (DFF|SDF)/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$file"
    done
done > "$run/cells.v"

# build and run
if ! iverilog -g2012 -s scan_shift_tb -o "$run/sim.vvp" "$project/tb/scan_shift_tb.sv" "$netlist" \
        "${models[@]}" "$run/cells.v" > "$run/compile.log" 2>&1; then
    grep -vE "sorry: (ifnone with an edge|constant selects in always)" "$run/compile.log" | head -20
    fail "iverilog did not build, see $run/compile.log"
fi
vvp -n "$run/sim.vvp" "+chains=$run/chains.txt" > "$run/sim.log" 2>&1
status=$?
grep -E "^(scan-shift|SCAN-SHIFT)" "$run/sim.log"

verdict=$(grep -E "^SCAN-SHIFT (PASS|FAIL)" "$run/sim.log" | tail -1)
differing=$(grep -c . "$run/report_differs.txt")
elapsed=$((SECONDS - start))
problems=()
[[ $status -eq 0 ]] || problems+=("vvp exited with $status")
[[ $verdict == "SCAN-SHIFT PASS"* ]] || problems+=("${verdict:-no verdict}")
[[ $differing -eq 0 ]] || problems+=("$differing chain(s) differ from the stitch report $report")
if [[ ${#problems[@]} -gt 0 ]]; then
    summary=$(printf '%s, ' "${problems[@]}")
    fail "${summary}${elapsed} s, log $run/sim.log"
fi
echo "scan_shift $target: pass (${elapsed} s)"
