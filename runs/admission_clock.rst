Slice admission, clock gates and read paths
===========================================

After the recall mends two things were still wrong. The recall rate could
fall under the specification's 990 per 1,000 cycles when the delays of the
``rate`` workload were drawn at random within their 3 ns, and the rebuilt
slice missed its utilization of 54% by a third of a point, which release 1.5
had met. The first is a change of the slice's RTL, the second of the slice's
flow, so both levels of all three revisions went through the whole flow
again from synthesis.

Admission
---------

The slice starts a lookup only when each queue that the lookup may push
into has a place beyond the one that the lookup in its decision cycle
holds. The RTL applied all three terms to every candidate, so a completion,
which never sends a descriptor, waited whenever the descriptor queue held
two descriptors and the lookup in its decision cycle was a read, or held
three. The engine's descriptor lane serves a slice at most every other
cycle, so at one recall a cycle that state is common, and each time the read
slot was lost. Each term now applies only to a candidate that can push into
its queue: every lookup but the completion of an eviction's recall may
answer, only a read that reads a set may send a descriptor, and only a
shared read or a completion may defer a read.

The bench's ``rate`` test drew each message's delivery and acknowledgment
delay in whole link cycles from 1 to 3 and measured one window, and gave 994
to 999 on the RTL as it stood. It now draws both delays uniformly from 0 to
3 ns, as the specification states, and measures four windows of 600 cycles
of warm-up and 3,000 counted, each from a quiet directory with a read
waiting on every line. It fails if any window gives under 990. The agents act on link-clock
edges, so the two delays of a message are added and rounded up once to the
next edge, and in this test every message whose time has come is delivered
at that edge, with one acknowledgment slot in each flit as the
specification's workload states (the other tests keep two slots and one
delivery a link cycle, and draw the same random numbers as before). Without
the fresh start, the windows on the old RTL settled into one schedule after
a few windows and were not independent. Run in the simulator with seeds 1
to 3:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rate`` test
   * - before the change
     - fails in every run: 982 to 990 recall messages per 1,000 cycles, 11
       of the 12 windows under 990
   * - after
     - passes: 997 to 999 in every window

Built with Verilator, seeds 1 to 5 gave 982 to 990 before the change, 29 of
the 30 windows (counting the ``latency,rate`` run) under 990, and 997 to
999 after. Over 69 windows on the old RTL, 56 were under 990, so four
windows miss the defect about once in a thousand runs. The ``latency,rate``
run grew from about 3 to 10 s of CPU time in that build; in sign-off's
build the twelve runs took 27 s together.

Noticed and left in the bench: the agent model takes the first ready
acknowledgment whatever its agent, so with random delays an agent can
acknowledge a later message before an earlier one, which the ``rate`` test,
having no link reset, does not mind; and outside ``rate`` the link layer
delivers at most one message a link cycle, so the delays of bunched
messages add up.

Utilization and the clock gates
-------------------------------

The layouts of the recall mends carried 566 more cells than release 1.5's,
with 457 clock buffers against 354. The cause is in the clock tree stage. On
release 1.5's placement and on the new one, the stage's area grew by 89 and
208 um2, and nearly all of the difference sat in the 256 clock gates of the
pseudo-LRU array, each of which drives the nine flops of one set. The tree
builder sized them up from ICGx1 to ICGx4DC through ICGx8DC (172.6 um2 of
gates against 93.3 on release 1.5's placement). Built without timing, both
placements got even larger gates, so the sizes follow the builder's
balancing, not the gates' loads. A gate's clock pin switches in every cycle,
so the larger gates cost clock power as well.

The slice's flow now keeps the clock gates at ICGx3 and below. On the same
placement the stage then added 77 um2 in place of 208, with 323 clock
buffers in place of 457 and the tree's skew at 12.8 ps against 16.2; on
release 1.5's placement it gave 370 buffers. The routed slice's
utilization fell to 54.78% in that build, and is 54.73% in the final
layouts, inside the window of 54% within a point.

Read paths at 1.0 GHz
---------------------

With the smaller gates, the 1.0 GHz round stopped at -14.7 ps of setup in the
flow's extraction, on the SRAM read through SEC-DED and the tag compare into
``s1_hit[6]``. Every cell of that path was SLVT already, so the round had
nothing left to swap. The round swaps thresholds only, and the base's repair
had met those paths at 900 MHz with its own period's slack and no more.

Several changes were tried on that path, each through the slice's whole
flow to the end of the 1.0 GHz round, and the last one was kept:

.. list-table::
   :header-rows: 1

   * - change
     - 1.0 GHz round, flow's extraction
     - swaps, both rounds
     - why not kept
   * - none (smaller clock gates only)
     - -14.7 ps, one endpoint with nothing left to swap
     - 867 (3.0%, the whole budget)
     - misses
   * - setup repair with the read cones' cells 12% slower
     - -22.8 ps, two endpoints with nothing left to swap
     - 124
     - the base's repair had swapped those cones to SLVT itself
   * - the ten ``s1_hit`` registers clocked one buffer later
     - +6.0 ps (sign-off +12.7 ps)
     - 583
     - the slice's latest clock path grew by 30 ps, and the top's tree,
       balanced against it, needed 1,922 hold buffers, against 1,281 in a
       build without it (the bound is 1,465)
   * - each SRAM's clock pin moved up past its own clock buffer
     - +1.3 ps, after -27.1 ps at 940 MHz
     - 883 (3.0%)
     - thin, and the whole budget
   * - setup repair with the read cones' cells 12% slower, by sizes and
       buffers alone, then a normal repair
     - -6.9 ps, one endpoint with nothing left to swap
     - 768
     - misses
   * - the same, 18% slower
     - +2.9 ps
     - 830
     - thin
   * - the same, 25% slower
     - +6.2 ps
     - 679 (2.34%)
     - kept

Each line is a different layout, since any change of the tree or the repair
moves the whole placement, and ``s1_hit[6]`` (way 6, in S3) stayed the worst
endpoint in all of them.

The read cones are the 5,700 or so cells from the SRAM outputs to the ten
``s1_hit`` and ten ``s1_sharer_match`` registers. During the setup repairs
of placement, the clock tree and global routing, the flow takes their cells
as 25% slower and repairs without threshold swaps, then restores the
derate and repairs as before. The base keeps LVT cells on those paths for
the rounds to swap, and its own setup slack on them rises. Sign-off's
constraints are unchanged.

Power
-----

Sign-off's power of the 900 MHz slice, by its groups (mW at TT, the workload
run):

.. list-table::
   :header-rows: 1

   * - layout
     - total
     - clock network
     - sequential
     - combinational
   * - release 1.5, rebuilt at ``ebb2158``
     - 35.113
     - 2.398
     - 3.597
     - 1.292
   * - recall mends (``981308a``)
     - 35.853
     - 3.168
     - 3.594
     - 1.271
   * - clock gates ICGx3 at most
     - 35.392
     - 2.689
     - 3.619
     - 1.265
   * - this commit
     - 35.214
     - 2.520
     - 3.624
     - 1.251

The smaller clock gates took back 0.48 mW of the 0.74 mW that the mends had
added, and the final layout, whose tree has 229 clock buffers, 0.16 mW more.
The slice still draws 0.10 mW (0.3%) more than release 1.5's, 0.12 mW of it
in the clock network. Every buffer behind a clock gate draws almost nothing,
since the pseudo-LRU sets are seldom written, so the rest lies in the tree's
ungated part. A slew aim of 45 ps in place of the libraries' 32.6 ps took
the tree from 371 to 223 buffers and its own power down by 12%, but the
flops' internal power rose by more at FF, so it was not kept. The power miss
stands (README).

Top hold buffers
----------------

The top's RTL did not change, but its placement and tree follow the slice's
views, and its hold buffers moved with every slice build of this round:

.. list-table::
   :header-rows: 1

   * - slice build
     - top hold buffers
     - inserted at global routing
   * - recall mends
     - 1,459
     - 96
   * - clock gates ICGx3 at most, no other change
     - 1,281
     - 133
   * - ``s1_hit`` registers clocked one buffer later
     - 1,922
     - 535
   * - this commit
     - 1,666
     - 359

In this commit's top, global routing found 188 hold misses, the worst
-28.4 ps at the write data of the engine's context memory, where the tree
stage's estimate had met them, and its repair added 342 buffers. The
hold recovery's target of at most 1,465 (half of release 1.1's) is missed by
201 buffers. The top's tree and its memory clocks were not tuned in this
round.

Bench runs of the slice's sign-off
----------------------------------

The slice's sign-off reads its bench from its own design file, which still
named the runs ``latency``, ``recall``, ``link`` and ``order`` alone, so the
tests ``rate``, ``queue``, ``stale`` and ``replay`` ran in the top's bench,
gate-level and mutant checks but not in the slice's. The slice's file now
lists the same twelve runs as the top's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``5db865c`` (recorded in
runs/signoff.csv) gave:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - setup, hold (ps)
     - power (mW)
     - recall mends
   * - ``dir_slice-base``
     - SIGNOFF PASS, 29 passed
     - +61.2, +9.6
     - 35.214
     - +34.6, +8.9; 35.853
   * - ``dir_top-base``
     - SIGNOFF PASS, 29 passed
     - +78.9, +2.9
     - 170.429
     - +88.4, +5.7; 173.719
   * - ``dir_slice-eco940``
     - SIGNOFF PASS, 29 passed
     - +54.4, +9.6
     - 36.050
     - +48.6, +8.9; 36.720
   * - ``dir_top-eco940``
     - SIGNOFF PASS, 30 passed
     - +59.6, +3.3
     - 174.728
     - +61.9, +5.7; 178.172
   * - ``dir_slice-bin1000``
     - SIGNOFF PASS, 29 passed
     - +12.5, +9.6
     - 37.403
     - +16.0, +8.9; 38.115
   * - ``dir_top-bin1000``
     - SIGNOFF PASS, 30 passed
     - +28.3, +2.9
     - 181.556
     - +28.8, +5.7; 185.212

The own checks passed in all three revisions: flat timing (setup +54.5,
+53.7 and +6.4 ps at SS, hold +2.9, +3.4 and +2.9 ps at FF), clock insertion
(core 486.6 ps with 49.4 ps of skew, link 190.7 ps with 13.4 ps), scan shift
(26 of 26), the unknown-value check, the level figures (utilization 54.73%)
and the hold-buffer classes (slice 295, top 1,666). The timing rounds touched
250 and 679 slice instances (0.86% and 2.34% of 28,981) and 5 and 51 at the
top. The spare islands changed no functional instance, and every register
lies within 16.5 um (slice) and 17.3 um (top) of an island.

The metal-only trial on the 1.0 GHz slice wired a spare BUFx4 to take 35 of
the 70 loads of ``net7914`` and two spare buffers into the hold path of
``u_def_queue.entry_valid[0]`` (14.3 to 36.1 ps at FF). The metal-only check
passed (V1 to M6 changed, no base layer), and so did sign-off's ``frozen``
check, 7 of 7, and its timing, 36 of 36 (setup +12.5, hold +8.6 ps).
``make signoff`` ended with ``make signoff: every step passed`` after 3 h 2
min, the hand-off views with 68 files and 19 read-back checks per revision.

``make plru-proof`` on this RTL passed the proof that the surviving slice
mutant (the clock gate of tree-bit set 59 on the inverted clock) equals the
slice, the set lemma and both controls, but its short search on the copies
without the initialization sweep, 12 steps of bounded model checking, found
no verdict within its 30 minutes while sign-off ran beside it, so the target
fails. A rerun of that step alone, outside the target with a limit of 90
minutes, gave PASS after 64 minutes.
