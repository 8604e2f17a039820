#!/bin/sh
# usage: stamp.sh OUT FILES..
# OUT keeps its date while the checksums of FILES stay the same.
out=$1
shift
mkdir -p "$(dirname "$out")"
sha256sum "$@" > "$out.new" || { rm -f "$out.new"; exit 1; }
if cmp -s "$out.new" "$out"; then
  rm -f "$out.new"
else
  mv "$out.new" "$out"
fi
