#!/bin/bash
# Testbench runs in Verilator
#
# tb/run.sh runs every plusargs entry of design.json, tb/run.sh "+test=misses"
# runs one. RTL_FILES, BUILD, VERILATOR_FLAGS and WATCH_FILES override the defaults.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb}
mkdir -p "$BUILD"

# design and bench files from design.json
read_json() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
RTL_FILES=${RTL_FILES:-$(read_json "' '.join(d['files'])")}
BENCH_FILES=$(read_json "' '.join(d['bench']['files'])")
# The tag unit watch reaches inside the RTL, so sign-off's bench leaves it out
WATCH_FILES=${WATCH_FILES-tb/kloof_tl1_tb_t2_watch.sv}
PERIOD=$(read_json "d['clocks'][0]['period_ns']")

# build
echo "building $BUILD/obj/sim"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "${JOBS:-8}" --top-module kloof_tl1_tb --Mdir "$BUILD/obj" -o sim ${VERILATOR_FLAGS:-} \
    $RTL_FILES rtl/models/*.v $BENCH_FILES $WATCH_FILES > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs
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
  timeout 120 "$BUILD/obj/sim" $run "+period_ns=$PERIOD" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %6.2f s  %s\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR\|%Error" "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
