Spare cells
===========

The spare islands (*Specification of the sparse coherence directory*,
section Spare cells) go into release 1.4's routed layouts of both levels of
all three revisions (``make spares``, eco/spares.mk). The site picker
chooses the islands once per level, from the free sites that all three
revisions share, and the insertion stage then places the same cells at the
same sites in each revision, ties them, routes the tie nets incrementally
and fills the rows again. Figures are those of the sign-off runs unless a
line names the flow's extraction.

.. image:: dir_slice_spares.png

.. image:: dir_top_spares.png

The islands of the 1.0 GHz slice and top (``make spare-pictures``): each
island's cells framed and numbered over the level's GDS. The slice's
islands follow its registers: the pseudo-LRU flops in the SRAM rows, the
lookup and decision logic between and under them, the queues to the east.
The top's stand in the spine, none in the centre channel between the
slices.

Attempt 1: farthest register first
----------------------------------

The first picker seeded one island at the middle register of each unit and
then added islands at the register farthest from any island. In the slice
seven of the 40 islands went next to ``s1_hit[3]``, which stands in the
channel under the middle SRAM pair. No free site there is outside the soft
blockage and the halo, so each new island landed about 18 um away and the
register stayed the farthest. The picker now leaves a register that a new
island would bring less than 1 um closer at its distance and moves on.
With that, the 40 islands reach every slice register within 20.8 um and
every top register within 16.5 um.

Attempt 2: insertion
--------------------

The insertion removes only the fill and decap cells under the islands (650
in the slice, 978 at the top), places the spares FIRM and routes the 40 and
60 tie nets. The router ended with no violation in every layout, in under 2
s of detailed routing, and the flow's timing of the slices and tops equals
release 1.4's within 0.05 ps. Three things then failed and were mended:

- The final stage's constraint check found the spare flops' clock pins
  unclocked. The spares' final stage (eco/spares_final.tcl) accepts exactly
  the spare flops whose clock pin is on their island's tie net, and fails
  on any other.
- Sign-off's ``frozen`` check counted the 40 spare flops as clock-tree
  changes against release 1.3's layout. The slice's and the ECO tops'
  ``[frozen]`` now list ``spare_*`` under ``except``, with the reason.
- The review (*Design review of the sparse coherence directory*, section
  Review of the spare cells) found the clock-insertion check and the power
  split failing on the spare flops, and the spare report passing a
  scattered island. All three were mended, each with a failing case.

The insertion reroutes neighbouring nets where the tie nets need room: 99,
101 and 101 functional nets of the slice and 192, 192 and 186 of the top,
among them the clock nets ``clknet_5_1__f_core_clk`` and
``clknet_leaf_66_core_clk`` of the slice and ``clknet_leaf_252_core_clk``,
``clknet_leaf_294_core_clk`` and ``clknet_leaf_3__08689_`` of the top. No
functional instance is added, removed, moved, flipped, resized or swapped
(``make touched-spares``).

====================================  ============  ============
per level, every revision             slice         top
====================================  ============  ============
islands, cells                        40, 600       60, 900
spare area, share of the cells        61.8 um2,     92.7 um2,
                                      1.37%         1.44%
fill and decap removed, placed again  650, 447      978, 729
decap area removed                    62.8 um2      94.7 um2
                                      (0.76%)       (0.97%)
farthest register, 95th percentile    20.8, 14.4    16.5, 13.8
                                      um            um
functional nets rerouted              99 to 101     186 to 192
====================================  ============  ============

Every register of either level is within the bound of 24 um in every
revision (``make spare-report``), and the islands stand at the same sites
in all three. The slice's utilization goes from 54.59% to 54.88% (54.89%
in ``bin1000``).

Trial of a metal-only change
----------------------------

On a scratch copy of the 1.0 GHz slice with its spares (``make
metal-trial``, eco/metal_trial.tcl) two changes that keep the function
were made in metal alone. The spare ``BUFx4`` of island 26 now drives 48 of
the 96 loads of ``net1615``, the half nearest to it, 10 um from the net's
driver. The two spare ``BUFx2`` of island 14 now stand in series in front of
``req_word[35]``'s data pin, the flop data pin with the least hold slack at
FF that keeps 150 ps of setup slack and has spares within the bound. Seven
nets were routed again, the two tie nets among them. No instance was added,
removed, moved or resized, and no fill step ran. On the flow's extraction:

===============================================  ========  ========
                                                 before    after
===============================================  ========  ========
worst setup slack of ``net1615``'s loads, SS     518.7 ps  474.7 ps
hold slack at ``req_word[35]``, FF               12.2 ps   40.1 ps
setup slack at ``req_word[35]``, SS              152.4 ps  89.3 ps
===============================================  ========  ========

``make metal-only-check`` passes on the trial against the slice with its
spares, with the changed layers V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6,
and no base layer differing (M1 unchanged). The check fails on a copy in
which one cell moved, on one in which a master changed and on one in which
a filler was removed (``make metal-only-test``, 14 cases). The trial's
netlist is EQUIVALENT to the RTL (``build/trial/.../equiv``). Sign-off's
timing and frozen checks on the trial (``make trial-timing``, its own
folder) pass, the frozen check with ``placement`` and ``base_layers`` kept,
which is sign-off's own reading of a metal-only change. Setup is +7.6 ps
and hold +9.6 ps, as on the slice without the change.

The kit's deck on the seven rerouted nets' windows, each the net's
routing box with 2 um around it, against the same windows before the change
(``make trial-drc``, 10 min), breaks no rule that the window did not
already break. It does give more markers of two rules that it marks on the
routing of every window, M4.S.5 (+2 in four windows) and V5.M6.AUX.2 (+2 to
+9 in five), which this check lists and does not judge; a 10 nm M2 strip
put into one window likewise only grew M2.W.1 from 15 to 16 markers, while
a 10 nm M7 strip failed it (tests/window_drc). Sign-off's ``routing``
check (the technology LEF's rules on every net) passes on the trial, and
so does its ``drc`` check on its sample of 48 of the 240 windows, which is
not shown to include the changed ones.

What the trial showed about the fabric. An island within 10 um of the
place it serves took each change with a few micrometres of new wire on M2
to M6, and setup on the buffered net lost 44 ps, which the 1.0 GHz slice
can give only on paths with that much slack: the review counted 50
endpoints of this slice with less than 30 ps at SS, where a fix would need a spare
closer than an island's reach or a cell of its own. A used spare flop has
to join a scan chain and the clock tree in metal, so the plan now says how
(section Spare cells of the specification). The trial did not use a spare
flop.
