#!/bin/bash
set -euo pipefail
level=$1
out=$2
shift 2
netlists=("$@")
mkdir -p "$out"
for netlist in "${netlists[@]}" "$SIMS_MODELS"; do
  [[ -f $netlist ]] || { echo "SCAN SHIFT FAIL: $netlist is missing"; exit 1; }
done

# BAD INPUT
# A case is a sed script that breaks a copy of the level's own netlist.
if [[ -n ${SCAN_CASE:-} ]]; then
  sed -f "$SCAN_CASE" "${netlists[0]}" > "$out/case.v"
  if cmp -s "$out/case.v" "${netlists[0]}"; then
    echo "SCAN SHIFT FAIL: $SCAN_CASE changes nothing in ${netlists[0]}"
    exit 1
  fi
  netlists[0]=$out/case.v
fi

# CHAINS
${PYTHON:-python3} scripts/scan_chains.py --top "$level" --netlist "${netlists[@]}" --models "$SIMS_MODELS" \
  --macro-lib $SIMS_MACRO_LIBS --plusargs "$out/chains.args" --report "$out/chains.txt"

# SHIFT
chains=$(sed -n 's/^+chains=//p' "$out/chains.args")
defines=(-DSCAN_CHAINS="$chains")
if [[ $level == pisgah_bow ]]; then
  defines+=(-DSCAN_TOP)
fi
iverilog -g2012 -gno-assertions "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$SIMS_MODELS" $SIMS_MACRO_MODELS "${netlists[@]}" > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "SCAN SHIFT FAIL: the netlist does not compile"; exit 1; }
timeout "${SIMS_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" $(cat "$out/chains.args") > "$out/scan_shift.log" 2>&1 \
  || { cat "$out/scan_shift.log"; echo "SCAN SHIFT FAIL: the simulation stopped or ran past ${SIMS_TIMEOUT:-3600} s"; exit 1; }
# The macros' ports are not held in shift, so their models report reads and writes of one address, which
# concern no chain.
collisions=$(grep -c "^ERROR: .*fakeregfile.*read and written on one edge" "$out/scan_shift.log" || true)
grep -v -e '\$finish called' -e "read and written on one edge" -e "^ *Time: .* Scope: " "$out/scan_shift.log" || true
if (( collisions )); then
  echo "($collisions macro read and write collisions during shift, see $out/scan_shift.log)"
fi
if grep -q "FAIL" "$out/scan_shift.log" || ! grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log"; then
  exit 1
fi
