#!/bin/bash
# Cases of scripts/eco_touched.py on hand-made DEF pairs; run from anywhere
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=${ECO_TOUCHED:-$here/../../scripts/eco_touched.py}
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
passed=0
failed=0

# case NAME EXPECTED_EXIT EXPECTED_JSON_FIELDS ARGUMENTS...
# Every field given as key=value must match the machine-readable line.
case_run() {
  local name=$1 want=$2 fields=$3
  shift 3
  local output status
  output=$(python3 "$script" "$@" 2>&1)
  status=$?
  local problem=""
  if [ "$status" -ne "$want" ]; then
    problem="exit $status, expected $want"
  elif [ -n "$fields" ]; then
    problem=$(printf '%s\n' "$output" | python3 -c '
import json, sys
fields = dict(item.split("=", 1) for item in sys.argv[1].split())
lines = [line for line in sys.stdin if line.startswith("eco_touched ")]
if len(lines) != 1:
    print("no single machine-readable line")
    sys.exit()
record = json.loads(lines[0][len("eco_touched "):])
wrong = [f"{key}={record.get(key)!r}, expected {value}" for key, value in fields.items() if str(record.get(key)) != value]
print("; ".join(wrong))
' "$fields")
  elif [ "$want" -eq 2 ] && ! printf '%s\n' "$output" | grep -q '^ERROR eco_touched: '; then
    problem="no ERROR line"
  fi
  if [ -z "$problem" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $problem"
    printf '%s\n' "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

base=$here/base.def
eco=$here/eco.def
counts="base_cells=20 eco_cells=20 added=1 removed=1 resized=2 vt_swapped=1 other_cell=1 moved=2 touched=7 share_pct=35.0"

# Good pairs
case_run base_against_itself 0 "touched=0 share_pct=0.0 verdict=PASS" "$base" "$base" --max-share 3
case_run eco_within_bound 0 "$counts verdict=PASS" "$base" "$eco" --max-share 35
case_run eco_without_bound 0 "$counts verdict=INFO" "$base" "$eco"

# Fill, decap and taps by LEF class give the same counts as by name
if [ -d "$lef_dir" ]; then
  lefs=()
  for lef in asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef; do
    lefs+=(--lef "$lef_dir/$lef")
  done
  case_run eco_by_lef_class 0 "$counts verdict=PASS" "$base" "$eco" --max-share 35 "${lefs[@]}"
else
  echo "FAIL eco_by_lef_class: no LEF folder at $lef_dir"
  failed=$((failed + 1))
fi

# Bad pairs
case_run share_over_bound 1 "$counts verdict=FAIL" "$base" "$eco" --max-share 30
case_run count_mismatch 2 "" "$base" "$here/count_mismatch.def"
case_run component_without_placement 2 "" "$base" "$here/no_placement.def"
case_run section_never_ends 2 "" "$base" "$here/truncated.def"
case_run other_design 2 "" "$base" "$here/other_design.def"
case_run missing_file 2 "" "$base" "$here/no_such.def"
case_run lef_without_the_master 2 "" "$base" "$eco" --lef "$here/base.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
