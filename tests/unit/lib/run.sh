#!/usr/bin/env bash
# Unit tests of the shared RTL library and the macro models
#
# Usage: tests/unit/lib/run.sh [--verilator-only]
# BUILD_DIR, SEED and UNIT_SIM_HOOK may be set in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lib}
seed=${SEED:-1}
threads=2
benches=$root/tests/unit/lib
library=$root/rtl/lib
models=$root/models
simulator_hook=${UNIT_SIM_HOOK:-$root/tools/hooks/unit_sim.sh}
verilator_only=0
if [ "${1:-}" = "--verilator-only" ]; then
  verilator_only=1
fi

# The clock gate instantiates a kit cell, whose model is read from the kit at build time
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

failures=0
mkdir -p "$build"

pass() {
  echo "PASS $1"
}

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# File sets
secded_files=("$library/secded_encode.sv" "$library/secded_decode.sv" "$benches/tb_secded.sv")
fifo_files=("$library/reset_seen.sv" "$library/sync_fifo.sv" "$benches/tb_sync_fifo.sv")
memory_files=("$library/sram_256x128.sv" "$library/rf_128x64.sv" "$library/rf_64x64.sv" "$library/rf_64x64_2clk.sv"
              "$models/fakeram_256x128.sv" "$models/fakeregfile_128x64.sv" "$models/fakeregfile_64x64.sv"
              "$benches/tb_memories.sv")
clocking_files=("$library/clock_gate.sv" "$library/sync_2ff.sv" "$library/reset_sync.sv" "$kit_cells"
                "$benches/tb_clocking.sv")

if [ ! -f "$kit_cells" ]; then
  fail "kit cell model missing: $kit_cells"
fi

# Lint of every library module and model, kit file excluded
lint_config=$build/lint.vlt
printf '`verilator_config\nlint_off -file "%s"\n' "$kit_cells" > "$lint_config"
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$lint_config" --top-module "$top" "$@" \
       > "$build/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    fail "lint $top (see $build/lint_$top.log)"
  fi
}
lint secded_encode "$library/secded_encode.sv"
lint secded_decode "$library/secded_decode.sv"
lint sync_2ff "$library/sync_2ff.sv"
lint reset_sync "$library/reset_sync.sv"
lint reset_seen "$library/reset_seen.sv"
lint sync_fifo "$library/sync_fifo.sv" "$library/reset_seen.sv"
lint clock_gate "$library/clock_gate.sv" "$kit_cells"
lint sram_256x128 "$library/sram_256x128.sv" "$models/fakeram_256x128.sv"
lint rf_128x64 "$library/rf_128x64.sv" "$models/fakeregfile_128x64.sv"
lint rf_64x64 "$library/rf_64x64.sv" "$models/fakeregfile_64x64.sv"
lint rf_64x64_2clk "$library/rf_64x64_2clk.sv" "$models/fakeregfile_64x64.sv"

# Verilator: NAME EXPECT TOP [NAME=VALUE ...] -- FILE ...
# EXPECT is pass, or fail for a run that must stop on an assertion.
verilator_run() {
  local name=$1 expect=$2 top=$3
  shift 3
  local parameters=()
  while [ "$1" != "--" ]; do
    parameters+=("-G$1")
    shift
  done
  shift
  local folder=$build/verilator_$name
  rm -rf "$folder"
  if ! verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-SPECIFYIGN \
       --x-assign unique --x-initial unique --top-module "$top" "${parameters[@]}" \
       --Mdir "$folder" -o bench "$@" > "$build/verilator_$name.build.log" 2>&1; then
    fail "verilator $name: build (see $build/verilator_$name.build.log)"
    return
  fi
  "$folder/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/verilator_$name.log" 2>&1
  judge "verilator $name" "$expect" $? "$build/verilator_$name.log"
}

# Simulator hook: NAME EXPECT TOP [NAME=VALUE ...] -- FILE ...
simulator_run() {
  local name=$1 expect=$2 top=$3
  shift 3
  "$simulator_hook" "$build/simulator_$name" "$top" "$seed" "$@" > "$build/simulator_$name.log" 2>&1
  judge "simulator $name" "$expect" $? "$build/simulator_$name.log"
}

# A passing run exits 0 and prints the bench's PASS line. A run that must fail
# exits non-zero and reports a failed assertion in the FIFO.
judge() {
  local name=$1 expect=$2 status=$3 log=$4
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q ": PASS" "$log"; then
      pass "$name"
    else
      fail "$name (see $log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -Eqi "sync_fifo.sv:[0-9]+:.*assertion failed" "$log"; then
      pass "$name stops on its assertion"
    else
      fail "$name was not stopped by its assertion (see $log)"
    fi
  fi
}

run_all() {
  local runner=$1
  $runner secded pass tb_secded -- "${secded_files[@]}"
  for depth in 1 2 3 16; do
    $runner "fifo_depth$depth" pass tb_sync_fifo "DEPTH=$depth" -- "${fifo_files[@]}"
  done
  $runner fifo_illegal_push fail tb_sync_fifo "ILLEGAL_PUSH=1" -- "${fifo_files[@]}"
  $runner memories pass tb_memories -- "${memory_files[@]}"
  $runner clocking pass tb_clocking -- "${clocking_files[@]}"
}

run_all verilator_run

if [ "$verilator_only" -eq 0 ]; then
  if [ -x "$simulator_hook" ]; then
    run_all simulator_run
  else
    fail "simulator pass: hook $simulator_hook missing (give --verilator-only to leave it out)"
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "unit tests of rtl/lib: $failures failed"
  exit 1
fi
echo "unit tests of rtl/lib: all passed"
