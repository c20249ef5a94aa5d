#!/bin/bash
# Check that each project check fails on its bad input from tests/cases

set -u
build=$1
rev=${2:-base}
work=build/checks/$rev/faults
top=kloof_tl1
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one check on a bad input and expect its FAIL line
expect_fail() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "test_project_checks: $name passed the check, but must fail"
    failed=$((failed + 1))
  elif grep -q ": FAIL" "$work/$name.log"; then
    echo "test_project_checks: $name fails as it must: $(grep ': FAIL' "$work/$name.log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "test_project_checks: $name stopped without its FAIL line, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Make the bad inputs
python3 tests/cases/scan_shift/cut_chain.py "$build/place/$top.v" "$work/cut_chain.v"
mkdir -p "$work/no_valid_reset"
cp -r rtl "$work/no_valid_reset/"
sed -i -f tests/cases/reset_check/no_valid_reset.sed "$work/no_valid_reset/rtl/kloof_xbar_obuf.sv"
sed -f tests/cases/check_vt/to_slvt.sed "$build/place/$top.def" > "$work/to_slvt.def"
sed -f tests/cases/check_utilization/upsized.sed "${SYNTH_NETLIST:-$build/synth/$top.v}" > "$work/upsized.v"
for pair in "$build/place/$top.v cut_chain.v" "rtl/kloof_xbar_obuf.sv no_valid_reset/rtl/kloof_xbar_obuf.sv" \
            "$build/place/$top.def to_slvt.def" "${SYNTH_NETLIST:-$build/synth/$top.v} upsized.v"; do
  set -- $pair
  if cmp -s "$1" "$work/$2"; then
    echo "test_project_checks: $2 is the same as $1"
    failed=$((failed + 1))
  fi
done

expect_fail cut_chain python3 scripts/scan_shift.py --netlist "$work/cut_chain.v" \
  --chains "$build/place/scan_chains.txt" --work "$work/scan_shift"
expect_fail no_valid_reset python3 scripts/reset_check.py --work "$work/reset" --rtl-root "$work/no_valid_reset"
expect_fail to_slvt python3 scripts/check_vt.py "$work/to_slvt.def"
expect_fail upsized openroad -python -exit scripts/check_utilization.py --def "$build/place/$top.def" \
  --synth "$work/upsized.v" --rev "$rev"

# The placed database has no clock tree
expect_fail no_tree env CLOCK_STAGE=place $PNR_CMD scripts/clock_report.tcl

# A cell of no class in the final layout, and more hold buffers than the bound
mkdir -p "$work/unknown_cell"
for stage in place cts final; do
  mkdir -p "$work/unknown_cell/$stage"
  if [ "$stage" = final ]; then
    sed -f tests/cases/layout_cells/unknown_cell.sed "$build/$stage/$top.def" > "$work/unknown_cell/$stage/$top.def"
    cmp -s "$build/$stage/$top.def" "$work/unknown_cell/$stage/$top.def" && echo "test_project_checks: unknown_cell.def is the same as the final DEF"
  else
    ln -sf "$PWD/$build/$stage/$top.def" "$work/unknown_cell/$stage/$top.def"
  fi
done
expect_fail unknown_cell python3 scripts/layout_cells.py --build "$work/unknown_cell" --synth "${SYNTH_NETLIST:-$build/synth/$top.v}"
expect_fail hold_bound python3 scripts/layout_cells.py --build "$build" --synth "${SYNTH_NETLIST:-$build/synth/$top.v}" --max-hold 100

# A 1.0 figure 6 ps off the sign-off run's, and a garbled hold report
sed -f tests/cases/clock_arrival/late_tree.sed runs/clock-arrival-1.0.csv > "$work/late_tree.csv"
expect_fail late_tree python3 scripts/clock_arrival.py --run "${SIGNOFF_RUN:-build/signoff/$top-$rev}" --rev "$rev" \
  --reference "$work/late_tree.csv"
sed -f tests/cases/hold_drift/garbled.sed "$build/route/hold_global.txt" > "$work/garbled.txt"
expect_fail garbled python3 scripts/hold_drift.py "$work/garbled.txt" "$build/route/hold_extracted.txt"

# A sign-off report without its power figure
python3 tests/cases/release_aims/drop_power.py "${SIGNOFF_RUN:-build/signoff/$top-$rev}/report.json" "$work/drop_power.json"
expect_fail drop_power python3 scripts/release_aims.py --run "${SIGNOFF_RUN:-build/signoff/$top-$rev}" --rev "$rev" \
  --report "$work/drop_power.json"

echo "test_project_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
