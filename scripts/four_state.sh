#!/bin/bash
set -euo pipefail
level=$1
out=$2
shift 2
sources=("$@")
mkdir -p "$out"

# BAD INPUT
# A case replaces one source file by its own copy (ORIGINAL=COPY).
if [[ -n ${FOUR_STATE_REPLACE:-} ]]; then
  original=${FOUR_STATE_REPLACE%%=*}
  copy=${FOUR_STATE_REPLACE#*=}
  replaced=0
  for index in "${!sources[@]}"; do
    if [[ ${sources[$index]} == "$original" ]]; then
      sources[$index]=$copy
      replaced=1
    fi
  done
  if (( ! replaced )); then
    echo "FOUR STATE FAIL: $original is not among the sources"
    exit 1
  fi
fi
for source in "${sources[@]}" "$SIMS_MODELS"; do
  [[ -f $source ]] || { echo "FOUR STATE FAIL: $source is missing"; exit 1; }
done

case $level in
  bow_slice) bench=four_state_slice_tb ;;
  pisgah_bow) bench=four_state_top_tb ;;
  *) echo "FOUR STATE FAIL: no bench for $level"; exit 1 ;;
esac
iverilog -g2012 -gno-assertions -s $bench -o "$out/four_state.vvp" tb/$bench.sv "$SIMS_MODELS" "${sources[@]}" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOUR STATE FAIL: the sources do not compile"; exit 1; }

# One run a seed: seed 1 releases every reset together, the others at their own times.
status=0
for seed in ${FOUR_STATE_SEEDS:-1 2}; do
  log=$out/seed$seed.log
  if ! timeout "${SIMS_TIMEOUT:-3600}" vvp -n "$out/four_state.vvp" +seed="$seed" ${FOUR_STATE_PLUSARGS:-} > "$log" 2>&1; then
    echo "FOUR STATE FAIL: seed $seed stopped or ran past ${SIMS_TIMEOUT:-3600} s"
    status=1
  fi
  grep -v -e '\$finish called' -e "read and written on one edge" -e "^ *Time: .* Scope: " "$log" || true
  collisions=$(grep -c "^ERROR: .*fakeregfile.*read and written on one edge" "$log" || true)
  if (( collisions )); then
    echo "note: the macro models report $collisions reads of an address that the same edge writes (see $log)"
  fi
  if grep -q "FAIL" "$log" || ! grep -qx "FOUR STATE PASS" "$log"; then
    status=1
  fi
done
exit $status
