#!/bin/bash
# antenna rules on the block's GDS, with a diode or driver counted only from the metal that joins it to the gate
# the kit's antenna deck counts a net's diode on every layer once any metal joins it, and signoff's antenna check
# reads the SRAMs' LEF, so neither sees a net whose metal over an SRAM's gates outgrows the rule before its diode or
# driver is joined; this run makes a copy of the kit's deck outside the repository with that one change and reads its report
set -euo pipefail
cd "$(dirname "$0")/../.."

gds=${ANTENNA_GDS:-build/views/memc.gds}
out=${ANTENNA_OUT:-build/antenna_strict}
threads=${ANTENNA_THREADS:-8}
top=${ANTENNA_TOP:-memc}
limit_hours=${ANTENNA_HOURS:-3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "FAIL antenna-strict: $*"; exit 1; }
command -v klayout >/dev/null || fail "klayout is not on PATH"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"

rm -rf "$out"
mkdir -p "$out"
# klayout reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
# three edits: the net's diode flag is never set, each layer's ratio is 0 where a diode is joined at that layer,
# and the deck finds its rule tables in the kit
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the kit's deck has changed: diode flag not found"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the kit's deck has changed: layer ratio inputs not found"
grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$out/strict.drc" || fail "the kit's deck has changed: layer ratio not found"
grep -q "^script_dir = '$decks'" "$out/strict.drc" || fail "the kit's deck has changed: script_dir not found"

echo "antenna-strict: $gds, $threads threads, started $(date -u +%H:%M:%S)"
status=0
timeout "${limit_hours}h" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1 || status=$?
[ "$status" = 124 ] && fail "klayout did not finish within $limit_hours h"
[ "$status" = 0 ] || fail "klayout exited with $status (log $out/klayout.log)"
echo "antenna-strict: ended $(date -u +%H:%M:%S)"
python3 scripts/antenna_strict/read_report.py "$out/antenna.lyrdb"
