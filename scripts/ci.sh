#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks of every landing, with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
open=0

# record NAME STATUS
record() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

# record_listed NAME KEY STATUS: a failure whose KEY has a row in
# signoff/pending is reported as open and not counted as failed
record_listed() {
    if [ "$3" -ne 0 ] && grep -q "^$2 " signoff/pending 2>/dev/null; then
        echo "OPEN $1 (signoff/pending: $2)"
        open=$((open + 1))
    else
        record "$1" "$3"
    fi
}

# signoff_verdict LOG: 0 when the run ended in SIGNOFF PARTIAL or PASS
signoff_verdict() {
    local last
    last=$(grep -E '^SIGNOFF ' "$1" | tail -n 1)
    echo "  ${last}"
    case "$last" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# ----------------------------------------------------------------------------
# Function checks, beside the flow
# ----------------------------------------------------------------------------
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
signoff run signoff/sld.toml --only "$function_checks" --out build/ci/function -j 6 \
    > build/ci/function.log 2>&1 &
function_job=$!

# The 150 MHz grade's design file runs the benches at 6.666 ns.
signoff run signoff/sld_150.toml --only design,bench --out build/ci/function_150 -j 4 \
    > build/ci/function_150.log 2>&1 &
function_150_job=$!

# ----------------------------------------------------------------------------
# Flow through global placement and scan stitching
# ----------------------------------------------------------------------------
make scan_stitch > build/ci/flow.log 2>&1
flow_status=$?
grep -E '^(synth|floorplan|scan_replace|global placement|scan chain|constraints)' build/ci/flow.log
record "flow through global placement" $flow_status

if [ $flow_status -eq 0 ]; then
    signoff run signoff/sld.toml --early build/flow/scan_stitch.odb --out build/ci/early -j 4 \
        > build/ci/early.log 2>&1
    signoff_verdict build/ci/early.log
    record "signoff --early on the placement" $?

    CHECK_DB=build/flow/scan_stitch.odb openroad -no_init -exit scripts/check_floorplan.tcl \
        > build/ci/floorplan.log 2>&1
    floorplan_status=$?
    grep -E '^(PASS|FAIL) ' build/ci/floorplan.log
    grep -q '^FAIL ' build/ci/floorplan.log && floorplan_status=1
    grep -q '^PASS ' build/ci/floorplan.log || floorplan_status=1
    record "floorplan and scan targets" $floorplan_status

    bash scripts/scan_shift.sh build/flow/scan_stitch.odb > build/ci/scan_shift.log 2>&1
    scan_status=$?
    tail -n 1 build/ci/scan_shift.log
    record "scan shift through every chain" $scan_status
else
    tail -n 30 build/ci/flow.log
    record "signoff --early on the placement" 1
    record "floorplan and scan targets" 1
    record "scan shift through every chain" 1
fi

python3 scripts/ring_map.py --check
record "ring map include up to date" $?

bash scripts/ring_decision_check.sh build/flow/synth.v > build/ci/ring_decision.log 2>&1
ring_decision_status=$?
tail -n 1 build/ci/ring_decision.log
record "core reset into the ring through one register" $ring_decision_status

bash scripts/reset_xcheck.sh
record "four-state reset check" $?

# The sweeps of the copy at the clk periods of both grades, then the locked
# sweep at 7.27 ns (specification, section 8.5)
bash scripts/ring_reset.sh --sweeps sld_period,sld_150 > build/ci/ring_reset.log 2>&1
ring_status=$?
tail -n 1 build/ci/ring_reset.log
record "ring crossing under resets" $ring_status

RING_RESET_OUT=build/ring_reset_locked bash scripts/ring_reset.sh --sweeps sld > build/ci/ring_reset_locked.log 2>&1
ring_status=$?
tail -n 1 build/ci/ring_reset_locked.log
record "locked ring reset sweep" $ring_status

wait $function_job
signoff_verdict build/ci/function.log
record "signoff --only $function_checks" $?
grep -E '^ +fail ' build/ci/function.log | head -n 40

wait $function_150_job
signoff_verdict build/ci/function_150.log
record "150 MHz grade: signoff --only design,bench" $?
grep -E '^ +fail ' build/ci/function_150.log | head -n 40

signoff run signoff/sld_peak.toml --only design,bench --out build/ci/peak -j 4 > build/ci/peak.log 2>&1
signoff_verdict build/ci/peak.log
record "peak workload bench" $?

signoff run signoff/sld_peak.toml -D design_file=design_peak_150.json -D clk_period=6.666 \
    --only design,bench --out build/ci/peak_150 -j 4 > build/ci/peak_150.log 2>&1
signoff_verdict build/ci/peak_150.log
record "peak workload bench at 6.666 ns" $?

[ $open -gt 0 ] && echo "${open} open, listed in signoff/pending"
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
