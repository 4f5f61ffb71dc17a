#!/bin/bash
# The window count on good clips and on bad ones: the good must pass and every bad one fail
# Run as: tests/drc_windows/run.sh WORK_FOLDER

set -u
work=${1:?work folder}
python=${PYTHON_EXE:-python3}
rm -rf "$work" && mkdir -p "$work"
missed=0

# Clips of a 25 x 15 um die (6 windows), one shape each
$python - "$work" <<'PY'
import os, sys
import klayout.db as db

def clip(path, x, with_boundary=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    if with_boundary:
        top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 25, 15))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(x, 1, x + 8, 9))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)

work = sys.argv[1]
clip(f"{work}/first/window0.gds", 1)
clip(f"{work}/first/window1.gds", 11)
clip(f"{work}/second/window0.gds", 11)
clip(f"{work}/second/window1.gds", 16)
clip(f"{work}/twice/window0.gds", 1)
clip(f"{work}/twice/window1.gds", 1)
clip(f"{work}/bare/window0.gds", 1, with_boundary=False)
os.makedirs(f"{work}/empty", exist_ok=True)
PY

expect() {
  local outcome=$1 name=$2 reason=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "passed as it should: $name"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "failed as it should: $name: $reason"
  else
    echo "MISS $name: expected to $outcome with '$reason', exit $status"
    cat "$work/$name.log"
    missed=1
  fi
}

count() { $python scripts/drc_windows.py "$@"; }
expect pass union 'cover 3 of the die.s 6 windows' count "$work/first" "$work/second"
expect fail no_clips 'no window GDS' count "$work/empty"
expect fail same_window_twice 'hold only 1 distinct windows' count "$work/twice"
expect fail no_boundary 'no boundary layer' count "$work/bare"

if [ $missed -ne 0 ]; then
  echo "FAIL window count checks"
  exit 1
fi
echo "PASS window count checks: the good input passed and every bad one failed"
