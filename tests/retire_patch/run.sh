#!/bin/bash
# The way-retirement patch generator on the frozen slice netlist and on bad inputs
set -u
work=${1:-build/tests/retire_patch}
mkdir -p "$work"
libs=$(make --no-print-directory --eval='libs: ; @echo $(SLOW_LIBS)' libs)
missed=0

expect() {
  local want=$1 name=$2 text=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } \
     && grep -q -- "$text" <<< "$output"; then
    echo "${want}ed as it should: $name"
  else
    echo "MISS $name: expected to $want with '$text', exit $status"
    tail -5 <<< "$output"
    missed=1
  fi
}

patch() {
  python3 eco/retire_patch.py --netlist "$1" --liberty $libs --tcl "$work/patch.tcl" --report "$work/patch.txt"
}

expect pass frozen 'checks of the patch on 1024 states: 57 pass' patch frozen/dir_slice.v

# Memory 1 with a bit of way 2 and one of way 3 swapped at its pins: neither
# way's word has its parity on any net then.
python3 - frozen/dir_slice.v "$work/no_parity.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index(".rd_out({", text.index("g_memory[1].u_sram.u_macro"))
end = text.index("})", start)
bits = [bit.strip() for bit in text[start + len(".rd_out({"):end].split(",")]
bits[0], bits[-1] = bits[-1], bits[0]
open(sys.argv[2], "w").write(text[:start] + ".rd_out({" + ", ".join(bits) + text[end:])
PYTHON
expect fail no_parity 'carries the parity' patch "$work/no_parity.v"

# A reset register that no gate reads through buffers alone
sed 's/reset_n\$_DFF_P_/reset_copy$_DFF_P_/' frozen/dir_slice.v > "$work/no_reset.v"
expect fail no_reset 'register reset_n: 0 flops' patch "$work/no_reset.v"

# A patch whose busy flag is cleared instead of set must fail its own checks.
expect fail wrong_patch 'checks of the patch fail' python3 - "$libs" <<'PYTHON'
import sys
sys.path.insert(0, "eco")
import retire_patch

libs = sys.argv[1].split()
instances, ports = retire_patch.read_netlist("frozen/dir_slice.v")
cells = retire_patch.read_liberty(libs, {inst.master for inst in instances.values()} | retire_patch.PATCH_CELLS)
values, drivers = retire_patch.simulate(instances, ports, cells, 1)
gate = retire_patch.Patch.gate


def wrong(self, master, inputs, output=None, anchor=None):
    if master.startswith("OA21x2") and set(inputs) == {"A1", "A2", "B"}:
        master = master.replace("OA21x2", "AO21x1")
    return gate(self, master, inputs, output, anchor)


retire_patch.Patch.gate = wrong
patch, _ = retire_patch.build(instances, ports, cells, values, drivers)
retire_patch.verify(patch, cells, values, 1)
PYTHON

[ $missed -eq 0 ] && echo "PASS retirement patch script" || { echo "FAIL retirement patch script"; exit 1; }
