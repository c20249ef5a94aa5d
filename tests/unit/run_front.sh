#!/bin/sh
# Address unit, pass-through and register block unit tests

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/rtl-front/unit}
seeds=${SEEDS:-"1 2 3"}
lookups=${LOOKUPS:-"2 3 4"}
jobs=${JOBS:-4}
status=0

# Build one testbench with Verilator
build() {
  name=$1
  shift
  echo "run_front: building $name"
  mkdir -p "$work/$name"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$work/$name/obj" -o "$name" "$@" > "$work/$name/build.log" 2>&1; then
    tail -20 "$work/$name/build.log"
    echo "run_front: $name build failed"
    status=1
    return 1
  fi
}

# Run one testbench and look for its pass line
run() {
  name=$1
  bench=$2
  shift 2
  if [ ! -x "$work/$name/obj/$name" ]; then
    echo "run_front: $name not built"
    status=1
    return 0
  fi
  "$work/$name/obj/$name" "$@" > "$work/$name/run.log" 2>&1 || true
  cat "$work/$name/run.log"
  if ! grep -q "$bench: [0-9]* passed, 0 failed" "$work/$name/run.log"; then
    echo "run_front: $name $* failed"
    status=1
  fi
}

rtl=$root/rtl
icg="$rtl/models/ICGx1_ASAP7_75t_R.v $rtl/kloof_icg.sv"

# Address unit, for each group size and seed
for n in $lookups; do
  if build addr_l$n -GLOOKUPS=$n --top-module kloof_addr_tb \
      "$rtl/kloof_pkg.sv" $icg "$rtl/kloof_addr.sv" "$root/tests/unit/kloof_addr_tb.sv"; then
    for seed in $seeds; do
      echo "run_front: kloof_addr LOOKUPS $n seed $seed"
      run addr_l$n kloof_addr_tb +seed="$seed"
    done
  fi
done

# Pass-through
if build ldret --top-module kloof_ldret_tb \
    "$rtl/kloof_pkg.sv" "$rtl/kloof_ldret.sv" "$root/tests/unit/kloof_ldret_tb.sv"; then
  echo "run_front: kloof_ldret"
  run ldret kloof_ldret_tb
fi

# Register block with resets and the core side
if build regs --top-module kloof_regs_tb \
    "$rtl/kloof_pkg.sv" "$rtl/kloof_sync2.sv" "$rtl/kloof_sync2_clear.sv" "$rtl/kloof_rst_sync.sv" "$rtl/kloof_reset.sv" \
    "$rtl/kloof_regs.sv" "$rtl/kloof_regs_core.sv" "$root/tests/unit/kloof_regs_tb.sv"; then
  echo "run_front: kloof_regs"
  run regs kloof_regs_tb
fi

if [ $status -eq 0 ]; then
  echo "run_front: all passed"
else
  echo "run_front: failures"
fi
exit $status
