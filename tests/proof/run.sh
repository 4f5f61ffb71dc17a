#!/usr/bin/env bash
# Equivalence of the recall issue unit with first stuck at 0 in the term ~first of last
#
# Usage: tests/proof/run.sh [BUILD_FOLDER]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/proof}" && cd "${1:-$root/build/proof}" && pwd)
failures=0

# The mutant of the sign-off draw, and a control that must be told apart
mutate() {
  local name=$1 pattern=$2
  mkdir -p "$build/$name"
  sed "s/$pattern/" "$root/rtl/top/recall_issue.sv" > "$build/$name/recall_issue.sv"
  if cmp -s "$root/rtl/top/recall_issue.sv" "$build/$name/recall_issue.sv"; then
    echo "FAIL $name: the pattern matched nothing"
    failures=$((failures + 1))
    return 1
  fi
}

# NAME EXPECT: the miter of the original and the copy in build/NAME, proved by PDR
prove() {
  local name=$1 expect=$2 work=$build/$1
  rm -rf "$work/miter"
  cat > "$work/miter.ys" <<YOSYS
read_slang --top recall_issue --ignore-assertions --timescale 1ns/1ps $root/rtl/lib/reset_seen.sv $root/rtl/lib/clock_gate.sv $here/icg_model.sv $root/rtl/top/recall_out_queue.sv $root/rtl/top/recall_issue.sv
rename recall_issue gold
proc
flatten gold
design -stash gold
read_slang --top recall_issue --ignore-assertions --timescale 1ns/1ps $root/rtl/lib/reset_seen.sv $root/rtl/lib/clock_gate.sv $here/icg_model.sv $root/rtl/top/recall_out_queue.sv $work/recall_issue.sv
rename recall_issue gate
proc
flatten gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -undriven -zero
setundef -init -zero
opt_clean
write_rtlil $work/miter.il
YOSYS
  cat > "$work/miter.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
SBY
  if ! yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1; then
    echo "FAIL $name: miter not built (see $work/miter.log)"
    failures=$((failures + 1))
    return
  fi
  (cd "$work" && timeout 600 sby -f miter.sby > sby.log 2>&1)
  local verdict
  verdict=$(grep -o "DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)" "$work/sby.log" | tail -1 | sed 's/DONE (//')
  if [ "$verdict" = "$expect" ]; then
    echo "PASS $name: $verdict as expected"
  else
    echo "FAIL $name: ${verdict:-no verdict}, expected $expect (see $work/sby.log)"
    failures=$((failures + 1))
  fi
}

mutate first_stuck 'last = ~first \& (agent_in_group == 2'"'"'d3)/last = ~1'"'"'b0 \& (agent_in_group == 2'"'"'d3)' \
  && prove first_stuck PASS
mutate control 'last = ~first \& (agent_in_group == 2'"'"'d3)/last = ~first \& (agent_in_group == 2'"'"'d2)' \
  && prove control FAIL

[ "$failures" -eq 0 ]
