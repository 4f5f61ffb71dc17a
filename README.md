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
functional ECO on their routed slices.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 481.68 x 234.09 um.

## Status

Release 1.4 (commit `95849f9`) is the released design. Main adds the
spare-cell islands of release 1.5 (the specification, section Spare cells)
to both levels of all three revisions, which are not yet signed off as a
release; until then the figures below are release 1.4's.

Release 1.4's `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt every
layout, patched the way retirement into the slice of all three revisions,
gave SIGNOFF PASS under the release bars on all six runs (slice 30, 30 and
30 checks passed, top 30, 31 and 31), and ended with `make signoff: every
step passed` in 2 h 9 min (run record *Release 1.4*). Its layouts are byte
for byte those on which the figures below were recorded, and its hand-off
manifests name `95849f9`. Nothing is open in signoff/pending. Later commits
add the release's records, documents and the fix of the PLRU proof's
harness (section What is closed and what is open).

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

Release 1.3, without the way retirement, stays buildable with `git
checkout afaef2b` and `make signoff`; release 1.2 is `git checkout
947c9de`, release 1.1 `git checkout dd32e8f`.

Missed and open:

- The slice draws more than in release 1.1, the hold recovery's target
  (base 35.112 against 35.082 mW, 940 MHz 35.944 against 35.916 mW): the
  patch adds 0.019 and 0.021 mW to release 1.3's miss. The top with its
  slices stays below release 1.1's (170.252 against 170.258 mW, 174.543
  against 174.566 mW).
- The slices keep less setup slack than in release 1.3 (+13.7, +9.8 and
  +7.6 ps against +48.4, +50.3 and +21.5 ps): the repair aims for 5 ps,
  which keeps the touch count low.
- Counted from release 1.2's base with both timing rounds, as the 1.0 GHz
  round itself was, the patched 1.0 GHz slice has 4.00% of its instances
  touched; the request counts the patch against release 1.3's layout
  (1.88%).

Figures come from the `make signoff` run of commit `a49df6f`, with
`--record`, unless the last column names another run; they equal those
recorded in runs/signoff.csv, which the release run of `95849f9` found
equal to its own. Release 1.3's figure follows a figure that
the way retirement moved.

| target | specification | 900 MHz base | 940 MHz ECO | 1.0 GHz ECO | run |
|---|---|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +13.7 ps (1.3: +48.4), hold +9.2 ps (+9.1) | setup +9.8 ps (+50.3), hold +9.6 ps (+9.1) | setup +7.6 ps (+21.5), hold +9.3 ps (+9.1) | `dir_slice-base`, `dir_slice-eco940`, `dir_slice-bin1000` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +104.4 ps, hold +7.8 ps | setup +67.5 ps, hold +7.8 ps | setup +30.7 ps, hold +7.8 ps | `dir_top-base`, `dir_top-eco940`, `dir_top-bin1000` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +12.6 ps at SS (+47.3), hold +7.0 ps at FF | setup +9.4 ps at SS (+47.3), hold +7.0 ps at FF | setup +4.8 ps at SS (+20.4), hold +7.0 ps at FF | own check `flat-timing` |
| `scan_en` in the top's shift mode | slack >= 0 | core-clock enables +4,053 ps setup (flat: +157 ps hold at FF); link chain +4,590 ps flat against the 10 ns shift bound | the same | the same | `dir_top-base`, `dir_top-eco940`, own check `flat-timing` |
| hold buffers | at most half of release 1.1's | slice 375, top 1,294 | the same | the same | `make hold-buffers` |
| home-agent ports outside the block | 40% of the period | 444 ps | 426 ps | 400 ps | constraints |
| link ports outside the block | 450 ps | 450 ps | 450 ps | 450 ps | constraints |
| way retirement, slice instances touched | at most 3% against release 1.3's layout | 455 (1.60%): 332 added, 121 removed, 2 resized; 1,174 nets routed again | 454 (1.60%); 1,186 nets | 535 (1.88%): 331 added, 121 removed, 83 resized or swapped, 9 moved; 1,441 nets | `make touched-retire`, sign-off `frozen` |
| timing ECO instances touched | at most 3% per level | | slice 140 (0.49%), top 1 (0.002%) | slice 618 (2.17%), top 14 (0.03%), both rounds | `make touched-eco940`, `make touched-bin1000` |
| equivalence of the patched slice with the RTL | proved | EQUIVALENT | EQUIVALENT | EQUIVALENT | `make equiv-retire`, sign-off `equiv`, `rtl` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | 1,997 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | 128 | 128 | bench `test=workload` |
| with ways 0 and 1 retired in every slice | reported | 2,000 responses and 1,000 recalls per 1,000 cycles, 128 in flight | the same RTL | the same RTL | bench `test=workload +retire_mask=3` |
| idle latency | <= 10 cycles | 10 | 10 | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | derived about 1,320 | 1,316 and 1,296 | the same RTL | the same RTL | run record *Random-address throughput* |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 482.6 ps, 66.9 ps (67.3) | 482.6 ps, 67.1 ps (67.3) | 482.6 ps, 67.0 ps (67.3) | own check `clock-insertion` |
| link insertion | <= 350 ps, skew <= 80 ps | 163.1 ps, 7.3 ps | the same | the same | own check `clock-insertion` |
| slice cells (estimate 26,000) | limit 52,000 | 25,758 synthesized from the changed RTL, 28,652 routed (28,441) | 28,651 routed (28,441) | 28,651 routed (28,441) | `dir_slice-base` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 29,892 synthesized, 43,648 routed | 43,648 routed | 43,648 routed | `dir_top-base` |
| cell area | reported | slice 4,507.7 um2 (4,485.7), top 6,430.9 um2 | slice 4,508.0 um2 | slice 4,508.4 um2 | `dir_slice-base`, `dir_top-base` |
| wire length | reported | slice 349,945 um (342,930), top 425,119 um | slice 349,955 um | slice 349,892 um | sign-off `routing` |
| outline | slice <= 22,000 um2, top <= 113,000 um2 | 21,960 and 112,756 um2 (481.68 x 234.09 um, 2.06:1) | the same | the same | sign-off goals |
| slice utilization | 54% | 54.59% (54.49%) | 54.59% | 54.59% | own check `level-figures` |
| SLVT share | cap 28% | slice 1.3% (1.2%), top 5.4% | slice 1.7%, top 5.4% | slice 3.6% (3.4%), top 5.5% | own check `level-figures` |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.47%, top 1.56%, sum 2.03% | slice 0.50%, top 1.60% (1.59%), sum 2.09% | slice 0.53%, top 1.65%, sum 2.18% | sign-off `ir` |
| power at TT, workload run | below release 1.1's | slice 35.112 mW (35.093; 1.1: 35.082, missed), top with slices 170.252 mW (170.175; 1.1: 170.258) | slice 35.944 mW (35.923; 1.1: 35.916, missed), top 174.543 mW (174.459; 1.1: 174.566) | slice 37.285 mW (37.262), top with slices 181.335 mW (181.243) (reported) | sign-off `power`, `make power-split` |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | sign-off |
| gate-level simulation | every run from random starts | 24 of 24 items at each level (twelve runs) | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | the same | the same | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | slice 97% and 100% (29 of 30, 20 of 20; the survivor proved equal by `make plru-proof`), top 100% and 95% (30 of 30, 19 of 20) | the same | the same | sign-off `mutants` |
| hand-off views, each read back | every view | 68 files, 19 read-back checks pass (release run, manifest of `95849f9`) | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | `make handoff` |

## What is closed and what is open

Closed: the specification, interface, review tables and integration notes
(doc/), the two protocol models (model/, the pipeline model with retired
ways), the RTL of both levels at full size, frozen at `27dd7ff` and changed
once since for the way retirement, the self-checking testbench with its
reference model (tb/, twelve runs, the `retire` run added to release 1.1's
eleven), constraints by mode and revision, the flow from synthesis to GDS of
both levels with the hold recovery, the 940 MHz ECO round and the 1.0 GHz
round with their proofs and touch counts, the way retirement's patch of all
three revisions with its proofs and counts (eco/), the whole sign-off of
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
| eco/ | the ECO rounds of the 940 MHz and 1.0 GHz revisions, the read at 1.000 ns, the way retirement's gate-level patch and its repair, and their make includes |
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
| `make frozen-check` | synthesizes the slice from the RTL freeze, read from the repository's history, and compares it with frozen/dir_slice.v |
| `make signoff` | rebuilds every level of the three revisions to GDS, runs the sign-off command and the own checks on each, the ECOs' proofs and counts, the chain walk, and the hand-off views (`SIGNOFF_FLAGS=--release` applies the release bars; `BIN1000=0` leaves out the 1.0 GHz revision; about 2.5 hours on 15 cores) |
| `make handoff` | the hand-off views of every revision in build/handoff, each read back, with a manifest (`REVISIONS=base` for one) |
| `make trial` | the cell-count trial at 6, 8 and 10 ways |
| `make scan-shift`, `make xcheck`, `make scan-chains` | own scan, unknown-value and chain-walk checks |
| `make hold-buffers`, `make hold-agreement`, `make power-split` | hold buffers of the routed layouts by class, the flow's last hold repair against sign-off endpoint by endpoint, sign-off power by group and kind |
| `make RECOVERY=0 BIN1000=0 ...` | release 1.1's flow, without the hold recovery |
| `make script-tests`, `make drc-windows-test` | the project's scripts on good and bad inputs (hand-off, ECO touch count, chain walk and comparison, the retirement patch generator, floorplan check, power split; the DRC window count) |
| `make plru-proof` | the proof that the surviving slice mutant equals the slice at its ports (about 30 minutes, needs Yosys and SymbiYosys) |
| `make model` | the Murphi models (needs the rumur package) |

A build folder `build/` holds every result; make it a link to a folder
outside the checkout if you like.
