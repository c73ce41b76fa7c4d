#!/usr/bin/env bash
# Each tests/cases/{top,slice}_*.sed breaks one RTL or bench file, and the bench run that it names must then fail.
# Line 1 names the file, line 2 the run's plusargs, both after '# '. An optional line 3, '# source eco1', takes
# the sources from the patched copy of that functional ECO (make eco-source) in place of the released ones. The
# benches are built without RTL assertions, so that a case is caught by the bench's own checks. They are built
# without C++ optimization: the partition bench with its overflow and training cases took hours to compile at -O1.
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/bench_cases}
JOBS=${JOBS:-3}
CASES=${CASES:-$(ls tests/cases/top_*.sed tests/cases/slice_*.sed 2>/dev/null)}
rm -rf "$OUT"
mkdir -p "$OUT"

run_case() {
  local file=$1
  local name target run bench dir base
  name=$(basename "$file" .sed)
  target=$(sed -n 1p "$file" | cut -c3-)
  run=$(sed -n 2p "$file" | cut -c3-)
  base=.
  if [[ $(sed -n 3p "$file") =~ ^#\ source\ (.+)$ ]]; then
    base=build/${BASH_REMATCH[1]}/src
  fi
  dir=$OUT/$name
  mkdir -p "$dir/src"
  if [[ ! -d $base/rtl ]]; then
    echo "FAIL $name: $base holds no sources (make eco-source)"
    return 1
  fi
  cp -r "$base"/rtl "$base"/sim "$base"/tb "$dir/src/"
  if [[ ! -f $base/$target ]]; then
    echo "FAIL $name: $base/$target does not exist"
    return 1
  fi
  sed -f "$file" "$base/$target" > "$dir/src/$target"
  if cmp -s "$base/$target" "$dir/src/$target"; then
    echo "FAIL $name: the edit changes nothing in $target"
    return 1
  fi
  case $name in
    top_*) bench=pisgah_bow_tb ;;
    *) bench=bow_slice_tb ;;
  esac
  local extra=""
  [[ $bench == bow_slice_tb ]] && extra="$dir/src/tb/slice_far_end.sv"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module "$bench" -o bench \
      --x-initial unique --x-assign unique --no-assert --Mdir "$dir/obj" -I"$dir/src/tb" \
      tests/bench_cases/cells.sv tests/eb_depths/ICGx1_ASAP7_75t_R.sv "$dir"/src/sim/fakeregfile_*.sv \
      "$dir"/src/rtl/common/*.sv "$dir"/src/rtl/slice/*.sv "$dir"/src/rtl/top/*.sv $extra \
      "$dir/src/tb/$bench.sv" > "$dir/build.log" 2>&1 \
    || ! make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build, see $dir/build.log"
    return 1
  fi
  # shellcheck disable=SC2086
  timeout 600 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=0.888 > "$dir/run.log" 2>&1
  if tail -n 8 "$dir/run.log" | grep -q "^BENCH PASS"; then
    echo "FAIL $name: $run passed on the broken $target"
    return 1
  fi
  echo "PASS $name: $run fails, $(grep -m1 -E 'ERROR|Error|FAIL' "$dir/run.log" | cut -c1-160)"
}

status=0
pids=()
for file in $CASES; do
  run_case "$file" > "$OUT/$(basename "$file" .sed).verdict" &
  pids+=($!)
  while [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; do sleep 1; done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "$OUT"/*.verdict
passed=$(cat "$OUT"/*.verdict | grep -c "^PASS")
failed=$(cat "$OUT"/*.verdict | grep -c "^FAIL")
echo "$passed passed, $failed failed"
[ "$status" = 0 ]
