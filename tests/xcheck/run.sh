#!/usr/bin/env bash
# Unknown-value check after reset: slice and top RTL, placed slice netlist, and one seeded fault
#
# Usage: tests/xcheck/run.sh [BUILD_FOLDER] [SLICE_NETLIST]
# SEED and XCHECK_HOOK may be set in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/xcheck}" && cd "${1:-$root/build/xcheck}" && pwd)
netlist=${2:-$root/build/dir_slice/6_detail_place.v}
seed=${SEED:-1}
hook=${XCHECK_HOOK:-$root/tools/hooks/xcheck.sh}
benches=$root/tests/xcheck
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
failures=0

pass() {
  echo "PASS $1"
}

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# A run that must pass exits 0 and prints its bench's PASS line. A run that
# must fail exits non-zero and reports the unknown output that it names.
judge() {
  local name=$1 expect=$2 status=$3 log=$4
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q ": PASS," "$log"; then
      pass "$name: $(grep -h ": PASS," "$log")"
    else
      fail "$name (see $log)"
    fi
  elif [ "$status" -ne 0 ] && grep -q "$expect is x after reset" "$log"; then
    pass "$name fails as it must: $(grep -m1 -h "is x after reset" "$log" | sed 's/^.*cycle/cycle/')"
  else
    fail "$name was not caught (see $log)"
  fi
}

# NAME EXPECT TOP FILE ...
run() {
  local name=$1 expect=$2 top=$3
  shift 3
  rm -rf "$build/$name"
  "$hook" "$build/$name" "$top" "$seed" -- "$@" > "$build/$name.log" 2>&1
  judge "$name" "$expect" $? "$build/$name.log"
}

for file in "$hook" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$netlist"; do
  if [ ! -f "$file" ]; then
    fail "missing input $file"
  fi
done
if [ "$failures" -ne 0 ]; then
  exit 1
fi

# File sets
library=("$root"/rtl/lib/*.sv "$root"/models/*.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
slice=("$root"/rtl/slice/*.sv)
top=("$root"/rtl/top/*.sv)

# RTL
run slice_rtl pass xcheck_slice "${library[@]}" "${slice[@]}" "$benches/xcheck_slice.sv"
run top_rtl pass xcheck_top "${library[@]}" "${slice[@]}" "${top[@]}" "$benches/xcheck_top.sv"

# Placed slice netlist
# The netlist is copied first, since the layout may rewrite it during the
# run. The kit's models are RVT only, so the LVT and SLVT cell names of the
# copy are mapped onto the RVT models of the same function.
mkdir -p "$build/netlist"
cp "$netlist" "$build/netlist/dir_slice_placed.v"
sha256sum "$build/netlist/dir_slice_placed.v" > "$build/netlist/dir_slice_placed.sha256"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$build/netlist/dir_slice_placed.v" > "$build/netlist/dir_slice_rvt.v"
run slice_netlist pass xcheck_slice "$build/netlist/dir_slice_rvt.v" "$root/models/fakeram_256x128.sv" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/empty.v" "$benches/xcheck_slice.sv"

# Spare flops
# They are never clocked, so they stay unknown. Each must drive nothing, and a
# copy in which one drives a net must be caught.
spare_flops() {
  python3 - "$1" <<'END'
import re, sys
text = open(sys.argv[1]).read()
flops = re.findall(r"\bSDFH\w+\s+(spare_\d+_flop)\s*\((.*?)\);", text, re.S)
loaded = [name for name, pins in flops if re.search(r"\.QN\s*\(\s*\S", pins)]
if loaded:
    print(f"spare flops driving a net: {' '.join(loaded)}")
    sys.exit(1)
print(f"{len(flops)} spare flops, unknown by design, drive nothing: {' '.join(name for name, _ in flops)}")
END
}
if output=$(spare_flops "$build/netlist/dir_slice_placed.v"); then
  pass "slice_netlist spares: $output"
else
  fail "slice_netlist spares: $output"
fi
printf '%s\n' 'module spare_fault (output q);' ' wire spare_00_lo;' \
  ' TIELOx1_ASAP7_75t_L spare_00_tielo (.L(spare_00_lo));' \
  ' SDFHx1_ASAP7_75t_L spare_00_flop (.CLK(spare_00_lo), .D(spare_00_lo), .SE(spare_00_lo), .SI(spare_00_lo),' \
  '    .QN(q));' 'endmodule' > "$build/netlist/spare_fault.v"
if output=$(spare_flops "$build/netlist/spare_fault.v"); then
  fail "spare fault was not caught: $output"
else
  pass "spare fault fails as it must: $output"
fi

# Seeded fault
# A copy of the slice without the reset of req_held must be caught: the
# held flag stays unknown, and so does req_ready once the sweep ends.
mkdir -p "$build/fault"
sed "/^      req_held <= 1'b0;$/d" "$root/rtl/slice/dir_slice.sv" > "$build/fault/dir_slice.sv"
if cmp -s "$root/rtl/slice/dir_slice.sv" "$build/fault/dir_slice.sv"; then
  fail "fault: the reset of req_held was not found in dir_slice.sv"
else
  slice_faulty=("$build/fault/dir_slice.sv")
  for file in "${slice[@]}"; do
    [ "$(basename "$file")" = dir_slice.sv ] || slice_faulty+=("$file")
  done
  run slice_fault req_ready xcheck_slice "${library[@]}" "${slice_faulty[@]}" "$benches/xcheck_slice.sv"
fi

if [ "$failures" -ne 0 ]; then
  echo "unknown-value check: $failures failed"
  exit 1
fi
echo "unknown-value check: all passed"
