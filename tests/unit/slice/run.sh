#!/bin/bash
# Builds and runs the directed smoke testbench of dir_slice with Verilator
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/slice_rtl/smoke}
slice_rtl=${SLICE_RTL_DIR:-$repo/rtl/slice}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cat > "$build/waivers.vlt" <<'VLT'
`verilator_config
lint_off -file "*asap7sc7p5t_SEQ*"
VLT
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_dir_slice --Mdir "$build/obj" -o tb_dir_slice \
  "$build/waivers.vlt" \
  "$repo"/rtl/lib/*.sv "$repo"/models/*.sv "$cells" \
  "$slice_rtl"/*.sv "$here/tb_dir_slice.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}
"$build/obj/tb_dir_slice" | tee "$build/run.log"
grep -q "dir_slice smoke test passed" "$build/run.log"
