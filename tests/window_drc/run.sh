#!/bin/bash
# The window DRC on one changed net of a metal-only change, and on a copy with a stray M2 shape in that window
# Usage: tests/window_drc/run.sh BUILD_DIR BEFORE_GDS AFTER_GDS AFTER_DEF NET
set -u
if [ $# -ne 5 ]; then
  echo "usage: $0 BUILD_DIR BEFORE_GDS AFTER_GDS AFTER_DEF NET" >&2
  exit 2
fi
work=$1 before=$2 after=$3 def=$4 net=$5
python=${PYTHON_EXE:-python3}
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
rm -rf "$work" && mkdir -p "$work"
echo "$net" > "$work/nets.txt"
missed=0

# A 10 nm strip of M7, which the slice does not route, over the net's first wire
"$python" - "$after" "$def" "$net" "$work/stray.gds" <<'END'
import re, sys
import klayout.db as db
gds, def_path, net, out = sys.argv[1:]
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
statement = re.search(r"^\s*- " + re.escape(net) + r"\s.*?;", text, re.M | re.S).group(0)
x, y = (int(value) / units for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", statement)[0])
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
top.shapes(layout.layer(70, 0)).insert(db.DBox(x + 0.15, y + 0.019, x + 0.35, y + 0.029))
layout.write(out)
END

check() {
  local want=$1 name=$2 text=$3 gds=$4
  "$python" scripts/window_drc.py --before-gds "$before" --after-gds "$gds" --after-def "$def" --nets "$work/nets.txt" \
    --deck "$deck" --work "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } \
     && grep -qF -- "$text" "$work/$name.log"; then
    echo "${want}ed as it should: $name ($(grep -E '^(PASS|FAIL)' "$work/$name.log" | head -1))"
  else
    echo "MISS $name: expected to $want with '$text', exit $status"
    sed 's/^/    /' "$work/$name.log"
    missed=$((missed + 1))
  fi
}
check pass change "1 of 1 windows pass" "$after"
check fail stray "rules broken only after the change" "$work/stray.gds"
echo "no_such_net" > "$work/nets.txt"
check fail missing_net "no net no_such_net" "$after"
[ $missed -eq 0 ] && echo "window DRC tests: all as expected" || { echo "window DRC tests: $missed missed"; exit 1; }
