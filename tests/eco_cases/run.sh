#!/usr/bin/env bash
# Builds the partition bench of a functional ECO's patched copy against the RTL that the ECO mends (the
# released RTL for the first, the previous ECO's patched copy for a later one) and runs every run of the ECO's
# bench. Each run that eco/NAME.release-fails lists must fail there, and every other run must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

NAME=${1:-eco1}
SRC=build/$NAME/src
LIST=eco/$NAME.release-fails
OUT=${OUT:-build/$NAME/cases_on_release}
DESIGN=designs/bow_slice_$NAME.json
PREVIOUS=$(find eco -name '*.patch' -printf '%f\n' | sed 's/\.patch$//' | sort | grep -B1 -xF -- "$NAME" | head -n -1)
RTL=.
if [[ -n $PREVIOUS ]]; then
  RTL=build/$PREVIOUS/src
fi
for file in "$SRC/tb/bow_slice_tb.sv" "$LIST" "$DESIGN"; do
  if [[ ! -f $file ]]; then
    echo "FAIL $file is missing"
    exit 1
  fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# BENCH ON THE MENDED RTL
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module bow_slice_tb -o bench \
    -j 8 --build-jobs 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$OUT/obj" \
    -I"$SRC/tb" tests/bench_cases/cells.sv tests/eb_depths/ICGx1_ASAP7_75t_R.sv "$RTL"/rtl/common/*.sv "$RTL"/rtl/slice/*.sv \
    "$SRC/tb/slice_far_end.sv" "$SRC/tb/bow_slice_tb.sv" > "$OUT/build.log" 2>&1; then
  echo "FAIL the bench did not build, see $OUT/build.log"
  exit 1
fi

# RUNS
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$DESIGN")
status=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log=$OUT/run_$index.log
  # shellcheck disable=SC2086
  timeout 300 "$OUT/obj/bench" $run +period_ns=0.888 > "$log" 2>&1
  if tail -n 8 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=fail
  fi
  if grep -qxF -- "$run" "$LIST"; then
    expected=fail
  else
    expected=pass
  fi
  if [[ $verdict == "$expected" ]]; then
    echo "PASS $run: $verdict on the mended RTL, as expected"
  else
    echo "FAIL $run: $verdict on the mended RTL, expected $expected"
    status=1
  fi
  if [[ $verdict == fail ]]; then
    grep -E 'ERROR|FAIL' "$log" | head -n 12 | sed 's/^/    /'
  fi
done
while read -r listed; do
  if [[ -n $listed ]] && ! printf '%s\n' "${runs[@]}" | grep -qxF -- "$listed"; then
    echo "FAIL $LIST names a run that the bench does not have: $listed"
    status=1
  fi
done < "$LIST"
exit $status
