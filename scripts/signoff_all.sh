#!/usr/bin/env bash
# Full rebuild and sign-off
# usage: scripts/signoff_all.sh (from the project's root, on an empty build folder)
set -u
export STEP_LABEL=STEP
export STEP_LOG_DIR=build/signoff_logs
step=scripts/ci_step.sh
make="make --no-print-directory"
mkdir -p "$STEP_LOG_DIR"
summary=$STEP_LOG_DIR/summary.log
: > "$summary"

# Build the slice to its ECO layout and views
$step slice-build 150 $make eco-tce_slice views-tce_slice | tee -a "$summary"

# Sign off the slice while the top is built
# The top reads only the slice's views and GDS, which the slice's sign-off leaves alone.
$step slice-signoff 90 signoff run signoff/tce_slice.toml --record > "$STEP_LOG_DIR/slice-signoff.out" 2>&1 &
slice_job=$!
$step top-build 150 $make finish-tce_top | tee -a "$summary"
wait $slice_job
cat "$STEP_LOG_DIR/slice-signoff.out" | tee -a "$summary"

# Sign off the top
$step top-signoff 150 signoff run signoff/tce_top.toml --record | tee -a "$summary"

# Project checks on the finished layouts
for check in $($make -s print-signoff-checks); do
  $step "$check" 60 $make "$check" | tee -a "$summary"
done

passed=$(grep -c '^STEP PASS ' "$summary" || true)
failed=$(grep -c '^STEP FAIL ' "$summary" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
