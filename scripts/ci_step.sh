#!/usr/bin/env bash
# One CI or sign-off step with a time limit
# usage: ci_step.sh NAME MINUTES COMMAND...
# STEP_LABEL (CI) names the result lines, and STEP_LOG_DIR (build/ci) holds the logs.
name=$1
minutes=$2
shift 2
label=${STEP_LABEL:-CI}
log_dir=${STEP_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
log=$log_dir/$name.log
echo "${label,,}: $name started $(date +%H:%M:%S)"
start=$(date +%s)
timeout --kill-after=30 "$((minutes * 60))" "$@" >"$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
tail -n 15 "$log" | sed "s/^/  $name| /"
if [ "$status" -eq 0 ]; then
  echo "$label PASS $name (${elapsed} s)"
elif [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "$label FAIL $name (time-out after ${minutes} min)"
else
  echo "$label FAIL $name (exit $status, ${elapsed} s)"
fi
exit 0
