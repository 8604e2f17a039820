#!/bin/sh
# usage: antenna_strict.sh GDS TOPCELL OUTDIR
# The kit's antenna deck counts a gate as protected by any diode on its net,
# even one that only a higher metal joins. This copy counts only a diode that
# is on the net at the layer being judged, and so finds the antennas that
# hardened partitions' inputs can carry.
set -e
gds=$(realpath "$1")
top=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -r "$gds" || { echo "antenna_strict: FAIL cannot read $gds"; exit 1; }
test -r "$decks/antenna.drc" || { echo "antenna_strict: FAIL no antenna deck in $decks"; exit 1; }
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in '"d" => diode' 'area(d) > 0.16 ? 0 :'; do
  grep -q "$edit" "$out/strict.drc" || { echo "antenna_strict: FAIL the deck no longer takes the edit $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 || {
  tail -20 "$out/klayout.log"; echo "antenna_strict: FAIL the deck did not run"; exit 1; }
${PYTHON:-python3} "$(dirname "$0")/antenna_count.py" "$out/antenna.lyrdb"
