#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ring_reset.sh  Reset sweeps across the settings crossing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/ring_reset.sh [-j JOBS] [--kinds LIST] [--seeds N] [--break NAME]

Builds tb/sld_ring_reset_tb.sv with Verilator and sweeps a reset of minimum
length over every clk cycle of one settings transfer, from the ring update to
the acknowledge back in the ring, for ring_rst_n alone, rst_n alone and both
together, at four phases of ring_clk against clk. Each run starts from a
random state (--x-initial unique, +verilator+rand+reset+2) with its own seed.
Eight short runs of random kinds and offsets add more start states. Work is
in build/ring_reset/, one log per run under runs/.

  -j JOBS        simulations at a time (default 4)
  --kinds LIST   comma-separated subset of ring,core,both (default all three),
                 also used by the random runs
  --seeds N      seeds per kind and phase (default 2)
  --break NAME   simulate a copy of rtl/ in build/ring_reset/rtl_broken with one
                 fault put in by sed, to see the check fail:
                   release  the core reset is not passed to the ring
                            (u_core_reset_ring input tied high), so a core
                            reset never raises a reload request
                   qualify  the core's pending request is not qualified by
                            the synchronized ring reset, so the edge unit
                            copies while the ring is in reset
                   stale    the ring accepts an update while it still sees
                            the core reset, against an acknowledge from
                            before that reset

The last line is "RING RESET PASS: N cases" or "RING RESET FAIL: ...", with a
non-zero exit on any failing case, compile error, crash or time-out.
EOF
}

jobs=4
kinds="ring,core,both"
seeds=2
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        -j)        jobs=$2; shift 2 ;;
        --kinds)   kinds=$2; shift 2 ;;
        --seeds)   seeds=$2; shift 2 ;;
        --break)   fault=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *)         usage; echo "RING RESET FAIL: unknown option $1"; exit 2 ;;
    esac
done

out=build/ring_reset
rm -rf $out/runs $out/rtl_broken
mkdir -p $out/runs

# ============================================================================
# Sources
# ============================================================================
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || { echo "RING RESET FAIL: design.json not read"; exit 1; }

if [ -n "$fault" ]; then
    mkdir -p $out/rtl_broken
    cp rtl/*.sv $out/rtl_broken/
    case "$fault" in
        release)
            sed -i '/u_core_reset_ring (/,/);/ s/\.rst_n_in  (rst_n)/.rst_n_in  (1'"'"'b1)/' $out/rtl_broken/sld.sv ;;
        qualify)
            sed -i 's/ & !ring_in_reset & !in_flight_q & / \& !in_flight_q \& /' $out/rtl_broken/sld_settings_sync.sv ;;
        stale)
            sed -i 's/= ring_update & !outstanding & core_rst_n;/= ring_update \& !outstanding;/; s/= !outstanding & core_rst_n & (/= !outstanding \& (/' $out/rtl_broken/sld_ring.sv ;;
        *)
            echo "RING RESET FAIL: unknown fault $fault"; exit 2 ;;
    esac
    if diff -rq rtl $out/rtl_broken > /dev/null; then
        echo "RING RESET FAIL: the sed for $fault changed nothing"
        exit 1
    fi
    diff -r rtl $out/rtl_broken
    files=$(echo "$files" | sed "s#rtl/#$out/rtl_broken/#g")
fi

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Build
# ============================================================================
timeout 600 verilator --binary --timing --timescale 1ns/1ps -O3 --build-jobs "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir $out/obj --top-module sld_ring_reset_tb -o sim -Itb -Imodel \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $files model/sld_model_pkg.sv tb/sld_tb_pkg.sv tb/sld_ring_reset_tb.sv > $out/compile.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x $out/obj/sim ]; then
    grep -E '%Error' $out/compile.log | head -n 20
    echo "RING RESET FAIL: compile (exit $status), see $out/compile.log"
    exit 1
fi

# ============================================================================
# Runs
# ============================================================================
# One sweep per kind, phase and seed, then random kinds and offsets
: > $out/runs.list
for kind in ${kinds//,/ }; do
    case "$kind" in
        ring) kind_number=1 ;;
        core) kind_number=2 ;;
        both) kind_number=3 ;;
        *)    echo "RING RESET FAIL: unknown kind $kind"; exit 2 ;;
    esac
    for phase in 0 1 2 3; do
        for n in $(seq 1 "$seeds"); do
            seed=$((kind_number * 100 + phase * 10 + n))
            echo "${kind}_phase${phase}_seed${seed} +kind=$kind +phase=$phase +seed=$seed" >> $out/runs.list
        done
    done
done
for n in 1 2 3 4 5 6 7 8; do
    seed=$((900 + n))
    echo "random_seed${seed} +kind=random +phase=$((n % 4)) +seed=$seed +cases=6 +kinds=$kinds" >> $out/runs.list
done

# run NAME PLUSARGS...
run() {
    local name=$1
    shift
    local seed
    seed=$(echo "$*" | sed -E 's/.*\+seed=([0-9]+).*/\1/')
    timeout 240 $out/obj/sim +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" \
        > $out/runs/$name.log 2>&1
    echo $? > $out/runs/$name.rc
}
export -f run
export out

start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run "$@"' _ < $out/runs.list
seconds=$(( $(date +%s) - start ))

# ============================================================================
# Results
# ============================================================================
total_cases=0
failed_cases=0
bad_runs=0
: > $out/failures.txt
while read -r name _; do
    log=$out/runs/$name.log
    rc=$(cat $out/runs/$name.rc 2>/dev/null || echo missing)
    result=$(grep -E '^RESULT (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    cases=$(grep -E '^summary: [0-9]+ cases' "$log" 2>/dev/null | sed -E 's/^summary: ([0-9]+) cases.*/\1/')
    cases=${cases:-0}
    total_cases=$((total_cases + cases))
    if [ "$rc" = "124" ]; then
        verdict="time-out"
    elif [ -z "$result" ]; then
        verdict="no result (exit $rc)"
    elif grep -qE '^%(Error|Warning)' "$log"; then
        verdict="simulator message: $(grep -m 1 -E '^%(Error|Warning)' "$log")"
    elif [[ "$result" == "RESULT PASS"* ]] && [ "$rc" = "0" ]; then
        verdict="pass"
    else
        verdict=${result#RESULT }
    fi
    if [ "$verdict" = "pass" ]; then
        printf '%-28s %4d cases  pass\n' "$name" "$cases"
    else
        bad_runs=$((bad_runs + 1))
        failed=$(grep -c '^CASE FAIL' "$log")
        [ "$failed" -eq 0 ] && failed=1
        failed_cases=$((failed_cases + failed))
        printf '%-28s %4d cases  %s\n' "$name" "$cases" "$(echo "$verdict" | cut -c1-70)"
        grep '^CASE FAIL' "$log" | sed -E "s/^CASE FAIL [0-9]+: /$name: /" >> $out/failures.txt
    fi
done < $out/runs.list

echo "runs: $(wc -l < $out/runs.list), ${seconds} s on ${jobs} jobs, logs in $out/runs"
if [ -s $out/failures.txt ]; then
    echo "failing cases by reset and failure:"
    sed -E 's/^[^:]+: ([^,]+), .* errors: (.*)$/\1: \2/; s/ \(or [0-9]+ mixes[^)]*\)//; s/, allowed .*//' \
        $out/failures.txt \
        | sort | uniq -c | sort -rn | head -n 20
fi

if [ $bad_runs -eq 0 ] && [ $total_cases -gt 0 ]; then
    echo "RING RESET PASS: $total_cases cases"
    exit 0
fi
echo "RING RESET FAIL: $failed_cases of $total_cases cases failed in $bad_runs of $(wc -l < $out/runs.list) runs, see $out/failures.txt"
exit 1
