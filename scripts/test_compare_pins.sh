#!/bin/bash
# Pin comparison on its test cases

set -u
cases=tests/cases/compare_pins
base=$cases/base.def
passed=0
failed=0

# Run one comparison and expect pass or fail as the case's name says
run_case() {
  local name=$1 narrow=$2 output status
  output=$(python3 scripts/compare_pins.py "$base" "$narrow" 2>&1)
  status=$?
  if [[ $name == pass_* && $status -eq 0 ]] && grep -q '^compare_pins: 0 moved pins' <<< "$output"; then
    echo "test_compare_pins: $name passes as it must: $(tail -n 1 <<< "$output")"
    passed=$((passed + 1))
  elif [[ $name == fail_* && $status -eq 1 ]] && grep -q '^compare_pins: FAIL' <<< "$output"; then
    echo "test_compare_pins: $name fails as it must: $(grep -m 1 '^compare_pins: FAIL' <<< "$output")"
    passed=$((passed + 1))
  else
    echo "test_compare_pins: $name ended with status $status, against its name:"
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
}

for narrow in "$cases"/pass_*.def "$cases"/fail_*.def; do
  name=$(basename "$narrow" .def)
  if [[ $name == fail_* ]] && cmp -s "$narrow" "$base"; then
    echo "test_compare_pins: $name is the same as the base"
    failed=$((failed + 1))
    continue
  fi
  run_case "$name" "$narrow"
done

# Compare the base with itself, and with a file that is not there
run_case pass_base_itself "$base"
run_case fail_unreadable "$cases/absent.def"

echo "test_compare_pins: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
