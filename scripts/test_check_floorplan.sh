#!/bin/bash
# Check that the floorplan check fails on each damaged copy of the placed layout in tests/cases

set -u
build=$1
rev=${2:-base}
work=$build/check_floorplan_cases
mkdir -p "$work"
passed=0
failed=0

for case in tests/cases/check_floorplan/*.sed; do
  name=$(basename "$case" .sed)
  sed -f "$case" "$build/place/kloof_tl1.def" > "$work/$name.def"
  if cmp -s "$work/$name.def" "$build/place/kloof_tl1.def"; then
    echo "test_check_floorplan: $name changed nothing in the layout"
    failed=$((failed + 1))
    continue
  fi
  if openroad -python -exit scripts/check_floorplan.py --def "$work/$name.def" \
       --outline "$build/floorplan/outline.txt" --rev "$rev" > "$work/$name.log" 2>&1; then
    echo "test_check_floorplan: $name passed the check, but must fail"
    failed=$((failed + 1))
  else
    echo "test_check_floorplan: $name fails as it must: $(grep -m1 'FAIL' "$work/$name.log")"
    passed=$((passed + 1))
  fi
done

echo "test_check_floorplan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
