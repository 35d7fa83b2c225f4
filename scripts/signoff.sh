#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Whole sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/checks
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

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
make gds handoff > build/checks/flow.log 2>&1
flow_status=$?
grep -E '^(global route|after|final|gds|stage)' build/checks/flow.log
record "flow to GDS and hand-off views" $flow_status
if [ $flow_status -ne 0 ]; then
    tail -n 30 build/checks/flow.log
    echo "${passed} passed, ${failed} failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# SIGNOFF_RECORD=1 renews runs/signoff.csv, which is then committed. Both
# clock grades are judged on the one final database, side by side.
record_flag=""
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record_flag="--record"
jobs=${SIGNOFF_JOBS:-6}

# The stricter antenna deck takes about as long as the sign-off runs and
# goes beside them.
rm -f build/checks/macro_antennas.status
( bash scripts/macro_antennas.sh build/flow/final.gds build/flow/final.odb > build/checks/macro_antennas.log 2>&1
  echo $? > build/checks/macro_antennas.status ) &
for config in sld sld_150; do
    signoff run signoff/$config.toml -j $jobs $record_flag > build/checks/signoff_$config.log 2>&1 &
done
wait

for config in sld sld_150; do
    verdict=$(grep -E '^SIGNOFF ' build/checks/signoff_$config.log | tail -n 1)
    grep -E '^(PASS|FAIL|OPEN|N/A) ' build/checks/signoff_$config.log
    echo "  ${verdict}"
    case "$verdict" in
        "SIGNOFF PASS"*) record "signoff run of $config" 0 ;;
        *) record "signoff run of $config" 1 ;;
    esac
done

# ----------------------------------------------------------------------------
# Own checks of what the command does not measure
# ----------------------------------------------------------------------------
antenna_status=$(cat build/checks/macro_antennas.status 2>/dev/null || echo 1)
grep -E '^(stands|FAILS) ' build/checks/macro_antennas.log
record "antennas with the macros' contents" $antenna_status
tail -n 1 build/checks/macro_antennas.log

bash scripts/scan_shift.sh build/flow/final.v > build/checks/scan_shift.log 2>&1
record "scan shift through every chain" $?
tail -n 1 build/checks/scan_shift.log

bash scripts/clock_report.sh build/flow/final.odb > build/checks/clock_report.log 2>&1
record_listed "skew and insertion delay" clock_report $?
tail -n 1 build/checks/clock_report.log

CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/check_floorplan.tcl \
    > build/checks/floorplan.log 2>&1
floorplan_status=$?
grep -E '^(PASS|FAIL) ' build/checks/floorplan.log
grep -q '^FAIL ' build/checks/floorplan.log && floorplan_status=1
grep -q '^PASS ' build/checks/floorplan.log || floorplan_status=1
record "floorplan, utilization and pin order" $floorplan_status

bash scripts/reset_xcheck.sh > build/checks/reset_xcheck.log 2>&1
record "four-state reset check" $?
tail -n 1 build/checks/reset_xcheck.log

bash scripts/ring_decision_check.sh build/flow/synth.v > build/checks/ring_decision.log 2>&1
record "core reset into the ring through one register" $?
tail -n 1 build/checks/ring_decision.log

# The sweeps of the copy at the clk periods of both grades, then the locked
# sweep at 7.27 ns (specification, section 8.5)
bash scripts/ring_reset.sh --sweeps sld_period,sld_150 > build/checks/ring_reset.log 2>&1
record "ring crossing under resets" $?
tail -n 1 build/checks/ring_reset.log

RING_RESET_OUT=build/ring_reset_locked bash scripts/ring_reset.sh --sweeps sld > build/checks/ring_reset_locked.log 2>&1
ring_status=$?
tail -n 1 build/checks/ring_reset_locked.log
record "locked ring reset sweep" $ring_status

SLD_CLK_PERIOD=7.27 bash scripts/handoff_check.sh build/handoff > build/checks/handoff_check.log 2>&1
record "hand-off views against the routed block" $?
tail -n 1 build/checks/handoff_check.log

[ $open -gt 0 ] && echo "${open} open, listed in signoff/pending"
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
