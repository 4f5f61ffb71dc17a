#!/bin/bash
# The floorplan check against the pin tables, on good layouts and on bad inputs
# Usage: tests/floorplan/run.sh BUILD_DIR SLICE_PLACED_DEF, from the repository
set -u
out=${1:?build folder}
slice_def=${2:?placed slice DEF}
here=tests/floorplan
document=doc/specification.rst
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
export TECH_LEF=$lef_dir/asap7_tech_1x_201209.lef
export CELL_LEFS="$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
rm -rf "$out"
mkdir -p "$out"
missed=0

# expect pass|fail NAME TEXT DEF SETTINGS MACRO_LEFS TABLE SECTION
expect() {
  local want=$1 name=$2 text=$3 def=$4 settings=$5 macros=$6 table=$7 section=$8
  local status
  DEF=$def SETTINGS=$settings MACRO_LEFS=$macros PIN_TABLE=$table PIN_SECTION=$section \
    timeout 300 openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
  status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } \
     && grep -qF -- "$text" "$out/$name.log"; then
    echo "${want}ed as it should: $name ($text)"
  else
    echo "MISS $name: expected to $want with '$text', exit $status"
    grep -v '^\[INFO\|^Notice' "$out/$name.log" | tail -20
    missed=1
  fi
}

# Bad inputs, each made from a good one
make_input() {
  "$@" || { echo "MISS could not write a bad input: $*"; missed=1; }
}
make_input python3 $here/move_pin.py "$slice_def" "$out/slice_moved.def" rsp_valid north
make_input python3 $here/edit_table.py $document "$out/no_reset_row.rst" drop '``rst_n``, ``scan_en``'
make_input python3 $here/move_pin.py $here/top_pins.def "$out/top_moved.def" 'scan_in[19]' east
make_input python3 $here/move_pin.py $here/top_pins.def "$out/top_layer.def" core_clk same M6
make_input python3 $here/edit_table.py $document "$out/no_home_row.rst" drop '``ha_*``'
make_input python3 $here/edit_table.py $document "$out/plan_east.rst" replace '``scan_in[19]``' ' west ' ' east '
make_input python3 $here/edit_table.py $document "$out/wildcard_first.rst" raise \
  '``scan_in[*]``, ``scan_out[*]``             west' '``scan_in[19]``'

# Slice: the placed layout
slice_settings=flow/settings/dir_slice.tcl
slice_macros=$lef_dir/fakeram_256x128.lef
expect pass slice_good 'check_floorplan: pass' "$slice_def" $slice_settings "$slice_macros" $document Slice
expect fail slice_moved 'rsp_valid is not on the south edge' "$out/slice_moved.def" $slice_settings "$slice_macros" $document Slice
expect fail slice_row_removed 'rst_n matches no row of the pin table' "$slice_def" $slice_settings "$slice_macros" "$out/no_reset_row.rst" Slice

# Top: a hand-made layout with one pin of each row
top_def=$here/top_pins.def
top_settings=$here/top_pins.tcl
expect pass top_good 'check_floorplan: pass' $top_def $top_settings "" $document Top
expect fail top_moved 'scan_in[19] is not on the west edge' "$out/top_moved.def" $top_settings "" $document Top
expect fail top_layer 'core_clk is on M6, the pin table gives M4' "$out/top_layer.def" $top_settings "" $document Top
expect fail top_row_removed 'ha_req0_valid matches no row of the pin table' $top_def $top_settings "" "$out/no_home_row.rst" Top
expect fail top_plan_east 'scan_in[19] is not on the east edge' $top_def $top_settings "" "$out/plan_east.rst" Top
expect fail top_wildcard_first "the pin table's scan_in[19] matches no port" $top_def $top_settings "" "$out/wildcard_first.rst" Top
expect fail table_missing "the pin table can't be read" $top_def $top_settings "" "$out/missing.rst" Top
expect fail section_missing "no section titled 'Pins'" $top_def $top_settings "" $document Pins

[ $missed -eq 0 ] && echo "PASS floorplan check" || { echo "FAIL floorplan check"; exit 1; }
