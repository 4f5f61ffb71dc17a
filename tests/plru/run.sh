#!/usr/bin/env bash
# Proof that the slice with the clock gate of tree-bit set 59 on the inverted clock gives the original's outputs
#
# Usage: tests/plru/run.sh [BUILD_FOLDER]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/plru_proof}" && cd "${1:-$root/build/plru_proof}" && pwd)
failures=0

for tool in yosys sby python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# NAME EXPECT LOG: compare the verdict of a finished job with the expected one
verdict() {
  local name=$1 expect=$2 log=$3 got
  got=$(grep -o "DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)" "$log" 2>/dev/null | tail -1 | sed 's/DONE (//')
  if [ "$got" = "$expect" ]; then
    echo "PASS $name: $got as expected"
  else
    echo "FAIL $name: ${got:-no verdict}, expected $expect (see $log)"
    failures=$((failures + 1))
  fi
}

# Copies of the slice for the proof
# Both copies lose their memories: they read one shared free word and show
# their accesses at a port, which the proof compares. The tree-bit flops take
# the gate's enable on the plain clock, as the set lemma shows they behave.
# The second copy reads set 59 as the mutated gate clock shows it at each
# rising edge. The quick copies skip the initialization sweep, so that a short
# search reaches lookups.
python3 - "$root" "$build" <<'PYTHON' || exit 1
import os, shutil, sys
root, build = sys.argv[1], sys.argv[2]
skip = {'sram_256x128.sv', 'clock_gate.sv', 'rf_128x64.sv', 'rf_64x64.sv', 'rf_64x64_2clk.sv',
        'sync_fifo.sv', 'reset_sync.sv', 'sync_2ff.sv'}

def edit(text, old, new, what):
    if text.count(old) != 1:
        print(f"FAIL cut copies: {what} not found once in the RTL")
        sys.exit(1)
    return text.replace(old, new)

def make(folder, quick, control):
    os.makedirs(folder, exist_ok=True)
    for part in ('lib', 'slice'):
        for name in sorted(os.listdir(f'{root}/rtl/{part}')):
            if name not in skip:
                shutil.copy(f'{root}/rtl/{part}/{name}', f'{folder}/{name}')
    path = f'{folder}/slice_plru_array.sv'
    text = open(path).read()
    text = edit(text, """    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clock[s])
    );
""", "", "the clock gate of a set")
    text = edit(text, """        always_ff @(posedge set_clock[s]) begin
          if (!rst_n) begin""", """        always_ff @(posedge clk) begin
          if (!(set_enable | scan_en)) begin
          end else if (!rst_n) begin""", "the flops of a set")
    open(path, 'w').write(text)
    path = f'{folder}/dir_slice.sv'
    text = open(path).read()
    text = edit(text, """  output logic         cpl_ready
);""", """  output logic         cpl_ready,
  input  logic [639:0] mem_read_free,
  output logic [689:0] mem_request
);""", "the last port")
    text = edit(text, """    sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );""", """    assign mem_rdata[m] = mem_read_free[128*m +: 128];
    assign mem_request[138*m +: 138] = {mem_ce, mem_ce & mem_we, mem_ce ? mem_addr : 8'd0,
                                        (mem_ce & mem_we) ? mem_wdata[m] : 128'd0};""", "the memory")
    text = edit(text, "    .scan_en    (scan_en),\n", "    .scan_en    (1'b0),\n", "scan_en of the tree bits")
    if quick:
        text = edit(text, "      init_done <= 1'b0;", "      init_done <= 1'b1;", "the reset of init_done")
    open(path, 'w').write(text)
    through = text.replace("module dir_slice #(", "module dir_slice_through #(", 1)
    through = edit(through, "  logic [NODES-1:0] plru_read;\n",
                   "  logic [NODES-1:0] plru_read;\n  logic [NODES-1:0] plru_stored;\n", "plru_read")
    through = edit(through, "    .read_bits  (plru_read),", "    .read_bits  (plru_stored),", "the read port of the tree bits")
    match = "" if control else "s0_request[35:28] == 8'd59 && "
    through = edit(through, "  assign c0_plru = s0_forward ? s2_plru_steered : plru_read;", f"""  assign plru_read = ({match}(~reset_n || (s2_valid && s2_plru_commit && s2_set == 8'd59)))
                   ? (reset_n ? (s2_plru_steered & 15'h0F9B) : '0) : plru_stored;
  assign c0_plru = s0_forward ? s2_plru_steered : plru_read;""", "c0_plru")
    open(f'{folder}/dir_slice_through.sv', 'w').write(through)

make(f'{build}/cut', False, False)
make(f'{build}/quick', True, False)
make(f'{build}/control', True, True)
PYTHON

# The set lemma, with the clock as a signal
cat > "$build/set_lemma.sby" <<SBY
[tasks]
prove
cover
without_through

[options]
prove: mode prove
without_through: mode prove
cover: mode cover
cover: depth 12
multiclock on

[engines]
prove: abc pdr
without_through: abc pdr
cover: smtbmc

[script]
without_through: read -formal -DWITHOUT_THROUGH set_lemma.sv
~without_through: read -formal set_lemma.sv
prep -top set_lemma

[files]
$here/set_lemma.sv
SBY
for task in prove cover without_through; do
  (cd "$build" && timeout 600 sby -f set_lemma.sby "$task" > "set_lemma_$task.log" 2>&1)
done
verdict "set lemma" PASS "$build/set_lemma_prove.log"
verdict "set lemma covers a write while the sets differ" PASS "$build/set_lemma_cover.log"
verdict "set lemma without the write-through (control)" FAIL "$build/set_lemma_without_through.log"

# FOLDER: the equivalence module of the two copies in FOLDER
# The registers that the early write can change get names of their own, and
# the wires that only carry them are hidden, so that only the registers and
# wires that must agree are matched by name.
equivalence() {
  local folder=$1 files
  files=$(cd "$folder" && ls secded_decode.sv secded_encode.sv reset_seen.sv slice_*.sv | sed "s#^#$folder/#" | tr '\n' ' ')
  cat > "$folder/equiv.ys" <<YOSYS
read_slang --ignore-assertions --top dir_slice $files $folder/dir_slice.sv
rename dir_slice gold
proc
flatten gold
opt_clean
design -stash gold
read_slang --ignore-assertions --top dir_slice_through $files $folder/dir_slice_through.sv
rename dir_slice_through gate
proc
flatten gate
opt_clean
cd gate
rename s1_plru s1_plru_thr
rename s1_plru_victim s1_plru_victim_thr
rename s2_plru s2_plru_thr
rename s2_word s2_word_thr
rename s2_rcl_data s2_rcl_data_thr
cd ..
rename -hide gate/w:plru_read gate/w:c0_plru gate/w:c0_plru_victim gate/w:s2_plru_steered gate/w:new_plru gate/w:new_entry gate/w:rcl_push_data gate/w:row_code gate/w:mem_wdata gate/w:u_victim.* gate/w:u_write.* gate/w:u_lookup.plru_bits gate/w:u_lookup.plru_victim gate/w:u_lookup.victim gate/w:u_lookup.evict_way gate/w:u_lookup.victim_old gate/w:u_lookup.new_entry gate/w:u_lookup.rcl_data gate/w:u_lookup.new_plru gate/w:u_plru.write_bits gate/w:u_rcl_queue.push_data
design -copy-from gold -as gold gold
equiv_make -make_assert gold gate equiv
hierarchy -top equiv
opt_clean
expose w:s1_plru_gold w:s1_plru_thr_gate w:s1_plru_victim_gold w:s1_plru_victim_thr_gate w:s2_plru_gold w:s2_plru_thr_gate w:s2_word_gold w:s2_word_thr_gate w:s2_rcl_data_gold w:s2_rcl_data_thr_gate w:s1_valid_gold w:s1_row_gold w:s2_valid_gold w:s2_row_gold w:s2_rcl_push_gold
write_rtlil $folder/equiv.il
YOSYS
  if ! yosys -q -l "$folder/equiv.log" "$folder/equiv.ys" > /dev/null 2>&1; then
    echo "FAIL $(basename "$folder"): equivalence module not built (see $folder/equiv.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# FOLDER NAME MODE DEPTH DEFINES
slice_job() {
  local folder=$1 name=$2 mode=$3 depth=$4 defines=$5
  cat > "$folder/$name.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil equiv.il
read_verilog -formal $defines slice_proof.sv
prep -top slice_proof
flatten
setundef -init -zero

[files]
$folder/equiv.il
$here/slice_proof.sv
SBY
}

# The slice: k-induction over eight cycles from reset, an unbounded proof
if equivalence "$build/cut"; then
  slice_job "$build/cut" slice prove 8 ""
  (cd "$build/cut" && timeout 3600 sby -f slice.sby > slice.log 2>&1)
  verdict "slice with set 59 written through equals the slice" PASS "$build/cut/slice.log"
fi

# Without the initialization sweep: the same copies agree over 12 cycles, and
# a write-through that also reaches other sets is told apart at the ports
if equivalence "$build/quick"; then
  slice_job "$build/quick" quick bmc 12 ""
  (cd "$build/quick" && timeout 1800 sby -f quick.sby > quick.log 2>&1)
  verdict "short search on the copies without the sweep" PASS "$build/quick/quick.log"
fi
if equivalence "$build/control"; then
  slice_job "$build/control" quick bmc 12 "-DOUTPUTS_ONLY"
  (cd "$build/control" && timeout 1800 sby -f quick.sby > quick.log 2>&1)
  verdict "write-through into every set, outputs only (control)" FAIL "$build/control/quick.log"
fi

exit $((failures > 0))
