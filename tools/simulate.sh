#!/bin/bash
# Simulator command of the project's own checks
#
# usage: tools/simulate.sh TOP FILELIST LOG [OPTIONS ...]
# Runs in four states without specify blocks; exit 1 on $error, a failed assertion or a build error.

set -u
top=$1
files=$2
log=$3
shift 3

timeout "${SIM_TIMEOUT:-1800}" poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --cache "$(dirname "$log")/cache" --build-threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1
