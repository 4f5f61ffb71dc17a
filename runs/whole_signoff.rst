Whole sign-off of both levels
=============================

Both levels pass the whole sign-off run in every mode (``func`` and
``shift``) at SS and FF, the slice first and then the top, which finds the
slice's passing run for its ``levels`` check. Both ran with ``--record``
and wrote runs/signoff.csv. The layouts are those of commit ``b0821c8`` (the
denser M8 and M9 of the top), with the RTL frozen at ``27dd7ff`` and the
testbench of ``afa92e0``. The runs were made on the tree of ``1ef6182``
with the pending list that the next commit empties, by ``signoff run
signoff/NAME.toml -j 10 --record`` (slice) and ``-j 14`` (top).

Excerpts::

    SIGNOFF PASS dir_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dir_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    dir_slice  mutants  all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
    dir_top    mutants  all 100 % (at least 85), 30 of 30 caught; control 85 % (at least 70), 17 of 20 caught
    dir_slice  ir       drop/VDD 0.38757 % (at most 1), 2.71 mV at clkbuf_leaf_0_core_clk (186.84, 81.27)
    dir_top    ir       drop/VDD 1.5567 % (at most 2), 10.9 mV at u_slice3 (361.776, 51.863)
    dir_top    power    each dir_slice counts with the 35.08 mW of its own run
    dir_top    drc      the deck ran on 236 of the die's 1176 windows; --seed draws others

========================  ===================  ===================
figure                    ``dir_slice``        ``dir_top``
========================  ===================  ===================
setup slack, extracted    +57.5 ps             +90.1 ps
hold slack, extracted     +8.6 ps              +8.5 ps
power at TT, workload     35.08 mW             170.26 mW (slices in)
static IR drop, VDD       0.39%                1.56%
synthesized cells         25,562               29,892
cell area                 4,585.6 um2          6,552.6 um2
wire length               339,688 um           423,882 um
gate-level simulation     22 of 22 items       22 of 22 items
========================  ===================  ===================

The project's own checks ran on these layouts through their make targets:
flat timing 16 of 16 items (setup +53.0 ps at SS, hold +8.5 ps at FF, both
modes), clock insertion 11 of 11 (``core_clk`` 431.4 ps and skew 33.6 ps,
``link_clk`` 156.9 ps and 10.2 ps), scan shift 26 of 26 chains and checks,
the unknown-value check, and the level figures 8 of 8 (slice utilization
54.96%, SLVT 0.7% slice and 4.6% top, IR 0.39% + 1.56% = 1.94% of the 3%).

A second whole run of both levels, on the same source files as commit
``fd4b70d`` (the testbench with its last directed cases), gave SIGNOFF PASS
again, with 28 checks passed in the slice, where the die-area goal locked
after the first run now applies, and 29 in the top. Mutants reached 29 of 30
and 19 of 20 in the slice and 30 of 30 and 19 of 20 in the top (see
`Mutants that survive`_), and every figure of the table above is unchanged.
These two runs are the ones recorded in runs/signoff.csv.

``make signoff`` on a fresh checkout of commit ``a5fa3f5``, after its CI
run, rebuilt both levels to GDS, ran the sign-off command on both (SIGNOFF
PASS, the record check comparing every figure with runs/signoff.csv) and
the own checks, and ended with "make signoff: every step passed".

What these runs leave unchecked: the DRC deck ran on a sample of windows
(48 of 240 in the slice, 236 of 1,176 in the top), the regfiles' and SRAMs'
timing views are typical only, ASAP7 has no antenna rules and no LVS deck
(sign-off traces metal and vias to the cells' pins), and glitch power is not
counted.

The top's grid
--------------

The first run of the top with the slice's own power (35.08 mW each, now that
the slice's power check had run) read 2.29% on VDD at the slices' pins,
against the top's 2.0% share. Halving each layer's sheet resistance in turn,
in the same analysis on the routed top, gave:

===============  ==============
layer halved     drop on VDD
===============  ==============
none             2.294%
M6 (slice pins)  1.689%
M8               1.948%
M9               2.126%
M7               2.164%
V6               2.221%
M8 and M9        1.831%
===============  ==============

M8 and M9 carry no signals, so their straps now run at M7's pitch of 5.4 um
(1.6 um wide, 1.1 um apart, which the LEF's 1.0 um wide-metal spacing
allows). The bump feed points were regenerated from the new DEF. Placement,
clock tree and routing were rebuilt from the grid stage and came out with
the same slack, and the top's drop is now 1.56% on VDD and 1.36% on VSS.

Mutants that survive
--------------------

With the new directed cases of the bench and the proof in tests/proof, four
of the seven survivors are caught and one is proved equivalent. The draw is
unchanged (``--only lock,design,bench,coverage,mutants``, ``-j 4``).

=========  ===================  ===================
level      all, before / now    control, before / now
=========  ===================  ===================
slice      27/30 / 29/30        19/20 / 19/20
top        30/30 / 30/30        17/20 / 19/20
=========  ===================  ===================

=====================================================  ==========================================================
mutant                                                 outcome
=====================================================  ==========================================================
slice: reset of set 123's PLRU bit ``p[6]`` inverted   caught by ``plru``: ten evictions in every set read each
slice: set 99's ``p[5]`` written inverted              tree bit at 0 and at 1 after a grant wrote it
top: clock-gate enable of context index 102            caught by ``link``: every index is acknowledged in slot 0
                                                       beside a zero count for a held eviction in slot 1
top: age update of slice 2's deferred places stuck     caught by ``recall``: a sharer and a new agent deferred in
                                                       each slice, while another slice's lowest free place
                                                       equals the older one
top: ``first`` stuck in ``last`` of recall_issue       proved equivalent by tests/proof/run.sh (PDR, 5 s); the
                                                       control mutation is found to differ
slice: clock of set 59's PLRU clock gate inverted      survives: the write lands half a cycle early, and the only
                                                       read in that half cycle is the next lookup of the same
                                                       set, which takes the bits from the forward register
slice: set 20's PLRU enable without reset              survives: a miss in a set with an uncorrectable way is
                                                       answered with ERROR, so an eviction needs ten valid
                                                       healthy ways, each granted since the reset, and their
                                                       grants write every tree bit before the first victim
                                                       choice reads one
=====================================================  ==========================================================
