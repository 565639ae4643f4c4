#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/deck-test}
deck=${METAL_SPACING_DECK:-$root/signoff/decks/metal_spacing.drc}
mkdir -p "$out"
out=$(cd "$out" && pwd)

klayout -b -r "$root/tests/decks/spacing_cases.py" -rd out="$out"

count() {
  python3 - "$1" "$2" <<'PY'
import sys
import xml.etree.ElementTree as tree
items = tree.parse(sys.argv[1]).getroot().find("items")
print(sum(1 for item in items if item.findtext("category").strip("'") == sys.argv[2]))
PY
}

# CASES
# Each rule must mark both 10 nm gaps of the first layout and neither 36 nm gap of the second.
status=0
for case in short_gap wide_gap; do
  klayout -b -r "$deck" -rd input="$out/$case.gds" -rd top_cell=CASES -rd report="$out/$case.lyrdb"
  for rule in M1.S.1 M2.S.1 M3.S.1; do
    markers=$(count "$out/$case.lyrdb" "$rule")
    if [ "$case" = short_gap ] && [ "$markers" -lt 2 ]; then
      echo "FAIL $case $rule: $markers markers, expected 2"
      status=1
    elif [ "$case" = wide_gap ] && [ "$markers" -ne 0 ]; then
      echo "FAIL $case $rule: $markers markers, expected none"
      status=1
    else
      echo "ok   $case $rule: $markers markers"
    fi
  done
done
exit $status
