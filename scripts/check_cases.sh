#!/usr/bin/env bash
# usage: check_cases.sh BUILD_DIR ODB SETTINGS OUTLINE RTLIL, with the flow's make command in ORFS_RUN
set -uo pipefail
build=$1
odb=$2
settings=$3
outline=$4
rtlil=$5
scripts=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$scripts/../tests/cases/flow" && pwd)
project=$(cd "$scripts/.." && pwd)
mkdir -p "$build"
passed=0
failed=0

floorplan_check() {
    openroad -python -no_splash -exit "$scripts/check_floorplan.py" "$@" 2>&1
}

place_check() {
    eval "$ORFS_RUN RUN_SCRIPT=$scripts/check_place.tcl RUN_LOG_NAME_STEM=check_case CHECK_ODB=$1 CHECK_SDC=$2" 2>&1
}

final_check() {
    openroad -python -no_splash -exit "$scripts/check_final.py" "$@" 2>&1
}

expect() {
    local name=$1 item=$2 output=$3
    if grep -q "^FAIL $item:" <<<"$output"; then
        echo "case $name: fails as expected: $(grep -m1 "^FAIL $item:" <<<"$output")"
        passed=$((passed + 1))
    else
        echo "case $name: did not fail on $item"
        grep -E "^(PASS|FAIL)" <<<"$output" | head -20
        failed=$((failed + 1))
    fi
}

mutate() {
    openroad -python -no_splash -exit "$cases/$1.py" "$odb" "$build/$1.odb" > "$build/$1.log" 2>&1
}

# floorplan and scan targets
for pair in macro_rotated:macros tie_stack_abutted:macros pin_side:pins cell_in_halo:keepouts chain_broken:chains \
        chain_clock_mixed:chains chain_uneven:chains; do
    name=${pair%%:*}
    mutate "$name"
    expect "$name" "${pair##*:}" "$(floorplan_check --odb "$build/$name.odb" --settings "$settings" \
        --outline "$outline" --rtlil "$rtlil")"
done
expect outline_overfull utilization "$(floorplan_check --odb "$odb" --settings "$settings" \
    --outline "$cases/outline_overfull.json" --rtlil "$rtlil")"
expect settings_top_layer layers "$(floorplan_check --odb "$odb" --settings "$cases/settings_top_layer.txt" \
    --outline "$outline" --rtlil "$rtlil")"
expect missing_rtlil input "$(floorplan_check --odb "$odb" --settings "$settings" --outline "$outline" \
    --rtlil "$build/no_such.rtlil")"

# final layout targets
limits=$project/signoff/dragontail_cdr.limits.toml
rm -f "$build/slvt_swap.odb"
mutate slvt_swap
expect slvt_swap slvt "$(final_check --odb "$build/slvt_swap.odb" --outline "$outline" --limits "$limits")"
expect outline_larger utilization "$(final_check --odb "$odb" --outline "$cases/outline_larger.json" \
    --limits "$limits")"
expect limits_few_cells utilization "$(final_check --odb "$odb" --outline "$outline" \
    --limits "$cases/limits_few_cells.toml")"

# spare cells, each case against the unspoilt database as the placement reference
spare_check() {
    openroad -python -no_splash -exit "$scripts/check_spares.py" "$@" 2>&1
}
for pair in spare_tie_open:ties spare_removed:mix spare_moved:frozen; do
    name=${pair%%:*}
    mutate "$name"
    expect "$name" "${pair##*:}" "$(spare_check --odb "$build/$name.odb" --reference "$odb")"
done

# constraints, macros and supplies
mutate macro_overlap
expect macro_overlap macros "$(place_check "$build/macro_overlap.odb" "$project/constraints/flow.sdc")"
mutate supply_open
expect supply_open supply "$(place_check "$build/supply_open.odb" "$project/constraints/flow.sdc")"
mutate flop_unclocked
expect flop_unclocked unclocked "$(place_check "$build/flop_unclocked.odb" "$project/constraints/flow.sdc")"
expect unmatched_constraint sdc "$(place_check "$odb" "$cases/unmatched_constraint.sdc")"
expect unconstrained_outputs unconstrained "$(place_check "$odb" "$cases/unconstrained_outputs.sdc")"

# clock tree
# The case needs a built tree, by default the clock tree stage's database next to the placed one. A
# verdict that was never computed does not count as the expected failure.
clock_db=${CLOCK_DB:-$(dirname "$odb")/4_cts.odb}
rm -f "$build/clock_skewed.odb" "$build/clock_skewed.txt"
openroad -python -no_splash -exit "$cases/clock_skewed.py" "$clock_db" "$build/clock_skewed.odb" \
    > "$build/clock_skewed.log" 2>&1
eval "$ORFS_RUN RUN_SCRIPT=$scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_case CLOCK_CORNER=slow \
    CLOCK_DB=$build/clock_skewed.odb CLOCK_REPORT=$build/clock_skewed.txt CLOCK_PAIRS=$build/clock_skewed.tsv" \
    > /dev/null 2>&1
expect clock_skewed skew "$(grep -v 'not computed' "$build/clock_skewed.txt" 2>&1)"

# skew of the APB clock, outside the clk_in family
rm -f "$build/pclk_skewed.odb" "$build/pclk_skewed.txt"
openroad -python -no_splash -exit "$cases/pclk_skewed.py" "$clock_db" "$build/pclk_skewed.odb" \
    > "$build/pclk_skewed.log" 2>&1
eval "$ORFS_RUN RUN_SCRIPT=$scripts/clock_report.tcl RUN_LOG_NAME_STEM=pclk_case CLOCK_CORNER=slow \
    CLOCK_DB=$build/pclk_skewed.odb CLOCK_REPORT=$build/pclk_skewed.txt CLOCK_PAIRS=$build/pclk_skewed.tsv" \
    > /dev/null 2>&1
expect pclk_skewed skew "$(grep -v 'not computed' "$build/pclk_skewed.txt" 2>&1)"

# crossing pairs at both corners, with a leaf of crossing registers behind ten buffers
rm -f "$build"/crossing_skewed*
openroad -python -no_splash -exit "$cases/crossing_skewed.py" "$clock_db" "$build/crossing_skewed.odb" \
    > "$build/crossing_skewed.log" 2>&1
for corner in slow fast; do
    eval "$ORFS_RUN RUN_SCRIPT=$scripts/clock_report.tcl RUN_LOG_NAME_STEM=crossing_case_$corner \
        CLOCK_CORNER=$corner CLOCK_DB=$build/crossing_skewed.odb CLOCK_REPORT=$build/crossing_skewed_$corner.txt \
        CLOCK_PAIRS=$build/crossing_skewed_$corner.tsv" > /dev/null 2>&1
done
expect crossing_skew crossings "$(python3 "$scripts/crossing_skew.py" --slow-report "$build/crossing_skewed_slow.txt" \
    --slow-pairs "$build/crossing_skewed_slow.tsv" --fast-report "$build/crossing_skewed_fast.txt" \
    --fast-pairs "$build/crossing_skewed_fast.tsv" --table "$build/crossing_skewed.tsv" \
    --summary "$build/crossing_skewed_summary.txt" 2>&1)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
