#!/usr/bin/env bash
# usage: views_cases.sh VIEWS_DIR BUILD_DIR REPORTS_DIR, with the flow's make command in ORFS_RUN
# REPORTS_DIR holds the clock reports of the same final database, for the integration tables' case.
# Each case links the views into a folder of its own, spoils one of them and must fail on its item.
set -uo pipefail
views=$(realpath "$1")
build=$2
reports=$(realpath "$3")
scripts=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$scripts/../tests/cases/flow" && pwd)
mkdir -p "$build"
build=$(realpath "$build")
passed=0
failed=0

prepare() {
    local folder=$build/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$views"/*; do
        ln -s "$file" "$folder/$(basename "$file")"
    done
    echo "$folder"
}

# A case passes only if its item fails for its own reason, so that a session that cannot run does not
# count as a caught fault.
expect() {
    local name=$1 item=$2 reason=$3 output=$4
    if grep "^FAIL $item:" <<<"$output" | grep -q -- "$reason"; then
        echo "case $name: fails as expected: $(grep -m1 "^FAIL $item:" <<<"$output" | cut -c1-220)"
        passed=$((passed + 1))
    else
        echo "case $name: did not fail on $item for its reason ($reason)"
        grep -E "^(PASS|FAIL)" <<<"$output" | head -5
        failed=$((failed + 1))
    fi
}

# an SDC line on a port that the block does not have
folder=$(prepare views_unmatched)
rm "$folder/dragontail_cdr_func_ss.sdc"
cat "$views/dragontail_cdr_func_ss.sdc" "$cases/views_unmatched.sdc" > "$folder/dragontail_cdr_func_ss.sdc"
expect views_unmatched func_ss "port .adc_strobe. not found" "$("$scripts/views_check.sh" "$folder" "$folder/check" func_ss 2>&1)"

# a net without its parasitics
folder=$(prepare views_spef_cut)
rm "$folder/dragontail_cdr_ss.spef"
python3 "$cases/views_spef_cut.py" "$views/dragontail_cdr_ss.spef" "$folder/dragontail_cdr_ss.spef"
expect views_spef_cut func_ss "unannotated drivers with a load" "$("$scripts/views_check.sh" "$folder" "$folder/check" func_ss 2>&1)"

# a pin off its edge
folder=$(prepare views_pin_inside)
rm "$folder/dragontail_cdr.lef"
python3 "$cases/views_pin_inside.py" "$views/dragontail_cdr.lef" "$folder/dragontail_cdr.lef"
expect views_pin_inside lef "pin adc_valid lies on no edge" "$("$scripts/views_check.sh" "$folder" "$folder/check" lef 2>&1)"

# a clock-to-output arc of the early model 20 ps late
folder=$(prepare views_arc_late)
rm "$folder/dragontail_cdr_func_ss_min.lib"
python3 "$cases/views_arc_late.py" "$views/dragontail_cdr_func_ss_min.lib" "$folder/dragontail_cdr_func_ss_min.lib"
expect views_arc_late liberty_ss "tie_tvalid hold .* ps in the Liberty model" "$("$scripts/views_check.sh" "$folder" "$folder/check" liberty_ss 2>&1)"

# the integration manual's tables from a clock report of another database than the views'
folder=$(prepare integration_tables_mixed)
sed -f "$cases/integration_tables_mixed.sed" "$reports/clock_report_slow.txt" > "$folder/clock_report_slow.txt"
expect integration_tables_mixed input "come from different databases" "$(python3 "$scripts/integration_tables.py" \
    --run case --views "$folder" --clock-slow "$folder/clock_report_slow.txt" \
    --clock-fast "$reports/clock_report_fast.txt" 2>&1)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
