#!/usr/bin/env bash
# usage: four_state.sh rtl | NETLIST | ODB | cases, with FOUR_STATE_DIR naming the folder for the runs;
# FOUR_STATE_SED names a sed script applied to the RTL, FOUR_STATE_DESIGN a design file other than
# design.json (the ECO's patched copy), and cases runs every bad input under tests/cases/flow
set -uo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-}

# bad inputs
# Each case edits the divider in the RTL and must fail on the divided clocks.
if [[ $target == cases ]]; then
    status=0
    for edit in "$project"/tests/cases/flow/four_state_*.sed; do
        name=$(basename "$edit" .sed)
        output=$(FOUR_STATE_SED=$edit FOUR_STATE_NAME=$name "$0" rtl 2>&1)
        if grep -q "^four_state rtl: FAIL" <<<"$output" && grep -q "^four-state: at .*clk_div" <<<"$output"; then
            echo "case $name: fails as expected: $(grep -m1 '^four-state: at .*clk_div' <<<"$output")"
        else
            echo "case $name: did not fail on the divided clocks"
            tail -5 <<<"$output"
            status=1
        fi
    done
    exit $status
fi

fail() {
    echo "four_state ${target:-?}: FAIL ($1)"
    exit 1
}

[[ -n $target ]] || fail "no target: give rtl or a netlist path"
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -n ${FLOW_HOME:-} && -d $cells ]] || fail "no ASAP7 cell models under \$FLOW_HOME"
models=("$project/tb/models/fakeram_256x128.sv" "$project/tb/models/fakeram_256x64.sv")
for file in "$project/tb/four_state_tb.sv" "${models[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

if [[ $target == rtl ]]; then
    name=${FOUR_STATE_NAME:-rtl}
else
    [[ -f $target ]] || fail "missing $target"
    source_path=$(realpath "$target")
    name=$(basename "${source_path%.*}")_$(printf %s "$source_path" | md5sum | cut -c1-6)
fi
run=${FOUR_STATE_DIR:-$project/build/sim/four_state}/$name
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
elif [[ $target != rtl ]]; then
    netlist=$source_path
fi

# cell models, renamed to the design's flavours
# Flops get 10 ps to QN. Clock gates, the clock mux and clock buffers have no delay here, so without it
# the order of events within one time step would decide whether a flop behind them sees old or new data.
for flavour in L SL; do
    for file in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/^module (DFF|SDF)/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$file"
    done
done > "$run/cells.v"

# sources
if [[ $target == rtl ]]; then
    design=${FOUR_STATE_DESIGN:-$project/design.json}
    [[ -f $design ]] || fail "missing $design"
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$design")
    [[ ${#files[@]} -gt 0 ]] || fail "no RTL files in design.json"
    sources=()
    for file in "${files[@]}"; do
        [[ -f $project/$file ]] || fail "missing $file"
        sources+=("$project/$file")
    done
    if [[ -n ${FOUR_STATE_SED:-} ]]; then
        [[ -f $FOUR_STATE_SED ]] || fail "missing $FOUR_STATE_SED"
        mkdir -p "$run/rtl"
        edited=()
        for file in "${sources[@]}"; do
            sed -f "$FOUR_STATE_SED" "$file" > "$run/rtl/$(basename "$file")"
            edited+=("$run/rtl/$(basename "$file")")
        done
        cat "${sources[@]}" | cmp -s - <(cat "${edited[@]}") && fail "$FOUR_STATE_SED changes no RTL line"
        sources=("${edited[@]}")
    fi
else
    sources=("$netlist")
fi

# build and run
if ! iverilog -g2012 -s four_state_tb -o "$run/sim.vvp" "$project/tb/four_state_tb.sv" "${sources[@]}" \
        "${models[@]}" "$run/cells.v" > "$run/compile.log" 2>&1; then
    grep -vE "sorry: (ifnone with an edge|constant selects in always)" "$run/compile.log" | head -20
    fail "iverilog did not build, see $run/compile.log"
fi
vvp -n "$run/sim.vvp" > "$run/sim.log" 2>&1
status=$?
grep -E "^(four-state|FOUR-STATE|ERROR|.*Assertion)" "$run/sim.log" | head -60

errors=$(grep -cE "^ERROR|Assertion failed" "$run/sim.log")
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$run/sim.log" | tail -1)
elapsed=$((SECONDS - start))
problems=()
[[ $status -eq 0 ]] || problems+=("vvp exited with $status")
[[ $errors -eq 0 ]] || problems+=("$errors assertion error(s)")
[[ $verdict == "FOUR-STATE PASS" ]] || problems+=("${verdict:-no verdict}")
if [[ ${#problems[@]} -gt 0 ]]; then
    summary=$(printf '%s, ' "${problems[@]}")
    fail "${summary}${elapsed} s, log $run/sim.log"
fi
echo "four_state $target: pass (${elapsed} s)"
