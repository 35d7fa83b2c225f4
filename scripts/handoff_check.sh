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

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# session ROLE CORNER TOOL: runs one role of the check and keeps its log
session() {
    local role=$1 corner=$2 tool=$3
    local name=${corner:+${corner}_}$role
    local result=$out/$name.txt
    rm -f "$result"
    HANDOFF_CHECK_ROLE=$role HANDOFF_CHECK_CORNER=$corner \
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

# tally FILE: prints a result and counts its verdict lines
tally() {
    local count
    grep -v '^end of result$' "$1"
    count=$(grep -c '^PASS ' "$1")
    passed=$((passed + count))
    count=$(grep -c '^FAIL ' "$1")
    failed=$((failed + count))
}

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------
missing=()
for view in sld.lef sld_slow.lib sld_fast.lib sld.v sld_pg.v sld_func.sdc sld_shift.sdc \
        sld_common.sdc sld_slow.spef sld_fast.spef sld.gds; do
    [ -s "$views/$view" ] || missing+=("$view")
done
if [ ${#missing[@]} -eq 0 ]; then
    echo "PASS views present in $views"
    passed=$((passed + 1))
else
    fail "views missing or empty in $views: ${missing[*]}"
fi

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
session lef "" openroad && tally "$out/lef.txt"

# ----------------------------------------------------------------------------
# Port timing, one session per view and corner
# ----------------------------------------------------------------------------
for corner in slow fast; do
    session model $corner sta
    model_status=$?
    session flat $corner openroad
    flat_status=$?
    if [ $model_status -ne 0 ] || [ $flat_status -ne 0 ]; then
        fail "$corner port timing not compared"
        continue
    fi
    session compare $corner sta && tally "$out/${corner}_compare.txt"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "Figures in ns from the clock edge at the clock port, both sessions with the driving cells and loads of $views/sld_func.sdc."
echo "Results and session logs: $out"
echo "handoff check: ${passed} passed, ${failed} failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
