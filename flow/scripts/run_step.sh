#!/bin/bash
set -euo pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"

start=$(date +%s)
status=0
"$@" 2>&1 | tee "$log" || status=$?
elapsed=$(( $(date +%s) - start ))
printf '%s\t%d\t%s\n' "$(basename "$log" .log)" "$elapsed" "$([[ $status == 0 ]] && echo ok || echo failed)" \
  >> "$(dirname "$log")/times.tsv"
exit $status
