#!/bin/sh
# usage: magic_drc.sh LEVEL GDS OUTDIR TIMEOUT [CELL...] [--macro CELL...]
# MAGIC_SLICE="I N" checks only strip I of N vertical strips of the level.
set -u
level=$1
gds=$2
out=$3
limit=$4
shift 4
rc=$PDK_ROOT/ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc
scripts=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}

test -r "$rc" || { echo "magic_drc: FAIL no Magic set-up for ihp-sg13g2 at $rc"; exit 1; }
test -r "$gds" || { echo "magic_drc: FAIL cannot read $gds"; exit 1; }
gds=$(realpath "$gds")

# results of an earlier run must never be read as this one's
mkdir -p "$out" && out=$(cd "$out" && pwd)
rm -f "$out/markers.txt" "$out/$level.mag" "$out/magic.log" "$out/magic_drc.rpt" "$out/abstract.log" "$out/$level.gds"

# partitions and SRAMs cut down to what the level's shapes can reach
if [ $# -gt 0 ]; then
  "$python" "$scripts/magic_abstract.py" "$gds" "$out/$level.gds" "$@" > "$out/abstract.log" 2>&1 || {
    tail -3 "$out/abstract.log"
    echo "magic_drc: FAIL $level: the cut of $* was not written" | tee "$out/magic_drc.rpt"
    exit 1
  }
  gds=$out/$level.gds
fi

cd "$out"
LEVEL=$level GDS=$gds MARKERS=$out/markers.txt PYTHON=$python SLICE=${MAGIC_SLICE:-} \
  timeout "$limit" magic -dnull -noconsole -rcfile "$rc" "$scripts/magic_drc.tcl" > magic.log 2>&1 < /dev/null
status=$?
if [ $status -eq 124 ]; then
  echo "magic_drc: FAIL $level: Magic did not finish within $limit" | tee magic_drc.rpt
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -5 magic.log
  echo "magic_drc: FAIL $level: Magic stopped with exit $status" | tee magic_drc.rpt
  exit 1
fi
"$python" "$scripts/magic_count.py" report markers.txt "$level.mag" > magic_drc.rpt 2>&1
status=$?
cat magic_drc.rpt
exit $status
