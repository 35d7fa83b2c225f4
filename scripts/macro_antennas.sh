#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# macro_antennas.sh  Antenna ratios of the GDS with the macros' contents
# ----------------------------------------------------------------------------
# usage: scripts/macro_antennas.sh [GDS [DB]]
#
# The sign-off antenna check reads the macros as abstracts, and the kit's
# deck counts a driver or diode at every metal once any metal joins it. The
# copy of the deck made here counts a diffusion only from the metal that
# joins it, and reads the GDS with the wire and gates inside the SRAMs. Its
# markers above the kit's cumulative limit of 200 are listed. Up to 220 they
# stand, because the kit's own deck passes them, and above 220 the check
# fails. A marker inside a macro is named by the macro input that its gate's
# net reaches in the GDS, and one in a cell by the cell's nearest input.
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:-build/flow/final.gds}
db=${2:-build/flow/final.odb}
out=${MACRO_ANTENNA_OUT:-build/checks/macro_antennas}
threads=${MACRO_ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "MACRO ANTENNAS FAIL: $*"
    exit 1
}

[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$db" ] || fail "no database at $db"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck under $deck_dir"
command -v klayout >/dev/null || fail "klayout is not on PATH"
command -v openroad >/dev/null || fail "openroad is not on PATH"
mkdir -p "$out"
rm -f "$out"/*

# The deck resolves a relative report path against the GDS's folder.
out=$(cd "$out" && pwd)
gds=$(realpath "$gds")

# ----------------------------------------------------------------------------
# Stricter deck
# ----------------------------------------------------------------------------
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each edit must have taken, or the kit's deck has changed under this script.
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag edit did not apply"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the diode layer edit did not apply"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the ratio edit did not apply"
grep -q "^ *script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck folder edit did not apply"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s)
timeout 7200 klayout -b -r "$out/strict.drc" \
    -rd input="$gds" -rd topcell=sld -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 20 "$out/klayout.log"; fail "klayout ended with status $status"; }
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"
grep -q "Executing rule Ant.i" "$out/deck.log" || fail "the deck did not reach its last rule"
echo "deck: $(( $(date +%s) - start )) s on $threads threads"

# ----------------------------------------------------------------------------
# Violations and where they lie
# ----------------------------------------------------------------------------
python3 scripts/macro_antennas.py list "$out/antenna.lyrdb" > "$out/markers.txt" \
    || { cat "$out/markers.txt"; fail "the report could not be read"; }
MARKERS="$out/markers.txt" MACRO_PINS="$out/macro_pins.txt" CHECK_DB="$db" \
    openroad -no_init -exit scripts/macro_antennas.tcl > "$out/located.txt" 2> "$out/locate.log" \
    || { tail -n 5 "$out/locate.log"; fail "the markers could not be located"; }
"$PYTHON_EXE" scripts/macro_antennas.py trace "$gds" "$out/markers.txt" "$out/located.txt" "$out/macro_pins.txt" \
    > "$out/named.txt" || { tail -n 5 "$out/named.txt"; fail "the markers inside macros could not be traced"; }
python3 scripts/macro_antennas.py judge "$out/markers.txt" "$out/named.txt"
