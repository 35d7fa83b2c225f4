#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_report.sh  Clock tree report at the slow and fast corners
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:-${CLOCK_DB:-build/flow/final.odb}}
out=${CLOCK_OUT:-build/clock_report}
clocks="clk ring_clk"
mkdir -p $out

if [ ! -f "$db" ]; then
    echo "CLOCK REPORT FAIL: $db is missing"
    exit 1
fi

# spef_for CORNER: the corner's own SPEF beside the database, else the nominal
# one, which typical reads
spef_for() {
    local given="CLOCK_SPEF_${1^^}"
    if [ -n "${!given:-}" ]; then
        echo "${!given}"
    elif [ "$1" != typ ] && [ -f "${db%.odb}_$1.spef" ]; then
        echo "${db%.odb}_$1.spef"
    elif [ -f "${db%.odb}.spef" ]; then
        echo "${db%.odb}.spef"
    fi
}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
failures=()
rows=()
notes=()
for corner in slow fast typ; do
    result=$out/$corner.txt
    log=$out/$corner.log
    rm -f "$result"
    CLOCK_CORNER=$corner CLOCK_DB=$db CLOCK_SPEF=$(spef_for $corner) CLOCK_RESULT=$result \
        openroad -no_init -exit scripts/clock_report.tcl > "$log" 2>&1
    status=$?

    if [ ! -f "$result" ]; then
        tail -n 5 "$log"
        failures+=("$corner session ended with status $status and no result, see $log")
        continue
    fi

    verdict=$(grep -E "^corner $corner: (PASS|FAIL)" "$result")
    if [ $corner = typ ]; then
        slew_row=$(grep -E "^slew +typ " "$result")
        [ -n "$slew_row" ] || [ "$verdict" != "corner typ: PASS" ] || failures+=("typ result holds no slew row")
    fi
    for clock in $clocks; do
        [ $corner = typ ] && break
        row=$(grep -E "^$clock +$corner " "$result")
        if [ "$(printf '%s\n' "$row" | grep -c .)" -eq 1 ]; then
            rows+=("$row")
        elif [ "$verdict" = "corner $corner: PASS" ]; then
            failures+=("$corner result holds no single row for $clock")
        fi
    done
    while read -r line; do notes+=("$line"); done < <(grep -E "^(parasitics|targets) " "$result")

    case "$verdict" in
        "corner $corner: PASS")
            [ $status -eq 0 ] || failures+=("$corner session passed but ended with status $status") ;;
        "corner $corner: FAIL: "*)
            failures+=("${verdict#corner $corner: FAIL: }") ;;
        *)
            failures+=("$corner result has no verdict, see $log") ;;
    esac
done

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
echo "Clock arrival at the registers and SRAM clock pins in ns, database $db"
printf "%-9s %-6s %9s %6s %8s %8s %8s %8s %8s %8s %8s\n" \
    clock corner registers SRAMs min max mean "reg mean" "reg skew" "SRAM min" "SRAM max"
for row in "${rows[@]}"; do echo "$row"; done
for note in "${notes[@]}"; do echo "$note"; done
echo "SRAM min and max count from the register mean."
echo "Clock pin slew at typical, over every register and macro clock pin of both clocks:"
echo "${slew_row:-none read}"

if [ ${#failures[@]} -eq 0 ]; then
    echo "CLOCK REPORT PASS"
    exit 0
fi
message=$(printf '%s; ' "${failures[@]}")
echo "CLOCK REPORT FAIL: ${message%; }"
exit 1
