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
940 MHz timing ECO on the base layouts, and a 1.0 GHz ECO round on the
940 MHz layouts. Firmware can retire ways of a slice, and both levels carry
islands of spare cells for later fixes in metal alone.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 481.68 x 234.09 um.

## Status

Release 1.5 (commit `7d8b586`) is the last declared release. The design at
this commit mends four defects of the recall engine and the slice that were
seen at the top-level ports of release 1.5's RTL (the specification,
section RTL freeze; run record *Recall engine and slice mends*), and then
the slice's admission and the slice's flow (run record *Slice admission,
clock gates and read paths*):

- An acknowledgment sent before a link or core reset could complete a later
  round of recall, so a sharer kept a copy that the directory no longer
  tracked. Acknowledgments that arrive after `lk_active` rises and before
  the first recall credit are now dropped.
- A recall queue without room stopped every lookup, and with the agent and
  link-layer rules the directory could deadlock. The engine now takes every
  descriptor at once and writes its context, and the recall queue and the
  credits only throttle issue.
- The recall rate stayed at 948 to 965 per 1,000 cycles, under the
  specification's 990. A lookup now holds a descriptor place only if it
  reads a set, and a lookup waits only for the queues that it can push
  into, so a completion never waits for the descriptor queue. With the
  delays drawn at random within their 3 ns, as the specification states,
  the rate is 997 to 999 in every window.
- A replayed read was looked up as a recall region whatever its region's
  policy. The deferred read now carries its policy (`def_policy`,
  `cpl_data[66]`).

Each has a bench test that fails on the RTL before its change and passes
now (`stale`, `queue`, `rate` and `replay`, which run in four of the twelve
bench runs: `link,stale`, `recall,queue`, `latency,rate` and
`order,replay`). The `rate` test measures four windows with the delays
drawn at random and failed with 982 to 990 before the admission change.
The changes reach the engine's intake and context flops, the
acknowledgment FIFO and the slice's partition ports, so both levels of all
three revisions went through the whole flow again from synthesis: the 900
MHz base, the 940 MHz ECO round on it, the 1.0 GHz round on that, and the
spare islands at the same sites in all three. The way retirement is now
synthesized with the rest of the slice. Its gate-level patch of release
1.3's layouts (`make retire`, eco/retire*), the frozen slice netlist
(frozen/) and `make frozen-check` are no longer part of the build or CI;
they stay in the tree and run at commit `ebb2158`.

The slice's flow changed twice in this round. The tree builder may no
longer size clock gates past ICGx3: it had sized most of the pseudo-LRU
array's 256 set gates to ICGx4DC through ICGx8DC, which put the slice's
utilization at 55.34%, outside its window, and raised its clock power.
And the base's setup repair takes the logic from the SRAM reads to the
stage-1 hit and sharer registers as 25% slower and mends it by size and
buffers alone, since the 1.0 GHz round, which only swaps thresholds, had
no cell left to swap on `s1_hit[6]`.

`make signoff SIGNOFF_FLAGS=--record` at commit `5db865c` gave SIGNOFF
PASS on all six runs (slice 29, 29 and 29 checks passed, top 29, 30 and
30), and every own check passed in all three revisions, the level figures
with the slice's utilization at 54.73%. It ended with `make signoff:
every step passed`: both timing rounds' proofs and touch counts, the
spares' proofs, counts, report and pins, the metal-only trial with its
check and sign-off timing, the chain walk and the hand-off views (68 files
and 19 read-back checks per revision, manifests naming `e9dbe2e`, which
differs from `5db865c` in documents, pictures and records alone). The run
took 3 h 2 min from layouts already built by the same commit's flow. A first start was
stopped after the slice's base run, when the slice's design file was seen
to leave the four new tests out of the slice's bench runs; `5db865c` adds
them. Nothing is open in signoff/pending. Later commits change documents,
pictures and records only.

Release 1.5, with the patched slices, stays buildable with `git checkout
ebb2158` and `make signoff`; release 1.4 is `git checkout 95849f9`,
release 1.3 `git checkout afaef2b`, release 1.2 `git checkout 947c9de`,
release 1.1 `git checkout dd32e8f`.

Each level holds 40 (slice) or 60 (top) islands of fifteen LVT cells, among
them a scan flop, gates for a decode, a clear or a response term, buffers
for slew and hold, inverters and tie cells, at the same sites in all three
revisions. Their inputs are tied low in the island and their outputs left
open, and the spare flops are on no clock tree and no scan chain. Every
register of either level is within 17.2 um of an island (the bound is 24
um). A trial on a scratch copy of the 1.0 GHz slice wired three spares into
two paths in metal alone, and the metal-only check and the equivalence
proof passed on it (run record *Spare cells*; this commit's trial in run
record *Recall engine and slice mends*).

The way retirement lets firmware take ways of a slice out of service when
memory test finds a hard defect in an SRAM, so that such a part still ships
at every speed bin (the specification, section Way retirement; the
interface, section Way retirement; the integration notes, section
Bring-up). Configuration operation 4 adds ways to a slice's mask of retired
ways, which only `core_rst_n` clears, or reads it. A retired way is never
hit, allocated or chosen as a victim, its errors are neither answered nor
counted, and the pseudo-LRU bits that a grant writes steer around it. With
no mask written the slice behaves as in release 1.3.

Missed and open:

- Power stays above release 1.5's: the 900 MHz slice draws 35.214 mW
  against 35.113 (+0.3%), nearly all of the difference in its clock
  network, and the top with its slices 170.429 mW against 170.258; at 940
  MHz 36.050 against 35.945 mW and 174.728 against 174.548 mW. Both levels
  also stay above release 1.1's, the hold recovery's target (35.082 and
  170.258 mW at 900 MHz, 35.916 and 174.566 mW at 940 MHz). This round took back 0.64 of the 0.74 mW that the recall
  mends had added to the slice, most of it with the smaller clock gates
  (run record *Slice admission, clock gates and read paths*).
- The top has 1,666 hold buffers against the hold recovery's bound of
  1,465 (half of release 1.1's). The top's RTL is unchanged, but its layout
  follows the slice's views: global routing found hold misses at the
  engine's memory inputs and added 342 buffers, where earlier builds added
  91 to 133. The slice has 295 of its 847.
- The 1.0 GHz slice closes by little: the SRAM read into `s1_hit[6]` ends
  at +6.2 ps in the flow with every cell on it SLVT.
- The release bars (`signoff run --release`) were not applied at this
  commit, so it is not declared a release. `make hold-agreement` and
  `make read-bin1000` were not run on these layouts.

Figures come from the `make signoff` run of commit `5db865c` with
`--record` (runs/signoff.csv) unless the last column names another run.
Release 1.5's figure follows a figure that moved.

| target | specification | 900 MHz base | 940 MHz ECO | 1.0 GHz ECO | run |
|---|---|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +61.2 ps (1.5: +13.8), hold +9.6 ps (+9.4) | setup +54.4 ps (+9.8), hold +9.6 ps (+9.1) | setup +12.5 ps (+7.6), hold +9.6 ps (+9.6) | `dir_slice-base`, `dir_slice-eco940`, `dir_slice-bin1000` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +78.9 ps (1.5: +104.4), hold +2.9 ps (+7.8) | setup +59.6 ps (+67.5), hold +3.3 ps (+7.8) | setup +28.3 ps (+30.7), hold +2.9 ps (+7.8) | `dir_top-base`, `dir_top-eco940`, `dir_top-bin1000` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +54.5 ps at SS, hold +2.9 ps at FF | setup +53.7 ps at SS, hold +3.4 ps at FF | setup +6.4 ps at SS, hold +2.9 ps at FF | own check `flat-timing` |
| `scan_en` in the top's shift mode | slack >= 0 | core-clock enables +4,397 ps setup at SS (flat: +167 ps hold at FF); link chain +4,667 ps flat against the 10 ns shift bound | the same | the same | own check `flat-timing` |
| hold buffers | at most half of release 1.1's (slice 847, top 1,465) | slice 295 (1.5: 375), top 1,666 (1,294), missed at the top | the same | the same | `make hold-buffers` |
| home-agent ports outside the block | 40% of the period | 444 ps | 426 ps | 400 ps | constraints |
| link ports outside the block | 450 ps | 450 ps | 450 ps | 450 ps | constraints |
| timing ECO instances touched | at most 3% per level |  | slice 250 (0.86%), top 5 (0.01%) | slice 679 (2.34%), top 51 (0.11%), both rounds | `make touched-eco940`, `make touched-bin1000` |
| equivalence of each revision's layout with the RTL | proved | EQUIVALENT at both levels (placed slice: `make equiv-slice`) | EQUIVALENT at both levels | EQUIVALENT at both levels | `make equiv-eco940`, `make equiv-bin1000`, sign-off `equiv`, `rtl` |
| spare islands, each level | 1 to 2% of the cells, same sites in every revision | slice 40 (600 cells, 61.8 um2, 1.36% of the cell area), top 60 (900 cells, 92.7 um2, 1.35%) | the same sites | the same sites | `make spares`, `make spare-report` |
| farthest register from a full island | <= 24 um | slice 16.5 um, top 17.3 um | the same | the same | `make spare-report` |
| spare insertion, functional instances changed | none | slice 0 (112 nets routed again), top 0 (140) | slice 0 (112), top 0 (139) | slice 0 (115), top 0 (144) | `make touched-spares` |
| equivalence of each level with its spares with the RTL | proved | EQUIVALENT at both levels | EQUIVALENT at both levels | EQUIVALENT at both levels | `make equiv-spares`, sign-off `equiv`, `rtl` |
| metal-only change on the spares | base layers unchanged |  |  | trial: a spare buffer takes 35 of a 70-load net's loads, two spare buffers lengthen a hold path (14.3 to 36.1 ps at FF); metal-only check passes, V1 to M6 changed; sign-off `frozen` (`base_layers`) passes 7 of 7 and its timing 36 of 36 (setup +12.5, hold +8.6 ps) | `make metal-trial`, `make metal-only-check`, `make trial-timing` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | 1,997 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 999 in each of four windows with random delays (before the admission change: 982 to 990); the workload run reports 1,000 | the same RTL | the same RTL | bench `test=rate` (run `latency,rate`) |
| recalls in flight | 128 | 128 | 128 | 128 | bench `test=workload` |
| stale acknowledgments, full recall queue, replay policy | as the interface states | pass (1.5's RTL fails each) | the same RTL | the same RTL | bench `test=stale`, `test=queue`, `test=replay` |
| with ways 0 and 1 retired in every slice | reported | 2,000 responses and 1,000 recalls per 1,000 cycles, 128 in flight (release 1.5's RTL) | the same RTL | the same RTL | bench `test=workload +retire_mask=3` |
| idle latency | <= 10 cycles | 10 | 10 | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | derived about 1,320 | 1,316 and 1,296 | the same RTL | the same RTL | bench `test=random` |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 486.6 ps, 49.4 ps (1.5: 482.6, 66.9) | the same | the same | own check `clock-insertion` |
| link insertion | <= 350 ps, skew <= 80 ps | 190.7 ps, 13.4 ps (1.5: 163.1, 7.3) | the same | the same | own check `clock-insertion` |
| slice cells (estimate 26,000) | limit 52,000 | 25,788 synthesized, 29,581 routed with 600 spares (1.5: 25,758, 29,252) | 29,581 routed | 29,581 routed | `dir_slice-base` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 31,947 synthesized, 48,165 routed with 900 spares (1.5: 29,892, 44,548) | 48,165 routed | 48,165 routed | `dir_top-base` |
| cell area | reported | slice 4,536.7 um2 (1.5: 4,569.5), top 6,853.1 um2 (6,523.6) | the same | the same | `dir_slice-base`, `dir_top-base` |
| wire length | reported | slice 338,077 um (1.5: 350,279), top 461,215 um (425,612) | slice 338,077 um | slice 338,077 um | sign-off `routing` |
| outline | slice <= 22,000 um2, top <= 113,000 um2 | 21,960 and 112,756 um2 (481.68 x 234.09 um, 2.06:1) | the same | the same | sign-off goals |
| slice utilization | 54% (own check: within a point) | 54.73% (1.5: 54.88%) | 54.73% | 54.73% | own check `level-figures` |
| SLVT share | cap 28% | slice 0.8%, top 4.5% | slice 1.6%, top 4.5% | slice 3.0%, top 4.6% | own check `level-figures` |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.44%, top 1.56%, sum 2.00% | slice 0.46%, top 1.60%, sum 2.06% | slice 0.49%, top 1.66%, sum 2.14% | sign-off `ir` |
| power at TT, workload run | at most release 1.5's; below release 1.1's | slice 35.214 mW (1.5: 35.113; 1.1: 35.082, missed), top with slices 170.429 mW (170.258; 1.1: 170.258, missed) | slice 36.050 mW (35.945; 1.1: 35.916, missed), top 174.728 mW (174.548; 1.1: 174.566, missed) | slice 37.403 mW (1.5: 37.286), top with slices 181.556 mW (181.341) (reported) | sign-off `power`, `make power-split` |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | sign-off |
| gate-level simulation | every run from random starts | 24 of 24 items at each level (twelve runs) | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | the same | the same | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | slice 97% and 100% (29 of 30, 20 of 20; the survivor, the clock gate of tree-bit set 59 on the inverted clock, proved equal at the ports by `make plru-proof`'s main proof on this RTL, though the target fails on a search step without verdict), top 100% and 95% (30 of 30, 19 of 20) | the same | the same | sign-off `mutants` |
| hand-off views, each read back | every view | 68 files, 19 read-back checks pass (manifest of `e9dbe2e`) | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | `make handoff` |

## What is closed and what is open

Closed: the specification, interface, review tables and integration notes
(doc/), the two protocol models (model/, the pipeline model with retired
ways, the messages model with the drop of early acknowledgments; every run
of `make model` gives its expected result), the RTL of both levels at full
size, frozen at `27dd7ff` and changed three times since, for the way
retirement, for the recall engine's and the slice's four defects, and for
the slice's admission, the
self-checking testbench with its reference model (tb/, twelve runs, four
of which now also run the tests `stale`, `queue`, `rate` and `replay`),
constraints by mode and revision, the flow from synthesis to GDS of both
levels with the hold recovery, the slice's clock-gate sizes and its
read-path repair, the 940 MHz ECO round and the 1.0 GHz round
with their proofs and touch counts, the spare islands of both levels of
all three revisions with their proofs, counts, report and the metal-only
check and trial (eco/), sign-off of both levels of all three revisions
(without the release bars at this commit), the project's own checks (flat timing, clock insertion and skew, scan shift
through every chain, the unknown-value check after reset, the level
figures, the chain walk on the routed DEFs, the hold-buffer classes, the
power split, the hold agreement of the flow with sign-off), and the
hand-off views of all three revisions (`make handoff`), each read back by a
tool that would consume it.

Open: nothing in signoff/pending. The power targets of release 1.5 and
of the hold recovery are missed at both levels, and the top's hold buffers
exceed their bound (section Status).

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
- The link clock's flat insertion and skew grew with the new top (233.7
  against 163.1 ps, 46.8 against 7.3 ps), within their limits of 350 and
  80 ps. The 1.0 GHz revision is an ECO on the base's tree, so it keeps the
  base's figures.
- At 1.0 GHz the bench's workload runs both clocks at 1.0 ns with one fixed
  phase between them, so that run sees the crossings at one phase only. The
  crossings' unit bench runs them at 1,111 and 997 ps.
- The memory rule frees only 12 SRAM-input buffers at the top in release
  1.2, since the builder already put the memory clock pins within 3 to 7 ps
  of their launching registers; the rest are there for the 50 ps of hold
  that the typical-only views ask. At the top's memory inputs sign-off
  reads hold up to 6.5 ps worse than the flow's last repair.
- The idle latency sits exactly at its 10-cycle budget.
- Dropping early acknowledgments is safe only
  under the link layer's credit rule, which the interface states; a link
  layer that returned a recall credit before every acknowledgment from
  before the reset had arrived would let one count again.
- One slice mutant of sign-off's draw survives: the clock gate of tree-bit
  set 59 on the inverted clock. `make plru-proof` proves it equal at the
  ports from reset (PDR for the set, k-induction for the slice), with
  `scan_en` held low and the memories replaced by one free read word that
  both copies share (tests/plru/README.rst).
  On this commit's RTL the proof that the mutant slice equals the slice
  passes again, and so do the set lemma and both controls, but `make
  plru-proof` fails: its short search on the copies without the
  initialization sweep (12 steps of bounded model checking) found no
  verdict within its 30 minutes, with sign-off running beside it. A rerun
  of that step alone, outside the target, gave PASS after 64 minutes.
- The way retirement's pseudo-LRU steering acts when a grant writes a set's
  bits, so a set that no grant has written since the mask was written can
  still name a retired way once, and its victim then falls back to the
  lowest eligible way. Under the firmware rule every set is granted before
  it is full.
- The workload puts at most six lines in a set, so its figures with two
  ways retired do not show the lost capacity. Mask writes at one port
  against requests at another are not run, and the `resets` and `link`
  runs drop a recall message that no lookup explains at a core reset.
- The random run's second phase reaches recalls, retries and replays, but
  no eviction.
- The metal-only trial's window DRC (`make trial-drc`, outside `make
  signoff`) fails a rule that a window did not break before, but only lists
  more markers of a rule that the deck already marks on ordinary routing
  there; sign-off's routing check covers the LEF's rules on every net, and
  its DRC samples windows. On the trial of this commit all 7 windows pass, no marker count grew. The trial did not use a spare flop,
  whose scan and clock hookup the specification describes.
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
| frozen/ | the slice's synthesized netlist at the RTL freeze, the start of the way retirement's gate-level patch, which runs at commit `ebb2158` and is no longer part of the build |
| models/ | the project's own models of the three SRAM macros |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches and the unknown-value check; tests/cases/ for inputs the project writes |
| model/ | Murphi models of the protocol and the slice pipeline (`make model`, outside CI) |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one per stage, and settings per level |
| scripts/ | own checks (floorplan and scan targets, scan shift, flat timing, level figures), hand-off views, ECO touch count, pictures |
| eco/ | the ECO rounds of the 940 MHz and 1.0 GHz revisions, the read at 1.000 ns, the spare islands' site picker and insertion, the metal-only trial, and their make includes; the way retirement's gate-level patch and its repair (retire*, outside the build, run at commit `ebb2158`) |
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
| `make spares` | the spare islands in both levels of each revision, on the routed layouts of the flow and the ECO rounds, to GDS and views (`make equiv-spares`, `make touched-spares`, `make spare-report`, `make spare-pictures`; `spares-base` and so on for one revision) |
| `make metal-trial`, `make metal-only-check`, `make trial-timing`, `make trial-drc` | the trial of a metal-only change on the 1.0 GHz slice, its check against the slice with spares (`METAL_BEFORE=DIR METAL_AFTER=DIR` for two other layouts), its sign-off timing and frozen checks, and the kit's deck on its windows |
| `make signoff` | rebuilds every level of the three revisions from synthesis to GDS, with the spares, runs the sign-off command and the own checks on each, the ECOs' and the spares' proofs and counts, the spare report, the metal-only trial and its checks, the chain walk, and the hand-off views (`SIGNOFF_FLAGS=--release` applies the release bars; `BIN1000=0` leaves out the 1.0 GHz revision; about 2.5 hours on 15 cores) |
| `make handoff` | the hand-off views of every revision in build/handoff, each read back, with a manifest (`REVISIONS=base` for one) |
| `make trial` | the cell-count trial at 6, 8 and 10 ways |
| `make scan-shift`, `make xcheck`, `make scan-chains` | own scan, unknown-value and chain-walk checks |
| `make hold-buffers`, `make hold-agreement`, `make power-split` | hold buffers of the routed layouts by class, the flow's last hold repair against sign-off endpoint by endpoint, sign-off power by group and kind |
| `make RECOVERY=0 BIN1000=0 ...` | release 1.1's flow, without the hold recovery |
| `make script-tests`, `make drc-windows-test`, `make spare-tests`, `make metal-only-test` | the project's scripts on good and bad inputs (hand-off, ECO touch count, chain walk and comparison, floorplan check, power split; the DRC window count; the spare report, count and picture; the metal-only check) |
| `make plru-proof` | the proof that the surviving slice mutant equals the slice at its ports (about 30 minutes, needs Yosys and SymbiYosys) |
| `make model` | the Murphi models (needs the rumur package) |

A build folder `build/` holds every result; make it a link to a folder
outside the checkout if you like.
