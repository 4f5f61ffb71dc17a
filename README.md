# Sparse coherence directory

The directory of a node controller that joins four-socket boards into one
coherent system of 64 agents. Four 64-bit request ports from the home agent
feed four identical directory slices through a crossbar; each slice holds
256 sets of 10 ways in five 256x128 SRAMs, with SEC-DED on every entry, and
answers on the port that the request came in on. When a line has four
sharers, the slice either converts the entry to a coarse vector or, in a
recall region, asks one sharer to drop its copy through a shared recall
engine that talks to the link layer on its own clock. The design is
implemented in ASAP7 at 900 MHz, with a 940 MHz timing ECO planned.

![Top level, routed](runs/dir_top_routed.png)

The top level, routed: four mirrored slices (ten ways in five SRAMs each)
around the spine that holds the ingress (west), the crossbars (centre), the
recall engine with its two regfiles and the recall queue and link logic
(east). Die 479.95 x 234.09 um.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
on their floorplans at 900 MHz and meet setup and hold at SS and FF after
extraction; the whole sign-off run still fails at both levels on the items
in signoff/pending. The 940 MHz ECO has not started. Figures come from the
runs named in the last column (runs/runs.csv and the records beside it) and
the bench and CI at the commit that adds this line. A clean checkout's CI
(`make -k ci`) took 16 minutes on this machine.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +57.5 ps, hold +8.6 ps | `slice_signoff` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +55.3 ps, hold +8.9 ps | `top_signoff` |
| link clock, top, extracted | slack >= 0 | setup +241 ps | `top_final` |
| placed slack at SS (OCV, uncertainty, scan) | within 5% of 1.111 ns (>= -56 ps) | slice +43 ps, top +59 ps | `slice_ten_way`, `top_ten_way` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | bench `test=workload` |
| idle latency | <= 10 cycles | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | about 1,600 (specification's estimate) | 1,316 and 1,296 | bench `test=random` |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 439 ps, 45 ps | own check, runs/top_routed.rst |
| link insertion | <= 350 ps, skew <= 80 ps | 159 ps, 8 ps | own check, runs/top_routed.rst |
| slice cells (estimate 26,000) | limit 52,000 | 25,131 synthesized, 29,779 routed | runs/way_trial.rst, `slice_final` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 29,899 synthesized, 44,849 routed | `top_final` |
| slice utilization | 54% | 54.96% | `slice_final` |
| outline | about 2:1 | 2.05:1 | `top_ten_way` |
| SLVT share | base under 15%, cap 28% | slice 0.7%, top 4.0% | `slice_final`, `top_final` |
| static IR drop | slice 1.0%, top 2.0% | top 1.38% (VDD), from 48 bump sites; slice not yet run | runs/top_ir_crossings.rst |
| DRC, LVS | clean | clean at both levels | `slice_signoff`, `top_signoff` |
| coverage of lines and branches | 90% | passes at both levels | CI |
| mutants caught | 85% of all, 70% of control | top 85%+ and 60%; slice 63% and 65%: open | CI |

## What is closed and what is open

Closed: the specification (doc/), the two protocol models (model/), the
RTL of both levels at full size, the self-checking testbench with its
reference model (tb/, all ten runs pass), constraints by mode, the flow from
synthesis to GDS of both levels with no router violation, the equivalence
of the placed slice with its RTL, the floorplan and scan check, the scan
shift check through every chain, and the unknown-value check after reset.

Open, each with its figure in signoff/pending: mutants, gate-level
simulation, the power and IR runs of the slice, and the run record of
sign-off's figures. RTL freeze has not been declared.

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
| scripts/ | own checks: floorplan and scan targets, scan shift, pictures, flat timing |
| signoff/ | sign-off configurations, locked limits and pending items |
| runs/ | run table, run records and layout pictures |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |

## Running

The tools needed are the team's synthesis, layout, simulation and
equivalence tools (tools/README.rst gives their versions), OpenROAD,
Verilator, Python 3, make, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, slice synthesis and placement, equivalence, floorplan and unknown-value checks, top synthesis, and sign-off's source and early checks on both levels (CI runs it through .ci/run) |
| `make place-slice`, `make detail-slice`, `make place-top`, `make gds` | the flow of each level |
| `make signoff` | rebuilds every level to GDS and runs the sign-off command and the own checks |
| `make trial` | the cell-count trial at 6, 8 and 10 ways |
| `make scan-shift`, `make xcheck` | own scan and unknown-value checks |
| `make model` | the Murphi models (needs the rumur package) |

A build folder `build/` holds every result; make it a link to a folder
outside the checkout if you like.
