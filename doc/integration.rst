Integration notes for the sparse coherence directory
====================================================

The directory is delivered as one hard block, ``dir_top``. The home agent
connects on its west edge and the link layer on its east edge. Inside it the
hardened partition ``dir_slice`` is placed four times as two mirrored pairs,
and the top's logic and three SRAMs sit in a spine between the pairs. The
chip sees only ``dir_top``. The partition's views are handed over as well,
for flat timing and for checks at the chip level. The protocol at the ports,
and the rules that the home agent, the agents and the link layer must keep,
are in *Interface of the sparse coherence directory*.

The layouts of every revision start from a synthesis of the RTL of both
levels. The base goes through the whole flow, ``eco940`` is a timing ECO
round on the base and ``bin1000`` a second round on ``eco940``, and every
revision then gets islands of spare cells at both levels (section Spare
cells and metal-only changes below).
The way retirement (*Specification of the sparse coherence directory*,
section Way retirement; section Bring-up below) is part of the slice's RTL.
The same document describes the 1.0 GHz revision and the hold recovery that
the flow applies to every revision, in sections 1.0 GHz revision and Hold
recovery.

The figures in these notes are those of the ``make signoff`` run of commit
``5db865c`` (run record *Slice admission, clock gates and read paths*),
which ended with ``make signoff: every step passed``.

Three revisions are delivered, and each serves one speed bin of the part.
All three have the same RTL, netlist function, clock tree, floorplan, macros,
pins, outline, power grid and scan chains, so every table of outline, pins
and layers below holds for each of them.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - ``link_clk``
     - bin
     - how it is made
     - sign-off runs
   * - ``base``
     - 900 MHz (1,111 ps)
     - 1.0 GHz
     - standard
     - the whole flow from RTL to GDS
     - ``dir_slice-base`` and ``dir_top-base``, both SIGNOFF PASS
   * - ``eco940``
     - 940 MHz (1,064 ps)
     - 1.0 GHz
     - fast
     - one timing ECO round on the base layouts, in which 250 LVT cells of
       the slice and 5 of the top were swapped to their SLVT twins, proved
       equivalent to the RTL
     - ``dir_slice-eco940`` and ``dir_top-eco940``, both SIGNOFF PASS
   * - ``bin1000``
     - 1.0 GHz (1,000 ps)
     - 1.0 GHz
     - top
     - a second Vt-swap round on the ``eco940`` layouts, in which 429 LVT
       cells of the slice and 46 of the top were swapped to their SLVT
       twins, proved equivalent to the RTL. With round 1 it touches 679
       instances of the slice (2.34%) and 51 of the top (0.11%).
     - ``dir_slice-bin1000`` and ``dir_top-bin1000``, both SIGNOFF PASS

Every figure below names the run that made it. The sign-off runs are those
recorded in ``runs/signoff.csv``. The project's own checks ran on the same
layouts in the same ``make signoff`` run.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_slice-base``
     - ``dir_top-base``
     - ``dir_slice-eco940``
     - ``dir_top-eco940``
     - ``dir_slice-bin1000``
     - ``dir_top-bin1000``
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``core_clk`` period
     - 1,111 ps
     - 1,111 ps
     - 1,064 ps
     - 1,064 ps
     - 1,000 ps
     - 1,000 ps
   * - setup WNS at SS, both modes
     - +61.2 ps
     - +78.9 ps
     - +54.4 ps
     - +59.6 ps
     - +12.5 ps
     - +28.3 ps
   * - hold WNS at FF, both modes
     - +9.6 ps
     - +2.9 ps
     - +9.6 ps
     - +3.3 ps
     - +9.6 ps
     - +2.9 ps
   * - instances touched by the timing rounds
     - 
     - 
     - 250 of 28,981 (0.86%)
     - 5 of 47,265 (0.011%)
     - 679 of 28,981 (2.34%)
     - 51 of 47,265 (0.11%)
   * - spare cells added, functional instances changed
     - 600, none
     - 900, none
     - 600, none
     - 900, none
     - 600, none
     - 900, none
   * - power at TT, workload
     - 35.21 mW
     - 170.43 mW
     - 36.05 mW
     - 174.73 mW
     - 37.40 mW
     - 181.56 mW
   * - static IR drop on ``VDD``
     - 0.44%
     - 1.56%
     - 0.46%
     - 1.60%
     - 0.48%
     - 1.66%

The verdicts and figures are those of the ``make signoff`` run of commit
``5db865c``, with the spares at both levels. The spares are counted
against the layout of the same level and revision without them (``make
touched-spares``).

Each top run takes the slice's run of the same revision for its ``levels``
check and for the power of its four slices. The top runs of both ECO
revisions also pass the ``frozen`` check against the base: ports, pins, pin
order, outline and clock tree are unchanged, and no cell is added, removed
or moved. The touch count of ``bin1000`` by the timing rounds includes the
250 and 5 instances of round 1.

The project's own checks read both levels together:

.. list-table::
   :header-rows: 1

   * - check (make target)
     - ``base``
     - ``eco940``
     - ``bin1000``
   * - flat timing, ``func`` (``flat-timing``)
     - setup +54.5 ps at SS, hold +2.9 ps at FF
     - setup +53.7 ps at SS, hold +3.4 ps at FF
     - setup +6.4 ps at SS, hold +2.9 ps at FF
   * - flat timing, ``shift``
     - setup +4,397.1 ps at SS, hold +2.9 ps at FF
     - setup +4,397.1 ps at SS, hold +3.4 ps at FF
     - setup +4,397.1 ps at SS, hold +2.9 ps at FF
   * - ``scan_en`` from its port in ``shift``
     - core-clock enables +4,397.1 ps setup at SS, +166.7 ps hold at FF.
       Link-clock chain +4,667.4 ps against the 10 ns shift bound.
     - the same
     - the same
   * - clock insertion and skew (``clock-insertion``)
     - 11 of 11 items pass
     - 11 of 11
     - 11 of 11
   * - scan shift through every chain (``scan-shift``)
     - 26 of 26
     - 26 of 26
     - 26 of 26
   * - unknown values after reset (``xcheck``)
     - pass
     - pass
     - pass
   * - utilization, SLVT share, IR split (``level-figures``)
     - 8 of 8, the slice's utilization at 54.73%
     - 6 of 6, the same utilization
     - 6 of 6, the same utilization
   * - hold buffers by class (``hold-buffers``)
     - 295 in the slice, 1,666 at the top, all classified. The top misses
       its bound of 1,465.
     - the same
     - the same
   * - power by group and kind (``power-split``)
     - sums to sign-off's power at both levels (hold buffers 0.008 and
       0.071 mW)
     - the same, hold buffers 0.008 and 0.073 mW
     - the same, hold buffers 0.008 and 0.078 mW

Every own check passes in all three revisions, the flat timing check with
22 of 22 items. The level figures check passes the slice's utilization of
54.73% against 54% within a point. The hold buffer check passes, since it
classifies the buffers and does not hold their number to a bound. The top
carries 1,666 hold buffers, 201 over the hold recovery's bound of 1,465
(half of release 1.1's 2,931), so the top misses that target. The slice's
295 are well within its bound of 847.

Hand-off views
--------------

``make handoff`` builds the views of every revision into
``build/handoff/REVISION/LEVEL``, where REVISION is ``base``, ``eco940`` or
``bin1000`` and LEVEL is ``dir_slice`` or ``dir_top``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - contents and how it is made
   * - routed database
     - both
     - the final database of the level, after fill and the last ECO step
   * - GDS
     - both
     - the routed layout merged with the standard cells' layouts. The top
       holds the slice's GDS four times. The SRAM macros are empty cells,
       because the kit's memories have no layout, so the chip must merge in
       the memory layouts that match their LEF.
   * - LEF abstract
     - ``dir_slice``
     - outline, signal pins, supply pins (the M6 straps) and obstructions.
       M1 to M6 and the Vt layers are blocked over the whole outline, so the
       top routes over a slice on M7 only.
   * - Liberty
     - ``dir_slice``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
       corner is written in a session with only that corner loaded, from
       the routed slice with extracted parasitics and a propagated clock,
       and from an SDC without driving cells, so that each view keeps its
       own clock-to-output and the tree's insertion.
   * - netlist
     - both
     - the final netlist, once as logic only and once with supply pins for
       LVS. The top's netlist instantiates ``dir_slice`` four times.
   * - SPEF
     - both
     - one file for each corner of the sign-off run (SS, TT and FF). The
       kit has one set of extraction rules, so the three are the same file
       and hold the same wire capacitance (83.4 pF in the top and 60.0 pF in
       a slice in the sign-off runs of every revision).
   * - SDC
     - both
     - one file for each level, mode (``func``, ``shift``) and revision,
       written out with every number in place. It sources nothing, and the
       reference pin of the port budgets (see `Port timing`_) is named.
   * - manifest
     - both
     - every file of the revision's folder with its size, SHA-256 and the
       step that made it, and the sign-off runs that the views rest on

Every view is read back once by a tool that consumes it, and the target
fails if one can't be read. Nothing builds a Liberty or a LEF abstract of
``dir_top``. The chip places the block from its routed database or GDS and
times it from its netlist, SPEF and SDC, with the slices' Liberty views or
their own netlists and SPEF.

The manifest of each revision lists 68 files: 14 views of the slice, 10 of
the top, and the 19 read-back results and 25 session logs that the target
leaves. Every read-back passed in all three revisions, and ``make handoff
REVISIONS=bin1000`` builds one revision alone. Each manifest names the
revision's two sign-off runs of the ``make signoff`` run of ``5db865c``,
all six with verdict PASS, with the checksums of their reports, and the
commit checked out when the views were built. In that run this is
``e9dbe2e``, which adds only run records and pictures to ``5db865c``. The
DEFs and GDS in the manifest are the files that those runs checked. The
routed databases are those with the spares, on the layouts of the flow's
final stage in ``base`` and of the revision's last ECO round in ``eco940``
and ``bin1000``.

Outline and macros
------------------

The die of ``dir_top`` is 481.68 x 234.09 um (2.06:1) and that of
``dir_slice`` 233.712 x 93.96 um, from the layouts that the sign-off runs
``dir_top-base`` and ``dir_slice-base`` checked. The ``frozen`` check of the
ECO runs finds the same outline and pins in ``eco940`` and ``bin1000``, with
no cell moved.
Coordinates below are from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - place
     - orientation
     - origin (um)
   * - ``u_slice0``
     - ``dir_slice``
     - north-west
     - R0
     - 3.120, 137.050
   * - ``u_slice1``
     - ``dir_slice``
     - south-west
     - MX
     - 3.120, 3.080
   * - ``u_slice2``
     - ``dir_slice``
     - north-east
     - MY
     - 244.920, 137.050
   * - ``u_slice3``
     - ``dir_slice``
     - south-east
     - R180
     - 244.920, 3.080
   * - ``u_engine.u_deferred.u_deferred_memory.u_macro``
     - 64x64 two-port SRAM
     - spine
     - R0
     - 296.856, 103.008
   * - ``u_engine.u_context.u_context_memory.u_macro``
     - 128x64 two-port SRAM
     - spine
     - R0
     - 336.888, 100.224
   * - ``u_recall_queue.u_storage.u_macro``
     - 64x64 two-port SRAM
     - spine
     - R0
     - 444.648, 103.008

The spine runs from y = 97.04 um to 137.05 um, and the channel between the
west and east slices is 8.09 um wide. Each slice holds five 256x128 SRAMs in
one row, so the block holds 23 SRAMs.

Pins
----

Every signal pin of the top stands on the west or the east edge, within
10 um of the spine. M4 and M6 are both horizontal, and the pins alternate
between them. An M4 pin is 0.084 x 0.024 um (0.192 x 0.024 um for the two
clocks), and an M6 pin 0.069 x 0.032 um. Positions are the pin centres.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layers
     - y (um)
   * - ``ha_req<i>_valid``, ``ha_req<i>_data``, ``ha_req<i>_ready``,
       i = 0..3
     - 264
     - west
     - M4, M6
     - 109.07 to 134.89
   * - ``ha_rsp<i>_valid``, ``ha_rsp<i>_data``, ``ha_rsp<i>_ready``
     - 264
     - west
     - M4, M6
     - 97.68 to 121.49
   * - ``core_clk``
     - 1
     - west
     - M4
     - 117.036
   * - ``scan_en``
     - 1
     - west
     - M6
     - 132.880
   * - ``scan_mode``
     - 1
     - west
     - M4
     - 123.468
   * - ``core_rst_n``
     - 1
     - west
     - M4
     - 124.620
   * - ``scan_in[19:0]``
     - 20
     - west
     - M4, M6
     - 87.06 to 146.96
   * - ``scan_out[19:0]``
     - 20
     - west
     - M4, M6
     - 96.59 to 139.40
   * - ``link_clk``
     - 1
     - east
     - M4
     - 117.036
   * - ``link_rst_n``
     - 1
     - east
     - M4
     - 122.796
   * - ``lk_rcl_*``, ``lk_ack_*``, ``lk_active``
     - 101
     - east
     - M4, M6
     - 103.40 to 126.61
   * - ``VDD``, ``VSS``
     - 88, 89 straps
     - whole die
     - M9
     - vertical straps, see `Power grid and bumps`_

Note that the ports of the link-clock chain (``scan_in[19]`` at y = 87.056
um on M6 and ``scan_out[19]`` at y = 139.404 um on M4) stand on the west edge
with the other test pins, although their flops sit at the east end of the
spine. The pins are frozen in every revision.

The slice's pins are internal to the block and matter only for flat timing
and for checks at the chip level. All 374 signal pins are on M5 (vertical),
0.024 x 0.084 um, on one edge. For ``u_slice0`` (R0) that is the south edge,
which faces the spine, and x counts from the slice's west edge. The other
three copies are mirrored, so every slice's pins face the spine and the
die's vertical centre line.

.. list-table::
   :header-rows: 1

   * - slice pins
     - count
     - x (um)
   * - ``rsp_*`` (response)
     - 68
     - 152.46 to 203.34
   * - ``rcl_*`` (recall descriptor)
     - 76
     - 155.24 to 196.72
   * - ``def_*`` (deferred read or done)
     - 75
     - 160.62 to 209.87
   * - ``cpl_*`` (completion or replay)
     - 75
     - 173.29 to 205.07
   * - ``scan_en``
     - 1
     - 174.73
   * - ``req_*`` (request)
     - 69
     - 183.95 to 206.80
   * - ``core_clk``
     - 1
     - 191.53
   * - ``rst_n``
     - 1
     - 199.60
   * - ``scan_out[3:0]``
     - 4
     - 209.00 to 209.29
   * - ``scan_in[3:0]``
     - 4
     - 230.32 to 230.60
   * - ``VDD``, ``VSS``
     - 17 straps each
     - M6, horizontal, 0.288 um wide on a 5.4 um pitch, x = 1.08 to 232.63

The tables were read from the routed DEF of both levels and the slice's LEF
by a short script, which also checked that the LEF and the routed slice hold
the same pins.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - ``dir_slice``
     - ``dir_top``
   * - M1, M2
     - cells and their supply rails
     - cells and their supply rails
   * - M3, M4
     - signals
     - signals, and pins on M4
   * - M5
     - signals and pins, supply straps 0.12 um wide on a 5.4 um pitch
     - signals, supply straps 0.12 um wide on a 2.7 um pitch in the spine
   * - M6
     - signals, supply straps 0.288 um wide on a 5.4 um pitch, which are
       the slice's supply pins
     - signals and pins, supply straps 0.288 um wide on a 5.4 um pitch in
       the spine
   * - M7
     - not used
     - signals (10,775 um of wire in all in ``base``), supply straps 0.544
       um wide on a 5.4 um pitch over the whole die
   * - M8
     - not used
     - supply straps 1.6 um wide on a 5.4 um pitch over the whole die, no
       signals
   * - M9
     - not used
     - supply straps 1.6 um wide on a 5.4 um pitch over the whole die, no
       signals, and these are the block's supply pins

The block's top grid uses M8 and M9 over the whole die, so the chip can
route no signal across the block. Wire lengths are from the sign-off runs
``dir_top-base``, ``dir_top-eco940`` and ``dir_top-bin1000``, which agree
within 2 um (10,777 um in ``bin1000``), and the straps were read from the
routed DEF.

Power grid and bumps
--------------------

The block has one supply, ``VDD`` and ``VSS``. On M7, M8 and M9 each rail
has one strap in every 5.4 um. The M9 straps are vertical and the M8 straps
horizontal, 1.6 um wide with 1.1 um between a ``VDD`` and a ``VSS`` strap.
The top reaches each slice's M6 supply pins from its M7 straps, and each
spine SRAM's M4 pins from M5.

The IR figures assume that the chip feeds M9 from a bump array straight
above the block. The analysis models the bumps as feed points on M9, so the
drop in the package and in the bumps themselves is outside the block's
budget. The array that it assumes is this:

- Bumps of 16 um, in rows 50 um apart and 25 um apart along a row.
- Along a row the bumps alternate between ``VDD`` and ``VSS``, and each row
  starts with the other rail, so each rail has a bump every 50 um along a
  row and the rows are offset by half that.
- Bump centres at x = 15.84 + 25 i um and y = 17.045 + 50 j um, with ``VDD``
  where i + j is even: 5 rows of 19, or 48 ``VDD`` and 47 ``VSS`` bumps.
- Four feed points on every M9 strap of the bump's rail under each bump,
  1,120 points in all.

The chip must supply bumps at this pitch over the whole block, or the IR
figure below no longer holds and must be measured again. The feed points are
generated from the routed DEF's M9 straps and stand in the top's sign-off
configuration (records *Top, supply drop and crossings* and *Whole sign-off
of both levels*, section The top's grid).

Clocks
------

``core_clk`` enters on the west edge and ``link_clk`` on the east edge, both
in the middle of the spine. The two are asynchronous, and every crossing
between them is inside the block. ``core_clk`` runs as a trunk of single
buffers from its port to the die's centre before it branches to the four
slice clock pins and the spine, and each slice builds its own tree below its
pin. ``link_clk`` serves only the east end of the spine.

Insertion is measured flat, at SS in ``func`` with the 5% derates, from the
top clock port to every flop and macro clock pin, the slices' included. The
mean arrival is that of the top's own registers, which the port budgets
count from.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``base``
     - ``eco940``
     - ``bin1000``
     - run
   * - ``core_clk`` insertion, latest sink
     - 595 ps
     - 486.6 ps (earliest 381.0 ps), 27,856 sinks
     - 486.6 ps (earliest 381.0 ps), 27,856 sinks
     - 486.6 ps (earliest 381.0 ps), 27,856 sinks
     - own check ``clock-insertion`` on each revision
   * - ``core_clk`` skew
     - 100 ps
     - 49.4 ps
     - 49.4 ps
     - 49.4 ps
     - same
   * - ``link_clk`` insertion, latest sink
     - 350 ps
     - 190.7 ps (earliest 151.3 ps), 688 sinks
     - 190.7 ps (earliest 151.3 ps), 688 sinks
     - 190.7 ps (earliest 151.3 ps), 688 sinks
     - same
   * - ``link_clk`` skew
     - 80 ps
     - 13.4 ps
     - 13.4 ps
     - 13.4 ps
     - same
   * - ``core_clk`` mean arrival at the top's registers, SS / TT / FF
     - 
     - 434.9 / 326.4 / 265.0 ps
     - 434.9 / 326.4 / 265.0 ps
     - 434.9 / 326.4 / 265.0 ps
     - sign-off runs ``dir_top-base``, ``dir_top-eco940`` and
       ``dir_top-bin1000``
   * - ``link_clk`` mean arrival, SS / TT / FF
     - 
     - 169.5 / 128.8 / 106.5 ps
     - 169.5 / 128.8 / 106.5 ps
     - 169.5 / 128.8 / 106.5 ps
     - same
   * - port registers off the mean arrival, SS
     - 5% of the period (55.6 ps, 53.2 ps at 940 MHz, 50 ps at 1.0 GHz and
       on ``link_clk``)
     - 12.7 ps (789 registers) on ``core_clk``, 8.2 ps (104) on ``link_clk``
     - the same
     - the same
     - same

The clock tree is frozen for the ECO rounds, and the ECO runs' ``frozen``
check finds it unchanged, so every clock figure is the same in all three
revisions. Only the period and with it the port-register limit change.

The port budgets count from the mean clock arrival at the block's registers,
so the chip must build the home agent's tree to the same insertion as the
block's ``core_clk`` and the link layer's tree to that of the block's
``link_clk``. If the home agent's registers are clocked 50 ps earlier than
the block's mean arrival, for example, its outputs reach the block's pins
50 ps earlier and its inputs must be captured 50 ps earlier, and that 50 ps
comes out of its own budget.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low and may change at any time,
with no relation to either clock. Each pin is synchronized by two flip-flops
into each of the two clock domains, and every functional flip-flop resets
synchronously behind the synchronizers. Every path from a reset pin is
bounded by one link period (1,000 ps), and no hold check applies to them.

- ``core_rst_n`` alone resets the whole block. The directory, the queues,
  the recall engine and the ingress are cleared, and the link side is reset
  with them. After it ends, each slice writes every set once before the
  request ports accept anything.
- ``link_rst_n`` alone resets the link side only. The recall queue and the
  acknowledgment FIFO are flushed at both ends and the credits cleared,
  while the directory and the recall contexts are kept. After it ends,
  ``lk_active`` rises. Once the link layer returns recall credits, every
  recall in flight that had sent messages is sent again, and those that had
  sent nothing go out as new ones.

The minimum length of each reset, the cycles until each port is ready, and
the rules for the link layer around ``lk_active`` are in *Interface of the
sparse coherence directory*, sections Resets and Rules for the agents and
the link layer. In the test modes the synchronizers are bypassed, and both
resets must be held high.

Bring-up
--------

After ``core_rst_n`` every way of every slice is in service. A part on
which memory test found a defect in a slice SRAM ships with that SRAM's two
ways retired: memory m of slice s holds ways 2m and 2m + 1. The mask must
be written before the first coherent request, because a way retired while
it holds lines loses track of their sharers (*Interface of the sparse
coherence directory*, section Way retirement). Firmware runs these steps
after each ``core_rst_n``, and the link reset leaves the masks alone.

1. Hold all coherent requests at the home agent. The request ports stay
   closed while the slices initialize their rows, so packets can be sent at
   once and wait there.
2. For each slice with a defect, send a configuration packet (opcode 15)
   with operation 4, ``[56]`` set, the ways to retire in ``[45:36]`` and
   the slice in ``[27:26]``, and wait for its ``DONE``. Its payload holds
   the mask before the write, zero after a reset.
3. Read each mask back with operation 4 and ``[56]`` clear. The payload's
   ``[11:2]`` must equal the mask written.
4. Write the regions (operations 0 and 1) and release coherent traffic.

Keep at least one way of each slice in service. A slice with every way
retired answers every read with ``RETRY`` for ever. A write only adds ways
to the mask, so a way returns to service only with ``core_rst_n``, which
clears every mask. The home agent must therefore hold coherent traffic
after every ``core_rst_n`` until firmware has written the masks again: a
defective way that is back in service can read a damaged word as a valid
entry.

Port timing
-----------

Each budget is the time that the outside may take, counted from the mean
clock arrival at the block's registers. An input budget is its latest arrival
after that clock edge, and an output budget is the time that the outside needs
before the next edge. The minimum outside delay is 0 ps at the mean arrival,
and the block meets hold with that. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``base``, 900 MHz
     - ``eco940``, 940 MHz
     - ``bin1000``, 1.0 GHz
     - ``shift``, 100 MHz
   * - ``ha_*``, in and out
     - ``core_clk``
     - 444 ps (40%)
     - 426 ps (40%)
     - 400 ps (40%)
     - 4,000 ps (40%)
   * - ``lk_*``, in and out
     - ``link_clk``
     - 450 ps
     - 450 ps
     - 450 ps
     - 4,500 ps (45%)
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 444 ps (40%)
     - 426 ps (40%)
     - 400 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``link_clk``
     - 400 ps (40%)
     - 400 ps (40%)
     - 400 ps (40%)
     - 4,000 ps (40%)
   * - ``core_rst_n``, ``link_rst_n``
     - none
     - 1,000 ps inside the block
     - 1,000 ps inside the block
     - 1,000 ps inside the block
     - held high (bound 10,000 ps)

The setup uncertainty on ``core_clk`` is 33.3 ps in every revision, 3% of
the base period. The limits hold the faster revisions to the base's figure,
so it is 3.1% of the 940 MHz period and 3.3% of the 1.0 GHz one.
``link_clk`` carries 30 ps. The hold uncertainty is 8 ps. Cells and nets are
derated by 5% early and late. No path runs from an input to an output without
a flip-flop between them, and every ``ready`` and credit output comes from a
flip-flop.

Scan
----

The block has 20 scan chains, and none mixes clock domains. Chain c of slice
s is chain 4s + c of the block, so chains 0 to 15 run through the four
slices. Every chain's ports are on the west edge. The lengths below are those
of the routed netlists of the base, from the scan shift check that ``make
signoff`` runs (26 of 26 checks passed). An inverting chain gives out the
complement of what was shifted in.

Each chain follows the built clock tree (*Specification of the sparse
coherence directory*, section Hold recovery), so its order is set by the
layout. The test program must take each chain's order and length from the
hand-off netlist of the release it tests.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - where
     - clock
     - flops
     - inverting
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - ``scan_in``, ``scan_out`` of the same index
     - chains 0 to 2 of slice 0 to 3
     - ``core_clk``
     - 1,294
     - no
   * - 3, 7, 11, 15
     - same
     - chain 3 of slice 0 to 3
     - ``core_clk``
     - 1,295
     - yes
   * - 16, 17
     - same
     - top
     - ``core_clk``
     - 2,374
     - no
   * - 18
     - same
     - top
     - ``core_clk``
     - 2,375
     - yes
   * - 19
     - same
     - top, east end of the spine
     - ``link_clk``
     - 687
     - yes

The block holds 28,518 scan flops (5,177 in each slice and 7,810 in the
top), every one on exactly one chain. A full load takes 2,375 shift cycles,
23.8 us at 100 MHz.

Every flop of the synthesized netlists is on a chain, the way
retirement's included. The three revisions have the same chains, since the
timing rounds swap the Vt of logic cells only and the spare flops are on no
chain. The scan shift check on the final netlists of each revision (``make
scan-shift CHECK_STAGE=final VARIANT=...``) gives the lengths and
inversions above. ``make scan-chains`` walks the final DEFs from each
``scan_in`` through SI, QN and the buffers between them. It compares the
chains of each timing round with the base's, and the chains of each
revision with spares with those of its layout without them, which must
hold the same flops in the same order on the same SDFH cells.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
   * - functional
     - 0
     - 0
     - ``core_clk`` at 900 MHz, 940 MHz or 1.0 GHz, ``link_clk`` at 1.0 GHz
     - as the system needs
   * - scan shift
     - 1
     - 1
     - both at 100 MHz
     - both held high
   * - scan capture
     - 1
     - 0
     - both at 100 MHz
     - both held high

``scan_en`` is also the test enable of every clock gate, so all gates are
open while it is high. In the ``shift`` constraints ``scan_mode`` is held at
1, and ``scan_en`` is timed at both levels as an input on ``core_clk`` with
the scan ports' budget, so its tree to every scan enable is timed at 100
MHz. At the top it also reaches the 687 enables of the link-clock chain.
That path is a crossing, and in shift every crossing is bounded by one
period of the mode's link clock, 10 ns (1 ns in functional mode). In every
revision the core-clock enables, the slices' included, meet setup by 4,359
ps at SS in the top's sign-off timing check, and the link chain's enables
meet the shift bound by 4,654 ps. The flat timing check reads 4,397 and
4,667 ps for the same paths, and 167 ps of hold at FF from ``scan_en`` to
the nearest enable. ``scan_en`` reaches the slices through their own
``scan_en`` pins.

The tester drives ``scan_en`` as a ``core_clk`` input. It may change up to
4,000 ps after a rising edge of ``core_clk`` (40% of the shift period,
counted from the mean clock arrival at the block's registers) and must hold
for 0 ps after it. From the port, the change reaches the last of the link
chain's flops in 840 ps at SS, and they need 39 ps of setup. The chain's
clock gates need 855 ps for the path and their setup together. The link
chain therefore needs ``scan_en`` settled about 0.9 ns ahead of the
``link_clk`` edge that is to shift or capture with it. Sign-off checks this
against the 10 ns bound, so a tester that changes ``scan_en`` within the
budget and clocks ``link_clk`` no sooner than one shift period after the
``core_clk`` edge that launched the change meets it with 4.7 ns to spare.
The capture cycle has been timed but not simulated, and no test patterns
have been generated.

Spare cells and metal-only changes
----------------------------------

Both levels of every revision carry islands of spare cells, so that a fix
found after the base layers are released can be made in the metal and via
layers alone (*Specification of the sparse coherence directory*, section
Spare cells). The islands stand at the same sites in all three revisions of
a level, so one metal fix can be drawn once for a level and applied to each
revision's layout.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells
     - area
     - farthest register from a full island
   * - ``dir_slice``
     - 40, numbered 00 to 39
     - 600
     - 61.8 um2 (1.38% of the cells)
     - 16.5 um, 95% within 13.1 um
   * - ``dir_top``
     - 60, numbered 00 to 59
     - 900
     - 92.7 um2 (1.37% of the cells)
     - 17.3 um, 95% within 13.3 um

Every island holds the same fifteen LVT cells: ``SDFHx1``, ``XOR2x1``,
``AOI22x1``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AO21x1``, two ``BUFx2``, two ``INVx1``, ``TIELOx1`` and ``TIEHIx1``.
Instance names are ``spare_NN_KIND``, with ``NN`` the island and ``KIND``
one of ``flop``, ``xor2``, ``aoi22``, ``bufx4``, ``nand2``, ``nor2``,
``and2``, ``or2``, ``ao21``, ``buf0``, ``buf1``, ``inv0``, ``inv1``,
``tielo`` and ``tiehi``. The island's net ``spare_NN_lo`` joins the
``TIELOx1`` output to every input of the other cells, the flop's ``CLK``,
``D``, ``SI`` and ``SE`` included. Outputs are unconnected. The spares are
placed FIRM. The islands' sites and centres are listed in
``build/spares/sites/LEVEL.tcl`` and ``LEVEL.txt``, which ``make spares``
writes, and the hand-off DEF holds them.

The spare flops are on no scan chain and no clock tree. The chains, their
ports, lengths and order are those of the layout without spares, and the
hand-off netlist names the spare flops beside the chain flops, so a test
program that takes its chains from the netlist must walk them from
``scan_in`` (the spare flops' ``SI`` is tied low). The spares leave the
slice's abstract and pins unchanged, and draw leakage only. The
decap that gave way to them is 63.5 um2 of the slice's 8,311 um2 and 94.4
um2 of the top's 9,428 um2.

A metal-only fix is made on the routed database of the revision: disconnect
the spare inputs that it uses from their tie net, connect them and the
spare outputs to the nets of the fix, destroy the wires of every changed net,
route those nets incrementally, and stream the GDS, with no placement step
and no fill step. ``eco/metal_trial.tcl`` is an example that keeps the
function. ``make metal-only-check METAL_BEFORE=DIR METAL_AFTER=DIR``
compares two layouts of one level and revision (each folder holding
``final.def`` and ``final.gds``). It fails on any instance added, removed,
moved, flipped or with another master, fill, decap and taps included, or on
any difference in the layers below M1 of the flattened GDS, and it lists the
metal and via layers that changed. The trial on the 1.0 GHz slice is in the
run record *Spare cells*.

Power
-----

Power is measured at TT (0.70 V, 25 C) on the testbench's sustained workload
run on the final netlist with extracted parasitics, by the sign-off runs of
each revision. The workload runs at the revision's own period, 1.112 ns in
the base (signed off at 1.111 ns), 1.064 ns in ``eco940`` and 1.000 ns in
``bin1000``, and the top counts each slice at the power of the slice's run
of the same revision (records *Gate-level simulation, slice power and the
flat annotation*, *Whole sign-off of both levels*, *940 MHz revision, ECO
round 1* and *1.0 GHz revision, ECO round 2*).

.. list-table::
   :header-rows: 1

   * - group
     - ``dir_slice-base``
     - ``dir_slice-eco940``
     - ``dir_slice-bin1000``
     - ``dir_top-base``, slices included
     - ``dir_top-eco940``, slices included
     - ``dir_top-bin1000``, slices included
   * - total
     - 35.21 mW
     - 36.05 mW
     - 37.40 mW
     - 170.43 mW
     - 174.73 mW
     - 181.56 mW
   * - macros
     - 27.82 mW (five 256x128 SRAMs)
     - 28.37 mW
     - 29.18 mW
     - 160.54 mW (four slices and three two-port SRAMs)
     - 164.43 mW
     - 170.65 mW
   * - clock tree
     - 2.52 mW
     - 2.63 mW
     - 2.80 mW
     - 3.18 mW
     - 3.30 mW
     - 3.49 mW
   * - other sequential cells
     - 3.62 mW
     - 3.77 mW
     - 4.03 mW
     - 4.08 mW
     - 4.25 mW
     - 4.51 mW
   * - combinational cells
     - 1.25 mW
     - 1.27 mW
     - 1.39 mW
     - 2.63 mW
     - 2.74 mW
     - 2.91 mW
   * - leakage, included above
     - 0.69 mW
     - 0.69 mW
     - 0.70 mW
     - 0.49 mW (the top's own cells and SRAMs)
     - 0.49 mW
     - 0.49 mW
   * - current on each rail at 0.70 V
     - 50 mA
     - 52 mA
     - 53 mA
     - 243 mA
     - 250 mA
     - 259 mA

The 940 MHz revision draws 2.4% more than the base in the slice and 2.5%
more at the top. It finishes the same workload in 4.3% less time, so the
energy of the run falls a little (167.4 nJ against 170.9 nJ in a slice). The
1.0 GHz revision draws 6.2% more than the base in the slice and 6.5% more at
the top, and takes 10.0% less time, so a slice spends 163.4 nJ on the run.
The leakage that the SLVT swaps add is 0.0095 mW in the slice of
``bin1000`` and less elsewhere.

The analysis adds the specification's macro power to each SRAM's own power
from its Liberty view: 3 mW to every 256x128 SRAM and 1.5 mW to every
two-port SRAM. The figures per macro come from the instance lists of the
same six runs.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - Liberty power on the workload, ``base`` / ``eco940`` / ``bin1000``
     - counted, with the added power, ``base`` / ``eco940`` / ``bin1000``
   * - 256x128 SRAM
     - 5 in each slice
     - 2.56 to 2.57 / 2.67 to 2.68 / 2.83 to 2.84 mW each
     - 5.56 to 5.57 / 5.67 to 5.68 / 5.83 to 5.84 mW each
   * - 128x64 two-port SRAM (recall contexts)
     - 1
     - 4.98 / 5.20 / 5.52 mW
     - 6.48 / 6.70 / 7.02 mW
   * - 64x64 two-port SRAM (deferred reads)
     - 1
     - 4.97 / 5.18 / 5.51 mW
     - 6.47 / 6.68 / 7.01 mW
   * - 64x64 two-port SRAM (recall queue)
     - 1
     - 5.24 / 5.35 / 5.51 mW
     - 6.74 / 6.85 / 7.01 mW

The static IR drop may reach 3% of the supply on each rail from the feed
points to every cell. The specification shares it out as 2.0% in the top and
1.0% inside each slice, because the drops of the two levels add. All three
revisions keep these limits.

.. list-table::
   :header-rows: 1

   * - rail and revision
     - ``dir_slice`` (limit 1.0%)
     - ``dir_top`` (limit 2.0%)
     - sum (limit 3%)
   * - ``VDD``, ``base``
     - 0.44% (3.05 mV at a leaf clock buffer)
     - 1.56% (10.9 mV at ``u_slice3``)
     - 2.00%
   * - ``VDD``, ``eco940``
     - 0.46% (3.18 mV at the same buffer)
     - 1.60% (11.2 mV at the same point)
     - 2.05%
   * - ``VDD``, ``bin1000``
     - 0.48% (3.39 mV at the same buffer)
     - 1.66% (11.6 mV at the same point)
     - 2.14%
   * - ``VSS``, ``base``
     - 0.44%
     - 1.36%
     - 1.80%
   * - ``VSS``, ``eco940``
     - 0.46%
     - 1.40%
     - 1.85%
   * - ``VSS``, ``bin1000``
     - 0.49%
     - 1.45%
     - 1.93%

The slice is fed over its M6 supply pins, and the top from the bump array
above. The drops are those of the ``ir`` check of each sign-off run, and the
level figures check adds them up.

SLVT cells may make up at most 28% of the cells of each level in every
revision. The ECO rounds use Vt swaps, so the share is the figure to watch.

.. list-table::
   :header-rows: 1

   * - level
     - ``base``
     - ``eco940``
     - ``bin1000``
     - limit
   * - ``dir_slice``, 29,581 cells
     - 0.8%
     - 1.6%
     - 3.0%
     - 28%
   * - ``dir_top``, 48,165 cells
     - 4.5%
     - 4.5%
     - 4.6%
     - 28%

The shares are those of the level figures check on each revision.

Estimates and what is not checked
---------------------------------

- The kit has typical timing views only for the SRAMs. Every SRAM path is
  therefore an estimate, timed with a 10% derate on the macro's delays
  against the 5% of the cells, at every corner. The slice's Liberty views
  and every slack that passes through an SRAM carry this.
- The DRC deck samples windows of the die: 236 of 1,176 at the top and 48
  of 240 in the slice were checked in the sign-off runs of each revision. A
  fault in the other windows would not be seen.
- ASAP7 has no LVS deck and no antenna rules. Sign-off traces the metal and
  vias to the cells' pins instead of comparing devices.
- Glitch power is not counted, and power is measured at TT only. The
  SRAMs' power is what their Liberty views and the added figures give, so
  power and IR drop are estimates.
- The IR figures hold only for the bump array described above.
