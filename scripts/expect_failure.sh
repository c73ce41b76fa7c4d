#!/bin/bash
set -uo pipefail
log=$1
expect=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
if [[ $status == 0 ]]; then
  echo "FAIL $log: the check passed a bad input"
  exit 1
fi
if ! grep -q -E "$expect" "$log"; then
  echo "FAIL $log: the check failed without the expected message /$expect/"
  tail -n 20 "$log"
  exit 1
fi
echo "PASS $(basename "$log" .log): $(grep -m1 -E "$expect" "$log")"
