#!/bin/sh
# Data store and crossbar unit test

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/rtl-data/unit}
seeds=${SEEDS:-"1 2 3"}

# Build the testbench
echo "run_data: building in $work"
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module kloof_data_tb --Mdir "$work/obj" -o kloof_data_tb \
  "$root/rtl/kloof_pkg.sv" \
  "$root/rtl/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/models/fakeram_256x64.v" \
  "$root/rtl/kloof_icg.sv" \
  "$root/rtl/kloof_sram_bank.sv" \
  "$root/rtl/kloof_dstore_plan.sv" \
  "$root/rtl/kloof_dstore_pass.sv" \
  "$root/rtl/kloof_dstore.sv" \
  "$root/rtl/kloof_xbar_obuf.sv" \
  "$root/rtl/kloof_xbar.sv" \
  "$root/tests/unit/kloof_data_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "run_data: build failed"
  exit 1
}

# Run each seed
status=0
for seed in $seeds; do
  echo "run_data: seed $seed"
  "$work/obj/kloof_data_tb" +seed="$seed" | tee "$work/seed$seed.log"
  if ! grep -q "kloof_data_tb: [0-9]* passed, 0 failed" "$work/seed$seed.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "run_data: all seeds passed"
else
  echo "run_data: failures"
fi
exit $status
