Hold buffers of the base
========================

The routed base holds 1,695 hold buffers in the slice and 2,931 in the top
(instances named ``hold*``, BUFx2 and BUFx4 LVT). The figure of 2,996 in the
record *Top, clock tree to GDS* belongs to the first routed top, before the
grid changes rebuilt it. Which paths need them had to be known before the
940 MHz ECO rounds start, because every buffer that a round adds or removes
counts against the 3% of instances that the round may touch.

``scripts/hold_buffers.tcl`` groups the buffers into chains (a tree of hold
buffers fed by ordinary logic) and reports the worst hold path through each
chain's root to every endpoint it reaches. A chain takes the class of its
worst endpoint. Its slack without the chain is the reported slack less the
chain's own delay on that path, which leaves the wire and load changes
aside. A chain "fails without" it below 0 ps, is "margin only" between 0
and 10 ps (the flow's repair margin), and is "not needed" above. No chain
fed endpoints of two failing classes.

The sessions ran on the signed-off copies of ``final.v`` and ``final.spef``
with the FF views (SS for the second corner), the SRAM and slice views, and
the functional SDC read as the flow reads it when it repairs hold: the tree
built and ``scan_en`` free, so the shift paths are timed too. The worst hold
slack read 8.57 ps in the slice and 8.70 ps in the top at FF, against 8.6
and 8.5 ps in the sign-off runs ``dir_slice-base`` and ``dir_top-base``,
which hold ``scan_en`` in each mode and read their own extraction. The SS
sessions used the 940 MHz SDC, which changes setup only.

::

    DESIGN=dir_slice NETLIST=.../final.v SPEF=.../final.spef LIBS="<FF cells> fakeram_256x128.lib" \
      SDC_FILE=constraints/dir_slice.func.sdc WORK=build/holdwork/dir_slice \
      sta -no_init -exit scripts/hold_buffers.tcl

The slice took 1.5 minutes and the top 4.5, one thread each.

Counts
------

At FF on the routed extraction:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - chains
     - buffers (x2 / x4)
     - fails without
     - margin only
     - not needed
   * - slice
     - scan Q to SI
     - 997
     - 1,118 (945 / 173)
     - 108
     - 867
     - 143
   * - slice
     - port input
     - 151
     - 294 (110 / 184)
     - 286
     - 4
     - 4
   * - slice
     - SRAM input
     - 230
     - 282 (253 / 29)
     - 0
     - 19
     - 263
   * - slice
     - register to register
     - 1
     - 1
     - 0
     - 0
     - 1
   * - top
     - scan Q to SI
     - 1,381
     - 1,488 (1,331 / 157)
     - 132
     - 1,041
     - 315
   * - top
     - port input
     - 226
     - 740 (451 / 289)
     - 674
     - 25
     - 41
   * - top
     - SRAM input
     - 212
     - 640 (328 / 312)
     - 554
     - 36
     - 50
   * - top
     - register to register
     - 63
     - 63 (62 / 1)
     - 0
     - 6
     - 57

At SS the scan chains are easy (87 slice and 72 top buffers are margin
only, 21 top buffers fail without), but the port inputs still need theirs
(197 slice and 550 top buffers fail without). No path to a slice pin in the
top needed a buffer. The layout flow's hold repair put 1,186 of the slice's
buffers in at the clock tree stage and 509 at global routing, and 2,264 and
667 of the top's.

Causes
------

**Scan Q to SI.** The chains are stitched by location, so neighbours often
sit under different clock gates and leaf buffers, and the path from QN to
the next SI is a bare wire. The flop's own clock-to-QN (28 to 40 ps at FF)
must then cover the skew, the 8 ps uncertainty and about 5 ps of hold time.
The skew from launch to capture has a median of 22 ps in the slice and
32 ps in the top, derates included. Most of these chains are there for the
margin. The worst one in the slice, with and without the OCV derates::

    derated  u_plru.g_set[31].set_bits[7] -> u_plru.g_set[96].set_bits[11]/SI
       0.14  123.26 ^ u_plru.g_set[31].set_bits[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       0.43  153.23 ^ u_plru.g_set[96].set_bits[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      -8.42  152.81   clock reconvergence pessimism
    nominal
       0.15  129.75 ^ u_plru.g_set[31].set_bits[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       0.41  145.93 ^ u_plru.g_set[96].set_bits[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

**Port inputs.** The constraints put a 0 ps minimum input delay at the mean
clock arrival, which the locked port budgets fix (``input_pct = [0, 60]``
in the slice, ``[0, 40]`` on ``ha_*`` and ``input_ns = [0.0, 0.450]`` on
``lk_*``). The launch is then the reference register's early clock
arrival, and no reconvergence credit comes back, so the 5% derates on the
whole insertion count in full. The port registers also sit about 10 ps
later than the reference. A sample from the slice::

    derated  req_data[30] -> req_word[30]/D
       0.78  128.35 ^ s2_word[421]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  128.35 v input external delay
       2.55  152.08 ^ req_word[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  160.08   clock reconvergence pessimism
       6.33  166.41   library hold time
    nominal
       0.82  135.11 ^ s2_word[421]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       2.43  144.83 ^ req_word[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

The 24 ps of skew is 10 ps of tree and 14 ps of derate. In the top the
same sum is about 30 ps on every ``ha_req*_data`` register (launch
220.5 ps, capture 248 to 252 ps), and the chains there are three to six
buffers long. By start port, the slice's chains serve ``cpl_data``
(146 buffers), ``req_data`` (129) and 19 on control inputs, and the top's
serve ``ha_req*_data`` (672), ``lk_ack_data`` (51) and 17 others, five of
them on ``scan_in`` and ``scan_en``.

The minimum is harsher than the design needs. In the assembled top the
slice inputs are driven by registers with 34 to 35 ps of clock-to-QN at FF,
and at FF the earliest data reaches a slice pin 162 to 171 ps after that
slice's clock pin, which is about 27 ps after the slice's mean arrival
(135 ps). The slice's own abstract sees this as plenty::

    Startpoint: u_ingress.g_port[0].u_queue.storage[117]$_DFFE_PP_
    Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
      97.22  201.49   library hold time
             100.79   slack (MET)

**SRAM inputs.** The SRAM views are typical only and hold every input for a
flat 50 ps. In the top the write data and address registers drive the
memories through a wire or two, and the memories' clock pins arrive 37 ps
later than the launching registers (median, derates included), so most of
the top's chains are needed::

    hold6602  u_engine.u_context.write_data_q[34] -> u_context_memory.u_macro/wdata_in[34]
    slack 24.97, chain 56.58, without -31.61, launch 219.28, capture 258.32

In the slice every path to an SRAM goes through 40 ps or more of logic, and
none of its 282 buffers is needed at either corner on the routed
extraction, nor on the placement estimate. They were added at the clock
tree (83) and at global routing (199), on the stage's own estimates, which
could not be reproduced.

**Register to register.** 64 single buffers in all, most of them in the
top's recall engine and recall queue, where capture registers sit about
34 ps later than the launch. None fails without.

Setup at 940 MHz
----------------

At SS with the 940 MHz SDC, the worst setup slack through any chain is
+44.6 ps in the slice and +63.6 ps in the top, both on port inputs. No hold
chain sits on a path that the ECO must speed up, so taking one out buys no
setup.

Trial removal
-------------

With ``DEF``, ``LEFS`` and ``REMOVE`` set, the script runs in openroad on a
placement estimate, unlinks the named groups in memory and times hold
again. Nothing is written.

.. list-table::
   :header-rows: 1

   * - level
     - removed
     - hold at their endpoints (ps)
     - worst hold before / after (ps)
     - result
   * - slice, every "not needed" group
     - 406
     - 9.93
     - 8.96 / 8.96
     - pass
   * - top, every "not needed" group
     - 402
     - -0.52
     - 8.62 / -0.52
     - fail
   * - slice, port inputs that fail without
     - 286
     - -16.24
     - 8.96 / -16.24
     - fail, as expected

The top's miss is ``u_deferred_memory.u_macro/raddr_in[5]``, on a path with
no hold buffer at all. Its driver net lost the load of a removed chain and
got faster. Removal therefore needs a repair pass that times every
endpoint, and not a list of names.

Planned recovery
----------------

Nothing in the base is changed, and the 940 MHz rounds leave every hold
chain in place. The ECO budget is 893 instances in the slice and 1,352 in
the top. Removal buys no setup there, and each buffer taken out would be
counted as touched.

The port minimum is where buffers could be freed. If the minimum input
delay at the mean arrival were the driving register's FF clock-to-output
less the spread of the port registers, the chains would go. The table
counts the buffers whose slack without the chain stays at or above 0 ps at
both corners for a given minimum.

.. list-table::
   :header-rows: 1

   * - minimum (ps)
     - slice buffers freed (of 294)
     - top buffers freed (of 740)
   * - 10
     - 133
     - 277
   * - 15
     - 282
     - 385
   * - 20
     - 294
     - 410
   * - 25
     - 294
     - 422
   * - 30
     - 294
     - 448

The change would be the ``-min`` of the port input delays in
``constraints/dir_slice.sdc`` (20 ps, against 27 ps measured in the top) and
``constraints/dir_top.sdc`` on ``ha_*`` (25 ps), with the same minimum in
the port entries of both locked limits files. Those budgets are locked and
allow no minimum above 0 ps in either revision, so this stays a proposal
for the next revision of the limits. It would take effect only at a full
rebuild, and would free 294 buffers in the slice and about 422 in the top.

The flow's own margin is the second source. With 10 ps of hold repair
margin on stage estimates, 411 slice and 463 top buffers keep 10 ps or more
without their chain at both corners, and 1,037 and 1,276 keep 5 ps. These
are worth taking out only at a rebuild, and then by a repair pass, as the
trial shows.

Touched instances
-----------------

``scripts/eco_touched.py`` compares an ECO layout's DEF with the base's and
counts logic instances that were added, removed, resized, Vt-swapped,
changed to another function or moved. Fill, decap, taps and macros are left
out, the same as the SLVT share in ``scripts/level_figures.py``, by name or,
with ``--lef``, by LEF class. The base against itself, and against the
rebuilt base in ``build/``, gives 0 touched of 29,779 slice and 45,099 top
instances, with or without ``--lef``::

    eco_touched {"level": "dir_slice", "base_cells": 29779, ... "touched": 0, "share_pct": 0.0, "max_share_pct": 3.0, "verdict": "PASS"}
    eco_touched {"level": "dir_top", "base_cells": 45099, ... "touched": 0, "share_pct": 0.0, "max_share_pct": 3.0, "verdict": "PASS"}

``tests/eco_touched/run.sh`` passes 11 cases. It checks the counts on a
hand-made pair, exit 1 over ``--max-share``, and exit 2 on a count that
disagrees with the section, a component without placement, an unfinished
section, two designs, a missing file and a master missing from the LEFs.
Pointed at a stub that always prints 0 touched (``ECO_TOUCHED=...``), it
failed all 11.

Not checked
-----------

- The slack without a chain leaves wire and load changes aside. The top's
  trial shows that this can be 9 ps wrong at a neighbouring endpoint.
- Trial removals ran on the placement estimate at FF only, not on an
  extraction or at SS.
- The reason the slice's SRAM chains were added could not be reproduced.
  The repair's stage estimates are not available to an open session.
- The shift mode was timed with ``scan_en`` free in the functional SDC, not
  with the shift SDC. Hold does not depend on the period, but the shift
  mode's clock-gate arcs were not looked at separately.
- Figures on SRAM paths rest on typical-only views, so they are estimates.
