#!/bin/sh
# usage: listed.sh KEY -- COMMAND...
# Runs an own check. A failure passes only if every failed item stands in
# signoff/pending as KEY/ITEM, and a crash or an unparsed failure never does.
set -u
key=$1
shift 2
output=$(mktemp)
"$@" > "$output" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOT CHECKED)' "$output"
if [ $status -eq 0 ]; then
  rm -f "$output"
  exit 0
fi

failed=$(awk '$1 == "FAIL" { print $2 }' "$output")
if [ -z "$failed" ]; then
  tail -20 "$output"
  echo "$key: exit $status with no failed item named"
  rm -f "$output"
  exit 1
fi

open=0
for item in $failed; do
  if grep -q "^$key/$item[[:space:]]" signoff/pending; then
    echo "$key/$item: listed in signoff/pending"
  else
    echo "$key/$item: failed and not listed"
    open=1
  fi
done
rm -f "$output"
exit $open
