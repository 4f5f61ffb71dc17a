#!/bin/bash
# Each hand-off check on a good input and on bad ones: the good must pass and every bad one fail
# Run as: tests/handoff/run.sh WORK_FOLDER

set -u
work=${1:?work folder}
here=tests/handoff
rm -rf "$work" && mkdir -p "$work"
libs=/opt/orfs/flow/platforms/asap7/lib/NLDM
tech_lef=/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
missed=0

# expect pass NAME COMMAND..., or expect fail NAME REASON COMMAND...: a good
# input passes on its PASS line, and a bad one fails with the reason given.
expect() {
  local outcome=$1 name=$2 reason=
  shift 2
  if [ "$outcome" = fail ]; then
    reason=$1
    shift
  fi
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -1)
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    echo "passed as it should: $name"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "failed as it should: $name: $reason"
  else
    echo "MISS $name: expected to $outcome, exit $status: ${verdict:-no verdict}"
    missed=$((missed + 1))
  fi
}

# SDC
cp $here/tiny.sdc "$work/good.sdc"
{ cat $here/tiny.sdc; echo "source /opt/signoff/sdc.tcl"; } > "$work/sourcing.sdc"
{ cat $here/tiny.sdc; echo "set_input_delay {*}[at_mean_arrival clk] 10.0 [get_ports d]"; } > "$work/helper.sdc"
: > "$work/empty.sdc"
expect pass sdc_good python3 scripts/handoff_check.py sdc "$work/good.sdc"
expect fail sdc_source 'reads another file' python3 scripts/handoff_check.py sdc "$work/sourcing.sdc"
expect fail sdc_helper 'calls a helper procedure' python3 scripts/handoff_check.py sdc "$work/helper.sdc"
expect fail sdc_empty 'missing or empty' python3 scripts/handoff_check.py sdc "$work/empty.sdc"

# SPEF provenance
echo "DIEAREA ( 0 0 ) ( 2000 2000 ) ;" > "$work/run.def"
sum=$(sha256sum "$work/run.def" | cut -d' ' -f1)
echo "{\"name\": \"tiny-run\", \"verdict\": \"PASS\", \"inputs\": {\"$work/run.def\": \"$sum\"}}" > "$work/report.json"
echo "{\"name\": \"tiny-run\", \"verdict\": \"PASS\", \"inputs\": {\"$work/run.def\": \"0000\"}}" > "$work/stale.json"
: > "$work/empty.spef"
spef_check() {
  python3 scripts/handoff_check.py spef --report "$1" --design tiny --def "$work/run.def" --spef "$2" --to "$work/copy.spef"
}
expect pass spef_good spef_check "$work/report.json" $here/tiny.spef
expect fail spef_no_run 'no sign-off run' spef_check "$work/missing.json" $here/tiny.spef
expect fail spef_stale_layout 'has changed since the run' spef_check "$work/stale.json" $here/tiny.spef
expect fail spef_empty 'empty.spef is missing or empty' spef_check "$work/report.json" "$work/empty.spef"

# Timing read-back of netlist, SDC and SPEF
figures='"setup_slack_func_SS_ns": 0.3159, "hold_slack_func_SS_ns": 0.0922'
for corner in TT FF; do
  figures="$figures, \"setup_slack_func_${corner}_ns\": 0, \"hold_slack_func_${corner}_ns\": 0"
done
echo "{\"figures\": {$figures}}" > "$work/timing.json"
awk '/^\*D_NET n1 /{skip=1} skip&&/^\*END/{skip=0;next} !skip' $here/tiny.spef > "$work/unannotated.spef"
grep -v "set_output_delay" $here/tiny.sdc > "$work/unconstrained.sdc"
timing() {
  env DESIGN=tiny MODE=func NETLIST=${netlist:-$here/tiny.v} SDC="$1" SPEF="$2" SIGNOFF_REPORT="$work/timing.json" \
    SLACK_TOLERANCE="$3" WORK="$work/timing_work" \
    LIBS_SS="$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
    LIBS_TT="$libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $libs/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz" \
    LIBS_FF="$libs/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $libs/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz" \
    sta -threads 1 -no_splash -no_init -exit scripts/handoff_timing.tcl
}
expect pass timing_good timing $here/tiny.sdc $here/tiny.spef 1e9
expect fail timing_empty_spef 'empty.spef line 1, syntax error' timing $here/tiny.sdc "$work/empty.spef" 1e9
expect fail timing_unannotated '1 unannotated and 0 partially' timing $here/tiny.sdc "$work/unannotated.spef" 1e9
expect fail timing_unconstrained 'FAIL tiny unconstrained.sdc: unconstrained endpoints' timing "$work/unconstrained.sdc" $here/tiny.spef 1e9
expect fail timing_empty_sdc 'FAIL tiny empty.sdc: unconstrained endpoints' timing "$work/empty.sdc" $here/tiny.spef 1e9
expect fail timing_slack_off 'ps against .* ps at sign-off' timing $here/tiny.sdc $here/tiny.spef 1.0
# Sign-off's effective SDC of a corner names the reference register of each
# clock; one that the hand-off SDC doesn't reference fails the read-back
mkdir -p "$work/timing/func/SS"
echo 'set_input_delay 0.0 -clock [get_clocks {other_clk}] -min -add_delay -reference_pin [get_pins {r1/CLK}] [get_ports {d}]' \
  > "$work/timing/func/SS/effective.sdc"
expect fail timing_reference_missing 'the hand-off SDC has no reference register for other_clk' \
  timing $here/tiny.sdc $here/tiny.spef 1e9
rm -r "$work/timing"
# The timer passes no rising edge through a clock gate whose SE is held high,
# so the register behind it is left unclocked, and the read-back must say so
netlist=$here/tiny_gated.v expect fail timing_gate_held 'FAIL tiny tiny_gated.sdc: unconstrained endpoints' \
  timing $here/tiny_gated.sdc $here/tiny_gated.spef 1e9

# GDS read-back
klayout -zz -r $here/tiny_gds.py -rd work="$work" > "$work/tiny_gds.log" 2>&1 || { cat "$work/tiny_gds.log"; exit 1; }
: > "$work/empty.gds"
gds() {
  klayout -zz -r scripts/handoff_gds.py -rd gds="$1" -rd layout_def="$work/tiny.def" -rd top=tiny -rd no_layout=""
}
expect pass gds_good gds "$work/good.gds"
expect fail gds_bare_reference 'cells without a layout: INVx1_ASAP7_75t_L' gds "$work/bare.gds"
expect fail gds_box_off_die 'the GDS box differs from the die' gds "$work/wide.gds"
expect fail gds_empty 'Stream has unknown format' gds "$work/empty.gds"

# LVS netlist read-back
sed 's/\.VSS(VSS), \.A/.VSS(VDD), .A/' $here/tiny.pg.v > "$work/swapped.pg.v"
grep -v "u1 (" $here/tiny.pg.v > "$work/short.pg.v"
lvs_netlist() {
  env DESIGN=tiny TECH_LEF=$tech_lef CELL_LEFS=/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    MACRO_LEFS= NETLIST="$1" DEF="$work/tiny.def" \
    openroad -threads 1 -no_splash -no_init -exit scripts/handoff_pg_netlist.tcl
}
expect pass pg_good lvs_netlist $here/tiny.pg.v
expect fail pg_swapped_supply '1 supply pins off their rail' lvs_netlist "$work/swapped.pg.v"
expect fail pg_missing_instance 'the netlist holds 1 instances and the DEF 2 components' lvs_netlist "$work/short.pg.v"

# Abstract read-back
: > "$work/empty.lef"
expect fail abstract_empty_lef 'holds no macro dir_slice' env DESIGN=dir_slice TECH_LEF=$tech_lef LEF="$work/empty.lef" DEF="$work/tiny.def" \
  CORNERS="SS" LIB="$work/missing_CORNER.lib" openroad -threads 1 -no_splash -no_init -exit scripts/handoff_abstract.tcl

# Manifest
mkdir -p "$work/root/dir_slice" "$work/empty_root/dir_slice" "$work/extra_root/dir_slice"
cp $here/tiny.v "$work/root/dir_slice/tiny.v"
: > "$work/empty_root/dir_slice/tiny.v"
cp $here/tiny.v "$work/extra_root/dir_slice/tiny.v"
cp $here/tiny.sdc "$work/extra_root/dir_slice/stray.sdc"
manifest() {
  python3 scripts/handoff_manifest.py --revision tiny --root "$1" --entry dir_slice/tiny.v dir_slice test $here/tiny.v \
    --out "$1/manifest.json"
}
expect pass manifest_good manifest "$work/root"
expect fail manifest_empty_file 'tiny.v is missing or empty' manifest "$work/empty_root"
expect fail manifest_unlisted_file 'stray.sdc is in the folder but not listed' manifest "$work/extra_root"

if [ $missed -ne 0 ]; then
  echo "FAIL hand-off checks: $missed cases went the wrong way"
  exit 1
fi
echo "PASS hand-off checks: every good input passed and every bad one failed"
