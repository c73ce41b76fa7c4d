#!/usr/bin/env bash
# Runs scripts/eco_config_check.py on the committed ECO configurations, which must pass, and on bad copies of
# them under build/eco_config_cases, each of which must fail with its own message.
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=build/eco_config_cases
rm -rf "$OUT"
mkdir -p "$OUT"
status=0
shopt -s nullglob
configs=(signoff/*_eco[0-9]*.toml)
if (( ${#configs[@]} == 0 )); then
  echo "FAIL no ECO configuration under signoff/"
  exit 1
fi

if python3 scripts/eco_config_check.py "${configs[@]}" > "$OUT/committed.log" 2>&1; then
  echo "PASS the committed ECO configurations agree with their releases"
else
  echo "FAIL the committed ECO configurations:"
  sed 's/^/    /' "$OUT/committed.log"
  status=1
fi

# expect NAME RELEASE EXPECTED: the bad copy $OUT/NAME/LEVEL_eco1.toml must fail with EXPECTED
expect() {
  local name=$1 release=$2 expected=$3
  local copy
  copy=$(ls "$OUT/$name"/*.toml)
  if python3 scripts/eco_config_check.py "$copy" --release "$release" > "$OUT/$name.log" 2>&1; then
    echo "FAIL case $name passed"
    status=1
  elif grep -qF -- "$expected" "$OUT/$name.log"; then
    echo "PASS case $name fails: $(grep -F -- "$expected" "$OUT/$name.log" | head -n 1)"
  else
    echo "FAIL case $name failed without '$expected':"
    sed 's/^/    /' "$OUT/$name.log"
    status=1
  fi
}

# The partition's configuration without its [[mode]] tables, as it was once committed.
mkdir -p "$OUT/no_modes"
python3 - signoff/bow_slice_eco1.toml "$OUT/no_modes/bow_slice_eco1.toml" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
copy = re.sub(r'\[\[mode\]\]\nname = "[a-z]+"\nsdc = \[[^\]]*\]\n\n', "", text)
assert copy != text, "no [[mode]] table to remove"
open(sys.argv[2], "w").write(copy)
PY
expect no_modes signoff/bow_slice.toml "'mode' is in the release's and not in the ECO's"

# The partition's configuration with a port budget that the release does not have.
mkdir -p "$OUT/port_budget"
sed 's/^input_ns = \[0.0, 0.4\]/input_ns = [0.0, 0.5]/' signoff/bow_slice_eco1.toml > "$OUT/port_budget/bow_slice_eco1.toml"
expect port_budget signoff/bow_slice.toml "'timing' differs from the release's"

# A design file whose bench runs fewer plusargs than the release's.
mkdir -p "$OUT/bench_runs/designs"
python3 - designs/bow_slice_eco1.json "$OUT/bench_runs/designs/bow_slice_eco1.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"].pop()
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
sed "s|^design = .*|design = \"$OUT/bench_runs/designs/bow_slice_eco1.json\"|" signoff/bow_slice_eco1.toml \
  > "$OUT/bench_runs/bow_slice_eco1.toml"
expect bench_runs signoff/bow_slice.toml "design file: 'bench' differs from the release's"

# No [frozen] table.
mkdir -p "$OUT/no_frozen"
python3 - signoff/pisgah_bow_eco1.toml "$OUT/no_frozen/pisgah_bow_eco1.toml" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
copy = re.sub(r'\n\[frozen\]\n(?:[^\[].*\n|\n)*?(?=\n?\[)', "\n", text)
assert "[frozen]" not in copy, "the [frozen] table is still there"
open(sys.argv[2], "w").write(copy)
PY
expect no_frozen signoff/pisgah_bow.toml "it has no [frozen]"

exit $status
