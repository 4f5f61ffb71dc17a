#!/bin/bash
# Unit benches of the top level's crossings and ingress
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/unit}
cells=${FLOW_HOME:?FLOW_HOME must name the flow folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=4

if [ ! -f "$cells" ]; then
  echo "missing cell models: $cells"
  exit 1
fi

sources=(
  "$root/rtl/lib/sync_2ff.sv"
  "$root/rtl/lib/reset_sync.sv"
  "$root/rtl/lib/reset_seen.sv"
  "$root/rtl/lib/clock_gate.sv"
  "$root/rtl/lib/sync_fifo.sv"
  "$root/rtl/lib/rf_64x64_2clk.sv"
  "$root/models/fakeregfile_64x64.sv"
  "$root/rtl/top/reset_gen.sv"
  "$root/rtl/top/recall_queue.sv"
  "$root/rtl/top/ack_fifo.sv"
  "$root/rtl/top/link_credit.sv"
  "$root/rtl/top/dir_ingress.sv"
  "$root/rtl/top/req_crossbar.sv"
  "$root/rtl/top/rsp_crossbar.sv"
)

passed=0
failed=0

for bench in tb_crossing tb_ingress; do
  mkdir -p "$build/$bench"
  log="$build/$bench/run.log"
  if verilator --binary --timing --assert -j "$threads" --threads 1 \
       -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-lint -Wno-style \
       --top-module "$bench" --Mdir "$build/$bench/obj" \
       "${sources[@]}" -v "$cells" "$here/$bench.sv" > "$build/$bench/build.log" 2>&1 \
     && "$build/$bench/obj/V$bench" +verilator+seed+${SEED:-1} > "$log" 2>&1 \
     && grep -q "^$bench: [0-9]* passed, 0 failed" "$log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $build/$bench)"
    tail -n 20 "$log" 2>/dev/null || tail -n 20 "$build/$bench/build.log"
    failed=$((failed + 1))
  fi
  grep -E "^(ERROR|worst|traffic|link reset|core reset|credit burst|latency)" "$log" 2>/dev/null | head -n 20 || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
