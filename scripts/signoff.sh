#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Whole sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/checks
passed=0
failed=0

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
# SIGNOFF_RECORD=1 renews runs/signoff.csv, which is then committed.
record_flag=""
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record_flag="--record"
signoff run signoff/sld.toml -j ${SIGNOFF_JOBS:-8} $record_flag > build/checks/signoff.log 2>&1
verdict=$(grep -E '^SIGNOFF ' build/checks/signoff.log | tail -n 1)
grep -E '^(PASS|FAIL|OPEN|N/A) ' build/checks/signoff.log
echo "  ${verdict}"
case "$verdict" in
    "SIGNOFF PASS"*) record "signoff run" 0 ;;
    *) record "signoff run" 1 ;;
esac

# ----------------------------------------------------------------------------
# Own checks of what the command does not measure
# ----------------------------------------------------------------------------
bash scripts/scan_shift.sh build/flow/final.v > build/checks/scan_shift.log 2>&1
record "scan shift through every chain" $?
tail -n 1 build/checks/scan_shift.log

bash scripts/clock_report.sh build/flow/final.odb > build/checks/clock_report.log 2>&1
record "skew and insertion delay" $?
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

bash scripts/ring_reset.sh > build/checks/ring_reset.log 2>&1
record "ring crossing under resets" $?
tail -n 1 build/checks/ring_reset.log

bash scripts/handoff_check.sh build/handoff > build/checks/handoff_check.log 2>&1
record "hand-off views against the routed block" $?
tail -n 1 build/checks/handoff_check.log

# ============================================================================
# Release 1.3: metal-only change on the base's final database
# ============================================================================
make eco_synth eco_gds eco_handoff > build/checks/eco_flow.log 2>&1
eco_status=$?
grep -E '^(eco|stage)' build/checks/eco_flow.log
record "change to GDS and hand-off views" $eco_status
if [ $eco_status -ne 0 ]; then
    tail -n 30 build/checks/eco_flow.log
    echo "${passed} passed, ${failed} failed"
    exit 1
fi

# The base's GDS, and the change's abstract and pin table, are those of 1.2.
sha256sum --strict -c eco/release_1_2.sha256 > build/checks/eco_base.log 2>&1
record "base GDS, LEF and pin table of release 1.2" $?
cat build/checks/eco_base.log

signoff run signoff/sld_eco.toml -j ${SIGNOFF_JOBS:-8} $record_flag > build/checks/eco_signoff.log 2>&1
verdict=$(grep -E '^SIGNOFF ' build/checks/eco_signoff.log | tail -n 1)
grep -E '^(PASS|FAIL|OPEN|N/A) ' build/checks/eco_signoff.log
echo "  ${verdict}"
case "$verdict" in
    "SIGNOFF PASS"*) record "signoff run of the change" 0 ;;
    *) record "signoff run of the change" 1 ;;
esac

SCAN_SHIFT_OUT=build/eco/scan_shift bash scripts/scan_shift.sh build/eco/final.v > build/checks/eco_scan_shift.log 2>&1
record "change: scan shift through every chain" $?
tail -n 1 build/checks/eco_scan_shift.log

CLOCK_OUT=build/eco/clock_report bash scripts/clock_report.sh build/eco/final.odb > build/checks/eco_clock_report.log 2>&1
record "change: skew and insertion delay" $?
tail -n 1 build/checks/eco_clock_report.log

CHECK_DB=build/eco/final.odb openroad -no_init -exit scripts/check_floorplan.tcl \
    > build/checks/eco_floorplan.log 2>&1
floorplan_status=$?
grep -E '^(PASS|FAIL) ' build/checks/eco_floorplan.log
grep -q '^FAIL ' build/checks/eco_floorplan.log && floorplan_status=1
grep -q '^PASS ' build/checks/eco_floorplan.log || floorplan_status=1
record "change: floorplan, utilization and pin order" $floorplan_status

HANDOFF_CHECK_DB=build/eco/final.odb HANDOFF_CHECK_OUT=build/eco/handoff_check \
    bash scripts/handoff_check.sh build/eco/handoff > build/checks/eco_handoff_check.log 2>&1
record "change: hand-off views against the routed block" $?
tail -n 1 build/checks/eco_handoff_check.log

make eco_spare_check_fails > build/checks/eco_spare_check.log 2>&1
record "change: spare check fails on a broken database" $?
cat build/checks/eco_spare_check.log

echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
