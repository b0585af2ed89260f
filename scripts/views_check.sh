#!/usr/bin/env bash
# usage: views_check.sh VIEWS_DIR CHECK_DIR [ITEM...], with the flow's make command in ORFS_RUN
# items: lef, func_ss, func_ff, shift_ss, shift_ff, liberty_ss, liberty_ff (all by default)
set -uo pipefail
views=$(realpath "$1")
check=$2
shift 2
items=("$@")
[[ ${#items[@]} -gt 0 ]] || items=(lef func_ss func_ff shift_ss shift_ff liberty_ss liberty_ff)
scripts=$(cd "$(dirname "$0")" && pwd)
rm -rf "$check"
mkdir -p "$check"
check=$(realpath "$check")

python3 "$scripts/views_check.py" wrapper "$views/dragontail_cdr.v" "$check/wrapper.v" \
    || echo "views-check: no wrapper for the Liberty model" > "$check/wrapper.log"

session() {
    local item=$1 corner mode="" kind
    case $item in
        lef) kind=lef; corner=slow ;;
        liberty_*) kind=liberty ;;
        *) kind=netlist; mode=${item%_*} ;;
    esac
    [[ $item == lef ]] || corner=$([[ ${item##*_} == ss ]] && echo slow || echo fast)
    eval "$ORFS_RUN RUN_SCRIPT=$scripts/views_check.tcl RUN_LOG_NAME_STEM=views_check_$item \
        CHECK_ITEM=$kind CHECK_CORNER=$corner ${mode:+CHECK_MODE=$mode} VIEWS_DIR=$views CHECK_DIR=$check" \
        > "$check/$item.log" 2>&1
}

# two sessions at a time
running=0
for item in "${items[@]}"; do
    session "$item" &
    running=$((running + 1))
    if [[ $running -ge 2 ]]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

python3 "$scripts/views_check.py" verdict --views "$views" --check "$check" "${items[@]}"
