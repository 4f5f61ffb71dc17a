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
the 940 MHz layouts.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 481.68 x 234.09 um.

## Status

Release 1.3 is commit `afaef2b`. It adds a third speed bin, `bin1000`,
with `core_clk` at 1.0 GHz on the same die, pins and package footprint as
the other two. `bin1000` is a second round of Vt swaps on the 940 MHz
layouts: a read of release 1.2's layouts at 1.000 ns found 33 endpoints
missing in the 940 MHz slice with 423 cells on their paths and 4 at the
top, which fits the late-change budget of 3% of each level's instances
(the specification, section 1.0 GHz revision; run record *1.0 GHz revision,
ECO round 2*). The round swapped 478 cells in the slice and 13 at the top,
618 (2.17%) and 14 (0.03%) touched against the base together with the
940 MHz round, and both final netlists are proved equal to the frozen RTL by
the equivalence tool. All three revisions pass sign-off at both levels:
`signoff run --release` gives SIGNOFF PASS on `dir_slice-base`,
`dir_top-base`, `dir_slice-eco940`, `dir_top-eco940`, `dir_slice-bin1000`
and `dir_top-bin1000`, in a `make signoff` run from a clean checkout of that
commit that rebuilt every level of every revision from the committed files
and ended with every step passed (run record *Release 1.3*). `base` and
`eco940` are release 1.2's, their final DEFs and netlists byte for byte and
their sign-off figures those of runs/signoff.csv. The RTL is frozen at
commit `27dd7ff` (the specification, section RTL freeze), and the testbench
is release 1.1's, unchanged.

Release 1.2 stays buildable: `git checkout 947c9de` and `make signoff`, or
`make BIN1000=0 signoff` on this commit for its two revisions. Release 1.1
is `git checkout dd32e8f`, or `make RECOVERY=0 BIN1000=0` for its layouts.

Release 1.2's one missed target stays: the slice draws 0.011 mW more than
in release 1.1 in the base (35.093 against 35.082 mW, 0.03%) and 0.007 mW
more in the 940 MHz revision (35.923 against 35.916 mW). Its hold buffers
drew only 0.024 mW, and the logic around the reordered chains draws
0.024 mW more after setup repair (run record *Hold recovery*, section
Power). The top, slices included, draws less than in release 1.1.

Figures come from the release run of commit `afaef2b` unless the last
column names another run, and they equal those recorded in
runs/signoff.csv. Release 1.1's figure follows a figure of the first two
revisions that moved in release 1.2.

| target | specification | 900 MHz base | 940 MHz ECO | 1.0 GHz ECO | run |
|---|---|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +48.4 ps (1.1: +57.5), hold +9.1 ps (+8.6) | setup +50.3 ps (+51.4), hold +9.1 ps (+8.6) | setup +21.5 ps, hold +9.1 ps | `dir_slice-base`, `dir_slice-eco940`, `dir_slice-bin1000` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +104.4 ps (+90.1), hold +7.8 ps (+8.5) | setup +67.5 ps (+62.1), hold +7.8 ps (+8.5) | setup +30.7 ps, hold +7.8 ps | `dir_top-base`, `dir_top-eco940`, `dir_top-bin1000` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +47.3 ps at SS (+53.0), hold +7.0 ps at FF (+8.5) | setup +47.3 ps at SS (+49.1), hold +7.0 ps at FF (+8.5) | setup +20.4 ps at SS, hold +7.0 ps at FF | own check `flat-timing` |
| `scan_en` in the top's shift mode | slack >= 0 | core-clock enables +4,053 ps setup (+4,008; flat: +157 ps hold at FF); link chain +4,590 ps flat against the 10 ns shift bound | the same | the same | `dir_top-base`, `dir_top-eco940`, own check `flat-timing` |
| hold buffers | at most half of release 1.1's | slice 375 (1,695), top 1,294 (2,931) | the same | the same | `make hold-buffers` |
| home-agent ports outside the block | 40% of the period | 444 ps | 426 ps | 400 ps | constraints |
| link ports outside the block | 450 ps | 450 ps | 450 ps | 450 ps | constraints |
| ECO instances touched | at most 3% per level | | slice 140 (0.49%; 1.1: 296), top 1 (0.002%; 5) | slice 618 (2.17%), top 14 (0.03%), both rounds | `make touched-eco940`, `make touched-bin1000` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | 1,997 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | 128 | 128 | bench `test=workload` |
| idle latency | <= 10 cycles | 10 | 10 | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | derived about 1,320 | 1,316 and 1,296 | the same RTL | the same RTL | run record *Random-address throughput* |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 482.6 ps (431), 67.3 ps (34) | the same | the same | own check `clock-insertion` |
| link insertion | <= 350 ps, skew <= 80 ps | 163.1 ps (157), 7.3 ps (10) | the same | the same | own check `clock-insertion` |
| slice cells (estimate 26,000) | limit 52,000; below release 1.1's | 25,562 synthesized, 28,441 routed (29,779) | 28,441 routed | 28,441 routed | `dir_slice-base` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized; below release 1.1's | 29,892 synthesized, 43,648 routed (45,099) | 43,648 routed | 43,648 routed | `dir_top-base` |
| cell area | below release 1.1's | slice 4,485.7 um2 (4,585.6), top 6,430.9 um2 (6,552.6) | the same | the same | `dir_slice-base`, `dir_top-base` |
| wire length | reported | slice 342,930 um (339,688), top 425,119 um (423,882) | the same | the same | sign-off `routing` |
| outline | slice <= 22,000 um2, top <= 113,000 um2 | 21,960 and 112,756 um2 (481.68 x 234.09 um, 2.06:1) | the same | the same | sign-off goals |
| slice utilization | 54% | 54.49% (54.96%) | 54.49% | 54.49% | own check `level-figures` |
| SLVT share | cap 28% | slice 1.2% (0.7%), top 5.4% (4.6%) | slice 1.7% (1.6%), top 5.4% (4.6%) | slice 3.4%, top 5.5% | own check `level-figures` |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.47% (0.39%), top 1.56%, sum 2.03% (1.94%) | slice 0.50% (0.41%), top 1.59%, sum 2.09% (2.00%) | slice 0.53%, top 1.65%, sum 2.18% | sign-off `ir` |
| power at TT, workload run | below release 1.1's | slice 35.093 mW (35.082, missed), top with slices 170.175 mW (170.258) | slice 35.923 mW (35.916, missed), top 174.459 mW (174.566) | slice 37.262 mW, top with slices 181.243 mW (reported) | sign-off `power`, `make power-split` |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | sign-off |
| gate-level simulation | every run from random starts | 22 of 22 items at each level | 22 of 22 | 22 of 22 | sign-off `gatesim` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | the same | the same | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | slice 97% and 100% (29 of 30, 20 of 20; the survivor proved equal at the ports), top 100% and 95% (30 of 30, 19 of 20) | the same | the same | sign-off `mutants`, `make plru-proof` |
| hand-off views, each read back | every view | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | 68 files, 19 read-back checks pass | `make handoff` |

## What is closed and what is open

Closed: the specification, interface, review tables and integration notes
(doc/), the two protocol models (model/), the RTL of both levels at full
size, frozen, the self-checking testbench with its reference model (tb/,
eleven runs, locked at release 1.1's), constraints by mode and revision,
the flow from synthesis to GDS of both levels with the hold recovery, the
940 MHz ECO round and the 1.0 GHz round with their proofs and touch counts
(eco/), the whole sign-off of both levels of all three revisions under the
release bars, the
project's own checks (flat timing, clock insertion and skew, scan shift
through every chain, the unknown-value check after reset, the level
figures, the chain walk on the routed DEFs, the hold-buffer classes, the
power split, the hold agreement of the flow with sign-off), and the
hand-off views of all three revisions (`make handoff`), each read back by a
tool that would consume it.

Open: nothing in signoff/pending. The slice's power target of the hold
recovery is missed by 0.03% (section Status).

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
  PLRU set on the inverted clock. It can't be seen at the ports, and
  `make plru-proof` proves it equal from reset (PDR for the set, k-induction
  for the slice), with `scan_en` held low and the memories replaced by one
  free read word that both copies share (tests/plru/README.rst).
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
