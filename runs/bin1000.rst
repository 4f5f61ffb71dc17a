1.0 GHz revision, ECO round 2
=============================

The 1.0 GHz revision (``bin1000``) is a second round of Vt swaps on the
routed layouts of the 940 MHz revision of release 1.2 (commit ``947c9de``),
which make rebuilds byte for byte. The plan is in *Specification of the
sparse coherence directory*, section 1.0 GHz revision, and its review in
*Design review of the sparse coherence directory*, section Review of the
1.0 GHz revision.

Read at 1.000 ns
----------------

``make read-bin1000`` times release 1.2's four routed layouts at 1.000 ns
with the revision's SDC, on the flow's extraction at SS and FF
(eco/read.tcl), and lists every endpoint within 20 ps by the two ends of
its path. The 940 MHz slice misses on SRAM reads into stage 1 and on the
stage 0 request into the PLRU victim:

=============================================  =========  =========  =======  =====
class (start, end)                             WNS        TNS        missing  < 20
=============================================  =========  =========  =======  =====
SRAM to ``s1_hit``                             -13.9 ps   -126.8 ps  10       10
SRAM to ``s1_sharer_match``                    -13.9 ps   -88.6 ps   9        10
SRAM to ``s1_sharer_slot``                     -12.6 ps   -40.5 ps   8        17
SRAM to ``s1_uncorrectable_errors``            -12.4 ps   -12.4 ps   1        1
``s0_request`` to ``s1_plru_victim``           -12.2 ps   -41.5 ps   5        7
SRAM to ``s1_corrected_errors``                +6.6 ps    0          0        2
``s1_hit`` to ``s2_plru``                      +7.6 ps    0          0        1
=============================================  =========  =========  =======  =====

No port path of the slice comes within 25 ps, and at the top only the
recall engine's completion does (-5.1 ps, from ``start_mask`` to
``candidate_index``, 4 endpoints missing and 9 within 20 ps). Read again
with a margin of 250 ps (``make read-bin1000 READ_MARGIN_PS=250``), the
top's other classes start at these slacks:

===============================================  =========
class (start, end)                               WNS
===============================================  =========
slice output to the recall engine                +61.4 ps
ingress to a slice input                         +67.5 ps
home-agent input port to the response crossbar   +71.4 ps
slice scan output to ``scan_out``                +72.3 ps
slice output to the response crossbar            +81.6 ps
ingress to a home-agent output port              +136.0 ps
===============================================  =========

The worst slice path, from way group 4::

    Startpoint: g_memory[4].u_sram.u_macro
    Endpoint: s1_hit[9]$_SDFF_PP0_
    239.80  501.62 ^ g_memory[4].u_sram.u_macro/rd_out[79] (fakeram_256x128)
     46.97  560.63 v _37076_/Y (AO32x1_ASAP7_75t_L)
     38.45  599.08 v _37077_/Y (XOR2x1_ASAP7_75t_L)
     ...
     77.21  954.10 v _37314_/Y (AO332x1_ASAP7_75t_L)
     ...
     24.12 1182.56 ^ _37380_/Y (AO32x1_ASAP7_75t_SL)
                    -12.84   slack (VIOLATED)

The last four gates are SLVT already in the base, from the flow's setup
repair. The decoder's XOR gates and the AO332 gates of the tag compare are
still LVT. Flat across the hierarchy
(own check ``flat-timing`` on the 940 MHz sign-off netlists at 1.000 ns)
the worst path is the same kind, -16.7 ps at
``s1_uncorrectable_errors[2]`` of every slice.

The missing endpoints of the 940 MHz slice have 423 distinct logic cells on
their paths, and those within 20 ps have 519. The round may touch 3% of the
base's 28,441 instances, 853, less round 1's 140, so even the 519 fit.

The round's target
------------------

eco/vt_swap.tcl swaps the slowest LVT cell of the worst path under the
target until no path is under it or none has a cell left to swap. The plan
first set 30 ps. The round was built at three targets on the same slice
layout before the top's round, with these results:

==========  =====  ==============  =======================  ================
target      swaps  WNS after       endpoints with no cell   touched with
                                   left to swap             round 1
==========  =====  ==============  =======================  ================
30 ps       660    +23.3 ps        3                        800 (2.81%)
20 ps       478    +20.0 ps        0                        618 (2.17%)
15 ps       389    +15.1 ps        0                        529 (1.86%)
==========  =====  ==============  =======================  ================

At 30 ps the round ran out of cells on three ``s1_hit`` paths and left 53
instances of the budget. At 20 ps it meets its target with 235 left, which
covers the 2.8 ps that the flat reading loses and sign-off's reading of the
slice, 0.2 ps away from the flow's after round 1. The revision takes 20 ps
at both levels.

What the round changed
----------------------

The slice took 478 swaps: 125 AO332, 115 XOR2, 108 AO32, 29 XNOR2, 15
OA332, 13 AO221 and smaller groups. The top took 13, on the completion's
priority search (OR4, OA332, AO21, AO221 and AND3 gates). No cell moved and
no wire was routed again. Both final netlists are proved equal to the
frozen RTL (``make equiv-bin1000``, EQUIVALENT at both levels), and the
touch count against release 1.2's base is 618 in the slice (2.17%) and 14
at the top (0.03%, ``make touched-bin1000``), all of them Vt swaps.

Before and after
----------------

The "before" column is the 940 MHz layout timed at 1.000 ns. Flow figures
are the round's own extraction. Sign-off figures are those of the runs
``dir_slice-bin1000`` and ``dir_top-bin1000`` (both SIGNOFF PASS, recorded
with ``--record`` in runs/signoff.csv), and the flat ones those of the own
check ``flat-timing`` on the sign-off netlists and parasitics.

========================================  ============  ============  ==========  ==========
figure                                    slice before  slice after   top before  top after
========================================  ============  ============  ==========  ==========
setup WNS at SS, flow extraction          -13.9 ps      +20.0 ps      -5.1 ps     +20.1 ps
setup TNS, flow extraction                -309.6 ps     0             -16.4 ps    0
hold WNS at FF, flow extraction           +10.1 ps      +10.1 ps      +7.3 ps     +7.3 ps
setup WNS at SS, sign-off                               +21.5 ps                  +30.7 ps
hold WNS at FF, sign-off                                +9.1 ps                   +7.8 ps
setup WNS flat, ``func`` at SS            -16.7 ps      +20.4 ps
hold WNS flat, FF, both modes             +7.0 ps       +7.0 ps
instances touched, both rounds            140 (0.49%)   618 (2.17%)   1           14 (0.03%)
SLVT share of cells                       1.7%          3.4%          5.4%        5.5%
========================================  ============  ============  ==========  ==========

The flat rows cover both levels at once. In shift mode the flat check gives
+4,062.3 ps of setup at SS and +7.0 ps of hold at FF, as in the other
revisions, and ``scan_en`` reaches the core-clock enables with +4,062.3 ps.
The clock tree is the 940 MHz revision's: flat core insertion 482.6 ps and
skew 67.3 ps, link 163.1 ps and 7.3 ps (own check ``clock-insertion``, 11
of 11).

Sign-off and own checks
-----------------------

``dir_slice-bin1000`` passed 29 checks and ``dir_top-bin1000`` 30, the
``frozen`` check finding ports, pins, pin order, outline and clock tree as
in the base, and the top's ``levels`` check the slice's passing run. The
own checks of the revision, run by hand on these layouts before ``make
signoff`` took them in, all passed, and the release run (run record *Release
1.3*) repeated every one of them with the same figures:

==========================  ==================================================
check (make target)         result
==========================  ==================================================
``flat-timing``             22 of 22
``clock-insertion``         11 of 11
``scan-shift``              26 of 26, every one of 7,623 top and 5,159 slice
                            flops on exactly one chain
``xcheck``                  pass
``scan-chains``             chains of ``bin1000`` equal to the base's, pass
``level-figures``           6 of 6: utilization 54.49%, SLVT 3.4% and 5.5%,
                            IR 0.53% + 1.65% = 2.18%
``hold-buffers``            375 in the slice and 1,294 at the top, classified
``power-split``             split sums to sign-off's power at both levels
``equiv-bin1000``           EQUIVALENT at both levels
``touched-bin1000``         618 (2.17%) and 14 (0.03%), at most 3%
``handoff-bin1000``         every view read back
==========================  ==================================================

Power
-----

Power at TT on the workload run at 1.000 ns, from the sign-off runs and
``make power-split``:

==================  =============  ==============  ============  ==============
group               slice 940 MHz  slice 1.0 GHz   top 940 MHz   top 1.0 GHz
==================  =============  ==============  ============  ==============
total               35.923 mW      37.262 mW       174.459 mW    181.243 mW
memories            28.37 mW       29.19 mW        163.92 mW     170.08 mW
clock network       2.50 mW        2.66 mW         3.84 mW       4.06 mW
leakage, included   0.694 mW       0.701 mW        0.483 mW      0.483 mW
==================  =============  ==============  ============  ==============

The top's figures include its four slices at the power of the slice's run.
The 1.0 GHz revision draws 3.7% more in the slice and 3.9% more at the top
for a clock 6.4% faster. The 478 swaps add 0.007 mW of leakage.

Not run and weaknesses
----------------------

- The round was tried at 30, 20 and 15 ps on the slice only, and the top's
  round only at 20 ps.
- The bench's workload runs both clocks at 1.0 ns with one fixed phase
  between them, so at this period it sees the crossings at that phase only
  (review finding 7).
- The SRAM and regfile timing views are typical only, so every SRAM path,
  the slice's worst among them, is an estimate.
