#!/bin/bash
# The power split on hand-made runs of both levels: the good ones must pass and every bad one fail
# Run as: tests/power_split/run.sh WORK_FOLDER

set -u
work=${1:?work folder}
cases=tests/cases/power_split
rm -rf "$work" && mkdir -p "$work"
missed=0

slice_options=(--clock core_clk --liberty $cases/cells.lib --lef $cases/cells.lef --config $cases/dir_slice.limits.toml)
top_options=(--clock core_clk --clock link_clk --liberty $cases/cells.lib --lef $cases/cells.lef
  --config $cases/dir_top.limits.toml --block dir_slice=$cases/dir_slice)

# expect pass NAME ARGUMENTS..., or expect fail NAME REASON ARGUMENTS...
expect() {
  local outcome=$1 name=$2 reason=
  shift 2
  if [ "$outcome" = fail ]; then
    reason=$1
    shift
  fi
  python3 scripts/power_split.py "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -1)
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    echo "passed as it should: $name"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "^FAIL .*$reason" "$work/$name.log"; then
    echo "failed as it should: $name: $reason"
  else
    echo "MISS $name: expected to $outcome, exit $status: ${verdict:-no verdict}"
    sed 's/^/    /' "$work/$name.log"
    missed=$((missed + 1))
  fi
}

# A copy of one good level, changed by a command run in the copy
variant() {
  local name=$1 level=$2
  shift 2
  cp -r $cases/$level "$work/$name"
  (cd "$work/$name" && eval "$@")
}

# Good runs
expect pass slice $cases/dir_slice "${slice_options[@]}" --json "$work/slice.json"
expect pass top $cases/dir_top "${top_options[@]}" --json "$work/top.json"
groups=$(python3 -c '
import json, sys
slice, top = (json.load(open(path))["groups"] for path in sys.argv[1:])
print(" ".join(str(level[group]["instances"]) for level in (slice, top)
               for group in ("clock network", "registers", "logic", "hold buffers", "memories", "slices")))
' "$work/slice.json" "$work/top.json")
if [ "$groups" = "4 2 2 1 1 0 2 1 1 1 1 1" ]; then
  echo "passed as it should: groups"
else
  echo "MISS groups: instances by group $groups"
  missed=$((missed + 1))
fi
variant within_tolerance dir_slice "sed -i 's/\"power_mw\": 6.2759/\"power_mw\": 6.2815/' report.json"
expect pass within_tolerance "$work/within_tolerance" "${slice_options[@]}"

# Missing files and columns
variant no_table dir_slice "rm power/instances.tsv"
expect fail no_table "instances.tsv: .*No such file" "$work/no_table" "${slice_options[@]}"
variant no_netlist dir_slice "rm layout/final.v"
expect fail no_netlist "final.v: .*No such file" "$work/no_netlist" "${slice_options[@]}"
variant no_report dir_slice "rm report.json"
expect fail no_report "report.json: .*No such file" "$work/no_report" "${slice_options[@]}"
variant no_column dir_slice "cut -f1-4,6 power/instances.tsv > cut.tsv && mv cut.tsv power/instances.tsv"
expect fail no_column "no column leakage_w" "$work/no_column" "${slice_options[@]}"
variant no_power_figure dir_slice "sed -i '/\"power_mw\"/d' report.json"
expect fail no_power_figure "no power figure 'power_mw'" "$work/no_power_figure" "${slice_options[@]}"
expect fail no_liberty "a cell without Liberty" $cases/dir_slice --clock core_clk --lef $cases/cells.lef --config $cases/dir_slice.limits.toml

# Lines that can't be parsed
variant not_a_number dir_slice "sed -i 's/^hold1\tBUFx2_ASAP7_75t_L\t5e-06/hold1\tBUFx2_ASAP7_75t_L\tn\/a/' power/instances.tsv"
expect fail not_a_number "not a number" "$work/not_a_number" "${slice_options[@]}"
variant short_line dir_slice "sed -i 's/^\(hold1\t.*\)\t8e-06$/\1/' power/instances.tsv"
expect fail short_line "5 fields, the header has 6" "$work/short_line" "${slice_options[@]}"
variant parts_and_total dir_slice "sed -i 's/\t8e-06$/\t9e-06/' power/instances.tsv"
expect fail parts_and_total "not the sum of its parts" "$work/parts_and_total" "${slice_options[@]}"
variant cut_netlist dir_slice "sed -i '/endmodule/d' layout/final.v"
expect fail cut_netlist "the file ends inside a module" "$work/cut_netlist" "${slice_options[@]}"
variant stray_text dir_slice "sed -i 's/^ wire n3;/ wire n3 @;/' layout/final.v"
expect fail stray_text "final.v:[0-9]*: unparsed text" "$work/stray_text" "${slice_options[@]}"

# Table and netlist disagree
# A spare flop tied low stands outside the clock trace; one with a loose input does not
spare_flop=' SDFHx1_ASAP7_75t_L spare_00_flop (.CLK(spare_00_lo), .D(spare_00_lo), .SE(spare_00_lo), .SI(SCAN));'
spare_row='spare_00_flop\tSDFHx1_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n'
variant spare_tied dir_slice "sed -i 's/^ wire net4;/ wire net4;\n wire spare_00_lo;/; s/^endmodule/${spare_flop/SCAN/spare_00_lo}\nendmodule/' layout/final.v && printf '$spare_row' >> power/instances.tsv"
expect pass spare_tied "$work/spare_tied" "${slice_options[@]}"
variant spare_loose dir_slice "sed -i 's/^ wire net4;/ wire net4;\n wire spare_00_lo;/; s/^endmodule/${spare_flop/SCAN/d}\nendmodule/' layout/final.v && printf '$spare_row' >> power/instances.tsv"
expect fail spare_loose "register spare_00_flop is clocked from none" "$work/spare_loose" "${slice_options[@]}"
variant only_in_table dir_slice "printf 'spare_1\tBUFx2_ASAP7_75t_L\t0.0\t0.0\t1e-06\t1e-06\n' >> power/instances.tsv"
expect fail only_in_table "spare_1 (BUFx2_ASAP7_75t_L) is in instances.tsv, not in the netlist" "$work/only_in_table" "${slice_options[@]}"
variant only_in_netlist dir_slice "sed -i '/^hold1\t/d' power/instances.tsv"
expect fail only_in_netlist "hold1 (BUFx2_ASAP7_75t_L) is in the netlist, not in instances.tsv" "$work/only_in_netlist" "${slice_options[@]}"
variant other_cell dir_slice "sed -i 's/^hold1\tBUFx2_ASAP7_75t_L/hold1\tBUFx4_ASAP7_75t_L/' power/instances.tsv"
expect fail other_cell "hold1 is BUFx4_ASAP7_75t_L in instances.tsv and BUFx2_ASAP7_75t_L in the netlist" "$work/other_cell" "${slice_options[@]}"
variant decap_with_power dir_slice "sed -i 's/^FILLER_0_1\(\t[^\t]*\)\t0.0\t0.0\t0.0\t0.0/FILLER_0_1\1\t0.0\t0.0\t1e-06\t1e-06/' power/instances.tsv"
expect fail decap_with_power "physical-only FILLER_0_1" "$work/decap_with_power" "${slice_options[@]}"

# Sums against sign-off's figure
variant over_tolerance dir_slice "sed -i 's/\"power_mw\": 6.2759/\"power_mw\": 6.2829/' report.json"
expect fail over_tolerance "total 6.2759 mW against sign-off's 6.2829 mW" "$work/over_tolerance" "${slice_options[@]}" \
  --json "$work/over_tolerance.json"
if grep -q '"verdict": "FAIL"' "$work/over_tolerance.json"; then
  echo "failed as it should: over_tolerance.json"
else
  echo "MISS over_tolerance.json: no FAIL verdict in the JSON"
  missed=$((missed + 1))
fi
expect fail no_listed_power "total 3.2759 mW against sign-off's 6.2759 mW" $cases/dir_slice --clock core_clk \
  --liberty $cases/cells.lib --lef $cases/cells.lef
expect fail top_without_block "no Liberty or LEF view of dir_slice" $cases/dir_top --clock core_clk --clock link_clk \
  --liberty $cases/cells.lib --lef $cases/cells.lef --config $cases/dir_top.limits.toml
expect fail block_of_other_run "is a run of dir_top, not of dir_slice" $cases/dir_top --clock core_clk --clock link_clk \
  --liberty $cases/cells.lib --lef $cases/cells.lef --config $cases/dir_top.limits.toml --block dir_slice=$cases/dir_top

# Classification that the netlist contradicts
variant logic_named_hold dir_slice "sed -i 's/ _1_ / hold2 /' layout/final.v && sed -i 's/^_1_\t/hold2\t/' power/instances.tsv"
expect fail logic_named_hold "hold2 is named as a hold buffer" "$work/logic_named_hold" "${slice_options[@]}"
variant inverter_named_hold dir_top "sed -i 's/ _5_ / hold6 /' layout/final.v && sed -i 's/^_5_\t/hold6\t/' power/instances.tsv"
expect fail inverter_named_hold "hold6 is named as a hold buffer but is INVx1_ASAP7_75t_L" "$work/inverter_named_hold" "${top_options[@]}"
variant clock_into_logic dir_slice "sed -i 's/_1_ (.A(d),/_1_ (.A(clk_root),/' layout/final.v"
expect fail clock_into_logic "a clock net reaches _1_ (AND2x2_ASAP7_75t_L) pin A" "$work/clock_into_logic" "${slice_options[@]}"
variant unclocked_register dir_slice "sed -i 's/(.CLK(clk_root),/(.CLK(d),/' layout/final.v"
expect fail unclocked_register 'register u_out.q_reg$_DFF_P_ is clocked from none of core_clk' "$work/unclocked_register" "${slice_options[@]}"
expect fail no_such_clock "clock port link_clk is not an input" $cases/dir_slice "${slice_options[@]}" --clock link_clk

[ $missed -eq 0 ] && echo "PASS power split" || { echo "FAIL power split: $missed cases missed"; exit 1; }
