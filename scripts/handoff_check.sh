#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_check.sh  Hand-off views read back against the routed block
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export HANDOFF_CHECK_VIEWS=${1:-${HANDOFF_CHECK_VIEWS:-build/handoff}}
export HANDOFF_CHECK_OUT=${HANDOFF_CHECK_OUT:-build/handoff_check}
export HANDOFF_CHECK_DB=${HANDOFF_CHECK_DB:-build/flow/final.odb}
out=$HANDOFF_CHECK_OUT
views=$HANDOFF_CHECK_VIEWS
session_limit=${HANDOFF_CHECK_TIMEOUT:-1800}
mkdir -p "$out"

passed=0
failed=0
expected=0
judged=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# session ROLE CORNER TOOL [MODE]: runs one role of the check and keeps its log
session() {
    local role=$1 corner=$2 tool=$3 mode=${4:-}
    local name=${mode:+${mode}_}${corner:+${corner}_}$role
    local result=$out/$name.txt
    rm -f "$result"
    HANDOFF_CHECK_ROLE=$role HANDOFF_CHECK_CORNER=$corner HANDOFF_CHECK_MODE=$mode \
        timeout "$session_limit" $tool -no_init -exit scripts/handoff_check.tcl > "$out/$name.log" 2>&1
    local status=$?
    if [ ! -f "$result" ] || [ "$(tail -n 1 "$result")" != "end of result" ]; then
        tail -n 5 "$out/$name.log"
        fail "$name session ended with status $status and no result, see $out/$name.log"
        return 1
    fi
    if [ $status -ne 0 ]; then
        fail "$name session ended with status $status, see $out/$name.log"
        return 1
    fi
    return 0
}

# tally FILE ITEM...: prints a result and counts its verdict lines. Each named
# item must be judged exactly once in the file, or it counts as a failure.
tally() {
    local file=$1 item count
    shift
    grep -v '^end of result$' "$file"
    count=$(grep -c '^PASS ' "$file")
    passed=$((passed + count))
    count=$(grep -c '^FAIL ' "$file")
    failed=$((failed + count))
    for item in "$@"; do
        count=$(awk -v item="$item" '($1 == "PASS" || $1 == "FAIL") && $3 == item' "$file" | wc -l)
        if [ "$count" -eq 1 ]; then
            judged=$((judged + 1))
        else
            fail "$item judged $count times in $file"
        fi
    done
}

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------
expected=$((expected + 1))
missing=()
for view in sld.lef sld_slow.lib sld_fast.lib sld.v sld_pg.v sld_func.sdc sld_shift.sdc \
        sld_common.sdc sld_func_slow.sdc sld_func_fast.sdc sld_shift_slow.sdc sld_shift_fast.sdc \
        sld.spef sld_slow.spef sld_fast.spef sld.gds sld_pins.csv sld_ring_map.csv; do
    [ -s "$views/$view" ] || missing+=("$view")
done
judged=$((judged + 1))
if [ ${#missing[@]} -eq 0 ]; then
    echo "PASS views present in $views"
    passed=$((passed + 1))
else
    fail "views missing or empty in $views: ${missing[*]}"
fi

# ----------------------------------------------------------------------------
# Pin table against release 1.0
# ----------------------------------------------------------------------------
# Later releases drop into the chip's floorplan in place of 1.0, so every pin
# keeps its order, side, layer, size and place.
reference=${HANDOFF_CHECK_PINS:-doc/release_1_0_pins.csv}
expected=$((expected + 1))
judged=$((judged + 1))
if [ ! -s "$reference" ] || [ ! -s "$views/sld_pins.csv" ]; then
    fail "pin table: $reference or $views/sld_pins.csv is missing"
elif diff <(grep -v '^#' "$reference") "$views/sld_pins.csv" > "$out/pins_against_1_0.diff"; then
    echo "PASS pin table equal to release 1.0's, $(grep -vc '^#' "$reference") lines"
    passed=$((passed + 1))
else
    fail "pin table differs from release 1.0's in $(grep -c '^[<>]' "$out/pins_against_1_0.diff") lines, see $out/pins_against_1_0.diff"
fi

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lef_items=(macro outline pins_north pins_west pins_listed supplies topmetal2)
expected=$((expected + ${#lef_items[@]}))
session lef "" openroad && tally "$out/lef.txt" "${lef_items[@]}"

# ----------------------------------------------------------------------------
# Port timing, one session per view and corner
# ----------------------------------------------------------------------------
compare_items=(ports figures arcs table)
for corner in slow fast; do
    expected=$((expected + ${#compare_items[@]}))
    session model $corner sta
    model_status=$?
    session flat $corner openroad
    flat_status=$?
    if [ $model_status -ne 0 ] || [ $flat_status -ne 0 ]; then
        fail "$corner port timing not compared"
        continue
    fi
    session compare $corner sta && tally "$out/${corner}_compare.txt" "${compare_items[@]}"
done

# ----------------------------------------------------------------------------
# Stand-alone constraints, one session per mode and corner
# ----------------------------------------------------------------------------
sdc_items=(read clocks delays)
for mode in func shift; do
    for corner in slow fast; do
        expected=$((expected + ${#sdc_items[@]}))
        session sdc $corner sta $mode && tally "$out/${mode}_${corner}_sdc.txt" "${sdc_items[@]}"
    done
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "Figures in ns from the clock edge at the clock port, both sessions with the driving cells and loads of $views/sld_func.sdc."
echo "Results and session logs: $out"
echo "handoff check: ${passed} passed, ${failed} failed, ${judged} of ${expected} named items judged"
[ $failed -eq 0 ] && [ $judged -eq $expected ]
