#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ring_decision_check.sh  Core reset into the ring through one register
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/synth.v}
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$netlist" "$liberty"; do
    if [ ! -f "$file" ]; then
        echo "RING DECISION FAIL: $file is missing"
        exit 1
    fi
done

# Netlist to JSON
yosys -q -p "read_liberty -lib $liberty; read_verilog $netlist; hierarchy -top sld" \
    -p "write_json $work/netlist.json" > "$work/yosys.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 5 "$work/yosys.log"
    echo "RING DECISION FAIL: yosys could not read $netlist"
    exit 1
fi

# Fan-out of the synchronized core reset
python3 scripts/ring_decision_check.py "$work/netlist.json" "$liberty" "$netlist" | tee "$work/result.txt"
status=$?
if [ $status -ne 0 ] && ! grep -q "^RING DECISION FAIL" "$work/result.txt"; then
    echo "RING DECISION FAIL: the check stopped with status $status"
fi
[ $status -eq 0 ] && grep -q "^RING DECISION PASS" "$work/result.txt"
