#!/bin/bash
set -euo pipefail
case_dir=$1
log=$2/$(basename "$case_dir").log
mkdir -p "$2"

unset CHECK_DB CHECK_DEF CHECK_VERILOG CHECK_TOP CHECK_SDC CHECK_LIST CHECK_LEFS EXPECT
source "$case_dir/case.env"
export CHECK_LIST CHECK_LEFS="${CHECK_LEFS:-}"
for name in CHECK_DEF CHECK_VERILOG CHECK_TOP CHECK_SDC; do
  if [[ -n ${!name:-} ]]; then
    export "$name=${!name}"
  fi
done

status=0
$OPENROAD -no_init -no_splash -threads "$FLOW_THREADS" -exit flow/scripts/check_flow.tcl > "$log" 2>&1 || status=$?
if [[ $status == 0 ]]; then
  echo "FAIL $case_dir: the flow checks passed a bad input (log $log)"
  exit 1
fi
if ! grep -q -E "$EXPECT" "$log"; then
  echo "FAIL $case_dir: the checks failed without the expected message /$EXPECT/ (log $log)"
  exit 1
fi
echo "PASS $case_dir: $(grep -m1 -E "$EXPECT" "$log")"
