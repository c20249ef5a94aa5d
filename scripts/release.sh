#!/bin/bash
# Kloof-TL1 release of both revisions
#
# Rebuilds releases 1.0 and 1.1 and checks their hashes, builds both layouts from the RTL, signs
# each off with the release bars, and runs the project's checks, the views and the pin
# comparison. The old releases are rebuilt beside the base layout, before any sign-off run
# starts, and their 1.0 DEF files are the start of the frozen check. The narrow revision's
# sign-off starts once the base run has ended, because two whole runs side by side ran out of
# memory on a 47 GB machine: each sign-off process holds 11 to 12 GB, and with the narrow run
# started after the base run's design rule check the kernel stopped the base run (runs/032).
# Every step's output goes to RELEASE_OUT, and the verdicts are printed at the end.

set -u
cd "$(dirname "$0")/.."

OUT=${RELEASE_OUT:-build/release}
JOBS=${SIGNOFF_JOBS:-12}
REVISIONS=(base narrow)
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.verdict
started=$(date +%s)

layout_target=gds
signoff_target=signoff-rev
signoff_settings="SIGNOFF_CHECKS="
signoff_name=kloof_tl1
views_target=views
checks_target=project-checks
pins_stage=final
equiv_target=

declare -A verdict
order=()

elapsed() {
  local seconds=$(( $(date +%s) - started ))
  printf '%dh%02dm' $((seconds / 3600)) $((seconds % 3600 / 60))
}

# Run one step in the foreground and keep its verdict
step() {
  local name=$1
  shift
  order+=("$name")
  echo "release: $(elapsed) $name ..."
  if "$@" > "$OUT/$name.log" 2>&1; then
    verdict[$name]=PASS
  else
    verdict[$name]=FAIL
  fi
  echo "release: $(elapsed) $name ${verdict[$name]} (log $OUT/$name.log)"
}

# Judge a finished sign-off run by its last line
signoff_verdict() {
  local name=$1
  local status=$2
  local last
  last=$(grep '^SIGNOFF ' "$OUT/$name.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ $last == "SIGNOFF PASS"* ]]; then
    verdict[$name]=PASS
  else
    verdict[$name]=FAIL
  fi
  echo "release: $(elapsed) $name ${verdict[$name]}: ${last:-no verdict line}"
}

# Rebuild the old releases beside the base layout
order+=(old-releases)
echo "release: $(elapsed) old-releases started"
( make old-releases > "$OUT/old-releases.log" 2>&1; echo $? > "$OUT/old-releases.verdict" ) &
old_pid=$!

# Build the base layout
step layout-base make $layout_target REV=base
wait "$old_pid"
if [ "$(cat "$OUT/old-releases.verdict" 2> /dev/null)" = 0 ]; then
  verdict[old-releases]=PASS
else
  verdict[old-releases]=FAIL
fi
echo "release: $(elapsed) old-releases ${verdict[old-releases]} (log $OUT/old-releases.log)"

# Start the base sign-off
for rev in "${REVISIONS[@]}"; do
  order+=("signoff-$rev")
  verdict[signoff-$rev]="not run"
done
base_pid=
if [ "${verdict[layout-base]}" = PASS ]; then
  echo "release: $(elapsed) signoff-base started"
  make $signoff_target REV=base SIGNOFF_JOBS="$JOBS" $signoff_settings \
    SIGNOFF_OUT=build/signoff/$signoff_name-base \
    > "$OUT/signoff-base.log" 2>&1 &
  base_pid=$!
fi

# Build the narrow layout, the views and the equivalence proofs while the base run reads its layout
step layout-narrow make $layout_target REV=narrow

# Prove the ECO netlists in the background, one revision after the other
equiv_pid=
if [ -n "$equiv_target" ]; then
  echo "release: $(elapsed) equivalence started"
  (
    for rev in "${REVISIONS[@]}"; do
      if [ "${verdict[layout-$rev]}" = PASS ] && make $equiv_target REV=$rev > "$OUT/equiv-$rev.log" 2>&1; then
        echo PASS > "$OUT/equiv-$rev.verdict"
      else
        echo FAIL > "$OUT/equiv-$rev.verdict"
      fi
    done
  ) &
  equiv_pid=$!
fi
for rev in "${REVISIONS[@]}"; do
  if [ "${verdict[layout-$rev]}" = PASS ]; then
    step "views-$rev" make $views_target REV=$rev
  else
    order+=("views-$rev")
    verdict[views-$rev]="not run"
  fi
done
if [ "${verdict[layout-base]}" = PASS ] && [ "${verdict[layout-narrow]}" = PASS ]; then
  step compare-pins make compare-pins PINS_STAGE=$pins_stage
else
  order+=(compare-pins)
  verdict[compare-pins]="not run"
fi

# Judge the base run, then start the narrow run and take the base checks while it runs
start_narrow() {
  if [ "${verdict[layout-narrow]}" = PASS ]; then
    echo "release: $(elapsed) signoff-narrow started"
    make $signoff_target REV=narrow SIGNOFF_JOBS="$JOBS" $signoff_settings \
      SIGNOFF_OUT=build/signoff/$signoff_name-narrow \
      > "$OUT/signoff-narrow.log" 2>&1 &
    narrow_pid=$!
  fi
}
narrow_pid=
for rev in "${REVISIONS[@]}"; do
  if [ "$rev" = base ]; then pid=$base_pid; else pid=$narrow_pid; fi
  if [ -n "$pid" ]; then
    wait "$pid"
    signoff_verdict "signoff-$rev" $?
  fi
  [ "$rev" = base ] && start_narrow
  if [ "${verdict[layout-$rev]}" = PASS ]; then
    step "checks-$rev" make $checks_target REV=$rev
  else
    order+=("checks-$rev")
    verdict[checks-$rev]="not run"
  fi
done

# Take the equivalence verdicts
if [ -n "$equiv_pid" ]; then
  wait "$equiv_pid"
  for rev in "${REVISIONS[@]}"; do
    order+=("equiv-$rev")
    verdict[equiv-$rev]=$(cat "$OUT/equiv-$rev.verdict" 2> /dev/null || echo "no verdict")
    echo "release: $(elapsed) equiv-$rev ${verdict[equiv-$rev]} (log $OUT/equiv-$rev.log)"
  done
fi

# Print the verdicts
echo
echo "release: verdicts after $(elapsed)"
failed=0
for name in "${order[@]}"; do
  printf 'release:   %-16s %s\n' "$name" "${verdict[$name]}"
  [ "${verdict[$name]}" = PASS ] || failed=$((failed + 1))
done
for rev in "${REVISIONS[@]}"; do
  grep -h '^SIGNOFF ' "$OUT/signoff-$rev.log" 2> /dev/null | tail -n 1
done
grep -h '^compare_pins:' "$OUT/compare-pins.log" 2> /dev/null | tail -n 1
if [ "$failed" -gt 0 ]; then
  echo "release: FAIL, $failed of ${#order[@]} steps did not pass"
  exit 1
fi
echo "release: PASS, all ${#order[@]} steps passed"
