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

Both levels are **signed off at 900 MHz**: `signoff run` gives SIGNOFF PASS
on `dir_slice` and then on `dir_top` (which checks the slice's passing run),
in both modes at SS and FF, and the project's own checks pass on the same
layouts. The RTL is frozen at commit `27dd7ff` (see the specification,
section RTL freeze). The 940 MHz timing ECO has not started. Figures come
from the runs named in the last column (runs/runs.csv, runs/signoff.csv and
the records beside them), made on the tree of commit `1ef6182` with the
layouts of `b0821c8`; runs/whole_signoff.rst gives the report lines. A clean
checkout's CI (`make -k ci`) took 15 minutes on this machine, and `make
signoff` on that checkout of commit `a5fa3f5` rebuilt both levels and passed
every step (SIGNOFF PASS on both, record compared, own checks) in 34 minutes.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice, extracted | slack >= 0 at SS and FF | setup +57.5 ps, hold +8.6 ps | `slice_whole_pass` |
| core clock, top, extracted | slack >= 0 at SS and FF | setup +90.1 ps, hold +8.5 ps | `top_whole_pass` |
| flat timing across the hierarchy, both modes | slack >= 0 | setup +53.0 ps at SS, hold +8.5 ps at FF | own check, runs/whole_signoff.rst |
| placed slack at SS (OCV, uncertainty, scan) | within 5% of 1.111 ns (>= -56 ps) | slice +43 ps, top +59 ps | `slice_ten_way`, `top_ten_way` |
| responses per 1,000 cycles, balanced traffic | >= 1,990 | 1,997 | bench `test=workload` |
| recalls per 1,000 cycles | >= 990 | 1,000 | bench `test=workload` |
| recalls in flight | 128 | 128 | bench `test=workload` |
| idle latency | <= 10 cycles | 10 | bench `test=latency` |
| random-address responses per 1,000 cycles | about 1,600 (specification's estimate) | 1,316 and 1,296 | bench `test=random` |
| core insertion, flat, SS with derates | <= 595 ps, skew <= 100 ps | 431 ps, 34 ps | own check, runs/whole_signoff.rst |
| link insertion | <= 350 ps, skew <= 80 ps | 157 ps, 10 ps | own check, runs/whole_signoff.rst |
| slice cells (estimate 26,000) | limit 52,000 | 25,562 synthesized, 29,779 routed | `slice_whole_pass` |
| top cells (estimate 16,000) | limit 32,000 planned, 48,000 synthesized | 29,892 synthesized, 45,099 routed | `top_whole_pass` |
| slice utilization | 54% | 54.96% | own check, runs/whole_signoff.rst |
| outline | about 2:1 | 2.05:1 | `top_ten_way` |
| SLVT share | base under 15%, cap 28% | slice 0.7%, top 4.6% | own check, runs/whole_signoff.rst |
| static IR drop | slice 1.0%, top 2.0%, sum 3% | slice 0.39%, top 1.56% (bump array, slices at their own 35.08 mW), sum 1.94% | `slice_whole_pass`, `top_whole_pass` |
| power at TT, workload run | | slice 35.08 mW, top with slices 170.26 mW | `slice_whole_pass`, `top_whole_pass` |
| DRC, LVS | clean | clean at both levels | `slice_whole_pass`, `top_whole_pass` |
| gate-level simulation, synthesized and final netlists | every run from random starts | 22 of 22 items at each level | `slice_whole_pass`, `top_whole_pass` |
| coverage of lines and branches | 90% | slice 100% and 98%, top 100% and 99% | `slice_whole_pass`, `top_whole_pass` |
| mutants caught | 85% of all, 70% of control | slice 90% and 95%, top 100% and 85% | `slice_whole_pass`, `top_whole_pass` |

## What is closed and what is open

Closed: the specification (doc/), the two protocol models (model/), the
RTL of both levels at full size, frozen, the self-checking testbench with
its reference model (tb/, eleven runs), constraints by mode, the flow from
synthesis to GDS of both levels, the whole sign-off of both levels with its
figures recorded in runs/signoff.csv, and the project's own checks: flat
timing, clock insertion and skew, scan shift through every chain, the
unknown-value check after reset, and the level figures (utilization, SLVT
share, IR split). signoff/pending is empty.

Open: the 940 MHz timing ECO. Weaknesses that stay: the idle latency sits
exactly at its 10-cycle budget, random-address throughput is below the
specification's estimate, the DRC deck samples windows, the SRAM and regfile
timing views are typical only, and survivors of the mutants check remain
(per-set PLRU bits that no short run reaches in every set, one context
clock-gate enable, an age update of the deferred places; listed with their
reasons in runs/whole_signoff.rst).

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
