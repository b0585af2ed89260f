#!/usr/bin/env bash
# usage: eco_cases.sh START_ODB ECO_NETLIST LIBERTY_PATTERN BUILD_DIR
# Each ECO check must fail on its bad input: the patch size check on an oversized patch record, and the
# patch comparison on the unpatched start database against the ECO's netlist.
set -uo pipefail
start=$1
netlist=$2
liberty=$3
build=$4
project=$(cd "$(dirname "$0")/.." && pwd)
cases=$project/tests/cases/flow
mkdir -p "$build"
passed=0
failed=0

expect() {
    local name=$1 pattern=$2 output=$3
    if grep -q "$pattern" <<<"$output"; then
        echo "case $name: fails as expected: $(grep -m1 "$pattern" <<<"$output")"
        passed=$((passed + 1))
    else
        echo "case $name: did not fail with '$pattern'"
        tail -5 <<<"$output"
        failed=$((failed + 1))
    fi
}

output=$(python3 "$project/scripts/eco_budget.py" --patch "$cases/eco_patch_large.json" \
    --record "$cases/eco_record.txt" 2>&1)
expect eco_patch_large "^FAIL patch_added:" "$output"

output=$(openroad -python -no_splash -exit "$project/flow/eco_patch.py" --odb "$start" --netlist "$netlist" \
    --liberty "$liberty" --prefix case --inserted 'scan_out*' --verify --record "$build/unpatched.json" 2>&1)
if grep -q "^eco_patch: PASS" <<<"$output"; then
    output=""
fi
expect unpatched_start "^eco_patch: differs: ('input', 'u_apb_regs.apb_pslverr', 'D')" "$output"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
