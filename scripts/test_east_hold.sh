#!/bin/bash
# East-hold check on the RTL, where it must pass, and on each bad input from
# tests/cases/east_hold, a sed script applied to a copy of the RTL, where it must fail

set -u
work=build/east_hold
cases=tests/cases/east_hold
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if python3 scripts/east_hold_check.py --work "$work/rtl" > "$work/rtl.log" 2>&1; then
  echo "test_east_hold: the RTL passes: $(tail -n 1 "$work/rtl.log")"
  passed=$((passed + 1))
else
  echo "test_east_hold: the RTL fails, see $work/rtl.log:"
  sed 's/^/    /' "$work/rtl.log"
  failed=$((failed + 1))
fi

found=0
for script in "$cases"/*.sed; do
  [ -e "$script" ] || continue
  found=$((found + 1))
  name=$(basename "$script" .sed)
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  for file in rtl/*.sv; do
    sed -i -f "$script" "$work/$name/$file"
  done
  if diff -r -q rtl "$work/$name/rtl" > /dev/null; then
    echo "test_east_hold: $name changes no RTL file"
    failed=$((failed + 1))
  elif python3 scripts/east_hold_check.py --work "$work/$name/work" --rtl-root "$work/$name" > "$work/$name.log" 2>&1; then
    echo "test_east_hold: $name passed the check, but must fail"
    failed=$((failed + 1))
  elif grep -q '^east_hold: FAIL' "$work/$name.log"; then
    echo "test_east_hold: $name fails as it must: $(grep -m 1 'kloof_tl1_east_tb: ERROR' "$work/$name.log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "test_east_hold: $name stopped without its FAIL line, see $work/$name.log"
    failed=$((failed + 1))
  fi
done
if [ "$found" -eq 0 ]; then
  echo "test_east_hold: no bad input in $cases"
  failed=$((failed + 1))
fi

echo "test_east_hold: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
