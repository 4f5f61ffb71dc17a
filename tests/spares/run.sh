#!/bin/bash
# The spare-cell scripts on a DEF with spare islands and on faults put into copies of it
# Usage: tests/spares/run.sh BUILD_DIR GOOD_DEF BEFORE_DEF [GDS], from the repository
# BEFORE_DEF is the routed DEF that the islands were added to. GDS is drawn under the
# islands, by default the .gds beside GOOD_DEF, or beside BEFORE_DEF where there is none.
set -u
work=${1:?build folder}
good=${2:?DEF with spare islands}
before=${3:?routed DEF before the islands}
gds=${4:-${good%.def}.gds}
[ -n "${4:-}" ] || [ -f "$gds" ] || gds=${before%.def}.gds
bound=${SPARE_BOUND_UM:-100}
here=tests/spares
rm -rf "$work" && mkdir -p "$work"
missed=0

# expect pass|fail NAME TEXT COMMAND...: the exit status and a line of the output must agree
expect() {
  local want=$1 name=$2 text=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } \
     && grep -qF -- "$text" "$work/$name.log"; then
    echo "${want}ed as it should: $name ($text)"
  else
    echo "MISS $name: expected to $want with '$text', exit $status"
    grep -E '^(FAIL|PASS|ERROR)|Error|error' "$work/$name.log" | head -20 | sed 's/^/    /'
    missed=$((missed + 1))
  fi
}

# Faulty copies of the good DEF
for case in moved flipped resized swapped floating wrong_master loaded wrong_tie tie_stranger rerouted scattered; do
  python3 $here/break_def.py "$good" "$work/$case.def" $case > "$work/break_$case.log" 2>&1 \
    || { echo "MISS could not write $case.def: $(tail -1 "$work/break_$case.log")"; missed=$((missed + 1)); }
done
: > "$work/empty.def"
rerouted_net=$(sed -n 's/^break_def: rerouted //p' "$work/break_rerouted.log")

# Report: counts, ties and reach
report() { python3 scripts/spare_report.py "$@"; }
expect pass report_good 'PASS spare_report' report "$good" --bound-um "$bound" \
  --report "$work/report.txt" --csv "$work/distances.csv"
expect fail report_before 'no spare cell' report "$before"
expect fail report_floating '_flop SE is floating' report "$work/floating.def"
expect fail report_scattered 'over the 10 x 3 um that an island may cover' report "$work/scattered.def"
expect fail report_wrong_master 'is NOR2x1_ASAP7_75t_L, the mix gives NAND2x1_ASAP7_75t_L' report "$work/wrong_master.def"
expect fail report_loaded 'Y is loaded' report "$work/loaded.def"
expect fail report_wrong_tie 'not on spare_' report "$work/wrong_tie.def"
expect fail report_tie_stranger '_lo also connects' report "$work/tie_stranger.def"
expect fail report_out_of_reach 'from the nearest full island' report "$good" --bound-um 1
design=$(awk '$1 == "DESIGN" {print $2; exit}' "$good")
other_table=$([ "$design" = dir_top ] && echo dir_slice || echo dir_top)
expect fail report_units 'matches no register' report "$good" --units $other_table
expect fail report_empty 'ERROR spare_report' report "$work/empty.def"
expect fail report_missing 'No such file' report "$work/no_such.def"

# The report file and the table hold every register of the level
registers=$(awk 'NR > 1' "$work/distances.csv" 2> /dev/null | wc -l)
expect pass report_file "registers at most" grep PASS "$work/report.txt"
expect pass report_table " $registers registers " grep PASS "$work/report.txt"

# Insertion counts against the routed DEF
touched() { python3 scripts/spare_touched.py "$@"; }
expect pass touched_good 'PASS spare_touched' touched "$before" "$good" --report "$work/touched.txt"
expect pass touched_rerouted "rerouted ${rerouted_net:-no net}" touched "$before" "$work/rerouted.def"
expect fail touched_moved '1 functional instances moved' touched "$before" "$work/moved.def"
expect fail touched_flipped '1 functional instances flipped' touched "$before" "$work/flipped.def"
expect fail touched_resized '1 functional instances resized' touched "$before" "$work/resized.def"
expect fail touched_swapped '1 functional instances swapped' touched "$before" "$work/swapped.def"
expect fail touched_loaded '1 functional nets added, removed or reconnected' touched "$before" "$work/loaded.def"
expect fail touched_nothing 'no spare cell added' touched "$before" "$before"
expect fail touched_empty 'ERROR spare_touched' touched "$before" "$work/empty.def"

# Picture
picture() {
  klayout -zz -r scripts/spare_picture.py -rd gds="$gds" -rd layout_def="$1" -rd out="$2" -rd width=900
}
expect pass picture_good 'islands marked' picture "$good" "$work/islands.png"
expect pass picture_written 'PNG image data, 900 x' file "$work/islands.png"
expect fail picture_before 'no spare island' picture "$before" "$work/before.png"

echo "spare scripts: $missed missed"
[ $missed -eq 0 ]
