# Sparse coherence directory

The directory of a node controller that joins four-socket boards into one
coherent system of 64 agents. Four 64-bit request ports from the home agent
feed four identical directory slices through a crossbar; each slice holds
256 sets of 10 ways in five 256x128 SRAMs, with SEC-DED on every entry, and
answers on the port that the request came in on. When a line has four
sharers, the slice either converts the entry to a coarse vector or, in a
recall region, asks one sharer to drop its copy through a shared recall
engine that talks to the link layer on its own clock. The design is
implemented in ASAP7 in three revisions on one die: the 900 MHz base, a
940 MHz timing ECO on the frozen base layouts, and a 1.0 GHz ECO round on
the 940 MHz layouts. Release 1.4 adds way retirement to all three as a
functional ECO on their routed slices, and release 1.5 islands of spare
cells at both levels, for later fixes in metal alone.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 481.68 x 234.09 um.

## Status

Release 1.5 (commit `7d8b586`) is the released design. It adds islands of
spare cells to both levels of all three revisions, on release 1.4's routed
layouts, so that a fix found after the base layers are released can be made
in the metal and via layers alone (the specification, section Spare cells;
the integration notes, section Spare cells and metal-only changes). The
function, the ports, the RTL and the testbench are release 1.4's.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `4bc9f72`
(`7d8b586` adds records, documents and a fix of the trial's window DRC
script, which `make signoff` does not run) rebuilt every layout, release 1.4's byte for byte, added the spares, gave
SIGNOFF PASS on all six runs and ended with `make signoff: every step
passed` in 2 h 42 min. `signoff run --release` on the six runs, from a checkout
of `677299a` holding the rows that run recorded (those of `7d8b586`, which
differs from `677299a` in documents and records alone), then gave SIGNOFF
PASS under the release bars on all six (slice 30, 30 and 30 checks passed, top 30, 31 and 31; run record *Release
1.5*). Nothing is open in signoff/pending.

Release 1.4, without the spares, stays buildable with `git checkout
95849f9` and `make signoff`; release 1.3 is `git checkout afaef2b`, release
1.2 `git checkout 947c9de`, release 1.1 `git checkout dd32e8f`.

Each level holds 40 (slice) or 60 (top) islands of fifteen LVT cells, among
them a scan flop, gates for a decode, a clear or a response term, buffers
for slew and hold, inverters and tie cells, at the same sites in all three
revisions. Their inputs are tied low in the island and their outputs left
open, and the spare flops are on no clock tree and no scan chain. Every
register of either level is within 20.8 um of an island (the bound is 24
um). A trial on a scratch copy of the 1.0 GHz slice wired three spares into
two paths in metal alone, and the metal-only check, sign-off's frozen base
layers and the equivalence proof all passed on it (run record *Spare
cells*).

The way retirement lets firmware take ways of a slice out of service when
memory test finds a hard defect in an SRAM, so that such a part still ships
at every speed bin (the specification, section Way retirement; the
interface, section Way retirement; the integration notes, section
Bring-up). Configuration operation 4 adds ways to a slice's mask of retired
ways, which only `core_rst_n` clears, or reads it. A retired way is never
hit, allocated or chosen as a victim, its errors are neither answered nor
counted, and the pseudo-LRU bits that a grant writes steer around it. With
no mask written the slice behaves as in release 1.3, and every earlier
bench run passes unchanged.

The RTL changed once after the freeze of commit `27dd7ff`, in the slice
alone (commit `e31eebe`; the specification, section RTL freeze). The change
went into release 1.3's routed slice of each revision as a gate-level
functional ECO (`make retire`): 303 cells (21 of them flops) and 21 scan
buffers added, 8 count flops and 113 cells of their adder trees removed, placed by the registers they
serve, routed incrementally and repaired by size, buffer and Vt swap. Each
patched slice is proved EQUIVALENT to the changed RTL (`make
equiv-retire`), and the patch touches 1.60%, 1.60% and 1.88% of the slice's
instances against release 1.3's layout of its revision. The top's RTL,
netlist and layout are release 1.3's (a synthesis of the top with the
changed slice RTL gives its netlist byte for byte); its GDS holds the
patched slice. Release 1.3's layouts are rebuilt from the committed frozen
slice netlist (frozen/dir_slice.v, equal to a synthesis of `27dd7ff` by
`make frozen-check`), byte for byte as in release 1.3's release run.

Missed and open:

- The slice draws more than in release 1.1, the hold recovery's target
  (base 35.113 against 35.082 mW, 940 MHz 35.945 against 35.916 mW). With
  the spares' leakage the top with its slices reaches release 1.1's figure
  at 900 MHz (170.258 against 170.258 mW at the recorded precision) and is
  no longer shown below it; at 940 MHz it stays below (174.548 against
  174.566 mW).
- The slices keep less setup slack than in release 1.3 (+13.8, +9.8 and
  +7.6 ps against +48.4, +50.3 and +21.5 ps): the way retirement's repair
  aims for 5 ps, which keeps the touch count low.
- Counted from release 1.2's base with both timing rounds, the 1.0 GHz
  slice has 4.00% of its instances touched by release 1.4; counted against
  release 1.3's layout with the way retirement and the spares together, it
  has 3.99%. Each change is counted against its own start (1.88% and
  2.09%, the spares' being added cells alone).
- The tie routing moved the wires of about 100 functional nets of each
  slice and 190 of each top, five clock nets among them. The trees keep
  their buffers, and insertion and skew are release 1.4's.

Figures come from the `make signoff` run of commit `4bc9f72` with
`--record`, from a clean checkout, unless the last column names another
run; they equal those recorded in runs/signoff.csv, which the release runs
of release 1.5 found equal to their own. Release 1.4's figure follows a
figure that the spares moved.

| target | specification | 900 MHz base | 940 MHz ECO | 1.0 GHz ECO | run |
|---|---|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +13.8 ps (1.4: +13.7), hold +9.4 ps (+9.2) | setup +9.8 ps (+9.8), hold +9.1 ps (+9.6) | setup +7.6 ps (+7.6), hold +9.6 ps (+9.3) | `dir_slice-base`, `dir_slice-eco940`, `dir_slice-bin1000` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +104.4 ps, hold +7.8 ps | setup +67.5 ps, hold +7.8 ps | setup +30.7 ps, hold +7.8 ps | `dir_top-base`, `dir_top-eco940`, `dir_top-bin1000` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +12.6 ps at SS, hold +7.0 ps at FF | setup +9.4 ps at SS, hold +7.0 ps at FF | setup +4.8 ps at SS, hold +7.0 ps at FF | own check `flat-timing` |
| `scan_en` in the top's shift mode | slack >= 0 | core-clock enables +4,053 ps setup (flat: +157 ps hold at FF); link chain +4,590 ps flat against the 10 ns shift bound | the same | the same | `dir_top-base`, `dir_top-eco940`, own check `flat-timing` |
| hold buffers | at most half of release 1.1's | slice 375, top 1,294 | the same | the same | `make hold-buffers` |
| home-agent ports outside the block | 40% of the period | 444 ps | 426 ps | 400 ps | constraints |
| link ports outside the block | 450 ps | 450 ps | 450 ps | 450 ps | constraints |
| way retirement, slice instances touched | at most 3% against release 1.3's layout | 455 (1.60%): 332 added, 121 removed, 2 resized; 1,174 nets routed again | 454 (1.60%); 1,186 nets | 535 (1.88%): 331 added, 121 removed, 83 resized or swapped, 9 moved; 1,441 nets | `make touched-retire`, sign-off `frozen` |
| timing ECO instances touched | at most 3% per level | | slice 140 (0.49%), top 1 (0.002%) | slice 618 (2.17%), top 14 (0.03%), both rounds | `make touched-eco940`, `make touched-bin1000` |
| equivalence of the patched slice with the RTL | proved | EQUIVALENT | EQUIVALENT | EQUIVALENT | `make equiv-retire`, sign-off `equiv`, `rtl` |
| spare islands, each level | 1 to 2% of the cells, same sites in every revision | slice 40 (600 cells, 61.8 um2, 1.37%), top 60 (900 cells, 92.7 um2, 1.44%) | the same sites | the same sites | `make spares`, `make spare-report` |
| farthest register from a full island | <= 24 um | slice 20.8 um (95%: 14.4 um), top 16.5 um (13.8 um) | the same | the same | `make spare-report` |
| spare insertion, functional instances changed | none | slice 0 (99 nets routed again, 2 of them clock nets), top 0 (192, 3 clock nets) | slice 0 (101), top 0 (192) | slice 0 (101), top 0 (186) | `make touched-spares` |
| equivalence of each level with its spares with the RTL | proved | EQUIVALENT at both levels | EQUIVALENT at both levels | EQUIVALENT at both levels | `make equiv-spares`, sign-off `equiv`, `rtl` |
| metal-only change on the spares | base layers unchanged | | | trial: spare buffer splits a 96-load net, two spare buffers lengthen a hold path (12.2 to 40.1 ps at FF); metal-only check and sign-off `frozen` (`base_layers`) pass, V1 to M6 changed | `make metal-trial`, `make metal-only-check`, `make trial-timing` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | 1,997 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | 128 | 128 | bench `test=workload` |
| with ways 0 and 1 retired in every slice | reported | 2,000 responses and 1,000 recalls per 1,000 cycles, 128 in flight | the same RTL | the same RTL | bench `test=workload +retire_mask=3` |
| idle latency | <= 10 cycles | 10 | 10 | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | derived about 1,320 | 1,316 and 1,296 | the same RTL | the same RTL | run record *Random-address throughput* |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 482.6 ps, 66.9 ps | 482.6 ps, 67.1 ps | 482.6 ps, 67.0 ps | own check `clock-insertion` |
| link insertion | <= 350 ps, skew <= 80 ps | 163.1 ps, 7.3 ps | the same | the same | own check `clock-insertion` |
| slice cells (estimate 26,000) | limit 52,000 | 25,758 synthesized from the changed RTL, 29,252 routed with 600 spares (1.4: 28,652) | 29,251 routed (28,651) | 29,251 routed (28,651) | `dir_slice-base` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 29,892 synthesized, 44,548 routed with 900 spares (1.4: 43,648) | 44,548 routed | 44,548 routed | `dir_top-base` |
| cell area | reported | slice 4,569.5 um2 (1.4: 4,507.7), top 6,523.6 um2 (6,430.9) | slice 4,569.8 um2 (4,508.0) | slice 4,570.2 um2 (4,508.4) | `dir_slice-base`, `dir_top-base` |
| wire length | reported | slice 350,279 um (1.4: 349,945), top 425,612 um (425,119) | slice 350,287 um (349,955) | slice 350,224 um (349,892) | sign-off `routing` |
| outline | slice <= 22,000 um2, top <= 113,000 um2 | 21,960 and 112,756 um2 (481.68 x 234.09 um, 2.06:1) | the same | the same | sign-off goals |
| slice utilization | 54% | 54.88% (1.4: 54.59%) | 54.88% (54.59%) | 54.89% (54.59%) | own check `level-figures` |
| SLVT share | cap 28% | slice 1.2% (1.4: 1.3%), top 5.3% (5.4%) | slice 1.7%, top 5.3% (5.4%) | slice 3.6%, top 5.4% (5.5%) | own check `level-figures` |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.47%, top 1.56%, sum 2.03% | slice 0.50%, top 1.60%, sum 2.09% | slice 0.53%, top 1.65%, sum 2.18% | sign-off `ir` |
| power at TT, workload run | below release 1.1's | slice 35.113 mW (1.4: 35.112; 1.1: 35.082, missed), top with slices 170.258 mW (170.252; 1.1: 170.258, level, no longer below) | slice 35.945 mW (35.944; 1.1: 35.916, missed), top 174.548 mW (174.543; 1.1: 174.566) | slice 37.286 mW (37.285), top with slices 181.341 mW (181.335) (reported) | sign-off `power`, `make power-split` |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | sign-off |
| gate-level simulation | every run from random starts | 24 of 24 items at each level (twelve runs) | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | the same | the same | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | slice 97% and 100% (29 of 30, 20 of 20; the survivor proved equal by `make plru-proof`), top 100% and 95% (30 of 30, 19 of 20) | the same | the same | sign-off `mutants` |
| hand-off views, each read back | every view | 68 files, 19 read-back checks pass (manifest of `4bc9f72`) | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | `make handoff` |

## What is closed and what is open

Closed: the specification, interface, review tables and integration notes
(doc/), the two protocol models (model/, the pipeline model with retired
ways), the RTL of both levels at full size, frozen at `27dd7ff` and changed
once since for the way retirement, the self-checking testbench with its
reference model (tb/, twelve runs, the `retire` run added to release 1.1's
eleven), constraints by mode and revision, the flow from synthesis to GDS of
both levels with the hold recovery, the 940 MHz ECO round and the 1.0 GHz
round with their proofs and touch counts, the way retirement's patch of all
three revisions with its proofs and counts, the spare islands of both
levels of all three revisions with their proofs, counts, report and the
metal-only check and trial (eco/), the whole sign-off of
both levels of all three revisions under the release bars, the
project's own checks (flat timing, clock insertion and skew, scan shift
through every chain, the unknown-value check after reset, the level
figures, the chain walk on the routed DEFs, the hold-buffer classes, the
power split, the hold agreement of the flow with sign-off), and the
hand-off views of all three revisions (`make handoff`), each read back by a
tool that would consume it.

Open: nothing in signoff/pending. The slice's power target of the hold
recovery stays missed, by 0.09% with the way retirement (section Status).

Weaknesses that stay:

- The link-clock chain's scan pins stand on the west edge, not the east as
  planned, and pins are frozen. The specification's pin table and the
  flow's pin rules now both state west, and a pin rule that matches no port
  stops the floorplan. The floorplan check doesn't judge a pin's place
  along its edge.
- The scan chains follow the clock tree from release 1.2 on, so their order
  differs from release 1.1's; the test program must take it from the
  hand-off netlist. A chain's first flop can lie far from its `scan_in` pin
  (the slice's worst SS hold is such a path, +16.4 ps).
- The top's tree is slower than release 1.1's (482.6 against 431 ps of flat
  insertion, 67.3 against 34 ps of skew), because the builder follows the
  slices' views. Both stay within their limits. The 1.0 GHz revision is an
  ECO on the frozen tree, so it keeps these figures.
- At 1.0 GHz the bench's workload runs both clocks at 1.0 ns with one fixed
  phase between them, so that run sees the crossings at one phase only. The
  crossings' unit bench runs them at 1,111 and 997 ps.
- The memory rule frees only 12 SRAM-input buffers at the top in release
  1.2, since the builder already put the memory clock pins within 3 to 7 ps
  of their launching registers; the rest are there for the 50 ps of hold
  that the typical-only views ask. At the top's memory inputs sign-off
  reads hold up to 6.5 ps worse than the flow's last repair.
- The idle latency sits exactly at its 10-cycle budget.
- One slice mutant of sign-off's draw survives: the clock gate of one
  PLRU set on the inverted clock. Up to release 1.3, `make plru-proof`
  proved it equal at the ports from reset (PDR for the set, k-induction for
  the slice), with `scan_en` held low and the memories replaced by one free
  read word that both copies share (tests/plru/README.rst). It proves it
  again on the changed RTL (run record *Way retirement ECO*).
- The way retirement's pseudo-LRU steering acts when a grant writes a set's
  bits, so a set that no grant has written since the mask was written can
  still name a retired way once, and its victim then falls back to the
  lowest eligible way. Under the firmware rule every set is granted before
  it is full.
- The workload puts at most six lines in a set, so its figures with two
  ways retired do not show the lost capacity. Mask writes at one port
  against requests at another are not run, and the `resets` and `link`
  runs drop a recall message that no lookup explains at a core reset.
- The way retirement's taps into the read cycle (each way's parity, the
  reset register's output) are found by simulating the routed netlist,
  with a check that each tap's cone holds only its sources; the
  equivalence proof of each patched slice covers them. `make frozen-check`
  needs the repository's history.
- The random run's second phase reaches recalls, retries and replays, but
  no eviction.
- The metal-only trial's window DRC fails a rule that a window did not
  break before, but only lists more markers of a rule that the deck already
  marks on ordinary routing there (M4.S.5 and V5.M6.AUX.2 grew in the
  trial's windows); sign-off's routing check covers the LEF's rules on
  every net, and its DRC samples windows. The trial did not use a spare
  flop, whose scan and clock hookup the specification describes.
- The metal-only check compares instances by the DEF of its own level, so
  a cell moved inside a slice is seen at the top only by the XOR of the
  top's GDS, and label texts are not compared.
- The DRC deck samples windows (run record *DRC windows of the 940 MHz
  layouts*), and the SRAM and regfile timing views are typical only, so SRAM
  paths are estimates.
- Sign-off adds each macro's listed power on top of its Liberty power, so
  the IR figures count macro power twice (conservative).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog RTL: lib/ shared units, slice/ the partition, top/ the top level |
| frozen/ | the slice's synthesized netlist at the RTL freeze, from which release 1.3's layouts are rebuilt (`make frozen-check` compares it with a synthesis of that commit) |
| models/ | the project's own models of the three SRAM macros |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches and the unknown-value check; tests/cases/ for inputs the project writes |
| model/ | Murphi models of the protocol and the slice pipeline (`make model`, outside CI) |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one per stage, and settings per level |
| scripts/ | own checks (floorplan and scan targets, scan shift, flat timing, level figures), hand-off views, ECO touch count, pictures |
| eco/ | the ECO rounds of the 940 MHz and 1.0 GHz revisions, the read at 1.000 ns, the way retirement's gate-level patch and its repair, the spare islands' site picker and insertion, the metal-only trial, and their make includes |
| signoff/ | sign-off configurations, locked limits and pending items |
| runs/ | run table, run records and layout pictures |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |

## Running

The tools needed are the team's synthesis, layout, simulation and
equivalence tools (tools/README.rst gives their versions), OpenROAD,
Verilator, KLayout (and for the DRC window count a Python with its module,
named by `KLAYOUT_PYTHON`), Python 3, make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (the Makefile exports it, by default
/opt/orfs/flow), Yosys and SymbiYosys for the mutant proof, and the
installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, the project's script tests, slice synthesis and placement, equivalence, floorplan and unknown-value checks, top synthesis, and sign-off's source and early checks on both levels (CI runs it through .ci/run) |
| `make place-slice`, `make detail-slice`, `make place-top`, `make gds` | the flow of each level |
| `make eco940` | the 940 MHz ECO rounds on the base layouts, to GDS and the slice's views (`make equiv-eco940`, `make touched-eco940` for the proofs and counts) |
| `make bin1000` | the 1.0 GHz round on the 940 MHz layouts, to GDS and the slice's views (`make equiv-bin1000`, `make touched-bin1000`; `make read-bin1000` times release 1.2's layouts at 1.000 ns by path class) |
| `make retire` | the way retirement patched into release 1.3's slice of each revision, repaired, to GDS and views, with the top's GDS streamed again (`make equiv-retire`, `make touched-retire`; `retire-base` and so on for one revision) |
| `make spares` | the spare islands in both levels of each revision, on the way retirement's layouts, to GDS and views (`make equiv-spares`, `make touched-spares`, `make spare-report`, `make spare-pictures`; `spares-base` and so on for one revision) |
| `make metal-trial`, `make metal-only-check`, `make trial-timing`, `make trial-drc` | the trial of a metal-only change on the 1.0 GHz slice, its check against the slice with spares (`METAL_BEFORE=DIR METAL_AFTER=DIR` for two other layouts), its sign-off timing and frozen checks, and the kit's deck on its windows |
| `make frozen-check` | synthesizes the slice from the RTL freeze, read from the repository's history, and compares it with frozen/dir_slice.v |
| `make signoff` | rebuilds every level of the three revisions to GDS, with the way retirement and the spares, runs the sign-off command and the own checks on each, the ECOs' and the spares' proofs and counts, the spare report, the metal-only trial and its checks, the chain walk, and the hand-off views (`SIGNOFF_FLAGS=--release` applies the release bars; `BIN1000=0` leaves out the 1.0 GHz revision; about 2.5 hours on 15 cores) |
| `make handoff` | the hand-off views of every revision in build/handoff, each read back, with a manifest (`REVISIONS=base` for one) |
| `make trial` | the cell-count trial at 6, 8 and 10 ways |
| `make scan-shift`, `make xcheck`, `make scan-chains` | own scan, unknown-value and chain-walk checks |
| `make hold-buffers`, `make hold-agreement`, `make power-split` | hold buffers of the routed layouts by class, the flow's last hold repair against sign-off endpoint by endpoint, sign-off power by group and kind |
| `make RECOVERY=0 BIN1000=0 ...` | release 1.1's flow, without the hold recovery |
| `make script-tests`, `make drc-windows-test`, `make spare-tests`, `make metal-only-test` | the project's scripts on good and bad inputs (hand-off, ECO touch count, chain walk and comparison, the retirement patch generator, floorplan check, power split; the DRC window count; the spare report, count and picture; the metal-only check) |
| `make plru-proof` | the proof that the surviving slice mutant equals the slice at its ports (about 30 minutes, needs Yosys and SymbiYosys) |
| `make model` | the Murphi models (needs the rumur package) |

A build folder `build/` holds every result; make it a link to a folder
outside the checkout if you like.
