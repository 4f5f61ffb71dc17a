# Sparse coherence directory

The directory of a node controller that joins four-socket boards into one
coherent system of 64 agents. Four 64-bit request ports from the home agent
feed four identical directory slices through a crossbar; each slice holds
256 sets of 10 ways in five 256x128 SRAMs, with SEC-DED on every entry, and
answers on the port that the request came in on. When a line has four
sharers, the slice either converts the entry to a coarse vector or, in a
recall region, asks one sharer to drop its copy through a shared recall
engine that talks to the link layer on its own clock. The design is
implemented in ASAP7 in two revisions: the 900 MHz base and a 940 MHz
timing ECO on the frozen base layouts.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 481.68 x 234.09 um.

## Status

Release 1.1 is commit `dd32e8f`. Both revisions pass sign-off at both
levels: `signoff run --release` gives SIGNOFF PASS on `dir_slice-base`,
`dir_top-base`, `dir_slice-eco940` and `dir_top-eco940`, in a `make signoff`
run from a clean checkout of that commit that rebuilt every level of both
revisions from the committed files and ended with every step passed: the
four sign-off runs, the project's own checks of both revisions, the ECO's
proofs and touch counts, and the hand-off views of both revisions read back
(run record *Release 1.1*). The 940 MHz revision is one round of Vt swaps on
the frozen base layouts, proved equal to the frozen RTL by the equivalence
tool, with 0.99% of the slice's and 0.01% of the top's instances touched.
The RTL is frozen at commit `27dd7ff` (the specification, section RTL
freeze), and release 1.1 changes no RTL, netlist function or layout: the
final DEFs are byte for byte those of release 1.0.

Release 1.1 closes the one item that release 1.0 left open. Every crossing
is now bounded by one period of the mode's link clock (1 ns in functional
mode, 10 ns in scan shift), and `scan_en` is timed in the top's shift mode as
a `core_clk` input with the scan ports' budget. signoff/pending is empty.

Figures come from the release run of commit `dd32e8f` unless the last
column names another run; they equal those recorded in runs/signoff.csv.

| target | specification | 900 MHz base | 940 MHz ECO | run |
|---|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +57.5 ps, hold +8.6 ps | setup +51.4 ps, hold +8.6 ps | `dir_slice-base`, `dir_slice-eco940` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +90.1 ps, hold +8.5 ps | setup +62.1 ps, hold +8.5 ps | `dir_top-base`, `dir_top-eco940` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +53.0 ps at SS, hold +8.5 ps at FF | setup +49.1 ps at SS, hold +8.5 ps at FF | own check `flat-timing` |
| `scan_en` in the top's shift mode | slack >= 0 | core-clock enables +4,008 ps setup (flat: +31 ps hold at FF); link chain +4,565 ps against the 10 ns shift bound | the same | `dir_top-base`, `dir_top-eco940`, own check `flat-timing` |
| home-agent ports outside the block | 40% of the period | 444 ps | 425 ps | constraints |
| link ports outside the block | 450 ps | 450 ps | 450 ps | constraints |
| ECO instances touched | at most 3% per level | | slice 296 (0.99%), top 5 (0.01%) | `make touched-eco940` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | 128 | bench `test=workload` |
| idle latency | <= 10 cycles | 10 | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | derived about 1,320 | 1,316 and 1,296 | the same RTL | run record *Random-address throughput* |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 431 ps, 34 ps | 431 ps, 34 ps | own check `clock-insertion` |
| link insertion | <= 350 ps, skew <= 80 ps | 157 ps, 10 ps | 157 ps, 10 ps | own check `clock-insertion` |
| slice cells (estimate 26,000) | limit 52,000 | 25,562 synthesized, 29,779 routed | 29,779 routed | `dir_slice-base` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 29,892 synthesized, 45,099 routed | 45,099 routed | `dir_top-base` |
| outline | slice <= 22,000 um2, top <= 113,000 um2 | 21,960 and 112,756 um2 (481.68 x 234.09 um, 2.06:1) | the same | sign-off goals |
| slice utilization | 54% | 54.96% | 54.96% | own check `level-figures` |
| SLVT share | cap 28% | slice 0.7%, top 4.6% | slice 1.6%, top 4.6% | own check `level-figures` |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.39%, top 1.56%, sum 1.94% | slice 0.41%, top 1.59%, sum 2.00% | sign-off `ir` |
| power at TT, workload run | | slice 35.08 mW, top with slices 170.26 mW | slice 35.92 mW, top 174.57 mW | sign-off `power` |
| DRC, LVS | clean | clean at both levels | clean at both levels; further seeds cover 97 of 240 slice and 341 of 1,176 top windows | sign-off, run record *DRC windows of the 940 MHz layouts* |
| gate-level simulation | every run from random starts | 22 of 22 items at each level | 22 of 22 | sign-off `gatesim` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | the same | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | slice 97% and 100% (29 of 30, 20 of 20; the survivor proved equal at the ports), top 100% and 95% (30 of 30, 19 of 20) | the same | sign-off `mutants`, `make plru-proof` |
| hand-off views, each read back | every view | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | `make handoff` |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(doc/), the two protocol models (model/), the RTL of both levels at full
size, frozen, the self-checking testbench with its reference model (tb/,
eleven runs), constraints by mode and revision, the flow from synthesis to
GDS of both levels, the 940 MHz ECO round with its proofs and touch counts
(eco/), the whole sign-off of both levels of both revisions under the
release bars, the project's own checks (flat timing, clock insertion and
skew, scan shift through every chain, the unknown-value check after reset,
the level figures, the chain walk on the routed DEFs), and the hand-off
views of both revisions (`make handoff`), each read back by a tool that
would consume it.

Open: nothing in signoff/pending.

Weaknesses that stay:

- The link-clock chain's scan pins stand on the west edge, not the east as
  planned (a pin pattern in the floorplan settings lost its escapes, and
  pins are frozen). The specification's pin table states it, and the
  floorplan check now reads that table, not the flow's pattern. The check
  doesn't judge a pin's place along its edge.
- The idle latency sits exactly at its 10-cycle budget.
- One slice mutant of sign-off's draw survives: the clock gate of one
  PLRU set on the inverted clock. It can't be seen at the ports, and
  `make plru-proof` proves it equal from reset (PDR for the set, k-induction
  for the slice), with `scan_en` held low and the memories replaced by one
  free read word that both copies share (tests/plru/README.rst).
- The random run's second phase now reaches recalls, retries and replays,
  but no eviction.
- The DRC deck samples windows (run record *DRC windows of the 940 MHz
  layouts*), and the SRAM and regfile timing views are typical only, so SRAM
  paths are estimates.
- Sign-off adds each macro's listed power on top of its Liberty power, so
  the IR figures count macro power twice (conservative).
- The bench's eleven runs take 26 to 29 s of RTL simulation in the release
  runs, up from 25 s at 1.0, mostly for the resets run's warm-reset case.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog RTL: lib/ shared units, slice/ the partition, top/ the top level |
| models/ | the project's own models of the three SRAM macros |
| tb/ | top-level testbench and reference model |
| tests/ | unit benches and the unknown-value check; tests/cases/ for inputs the project writes |
| model/ | Murphi models of the protocol and the slice pipeline (`make model`, outside CI) |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one per stage, and settings per level |
| scripts/ | own checks (floorplan and scan targets, scan shift, flat timing, level figures), hand-off views, ECO touch count, pictures |
| eco/ | the 940 MHz ECO rounds and their make include |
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
| `make signoff` | rebuilds every level of both revisions to GDS, runs the sign-off command and the own checks on each, the ECO's proofs and counts, and the hand-off views (`SIGNOFF_FLAGS=--release` applies the release bars; about 1.5 hours on 15 cores) |
| `make handoff` | the hand-off views of both revisions in build/handoff, each read back, with a manifest (`REVISIONS=base` for one) |
| `make trial` | the cell-count trial at 6, 8 and 10 ways |
| `make scan-shift`, `make xcheck`, `make scan-chains` | own scan, unknown-value and chain-walk checks |
| `make script-tests`, `make drc-windows-test` | the project's scripts on good and bad inputs (hand-off, ECO touch count, chain walk, floorplan check; the DRC window count) |
| `make plru-proof` | the proof that the surviving slice mutant equals the slice at its ports (about 30 minutes, needs Yosys and SymbiYosys) |
| `make model` | the Murphi models (needs the rumur package) |

A build folder `build/` holds every result; make it a link to a folder
outside the checkout if you like.
