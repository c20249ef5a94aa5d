#!/bin/sh
# Murphi protocol models

set -eu

here=$(cd "$(dirname "$0")" && pwd)
mode=${1:-check}
out=${MURPHI_OUT:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIME_LIMIT:-300}

# Each run is name:model:constant=value,... and the one-entry pipeline run
# is the only size at which a full miss table is reachable.
checks="messages:messages: pipeline:pipeline: pipeline_one_entry:pipeline:ENTRIES=1"
faults_messages="COUNT_AT_T1 MARK_HITS_ONLY NO_PARTS COUNT_AT_LAST L2_KEEPS_STATE CREDITS_AFTER_RESET"
faults_pipeline="COUNT_AT_T1 MARK_HITS_ONLY NO_PARTS COUNT_AT_LAST NO_REPLAY"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }
command -v timeout >/dev/null || { echo "FAIL timeout not found"; exit 1; }
mkdir -p "$out"

# write a copy of a model with constants changed
derive() {
    cp "$here/$2.m" "$out/$1.m"
    for setting in $(echo "$3" | tr ',' ' '); do
        constant=${setting%%=*}
        value=${setting#*=}
        grep -q "^  $constant: " "$out/$1.m" || { echo "FAIL $1: no constant $constant"; return 1; }
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$1.m"
    done
}

# build and run one model, return the verifier's status
verify() {
    rumur --threads "$threads" --output "$out/$1.c" "$out/$1.m" >"$out/$1.rumur.log" 2>&1 || {
        echo "FAIL $1: rumur rejected the model ($out/$1.rumur.log)"; return 3; }
    cc -O2 -mcx16 -o "$out/$1" "$out/$1.c" -lpthread >"$out/$1.cc.log" 2>&1 || {
        echo "FAIL $1: C compile failed ($out/$1.cc.log)"; return 3; }
    start=$(date +%s)
    result=0
    timeout "$limit" "$out/$1" >"$out/$1.log" 2>&1 || result=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$result" -eq 124 ]; then
        echo "FAIL $1: time-out after $limit s"
        return 2
    fi
    states=$(grep -E '^[[:space:]]*[0-9]+ states' "$out/$1.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
    echo "     $1: ${states:-no state count}, $seconds s"
    return "$result"
}

failed=0

if [ "$mode" = check ]; then
    for run in $checks; do
        name=${run%%:*}
        rest=${run#*:}
        echo "check $name"
        derive "$name" "${rest%%:*}" "${rest#*:}" || { failed=1; continue; }
        result=0
        verify "$name" || result=$?
        if [ "$result" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "PASS $name"
        else
            [ "$result" -eq 1 ] && grep -m 1 -A 2 'error trace for' "$out/$name.log" | sed -n '3s/^[[:space:]]*/     /p'
            echo "FAIL $name ($out/$name.log)"
            failed=1
        fi
    done

elif [ "$mode" = seeded ]; then
    for model in messages pipeline; do
        eval faults=\$faults_"$model"
        for fault in $faults; do
            name=$model-$fault
            echo "seed $name"
            derive "$name" "$model" "$fault=true" || { failed=1; continue; }
            result=0
            verify "$name" || result=$?
            if [ "$result" -eq 1 ] && grep -q 'error(s) found' "$out/$name.log"; then
                reason=$(grep -m 1 -A 2 'error trace for' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
                echo "PASS $name caught: $reason"
            else
                echo "FAIL $name not caught ($out/$name.log)"
                failed=1
            fi
        done
    done

else
    echo "usage: run.sh [check|seeded]"
    exit 1
fi

if [ "$failed" -ne 0 ]; then
    echo "FAIL murphi models ($mode)"
    exit 1
fi
echo "PASS murphi models ($mode)"
