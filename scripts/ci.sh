#!/usr/bin/env bash
# Runs the landing checks, several side by side, and prints one line per check and a count.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

declare -A started
names=()

run_step() {
  local name=$1
  shift
  names+=("$name")
  ( "$@" >"$LOGS/$name.log" 2>&1; echo $? >"$LOGS/$name.rc" ) &
  started[$name]=$!
}

wait_step() {
  wait "${started[$1]}" 2>/dev/null || true
}

# The kit's Liberty copies are shared by every flow step, so they are made once before the steps start.
if ! make kit-libs >"$LOGS/kit_libs.log" 2>&1; then
  echo "FAIL kit_libs, last lines of $LOGS/kit_libs.log:"
  tail -n 30 "$LOGS/kit_libs.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

# FUNCTION AND LOCK
run_step lock signoff lock
run_step model python3 -m pytest -q model
run_step eb_depths bash tests/eb_depths/run.sh
run_step counters bash tests/counters/run.sh
# Every release up to 1.6 fails bench runs that later releases mend (signoff/pending), so coverage and mutants,
# which need every run to pass, are judged on the current release's configurations only.
run_step bench_bow_slice signoff run signoff/bow_slice.toml -j 3 --only lock,design,bench \
  --out build/ci/signoff_bow_slice
run_step bench_pisgah_bow signoff run signoff/pisgah_bow.toml -j 2 --only lock,design,bench \
  --out build/ci/signoff_pisgah_bow

# FUNCTIONAL ECOS ON THE PATCHED COPIES
run_step eco_config bash tests/eco_config/run.sh
run_step eco_source make eco-source
wait_step eco_source
if [ "$(cat "$LOGS/eco_source.rc")" = 0 ]; then
  run_step model_eco1 python3 -m pytest -q build/eco1/src/model
  run_step model_eco2 python3 -m pytest -q build/eco2/src/model
  run_step bench_bow_slice_eco1 signoff run signoff/bow_slice_eco1.toml -j 3 \
    --only lock,design,bench --out build/ci/signoff_bow_slice_eco1
  run_step bench_pisgah_bow_eco1 signoff run signoff/pisgah_bow_eco1.toml -j 2 \
    --only lock,design,bench --out build/ci/signoff_pisgah_bow_eco1
  run_step bench_bow_slice_eco2 signoff run signoff/bow_slice_eco2.toml -j 2 \
    --only lock,design,bench --out build/ci/signoff_bow_slice_eco2
  run_step bench_pisgah_bow_eco2 signoff run signoff/pisgah_bow_eco2.toml -j 2 \
    --only lock,design,bench --out build/ci/signoff_pisgah_bow_eco2
  run_step model_eco3 python3 -m pytest -q build/eco3/src/model
  run_step bench_bow_slice_eco3 signoff run signoff/bow_slice_eco3.toml -j 2 \
    --only lock,design,bench --out build/ci/signoff_bow_slice_eco3
  run_step bench_pisgah_bow_eco3 signoff run signoff/pisgah_bow_eco3.toml -j 2 \
    --only lock,design,bench --out build/ci/signoff_pisgah_bow_eco3
  # Release 1.7's map hold: both levels on the fourth ECO's copy in full.
  run_step model_eco4 python3 -m pytest -q build/eco4/src/model
  run_step bench_bow_slice_eco4 signoff run signoff/bow_slice_eco4.toml -j 3 \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_bow_slice_eco4
  run_step bench_pisgah_bow_eco4 signoff run signoff/pisgah_bow_eco4.toml -j 3 \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_pisgah_bow_eco4
  run_step map_lock_probe bash tests/map_lock/run.sh eco4
  # The base revision builds the same patched sources, whose bench runs above, so only its design files and
  # the lock are judged here.
  run_step design_spares bash -c "signoff run signoff/bow_slice_spares.toml --only lock,design \
    --out build/ci/design_bow_slice_spares && signoff run signoff/pisgah_bow_spares.toml --only lock,design \
    --out build/ci/design_pisgah_bow_spares"
  run_step flow_bow_slice_spares make ci-flow-spares
fi

# HAND-OFF SDC AND INTERFACE CHECKS
run_step handoff_sdc_bad_inputs bash tests/handoff_sdc/run.sh
run_step interface_bad_input make test-interface

# FLOW THROUGH GLOBAL PLACEMENT
run_step flow_checks_bad_inputs make test-flow-checks
run_step floorplan_checks_bad_inputs make test-floorplan-checks
run_step flow_bow_slice make ci-flow
wait_step flow_bow_slice
if [ "$(cat "$LOGS/flow_bow_slice.rc")" = 0 ]; then
  run_step floorplan_bow_slice make floorplan-check LEVEL=bow_slice
  run_step early_bow_slice signoff run signoff/bow_slice.toml -j 2 --early build/bow_slice/4_2_scan.odb \
    --out build/ci/early_bow_slice
fi
# The base revision's partition through its spare stage and the chains.
if [ "$(cat "$LOGS/eco_source.rc")" = 0 ]; then
  wait_step flow_bow_slice_spares
  if [ "$(cat "$LOGS/flow_bow_slice_spares.rc")" = 0 ]; then
    run_step floorplan_bow_slice_spares make floorplan-check LEVEL=bow_slice SPARES=1 \
      FLOORPLAN_CHECK_DB=build/bow_slice_spares/4_2_scan.odb
    run_step early_bow_slice_spares signoff run signoff/bow_slice_spares.toml -j 2 \
      --early build/bow_slice_spares/4_2_scan.odb --out build/ci/early_bow_slice_spares
  fi
fi
run_step layout_checks_bad_inputs make test-layout-checks
# The top's early run judges the paths into the partitions on the placed partition's views.
run_step synth_pisgah_bow bash -c "make synth LEVEL=pisgah_bow && make views LEVEL=bow_slice VIEWS_STAGE=4_place"
wait_step synth_pisgah_bow
if [ "$(cat "$LOGS/synth_pisgah_bow.rc")" = 0 ]; then
  run_step early_pisgah_bow signoff run signoff/pisgah_bow.toml -j 2 --early build/pisgah_bow/1_synth.v \
    --out build/ci/early_pisgah_bow
  # The own simulations on their bad inputs, on the partition's placed netlist, which has port buffers.
  run_step sims_bad_inputs make test-sims SIMS_STAGE=4_place
  # The compact top's floorplan around the placed partition's abstract, which has the released pins and outline,
  # held to its plan. Orientation, chains and utilization need placed cells and are left to the own checks.
  if [ "$(cat "$LOGS/eco_source.rc")" = 0 ]; then
    run_step floorplan_pisgah_bow_compact bash -c "make floorplan LEVEL=pisgah_bow TOP_OUTLINE=compact FUNC_ECO=eco1 \
      PARTITION_VIEWS=build/bow_slice/views && CHECK_LIST='outline taps keep-outs pins channels groups' \
      make floorplan-check LEVEL=pisgah_bow TOP_OUTLINE=compact FUNC_ECO=eco1 \
      FLOORPLAN_CHECK_DB=build/pisgah_bow_compact/2_floorplan.odb"
  fi
fi

wait

# SUMMARY
passed=0
failed=0
for name in "${names[@]}"; do
  rc=$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $rc), last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log" | sed 's/^/    /'
  fi
done
for check in eco_source flow_bow_slice flow_bow_slice_spares synth_pisgah_bow; do
  if [ "$(cat "$LOGS/$check.rc" 2>/dev/null)" != 0 ]; then
    echo "FAIL the checks that need $check did not run"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
