#!/bin/bash
# Kloof-TL1 project checks of the latest layout of one revision

set -u
build=$1
rev=${2:-base}
work=build/checks/$rev${CHECK_STAGE:+-$CHECK_STAGE}
top=kloof_tl1
mkdir -p "$work"
passed=0
failed=0
pending=0
failures=""

# A miss listed in tb/pending under NAME-REV stays open rather than failed
pending_reason() {
  awk -v key="$1-$rev" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' tb/pending 2> /dev/null
}

step() {
  local name=$1
  shift
  echo "project_checks: $name ..."
  "$@" 2>&1 | tee "$work/$name.log" | grep --line-buffered -E "^(scan_shift|reset_check|check_vt|check_utilization|clock_report|layout_cells|clock_arrival|release_aims|  kloof)"
  local status=${PIPESTATUS[0]}
  local reason
  reason=$(pending_reason "$name")
  if [ "$status" -eq 0 ] && [ -n "$reason" ]; then
    echo "project_checks: $name passed, but tb/pending still lists it"
    failed=$((failed + 1))
    failures="$failures $name"
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ -n "$reason" ]; then
    echo "project_checks: $name OPEN, pending: $reason"
    pending=$((pending + 1))
  else
    echo "project_checks: $name FAILED, see $work/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Find the latest layout and netlist, or those of CHECK_STAGE (eco for the release 1.1 layout)
layout=""
for stage in ${CHECK_STAGE:-final route cts place}; do
  if [ -f "$build/$stage/$top.def" ]; then
    layout=$build/$stage/$top.def
    break
  fi
done
netlist=$build/place/$top.v
[ -f "$build/final/$top.v" ] && netlist=$build/final/$top.v
[ -n "${CHECK_STAGE:-}" ] && netlist=$build/$CHECK_STAGE/$top.v
echo "project_checks: layout ${layout:-missing}, netlist $netlist"

# The chains as the tree stage stitched them again, spare flops included
chains=$build/cts/scan_chains.txt
[ -f "$chains" ] || chains=$build/place/scan_chains.txt

step scan_shift python3 scripts/scan_shift.py --netlist "$netlist" --chains "$chains" --work "$work/scan_shift"
step reset_rtl python3 scripts/reset_check.py --work "$work/reset_rtl" --rtl-root "${RTL_ROOT:-.}"
step reset_netlist python3 scripts/reset_check.py --work "$work/reset_netlist" --rtl-root "${RTL_ROOT:-.}" --netlist "$netlist"
step check_vt python3 scripts/check_vt.py "${layout:-$build/place/$top.def}"
step check_utilization openroad -python -exit scripts/check_utilization.py --def "${layout:-$build/place/$top.def}" \
  --synth "${SYNTH_NETLIST:-$build/synth/$top.v}" --rev "$rev"
step clock_report env CLOCK_STAGE="${CHECK_STAGE:-}" $PNR_CMD scripts/clock_report.tcl
step hold_buffers python3 scripts/layout_cells.py --build "$build" --synth "${SYNTH_NETLIST:-$build/synth/$top.v}" \
  --max-hold "${MAX_HOLD_BUFFERS:-4000}"

# The mean clock arrival of the sign-off run against release 1.0, once a run has timed this layout
signoff_run=${SIGNOFF_RUN:-build/signoff/$top-$rev}
if [ -d "$signoff_run/timing" ]; then
  step clock_arrival python3 scripts/clock_arrival.py --run "$signoff_run" --rev "$rev"
else
  echo "project_checks: clock_arrival FAILED, no sign-off timing in $signoff_run"
  failed=$((failed + 1))
  failures="$failures clock_arrival"
fi

# Power and cell area of the same run against the release 1.2 aims
step release_aims python3 scripts/release_aims.py --run "$signoff_run" --rev "$rev"

[ -n "$failures" ] && echo "project_checks: failed:$failures"
echo "$passed passed, $pending open, $failed failed"
[ "$failed" -eq 0 ]
