#!/bin/bash
# Runs one layout measurement on its bad input and passes only when it fails with the expected message.
set -euo pipefail
case_dir=$1
out=$2/$(basename "$case_dir")
log=$out.log
mkdir -p "$out"

unset CHECK_DEF CHECK_LEFS MEASURE MEASURE_STAGE MEASURE_SDC MEASURE_SKEW_SCHEDULE MEASURE_PARTITION_REPORTS EXPECT
set -a
source "$case_dir/case.env"
MEASURE_OUT=$out
CHECK_LEFS=${CHECK_LEFS:-}
MEASURE_SKEW_SCHEDULE=${MEASURE_SKEW_SCHEDULE:-}
MEASURE_PARTITION_REPORTS=${MEASURE_PARTITION_REPORTS:-}
FLOW_CORNER=SS
set +a

status=0
if [[ $MEASURE == clock ]]; then
  $OPENROAD -no_init -no_splash -threads "$FLOW_THREADS" -exit scripts/clock_figures.tcl > "$log" 2>&1 || status=$?
else
  $OPENROAD -python -no_splash -exit scripts/layout_figures.py "$MEASURE" "$CHECK_DEF" > "$log" 2>&1 || status=$?
fi
if [[ $status == 0 ]]; then
  echo "FAIL $case_dir: the measurement passed a bad input (log $log)"
  exit 1
fi
if ! grep -q -E "$EXPECT" "$log"; then
  echo "FAIL $case_dir: the measurement failed without the expected message /$EXPECT/ (log $log)"
  exit 1
fi
echo "PASS $case_dir: $(grep -m1 -E "$EXPECT" "$log")"
