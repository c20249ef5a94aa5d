#!/bin/bash
# Run the testbench in Poppy, four-state, once per plusargs entry of design.json
#
# usage: tools/bench_fourstate.sh [PLUSARGS ...]

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb-fourstate}
mkdir -p "$BUILD"

# file list from design.json
read_json() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
{
  read_json "'\n'.join(d['files'])"
  ls rtl/models/*.v
  read_json "'\n'.join(d['bench']['files'])"
} > "$BUILD/files.f"
PERIOD=$(read_json "d['clocks'][0]['period_ns']")

if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(read_json "'\n'.join(d['bench']['plusargs'])")
fi

passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/run-${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  timeout 600 poppy sim -f "$BUILD/files.f" --top kloof_tl1_tb --timescale 1ns/1ps \
    --cache "$BUILD/cache" $run "+period_ns=$PERIOD" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %6.2f s  %s\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
