#!/bin/bash
# Cases of scripts/metal_only.py on scratch copies of one routed level
# Usage: tests/metal_only/run.sh BUILD_DIR BEFORE_DEF BEFORE_GDS
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 BUILD_DIR BEFORE_DEF BEFORE_GDS" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../scripts/metal_only.py
edit=$here/edit_copy.py
python=${PYTHON_EXE:-/opt/eda/bin/python3}
build=$1
def=$2
gds=$3
passed=0
failed=0

for input in "$def" "$gds"; do
  if [ ! -s "$input" ]; then
    echo "FAIL inputs: no file $input"
    exit 1
  fi
done
mkdir -p "$build"

fail_case() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# case_run NAME EXPECTED_EXIT AFTER_DEF AFTER_GDS PATTERN...
# Every pattern is a regular expression that some line of the output must
# match, or, after a leading !, that no line may match.
case_run() {
  local name=$1 want=$2 after_def=$3 after_gds=$4
  shift 4
  local log=$build/$name.log
  "$python" "$script" --before-def "$def" --before-gds "$gds" --after-def "$after_def" --after-gds "$after_gds" \
    --report "$build/$name.rpt" >"$log" 2>&1
  local status=$?
  local problem=""
  if [ "$status" -ne "$want" ]; then
    problem="exit $status, expected $want"
  fi
  local pattern
  for pattern in "$@"; do
    if [ "${pattern:0:1}" = "!" ]; then
      grep -Eq -- "${pattern:1}" "$log" && problem="$problem; has /${pattern:1}/"
    else
      grep -Eq -- "$pattern" "$log" || problem="$problem; lacks /$pattern/"
    fi
  done
  if [ -z "$problem" ]; then
    echo "PASS $name ($(grep -m1 '^time:' "$log" || tail -n 1 "$log"))"
    passed=$((passed + 1))
  else
    fail_case "$name" "${problem#; }"
    sed 's/^/    /' "$log" | grep -v '  same  ' | tail -n 40
  fi
}

edit() {
  "$python" "$edit" "$@"
}

same_instances='^instances: added 0, removed 0, moved 0, orientation 0, master 0, placement kind 0$'
no_base='^base layers differing: none$'
some_base='^base layers differing: [0-9]'
passes='^metal-only check: PASS$'
fails='^metal-only check: FAIL \('
top=$(sed -n 's/^DESIGN \(.*\) ;$/\1/p' "$def" | head -n 1)

# Against itself
case_run itself 0 "$def" "$gds" "$same_instances" '^metal and via layers changed: none$' "$no_base" "$passes"

# One M3 rectangle added in the top cell
if edit shape --gds-in "$gds" --gds-out "$build/metal.gds" --layer 30/0; then
  case_run metal_shape 0 "$def" "$build/metal.gds" "$same_instances" '^metal and via layers changed: M3$' "$no_base" "$passes"
else
  fail_case metal_shape "could not write the copy"
fi

# One NAND2 moved by four sites, in both views and in each alone
cell=$(edit find --def-in "$def" --master NAND2x1_ASAP7_75t_L)
moved_one='^instances: added 0, removed 0, moved 1, orientation 0, master 0, placement kind 0$'
if [ -n "$cell" ] &&
  edit move --def-in "$def" --def-out "$build/moved.def" --gds-in "$gds" --gds-out "$build/moved.gds" --instance "$cell"; then
  listed="^  $(printf '%s' "$cell" | sed 's/[][\\.*^$()+?{}|]/\\&/g')  NAND2x1"
  case_run moved_both 1 "$build/moved.def" "$build/moved.gds" "$moved_one" "$listed" "$some_base" "$fails"
  case_run moved_gds_only 1 "$def" "$build/moved.gds" "$same_instances" "$some_base" "$fails"
  case_run moved_def_only 1 "$build/moved.def" "$gds" "$moved_one" "$listed" "$no_base" "$fails"
else
  fail_case moved "could not write the copies"
fi

# One cell's master swapped for another of the same width and Vt
cell=$(edit find --def-in "$def" --master NAND2x1_ASAP7_75t_L)
if [ -n "$cell" ] &&
  edit master --def-in "$def" --def-out "$build/master.def" --gds-in "$gds" --gds-out "$build/master.gds" \
    --instance "$cell" --master NOR2x1_ASAP7_75t_L; then
  case_run master 1 "$build/master.def" "$build/master.gds" \
    '^instances: added 0, removed 0, moved 0, orientation 0, master 1, placement kind 0$' "$some_base" "$fails"
else
  fail_case master "could not write the copies"
fi

# One filler removed
cell=$(edit find --def-in "$def" --master FILLER_ASAP7_75t_L --prefix FILLER)
if [ -n "$cell" ] &&
  edit delete --def-in "$def" --def-out "$build/filler.def" --gds-in "$gds" --gds-out "$build/filler.gds" --instance "$cell"; then
  case_run filler_removed 1 "$build/filler.def" "$build/filler.gds" \
    '^instances: added 0, removed 1, moved 0, orientation 0, master 0, placement kind 0$' "$some_base" "$fails"
else
  fail_case filler_removed "could not write the copies"
fi

# A second top cell
if edit orphan --gds-in "$gds" --gds-out "$build/orphan.gds"; then
  case_run two_top_cells 1 "$def" "$build/orphan.gds" '^top cells after: .* .*' "$fails"
else
  fail_case two_top_cells "could not write the copy"
fi

# Inputs that cannot be used
case_run missing_gds 2 "$def" "$build/no_such.gds" 'no such file' "$fails"
case_run missing_def 2 "$build/no_such.def" "$gds" 'no such file' "$fails"
head -c $(($(stat -c %s "$def") / 2)) "$def" >"$build/truncated.def"
case_run truncated_def 2 "$build/truncated.def" "$gds" 'truncated' "$fails"
head -c $(($(stat -c %s "$gds") / 2)) "$gds" >"$build/truncated.gds"
case_run truncated_gds 2 "$def" "$build/truncated.gds" 'error: .*truncated.gds' "$fails"
awk '/^COMPONENTS /{print "COMPONENTS 0 ;"; skip=1; next} /^END COMPONENTS/{skip=0} !skip' "$def" >"$build/empty.def"
case_run empty_components 2 "$build/empty.def" "$gds" 'COMPONENTS section is empty' "$fails"
if edit bare --top "$top" --gds-out "$build/bare.gds"; then
  case_run no_base_layers 2 "$def" "$build/bare.gds" 'none of the base layers' "$fails"
else
  fail_case no_base_layers "could not write the copy"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
