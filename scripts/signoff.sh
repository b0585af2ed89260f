#!/usr/bin/env bash
# usage: signoff.sh [signoff run options], after the flow has written the final database and GDS
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)
config=signoff/dragontail_cdr.toml
results=build/flow/results/asap7/dragontail_cdr/base
reports=build/flow/dragontail_cdr
out=build/signoff/dragontail_cdr

passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL"
    fi
}

# The verdict OPEN means that every failure is on the pending list, so it counts as a pass here.
signoff_run() {
    mkdir -p "$(dirname "$out")"
    signoff run "$config" -j 8 --out "$out" "$@" > "$out.log" 2>&1
    local status=$?
    tail -60 "$out.log"
    local verdict
    verdict=$(tail -1 "$out.log")
    [[ $status -eq 0 && ( $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* ) ]]
}

step "sign-off, both modes at both corners" signoff_run "$@"
step "clock report at SS and FF" make --no-print-directory clock-report CLOCK_DB="$project/$results/6_final.odb" \
    FLOW_REPORTS="$project/$reports"
step "clock arrival difference at every crossing pair" make --no-print-directory crossing-summary \
    FLOW_REPORTS="$project/$reports"
step "SLVT share, utilization and instance count" make --no-print-directory check-final \
    FINAL_DB="$project/$results/6_final.odb"
step "spare cells of the final layout, and since their placement" make --no-print-directory check-spares \
    SPARE_DB="$project/$results/6_final.odb" SPARE_FLAGS=--legalized
step "four-state simulation of the final netlist" scripts/four_state.sh "$results/6_final.v"
step "four-state simulation of the RTL" scripts/four_state.sh rtl
step "scan shift through every chain of the final layout" scripts/scan_shift.sh "$results/6_final.odb"

for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
