#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of the gate-level netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# A damaged copy of the netlist proves that the check can fail. --break swap
# exchanges the scan inputs of two registers of chain 3, and --break enable
# ties the scan enable of one register of chain 5 low. Both must end in
# SCAN SHIFT FAIL.
breakage=""
if [ "${1:-}" = "--break" ]; then
    breakage=${2:-}
    shift 2 || true
    case "$breakage" in
        swap|enable) ;;
        *) echo "SCAN SHIFT FAIL: --break takes swap or enable"; exit 1 ;;
    esac
fi

# A database (.odb) is written out as a netlist first.
netlist=${1:-build/flow/final.v}
chain_file=build/flow/scan_chains.txt
out=${SCAN_SHIFT_OUT:-build/scan_shift}
mkdir -p $out
failures=()

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [[ "$netlist" == *.odb ]]; then
    database=$netlist
    netlist=$out/$(basename "$database" .odb).v
    cat > $out/write_netlist.tcl <<EOF
source flow/lib.tcl
read_kit
read_db $database
write_verilog $netlist
EOF
    timeout 120 openroad -no_init -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
        || fail "netlist of $database not written, see $out/write_netlist.log"
fi

if [ -n "$breakage" ]; then
    python3 scripts/scan_trace.py break $breakage "$netlist" $out/broken.v || fail "--break $breakage"
    netlist=$out/broken.v
fi

# ----------------------------------------------------------------------------
# Chains traced from the netlist
# ----------------------------------------------------------------------------
python3 scripts/scan_trace.py trace "$netlist" --chain-file $chain_file --include $out/scan_chains.vh \
    > $out/trace.log 2>&1
trace_status=$?
cat $out/trace.log
case $trace_status in
    0) ;;
    1) while read -r _ message; do failures+=("$message"); done < <(grep '^ERROR ' $out/trace.log) ;;
    *) fail "chains not traced, see $out/trace.log" ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 scripts/scan_trace.py models $cells/sg13g2_stdcell.v $out/sg13g2_stdcell_delayed.v \
    || fail "cell models not prepared"

timeout 120 iverilog -g2012 -DFUNCTIONAL -o $out/scan_shift.vvp -s sld_scan_shift_tb -I $out \
    tb/sld_scan_shift_tb.sv "$netlist" \
    $out/sg13g2_stdcell_delayed.v $cells/sg13g2_udp.v \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out"
[ $status -eq 0 ] || { grep -v 'sorry: ifnone' $out/compile.log | tail -n 20; fail "compile, see $out/compile.log"; }

timeout 240 vvp -n $out/scan_shift.vvp > $out/run.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || { tail -n 20 $out/run.log; fail "simulation exit status $status"; }
grep -q '^shift done after ' $out/run.log || { tail -n 20 $out/run.log; fail "simulation did not finish"; }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
grep '^mismatch ' $out/run.log
printf '%-6s %-9s %7s %9s %11s %8s\n' chain clock length compared mismatches unknown
flops=0
chains=0
bad_chains=()
while read -r _ index clock _ length _ compared _ mismatches _ unknown; do
    printf '%-6s %-9s %7s %9s %11s %8s\n' $index $clock $length $compared $mismatches $unknown
    if [ "$compared" -le 0 ] || [ "$mismatches" -ne 0 ]; then
        bad_chains+=("chain $index $mismatches of $compared bits wrong, $unknown unknown")
    fi
    flops=$((flops + length))
    chains=$((chains + 1))
done < <(grep -E '^chain [0-9]+ (clk|ring_clk) length [0-9]+ compared [0-9]+ mismatches [0-9]+ unknown [0-9]+$' $out/run.log)

[ $chains -eq 10 ] || failures+=("$chains of 10 chain results in $out/run.log")
failures+=("${bad_chains[@]}")

if [ ${#failures[@]} -eq 0 ]; then
    echo "SCAN SHIFT PASS: 10 chains, $flops flops"
    exit 0
fi
fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
