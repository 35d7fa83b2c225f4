#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p $out
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o $out/xcheck.vvp -s sld_reset_xcheck_tb \
    tb/sld_reset_xcheck_tb.sv $files \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/compile.log 2>&1 \
    || { cat $out/compile.log; echo "FAIL reset four-state check: compile"; exit 1; }

vvp -n $out/xcheck.vvp "$@" > $out/run.log 2>&1
grep -E '^(PASS|FAIL) ' $out/run.log | tail -n 1
grep -q '^PASS ' $out/run.log && ! grep -q '^FAIL ' $out/run.log
