#!/usr/bin/env bash
# Directed bench of the recall engine alone, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/engine_rtl/unit}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

sources=(
  "$root"/rtl/lib/clock_gate.sv
  "$root"/rtl/lib/reset_seen.sv
  "$root"/rtl/lib/sync_fifo.sv
  "$root"/rtl/lib/rf_128x64.sv
  "$root"/rtl/lib/rf_64x64.sv
  "$root"/models/fakeregfile_128x64.sv
  "$root"/models/fakeregfile_64x64.sv
  "$root"/rtl/top/recall_out_queue.sv
  "$root"/rtl/top/recall_lane_grant.sv
  "$root"/rtl/top/recall_intake.sv
  "$root"/rtl/top/recall_issue.sv
  "$root"/rtl/top/recall_reissue.sv
  "$root"/rtl/top/recall_context.sv
  "$root"/rtl/top/recall_ack.sv
  "$root"/rtl/top/recall_complete.sv
  "$root"/rtl/top/recall_deferred.sv
  "$root"/rtl/top/recall_return.sv
  "$root"/rtl/top/recall_engine.sv
  "$root"/tests/unit/engine/tb_recall_engine.sv
)

verilator --binary --timing --assert -j 4 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_recall_engine -Mdir "$build/obj" -o sim \
  "${sources[@]}" -v "$cells" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }

log=$build/sim.log
status=0
"$build/obj/sim" > "$log" 2>&1 || status=$?
cat "$log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "recall engine bench: no clean finish (exit $status)"
  exit 1
fi
if ! echo "$summary" | grep -q ' 0 failed$'; then
  exit 1
fi
