#!/bin/sh
# Tag, miss and latency FIFO unit tests

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/rtl-tags/unit}
lookups=${LOOKUPS_LIST:-"4 3 2"}
failed=0
passed=0

rtl="$root/rtl/kloof_pkg.sv
  $root/rtl/models/ICGx1_ASAP7_75t_R.v
  $root/rtl/models/fakeram7_64x256.v
  $root/rtl/models/fakeregfile_64x64.v
  $root/rtl/kloof_icg.sv
  $root/rtl/kloof_sram_tag.sv
  $root/rtl/kloof_rf_fifo.sv
  $root/rtl/kloof_plru.sv
  $root/rtl/kloof_tags_epoch.sv
  $root/rtl/kloof_tags.sv
  $root/rtl/kloof_miss_req.sv
  $root/rtl/kloof_miss_fill.sv
  $root/rtl/kloof_miss.sv
  $root/rtl/kloof_lfifo.sv"

# Build and run one bench, counting its verdict from the last line
run() {
  name=$1
  bench=$2
  shift 2
  echo "run_tags: building $name"
  mkdir -p "$work/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/$name/obj" -o bench --top-module "$bench" "$@" \
    $rtl "$root/tests/unit/$bench.sv" > "$work/$name/build.log" 2>&1 || {
    tail -20 "$work/$name/build.log"
    echo "run_tags: $name build failed"
    failed=$((failed + 1))
    return 0
  }
  echo "run_tags: running $name"
  if timeout 300 "$work/$name/obj/bench" > "$work/$name/run.log" 2>&1 \
     && grep -q " 1 passed, 0 failed" "$work/$name/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "error|passed" "$work/$name/run.log" | tail -5
}

run lfifo kloof_lfifo_tb
for n in $lookups; do
  run "tags_lookups$n" kloof_tags_tb -GLOOKUPS="$n"
done

echo "run_tags: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
