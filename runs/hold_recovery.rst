Hold recovery
=============

Release 1.1's routed base carried 1,695 hold buffers in the slice and 2,931
in the top (run record *Hold buffers of the base*). Release 1.2 takes them
out at their causes with the rules of *Specification of the sparse coherence
directory*, section Hold recovery. They stood behind a setting until the
recovered flow passed sign-off whole and are now the default; ``make
RECOVERY=0`` gives release 1.1's flow. The RTL, floorplan, macros, pins,
grid, budgets and chains (count, ports, domains, lengths) are unchanged, and
the pins of the recovered DEFs are byte for byte those of release 1.1. With
``RECOVERY=0`` the flow of commit ``786235a`` still gives release 1.1's final
DEFs and netlists of both revisions byte for byte.

Hold buffers are counted by ``make hold-buffers`` (the classification of
*Hold buffers of the base*: the routed netlist and the flow's extraction at
FF, each chain classed by the worst endpoint it serves).

Causes
------

**The repair padded ends that met the margin.** At the slice's clock tree
stage, on release 1.1's placement, 10 of the 690 SRAM inputs were under the
10 ps margin before hold repair (worst 3.87 ps on the stage's own estimate),
yet the repair buffered 61 of them, up to 18 ps. At global routing none was
under the margin (worst 12.65 ps), and the repair still added 489 buffers,
150 of them at SRAM inputs. The router's hold repair keeps slack in hand
beyond the margin at ends that already meet it, unless it is told to pad
only the ends that miss it. With that option the same repairs buffered 7
SRAM inputs at the tree and none at global routing (91 buffers in all
there, against 489). A one-corner session padded the same way (65 SRAM
buffers at the tree), so the two corners in one session are not the
cause. These figures come from scratch sessions on release 1.1's stage
databases, which ran each stage's repair with and without the option and
are not kept in the repository. The stage's estimate and
sign-off agree on those paths (section Hold margin).

**Scan steps crossed leaves.** Stitched by location, consecutive flops sat
under different clock gates and leaf buffers. On release 1.1's top placement
the tree stage added 965 buffers whose chains end at an ``SI`` pin. With the
chains stitched again along the built tree, the same stage added 10 (a
scratch run of the tree stage on that placement).

**Memory inputs need 68 ps.** The memories' views ask 50 ps of hold at
every input. With the 8 ps uncertainty and the 10 ps margin a register
driving a memory input directly (28 to 40 ps of clock-to-QN) needs buffers
even with no skew. Release 1.1's figure of 37 ps of skew (median, derates
included) leaves out the reconvergence credit, which takes most of it back
where the memory and its launching registers share the tree. On the
recovered top the early arrival of every memory clock pin at FF lay 3 to
7 ps after its launching registers' median before the move; what the move
adds is the common part of the tree.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - hold buffers slice / top
     - sign-off power slice / top (mW)
     - result
   * - release 1.1
     -
     - 1,695 / 2,931
     - 35.082 / 170.258
     -
   * - 1
     - missed ends only; chains by clock gate at the stitch stage, then
       along the tree; top memory pins moved by their FF arrival, trials
       timed unlegalized
     - 336 / 991
     - 35.202 / 170.312
     - power over release 1.1's at both levels
   * - 2
     - the stitch stage keeps release 1.1's order; subtrees keyed by their
       latest arrival; memory trials legalized; the memory rule on the
       slice's SRAMs too
     - 360 / 1,364
     - 35.078 / 169.985
     - flat skew 116.6 ps (limit 100), flat hold -7.5 ps
   * - 3 (release 1.2)
     - memory pins judged at both corners; the slice's SRAMs on the
       builder's tree
     - 375 / 1,294
     - 35.093 / 170.175
     - every check passes; the slice's power misses by 0.011 mW

Attempt 1 passed every sign-off check of ``dir_slice-base`` and
``dir_top-base`` but the record, and the own checks of the base (scan shift
26 of 26, flat timing 22 of 22, insertion 438 ps and skew 59.5 ps), but its
slice drew 0.120 mW more than release 1.1's. The clock network alone drew
0.135 mW more (2.526 against 2.391 mW): the stitch stage's new order had
changed the detailed placement's repairs, and the tree builder then built a
faster tree (latency 229 to 240 ps against 240 to 253 ps) with 126
``BUFx12f`` against 88. The hold buffers that the attempt saved drew only
0.016 mW. From attempt 2 on the stitch stage is as it was, so the tree stage
starts from release 1.1's placement, the builder gives release 1.1's tree,
and only the tree stage's own order counts. The flops behind one clock gate
still follow each other, since each gate's subtree is walked whole.

Attempt 2 passed sign-off at both levels of the base, but the own checks
failed: flat skew 116.6 ps and flat hold -7.5 ps at FF, on 15 paths from
``ha_rsp*_ready`` and ``ha_req*_data`` into the top's port registers::

    FAIL skew/core_clk: 116.6 ps (at most 100): 116.6 between late arrivals, 97.3 between early ones
    FAIL hold/func/FF: WNS -7.5 ps, TNS -59.9 ps

The slice rule had hung ``g_memory[4]`` on the branch that half of its 209
launching registers share, next to the root, with no buffer. That met their
median at FF (134.2 ps) but came early at SS, and the slice's SS view put
its shortest insertion about 50 ps lower than release 1.1's (153 to 191 ps
against 204 to 241 ps over the view's slew range) and its longest about
25 ps higher. The top's tree followed the longer insertion, and the flat
reading, which counts the slices' own sinks in the mean arrival, put the
top's port registers 56 ps after the reference. Attempt 3 judges a memory
pin at both corners and leaves the slice's SRAMs to the builder. On the
flow's own extraction its flat skew is 68.6 ps and its flat hold +7.5 ps.

In attempt 1 the memory tolerance was tried at 3 ps and at 6 ps on the same
placement at the tree stage: 1,201 and 983 buffers added there. The
tolerance of 6 ps is about a third of the first buffer's step of 16 to
18 ps.

Memory clocks
-------------

The tree stage's report ``7_memory_clocks.rpt`` of release 1.2 (early
arrival at FF and the launching registers' median, their late median at
SS, and the larger distance from the two medians, in ps; the trials are
left out and names are shortened)::

    memory                    pin   launches  target  before  after  SS target  error  buffers
    u_context_memory          wclk     72     232.6   236.8   236.8    442.7     6.1   kept
    u_context_memory          rclk      8     231.3   236.3   239.7    444.2     8.3   0
    u_deferred_memory         wclk     71     231.7   236.8   236.8    444.4     5.2   kept
    u_deferred_memory         rclk      7     230.0   236.5   236.5    440.1     9.0   kept
    u_recall_queue.u_storage  wclk     73     234.2   237.6   237.6    444.1     3.3   kept
    u_recall_queue.u_storage  rclk     28      81.6    85.0    89.5    170.3     7.9   1

The builder already put every memory clock pin within 3.4 to 6.5 ps of its
launching registers' median at FF, so the move has little left to do. The
same flow without the rule (a scratch run with the rule's settings taken
out, on the same slice) gave 551 SRAM-input buffers at the top against 539
with it, so the rule frees 12 in release 1.2. In attempt 1, which moved pins
by their FF arrival alone, it freed 266 (493 to 227), and in attempt 2 the
slice rule freed 67 (79 to 12) before it broke the flat skew. The rest of
the top's SRAM-input buffers are there for the 68 ps that the views ask.

Hold buffers by class
---------------------

At FF on the flow's extraction (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - release 1.1
     - release 1.2
   * - slice
     - scan Q to SI
     - 1,118
     - 5
   * - slice
     - port input
     - 294
     - 291
   * - slice
     - SRAM input
     - 282
     - 79
   * - slice
     - register to register
     - 1
     - 0
   * - slice
     - total (target at most 847)
     - 1,695
     - 375
   * - top
     - scan Q to SI
     - 1,488
     - 9
   * - top
     - port input
     - 740
     - 742
   * - top
     - SRAM input
     - 640
     - 539
   * - top
     - register to register
     - 63
     - 4
   * - top
     - total (target at most 1,465)
     - 2,931
     - 1,294

The port inputs stay, since the locked budgets put their minimum at 0 ps
against the mean clock arrival. The slice's SRAM inputs that keep buffers
are those with under 57 ps of logic from their register.

Hold margin
-----------

``make hold-agreement`` times every endpoint twice at FF with the flow's
SDC (tree built, ``scan_en`` free): on the global-route stage's own
estimate, where the flow's last hold repair ran, and on sign-off's FF
extraction of the routed layout. On the endpoints that the repair left under
12 ps, sign-off reads at most 2.34 ps worse than the stage in the slice
(41 endpoints), and on the slice's SRAM inputs under 30 ps at sign-off at
most 3.55 ps worse (127 endpoints, median 5.6 ps better)::

    endpoints matching '.' under 30 ps at sign-off and 12 ps at the stage: 41 (of 16900; 0 not in the stage's table)
    sign-off less stage, ps: worst -2.34 at u_rcl_queue.entry_valid[1]$_SDFFE_PP0P_/D, 1st percentile -2.34, median -0.29
    endpoints matching 'u_macro/' under 30 ps at sign-off: 127 (of 16900; 0 not in the stage's table)
    sign-off less stage, ps: worst -3.55 at g_memory[2].u_sram.u_macro/wd_in[58], 1st percentile -2.64, median +5.61

At the top the 24 endpoints left under 12 ps read at most 2.93 ps worse at
sign-off, and the memory inputs under 30 ps at most 6.54 ps worse (140
endpoints, median 2.0 ps worse)::

    endpoints matching '.' under 30 ps at sign-off and 12 ps at the stage: 24 (of 23833; 0 not in the stage's table)
    sign-off less stage, ps: worst -2.93 at u_ack_fifo.flit_data[18]$_DFF_P_/D, 1st percentile -2.93, median +0.19
    endpoints matching 'u_macro/' under 30 ps at sign-off: 140 (of 23833; 0 not in the stage's table)
    sign-off less stage, ps: worst -6.54 at u_recall_queue.u_storage.u_macro/wdata_in[21], 1st percentile -5.65, median -2.00

Over all endpoints the two readings differ by up to 13.9 ps in the slice
and 12.2 ps at the top, at endpoints with ample slack at the stage, and 13
and 30 endpoints read more than 5 ps worse. With the top's flat reading
(+7.0 ps, against +7.8 ps for the top alone) on top of the 6.5 ps at its
memory inputs, no lower margin is shown to be safe, and it stays at 10 ps.
The stage's estimate and sign-off agree on the slice's SRAM inputs within
3.6 ps, which is the figure that the release 1.1 analysis could not
reproduce.

Power
-----

At TT on the workload run, from sign-off's own instance table
(``make power-split``, base revision, mW):

.. list-table::
   :header-rows: 1

   * - group
     - slice 1.1
     - slice 1.2
     - top 1.1
     - top 1.2
   * - clock network
     - 2.391
     - 2.392
     - 3.794
     - 3.685
   * - registers
     - 3.578
     - 3.578
     - 3.940
     - 3.936
   * - logic
     - 1.264
     - 1.288
     - 2.447
     - 2.456
   * - hold buffers
     - 0.024
     - 0.009
     - 0.068
     - 0.042
   * - memories, with their listed power
     - 27.825
     - 27.825
     - 19.682
     - 19.683
   * - slices
     -
     -
     - 140.326
     - 140.371
   * - total
     - 35.082
     - 35.093
     - 170.258
     - 170.175

By kind, the slice's own cells drew 2.509 mW switching, 16.880 internal and
0.692 leakage in release 1.1, and 2.517, 16.884 and 0.692 in release 1.2.
The top's own cells and memories, the listed memory power and the slices
aside, drew 3.858 mW switching, 21.093 internal and 0.483 leakage in release
1.1, and 3.862, 20.960 and 0.483 in release 1.2. Most of the top's saving is
in the internal power of its clock tree (1.653 to 1.536 mW).

The slice misses the target of drawing less than release 1.1 by 0.011 mW
(0.03%). Its hold buffers drew 0.024 mW in release 1.1, so their removal
can't pay for a change of that size either way. The logic drew 0.024 mW
more: 18 fewer instances but 0.014 mW more switching, from the setup repair
that followed the new chain order, whose wires added 3,242 um (0.95%). In
attempt 2 the same slice with one SRAM clock moved drew 35.078 mW, under
release 1.1's, which shows how small the swing is. The top draws less than
release 1.1 with its slices included.

Sign-off
--------

Release 1.1 against release 1.2, from the sign-off runs recorded in
runs/signoff.csv (``--record`` runs on the layouts of commit ``5486996``, which
the release run of ``947c9de`` rebuilt byte for byte; run record *Release 1.2*)
and the own checks of the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - slice base
     - top base
     - slice 940 MHz
     - top 940 MHz
   * - cells, routed
     - 29,779 / 28,441
     - 45,099 / 43,648
     - 29,779 / 28,441
     - 45,099 / 43,648
   * - hold buffers
     - 1,695 / 375
     - 2,931 / 1,294
     - 1,695 / 375
     - 2,931 / 1,294
   * - cell area (um2)
     - 4,585.6 / 4,485.7
     - 6,552.6 / 6,430.9
     - 4,585.6 / 4,485.7
     - 6,552.6 / 6,430.9
   * - wire length (um)
     - 339,688 / 342,930
     - 423,882 / 425,119
     - the same
     - the same
   * - power at TT (mW)
     - 35.082 / 35.093
     - 170.258 / 170.175
     - 35.916 / 35.923
     - 174.566 / 174.459
   * - setup WNS at SS (ps), TNS
     - +57.5 / +48.4, 0
     - +90.1 / +104.4, 0
     - +51.4 / +50.3, 0
     - +62.1 / +67.5, 0
   * - hold WNS at FF (ps)
     - +8.6 / +9.1
     - +8.5 / +7.8
     - +8.6 / +9.1
     - +8.5 / +7.8
   * - SLVT share
     - 0.7% / 1.2%
     - 4.6% / 5.4%
     - 1.6% / 1.7%
     - 4.6% / 5.4%
   * - static IR drop, VDD
     - 0.39% / 0.47%
     - 1.56% / 1.56%
     - 0.41% / 0.50%
     - 1.59% / 1.59%
   * - ECO instances touched
     -
     -
     - 296 / 140
     - 5 / 1

Flat across the hierarchy (own checks): core insertion 431 / 482.6 ps and
skew 34 / 67.3 ps against 595 and 100 ps; link insertion 157 / 163.1 ps and
skew 10 / 7.3 ps against 350 and 80 ps; setup at SS +53.0 / +47.3 ps (base)
and +49.1 / +47.3 ps (940 MHz), hold at FF +8.5 / +7.0 ps in both.

The 940 MHz round on the recovered base swapped 140 LVT cells of the slice
and 1 of the top to SLVT (limits 853 and 1,309, 3% of each base). Before the
round the slice missed 940 MHz by 6.2 ps (TNS -6.2 ps) on the extracted
layout and the top met it by 49.8 ps; after it they met it by 50.1 and
58.9 ps, with hold unchanged at 10.1 and 7.3 ps. Both rounds are proved
equal to the frozen RTL (eqcheck, exit 0 at each level).

Not checked
-----------

- The slice's memory rule of attempt 2 was not tried with the both-corner
  judgement, since the branch that its launching registers share lies at
  the root.
- The port-input buffers were left alone: their 0 ps minimum is locked.
- The shift mode's hold at FF was read with ``scan_en`` free in the flow's
  SDC (the hold agreement) and in sign-off's own shift mode; no separate
  look at the shift-mode clock-gate arcs was taken.
- The SRAM figures rest on typical-only views and are estimates.
