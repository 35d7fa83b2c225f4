#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ring_reset.sh  Reset sweeps across the settings crossing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/ring_reset.sh [-j JOBS] [--sweeps LIST] [--kinds LIST] [--seeds N] [--break NAME]

Sweeps a reset of minimum length over every clk cycle of one settings
transfer, from the ring update to the acknowledge back in the ring, for
ring_rst_n alone, rst_n alone and both together, at four phases of ring_clk
against clk. Each run starts from a random state (--x-initial unique,
+verilator+rand+reset+2) with its own seed. Eight short runs of random kinds
and offsets add more start states. Three sweeps are built with Verilator:

  sld         tb/sld_ring_reset_tb.sv, whose clk is 7.27 ns, the clk period
              of design.json, with a core reset of 60 ns
  sld_period  tests/sld_ring_reset_period_tb.sv at the clk period of
              design.json (+period_ns), with a core reset of 60 ns
  sld_150     tests/sld_ring_reset_period_tb.sv at the clk period of
              design_150.json (+period_ns), with a core reset of 60 ns

Work is in build/ring_reset/, one log per run under runs/SWEEP/.

  -j JOBS        simulations at a time (default 4)
  --sweeps LIST  comma-separated subset of sld,sld_period,sld_150 (default all)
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

The last line is "RING RESET PASS: N cases (...)", with the cases of each
sweep in parentheses, or "RING RESET FAIL: ...", with a non-zero exit on any
failing case, compile error, crash or time-out.
EOF
}

jobs=4
sweeps="sld,sld_period,sld_150"
kinds="ring,core,both"
seeds=2
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        -j)        jobs=$2; shift 2 ;;
        --sweeps)  sweeps=$2; shift 2 ;;
        --kinds)   kinds=$2; shift 2 ;;
        --seeds)   seeds=$2; shift 2 ;;
        --break)   fault=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *)         usage; echo "RING RESET FAIL: unknown option $1"; exit 2 ;;
    esac
done

out=${RING_RESET_OUT:-build/ring_reset}
rm -rf $out/runs $out/rtl_broken
mkdir -p $out/runs

# ============================================================================
# Sources
# ============================================================================
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || { echo "RING RESET FAIL: design.json not read"; exit 1; }

# clk_period DESIGN_FILE
clk_period() {
    python3 -c 'import json, sys
clocks = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"]
print(clocks[0]["period_ns"])' "$1"
}

# The locked bench fixes its clk, which must be sld's
locked_period=$(sed -nE 's/^ *localparam real CLK_PERIOD *= *([0-9.]+);.*/\1/p' tb/sld_ring_reset_tb.sv)
sld_period=$(clk_period design.json) \
    || { echo "RING RESET FAIL: clk period of design.json not read"; exit 1; }
grade_period=$(clk_period design_150.json) \
    || { echo "RING RESET FAIL: clk period of design_150.json not read"; exit 1; }
if [ -z "$locked_period" ] || ! python3 -c "import sys; sys.exit(abs($locked_period - $sld_period) > 1e-6)"; then
    echo "RING RESET FAIL: tb/sld_ring_reset_tb.sv runs clk at '$locked_period' ns, design.json at $sld_period ns"
    exit 1
fi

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
for sweep in ${sweeps//,/ }; do
    case "$sweep" in
        sld)     top=sld_ring_reset_tb;        bench=tb/sld_ring_reset_tb.sv ;;
        sld_period|sld_150) top=sld_ring_reset_period_tb; bench=tests/sld_ring_reset_period_tb.sv ;;
        *)       echo "RING RESET FAIL: unknown sweep $sweep"; exit 2 ;;
    esac
    timeout 600 verilator --binary --timing --timescale 1ns/1ps -O3 --build-jobs "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --Mdir $out/obj_$sweep --top-module $top -o sim -Itb -Imodel \
        $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $files model/sld_model_pkg.sv tb/sld_tb_pkg.sv $bench > $out/compile_$sweep.log 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x $out/obj_$sweep/sim ]; then
        grep -E '%Error' $out/compile_$sweep.log | head -n 20
        echo "RING RESET FAIL: compile of $bench (exit $status), see $out/compile_$sweep.log"
        exit 1
    fi
done

# ============================================================================
# Runs
# ============================================================================
# Per sweep, one run per kind, phase and seed, then random kinds and offsets.
# The locked bench reads no period, so only the copy gets +period_ns. No line
# may end in a blank, which xargs -L takes as a continued line.
: > $out/runs.list
for sweep in ${sweeps//,/ }; do
    mkdir -p $out/runs/$sweep
    period_arg=""
    [ "$sweep" = "sld_period" ] && period_arg=" +period_ns=$sld_period"
    [ "$sweep" = "sld_150" ] && period_arg=" +period_ns=$grade_period"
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
                echo "$sweep ${kind}_phase${phase}_seed${seed} +kind=$kind +phase=$phase +seed=$seed$period_arg" >> $out/runs.list
            done
        done
    done
    for n in 1 2 3 4 5 6 7 8; do
        seed=$((900 + n))
        echo "$sweep random_seed${seed} +kind=random +phase=$((n % 4)) +seed=$seed +cases=6 +kinds=$kinds$period_arg" >> $out/runs.list
    done
done

# run SWEEP NAME PLUSARGS...
run() {
    local sweep=$1
    local name=$2
    shift 2
    local seed
    seed=$(echo "$*" | sed -E 's/.*\+seed=([0-9]+).*/\1/')
    timeout 240 $out/obj_$sweep/sim +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" \
        > $out/runs/$sweep/$name.log 2>&1
    echo $? > $out/runs/$sweep/$name.rc
}
export -f run
export out

start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run "$@"' _ < $out/runs.list
seconds=$(( $(date +%s) - start ))

# ============================================================================
# Results
# ============================================================================
declare -A sweep_cases
total_cases=0
failed_cases=0
bad_runs=0
: > $out/failures.txt
while read -r sweep name _; do
    log=$out/runs/$sweep/$name.log
    rc=$(cat $out/runs/$sweep/$name.rc 2>/dev/null || echo missing)
    result=$(grep -E '^RESULT (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    cases=$(grep -E '^summary: [0-9]+ cases' "$log" 2>/dev/null | sed -E 's/^summary: ([0-9]+) cases.*/\1/')
    cases=${cases:-0}
    total_cases=$((total_cases + cases))
    sweep_cases[$sweep]=$(( ${sweep_cases[$sweep]:-0} + cases ))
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
        printf '%-8s %-28s %4d cases  pass\n' "$sweep" "$name" "$cases"
    else
        bad_runs=$((bad_runs + 1))
        failed=$(grep -c '^CASE FAIL' "$log" 2>/dev/null)
        [ "${failed:-0}" -eq 0 ] && failed=1
        failed_cases=$((failed_cases + failed))
        printf '%-8s %-28s %4d cases  %s\n' "$sweep" "$name" "$cases" "$(echo "$verdict" | cut -c1-70)"
        grep '^CASE FAIL' "$log" | sed -E "s#^CASE FAIL [0-9]+: #$sweep/$name: #" >> $out/failures.txt
    fi
done < $out/runs.list

echo "runs: $(wc -l < $out/runs.list), ${seconds} s on ${jobs} jobs, logs in $out/runs"
if [ -s $out/failures.txt ]; then
    echo "failing cases by reset and failure:"
    sed -E 's/^[^:]+: ([^,]+), .* errors: (.*)$/\1: \2/; s/ \(or [0-9]+ mixes[^)]*\)//; s/, allowed .*//' \
        $out/failures.txt \
        | sort | uniq -c | sort -rn | head -n 20
fi

# Every sweep asked for must have run cases
breakdown=""
empty_sweep=""
for sweep in ${sweeps//,/ }; do
    period=$sld_period
    [ "$sweep" = "sld_150" ] && period=$grade_period
    [ -n "$breakdown" ] && breakdown="$breakdown, "
    breakdown="$breakdown$sweep at $period ns: ${sweep_cases[$sweep]:-0}"
    [ "${sweep_cases[$sweep]:-0}" -gt 0 ] || empty_sweep=$sweep
done

if [ $bad_runs -eq 0 ] && [ -z "$empty_sweep" ]; then
    echo "RING RESET PASS: $total_cases cases ($breakdown)"
    exit 0
fi
[ -n "$empty_sweep" ] && echo "sweep $empty_sweep ran no case"
echo "RING RESET FAIL: $failed_cases of $total_cases cases failed in $bad_runs of $(wc -l < $out/runs.list) runs ($breakdown), see $out/failures.txt"
exit 1
