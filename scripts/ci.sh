#!/bin/bash
# Kloof-TL1 continuous integration: front-end checks, the flow through placement, and its checks

set -u
rev=${REV:-base}
build=build/$rev
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name passed ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Start a step in the background, and take its verdict when it ends
background() {
  local name=$1
  shift
  echo "ci: $name started in the background"
  ( started=$SECONDS; "$@" > "build/ci/$name.log" 2>&1; echo "$? $((SECONDS - started))" > "build/ci/$name.status" ) &
}
collect() {
  local name=$1
  wait
  local status seconds
  read -r status seconds < "build/ci/$name.status" || status=1
  if [ "$status" = 0 ]; then
    echo "ci: $name passed (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

mkdir -p build/ci
rm -f build/ci/*.status

# Front-end checks: the locked files, design, bench, coverage and mutants, in the background
background signoff-front signoff run signoff/kloof_tl1.toml -D rev=$rev \
  --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci
step model-tests python3 -m pytest -q tests/test_model.py
step tb-watch env BUILD=$PWD/build/tb-watch JOBS=4 bash tb/run.sh "+test=fifo_full" "+test=reg_reset"
step east-hold bash scripts/test_east_hold.sh

# The flow through placement
step synth make synth REV=$rev
step floorplan make floorplan REV=$rev
step pdn make pdn REV=$rev
step place make place REV=$rev
step signoff-early make signoff-early REV=$rev
step equiv make equiv REV=$rev
step check-floorplan make check-floorplan REV=$rev
step check-floorplan-cases bash scripts/test_check_floorplan.sh "$build" "$rev"
step compare-pins-cases make compare-pins-faults
collect signoff-front

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
