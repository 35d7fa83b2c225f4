#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# drain_bench.sh  Drain bench of the patched sources, three seeds
# ----------------------------------------------------------------------------
# bash eco/drain_bench.sh [SOURCE_FOLDER]
# Runs tests/sld_drain_tb.sv of the patched copy on its RTL. It is the only
# bench that lists a row numbered 2,047, and the sign-off command runs it only
# inside its coverage and mutant checks.
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=${1:-build/eco/src}
out=build/eco/drain_bench
rm -rf $out
mkdir -p $out

if [ ! -f "$source_dir/tests/sld_drain_tb.sv" ]; then
    echo "DRAIN BENCH FAIL: $source_dir holds no patched sources"
    exit 1
fi
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    design.json "$source_dir")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Build
# ============================================================================
timeout 600 verilator --binary --timing --timescale 1ns/1ps -O1 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --Mdir $out/obj --top-module sld_drain_tb -o sim \
    -I$source_dir/tb -I$source_dir/model \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $files $source_dir/model/sld_model_pkg.sv $source_dir/tb/sld_tb_pkg.sv \
    $source_dir/tests/sld_drain_tb.sv > $out/compile.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x $out/obj/sim ]; then
    grep -E '%Error' $out/compile.log | head -n 20
    echo "DRAIN BENCH FAIL: compile (exit $status), see $out/compile.log"
    exit 1
fi

# ============================================================================
# Runs
# ============================================================================
failures=()
for seed in 1 2 3; do
    log=$out/seed$seed.log
    timeout 300 $out/obj/sim +seed=$seed +period_ns=7.27 > $log 2>&1
    status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $log; then
        failures+=("seed $seed: $(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $log)")
    fi
    echo "seed $seed: $last"
done

if [ ${#failures[@]} -eq 0 ]; then
    echo "DRAIN BENCH PASS"
    exit 0
fi
printf 'DRAIN BENCH FAIL: %s\n' "${failures[@]}"
exit 1
