#!/usr/bin/env bash
# Runs the partition bench's lags run on a patched copy with the cycle probe bound (tb/slice_lock_probe.sv), which
# sign-off's bench never compiles. The map-change sweep at frame lock then also demands a take of the bundle in
# every clk_slc cycle from two before the lock marker's to four after it, in both forms.
set -uo pipefail
cd "$(dirname "$0")/../.."

NAME=${1:-eco4}
SRC=${SRC:-build/$NAME/src}
OUT=${OUT:-build/map_lock_$NAME}
RUN="+test=lags +seed=2 +ppm=-300"
for file in "$SRC/tb/bow_slice_tb.sv" "$SRC/tb/slice_lock_probe.sv"; do
  if [[ ! -f $file ]]; then
    echo "FAIL $file is missing"
    exit 1
  fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# BENCH WITH THE PROBE
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module bow_slice_tb -o bench \
    -j 3 --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$OUT/obj" \
    -I"$SRC/tb" tests/bench_cases/cells.sv tests/eb_depths/ICGx1_ASAP7_75t_R.sv "$SRC"/rtl/common/*.sv \
    "$SRC"/rtl/slice/*.sv "$SRC/tb/slice_far_end.sv" "$SRC/tb/bow_slice_tb.sv" "$SRC/tb/slice_lock_probe.sv" \
    > "$OUT/build.log" 2>&1; then
  echo "FAIL the bench did not build, see $OUT/build.log"
  exit 1
fi

# RUN
# shellcheck disable=SC2086
timeout 300 "$OUT/obj/bench" $RUN +period_ns=0.888 > "$OUT/run.log" 2>&1
trials=$(grep -c 'map change at frame lock, form [AB], .*bundle taken in c.*forwarding restarts' "$OUT/run.log")
if ! tail -n 8 "$OUT/run.log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' "$OUT/run.log"; then
  echo "FAIL $RUN with the cycle probe on $SRC, see $OUT/run.log:"
  grep 'BENCH FAIL' "$OUT/run.log" | head -n 6 | sed 's/^/    /'
  exit 1
fi
if (( trials != 48 )); then
  echo "FAIL $RUN with the cycle probe on $SRC: $trials of 48 trials name their take cycle"
  exit 1
fi
echo "PASS $RUN with the cycle probe on $SRC: 48 trials, takes from c-2 to c+4 in both forms among them"
