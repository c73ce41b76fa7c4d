#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=build/handoff_sdc_cases
STA=${STA:-sta}
rm -rf "$OUT"
mkdir -p "$OUT"

# The pair's two cells, from the kit copies that make kit-libs writes.
export HANDOFF_CORNERS=SS
export HANDOFF_LIBS_SS="build/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib build/kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib"
export HANDOFF_SPEF=""
export DESIGN_TOP=pair

cases=(tests/cases/handoff_sdc_*)
if [[ ! -d ${cases[0]} ]]; then
  echo "FAIL no case under tests/cases/handoff_sdc_*"
  exit 1
fi
status=0
for case_dir in "${cases[@]}"; do
  name=$(basename "$case_dir")
  unset EXPECT
  source "$case_dir/case.env"
  export HANDOFF_NETLIST=$case_dir/pair.v
  export HANDOFF_CHECK_REFERENCE=$OUT/$name.reference.txt
  export CASE_REFERENCE_SDC=$case_dir/pair.sdc

  # Reference figures, with the case's plain pair.sdc standing for the committed SDC
  if ! "$STA" -no_init -no_splash -exit tests/handoff_sdc/reference.tcl > "$OUT/$name.reference.log" 2>&1; then
    echo "FAIL $name: no reference figures from pair.sdc (log $OUT/$name.reference.log)"
    status=1
    continue
  fi

  # The check passes pair.sdc itself
  export HANDOFF_CHECK_SDC=$case_dir/pair.sdc
  export HANDOFF_CHECK_FIGURES=$OUT/$name.pair.txt
  if ! "$STA" -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl > "$OUT/$name.pair.log" 2>&1; then
    echo "FAIL $name: the check fails the case's own pair.sdc (log $OUT/$name.pair.log)"
    status=1
    continue
  fi

  # and fails the bad copy with the case's own message
  export HANDOFF_CHECK_SDC=$case_dir/handoff.sdc
  export HANDOFF_CHECK_FIGURES=$OUT/$name.figures.txt
  if "$STA" -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl > "$OUT/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a bad hand-off SDC (log $OUT/$name.log)"
    status=1
  elif grep -q -E "$EXPECT" "$OUT/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "$EXPECT" "$OUT/$name.log")"
  else
    echo "FAIL $name: the check failed without the expected message /$EXPECT/ (log $OUT/$name.log)"
    status=1
  fi
done
exit $status
