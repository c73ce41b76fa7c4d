#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/eb_depths}
rm -rf "$OUT"
mkdir -p "$OUT"
status=0

build_and_run() {
  local name=$1 depth=$2 rtl=$3 assert=$4
  local dir=$OUT/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 $assert \
      --top-module eb_depths_tb -GEB_DEPTH="$depth" -GSEED="$depth" --Mdir "$dir/obj" -o sim \
      tests/eb_depths/ICGx1_ASAP7_75t_R.sv rtl/common/clock_gate.sv rtl/common/sync_2ff.sv "$rtl" \
      tests/eb_depths/eb_depths_tb.sv >"$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    return 2
  fi
  "$dir/obj/sim" >"$dir/run.log" 2>&1
  local rc=$?
  grep -E "EB_DEPTHS|Assertion|%Error" "$dir/run.log" | head -3
  if [ $rc -ne 0 ] || ! tail -n 20 "$dir/run.log" | grep -q "EB_DEPTHS PASS"; then
    return 1
  fi
  if grep -q -E "EB_DEPTHS FAIL|Assertion failed|%Error" "$dir/run.log"; then
    return 1
  fi
  return 0
}

# DEPTHS
for depth in 8 12 14; do
  if build_and_run "depth$depth" "$depth" rtl/slice/elastic_buffer.sv --assert; then
    echo "PASS depth $depth"
  else
    echo "FAIL depth $depth"
    status=1
  fi
done

# BAD POINTER CODES
# Each must fail on the one-bit check itself, so the RTL's own assertions are left out of these builds.
for case_file in tests/cases/eb_*.sed; do
  name=$(basename "$case_file" .sed)
  mkdir -p "$OUT/$name"
  sed -f "$case_file" rtl/slice/elastic_buffer.sv >"$OUT/$name/elastic_buffer.sv"
  if cmp -s rtl/slice/elastic_buffer.sv "$OUT/$name/elastic_buffer.sv"; then
    echo "FAIL $name: the edit no longer applies to rtl/slice/elastic_buffer.sv"
    status=1
    continue
  fi
  build_and_run "$name" 12 "$OUT/$name/elastic_buffer.sv" --no-assert
  rc=$?
  if [ $rc -eq 1 ] && grep -q "EB_DEPTHS FAIL.*position changed" "$OUT/$name/run.log"; then
    echo "PASS $name fails as it must"
  else
    echo "FAIL $name was not caught by the position check"
    status=1
  fi
done

exit $status
