#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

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

signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -40 "$out.log"
    local verdict
    verdict=$(tail -1 "$out.log")
    [[ $status -eq 0 && ( $verdict == "SIGNOFF PARTIAL"* || $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* ) ]]
}

rm -rf build/ci
mkdir -p build/ci

step "reference model tests" python3 -m pytest -q model
step "sign-off lock, design, bench, mutants and coverage" \
    signoff_step signoff/dragontail_cdr.toml build/ci/function --only lock,design,bench,mutants,coverage -j 8
step "flow through global placement, early sign-off, floorplan, scan and spare-cell targets" make ci-place

for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
