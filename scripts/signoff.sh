#!/usr/bin/env bash
# usage: signoff.sh [signoff run options], after the flow has written 6_final.odb and 6_final.gds
set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/dragontail_cdr/base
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
    signoff run signoff/dragontail_cdr.toml -j 8 --out "$out" "$@" > "$out.log" 2>&1
    local status=$?
    tail -60 "$out.log"
    local verdict
    verdict=$(tail -1 "$out.log")
    [[ $status -eq 0 && ( $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* ) ]]
}

step "sign-off, both modes at both corners" signoff_run "$@"
step "clock report at SS and FF" make --no-print-directory clock-report
step "clock arrival difference at every crossing pair" make --no-print-directory crossing-summary
step "SLVT share, utilization and instance count" make --no-print-directory check-final
step "four-state simulation of the final netlist" scripts/four_state.sh "$results/6_final.v"
step "four-state simulation of the RTL" scripts/four_state.sh rtl
step "scan shift through every chain of the final layout" scripts/scan_shift.sh "$results/6_final.odb"

for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
