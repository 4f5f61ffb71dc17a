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

Two revisions are delivered. Both have the same RTL, netlist function, clock
tree, floorplan, macros, pins and outline, so every table of outline, pins
and layers below holds for both.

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
     - top
     - timing ECO rounds on the base layouts (sizing, Vt swaps and buffers,
       at most 3% of the instances of a level), each proved equivalent to
       the RTL
     - ``dir_slice-eco940`` and ``dir_top-eco940``

Figures of the ``base`` revision come from its sign-off runs and from the
project's own checks on the same layouts (record *Whole sign-off of both
levels*). For ``eco940`` this page gives the targets only. Its measured
figures come from its own sign-off runs.

Hand-off views
--------------

``make handoff`` builds the views of both revisions into
``build/handoff/REVISION/LEVEL``, where REVISION is ``base`` or ``eco940``
and LEVEL is ``dir_slice`` or ``dir_top``.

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
       kit has one set of extraction rules, so the three hold the same
       wire capacitance (75.8 pF in the top, 59.5 pF in a slice, sign-off
       runs ``dir_top-base`` and ``dir_slice-base``).
   * - SDC
     - both
     - one file for each level, mode (``func``, ``shift``) and revision,
       written out with every number in place. It sources nothing, and the
       reference pin of the port budgets (see `Port timing`_) is named.
   * - manifest
     - both
     - every file of the folder with its checksum and the run that made it

Every view is read back once by a tool that consumes it, and the target
fails if one can't be read. Nothing builds a Liberty or a LEF abstract of
``dir_top``. The chip places the block from its routed database or GDS and
times it from its netlist, SPEF and SDC, with the slices' Liberty views or
their own netlists and SPEF.

Outline and macros
------------------

The die of ``dir_top`` is 481.68 x 234.09 um (2.06:1) and that of
``dir_slice`` 233.712 x 93.96 um, from the layouts that the sign-off runs
``dir_top-base`` and ``dir_slice-base`` checked. Coordinates below are from
the lower-left corner of the die.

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
     - 115.34 to 135.28
   * - ``ha_rsp<i>_valid``, ``ha_rsp<i>_data``, ``ha_rsp<i>_ready``
     - 264
     - west
     - M4, M6
     - 97.93 to 113.96
   * - ``core_clk``
     - 1
     - west
     - M4
     - 117.036
   * - ``scan_en``
     - 1
     - west
     - M6
     - 117.904
   * - ``scan_mode``
     - 1
     - west
     - M4
     - 125.580
   * - ``core_rst_n``
     - 1
     - west
     - M6
     - 125.712
   * - ``scan_in[19:0]``
     - 20
     - west
     - M4, M6
     - 87.06 to 146.96
   * - ``scan_out[19:0]``
     - 20
     - west
     - M4, M6
     - 94.57 to 137.49
   * - ``link_clk``
     - 1
     - east
     - M4
     - 117.036
   * - ``link_rst_n``
     - 1
     - east
     - M6
     - 125.456
   * - ``lk_rcl_*``, ``lk_ack_*``, ``lk_active``
     - 101
     - east
     - M4, M6
     - 103.31 to 124.33
   * - ``VDD``, ``VSS``
     - 88, 89 straps
     - whole die
     - M9
     - vertical straps, see `Power grid and bumps`_

Note that the ports of the link-clock chain (``scan_in[19]`` at y = 87.056
um on M6 and ``scan_out[19]`` at y = 94.572 um on M4) stand on the west edge
with the other test pins, although their flops sit at the east end of the
spine. The pins are frozen for both revisions.

The slice's pins are internal to the block and matter only for flat timing
and for checks at the chip level. All 373 signal pins are on M5 (vertical),
0.024 x 0.084 um, on one edge. For ``u_slice0`` (R0) that is the south edge,
which faces the spine, and x counts from the slice's west edge. The other
three copies are mirrored, so every slice's pins face the spine and the
die's vertical centre line.

.. list-table::
   :header-rows: 1

   * - slice pins
     - count
     - x (um)
   * - ``rcl_*`` (recall descriptor)
     - 76
     - 152.46 to 207.18
   * - ``rsp_*`` (response)
     - 68
     - 155.53 to 210.35
   * - ``scan_en``
     - 1
     - 156.59
   * - ``cpl_*`` (completion or replay)
     - 75
     - 184.43 to 216.01
   * - ``req_*`` (request)
     - 69
     - 187.50 to 214.48
   * - ``core_clk``
     - 1
     - 191.53
   * - ``def_*`` (deferred read or done)
     - 74
     - 195.85 to 218.32
   * - ``rst_n``
     - 1
     - 204.88
   * - ``scan_out[3:0]``
     - 4
     - 217.07 to 217.74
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
     - signals (6,214 um of wire in all), supply straps 0.544 um wide on a
       5.4 um pitch over the whole die
   * - M8
     - not used
     - supply straps 1.6 um wide on a 5.4 um pitch over the whole die, no
       signals
   * - M9
     - not used
     - supply straps 1.6 um wide on a 5.4 um pitch over the whole die, no
       signals, and these are the block's supply pins

The block's top grid uses M8 and M9 over the whole die, so the chip can
route no signal across the block. Wire lengths are from the sign-off run
``dir_top-base``, and the straps were read from the routed DEF.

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
configuration (record *Top, supply drop and crossings*).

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
     - ``base``, limit
     - ``base``, measured
     - ``eco940``, target
     - run
   * - ``core_clk`` insertion, latest sink
     - 595 ps
     - 431.4 ps (earliest 345.2 ps), 27,598 sinks
     - at most 595 ps
     - clock insertion check, *Whole sign-off of both levels*
   * - ``core_clk`` skew
     - 100 ps
     - 33.6 ps
     - at most 100 ps
     - same
   * - ``link_clk`` insertion, latest sink
     - 350 ps
     - 156.9 ps (earliest 122.5 ps), 687 sinks
     - at most 350 ps
     - same
   * - ``link_clk`` skew
     - 80 ps
     - 10.2 ps
     - at most 80 ps
     - same
   * - ``core_clk`` mean arrival at the top's registers, SS / TT / FF
     - 
     - 393.2 / 298.9 / 245.4 ps
     - 
     - sign-off run ``dir_top-base``
   * - ``link_clk`` mean arrival, SS / TT / FF
     - 
     - 137.8 / 100.2 / 79.5 ps
     - 
     - sign-off run ``dir_top-base``
   * - port registers off the mean arrival, SS
     - 5% of the period
     - 4.0 ps (788 registers) on ``core_clk``, 2.3 ps (103) on ``link_clk``
     - 5% of the period
     - sign-off run ``dir_top-base``

The clock tree is frozen for the ECO, and the sign-off runs of ``eco940``
measure its insertion, skew and arrivals again.

The port budgets count from the mean clock arrival at our registers, so the
chip must build the home agent's tree to the same insertion as our
``core_clk`` and the link layer's tree to that of our ``link_clk``. If the
home agent's registers are clocked 50 ps earlier than our mean arrival, for
example, its outputs reach our pins 50 ps earlier and its inputs must be
captured 50 ps earlier, and that 50 ps comes out of its own budget.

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
  ``lk_active`` rises, and every recall in flight is sent again.

The minimum length of each reset, the cycles until each port is ready, and
the rules for the link layer around ``lk_active`` are in *Interface of the
sparse coherence directory*, sections Resets and Rules for the agents and
the link layer. In the test modes the synchronizers are bypassed, and both
resets must be held high.

Port timing
-----------

Each budget is the time that the outside may take, counted from the mean
clock arrival at our registers. An input budget is its latest arrival after
that clock edge, and an output budget is the time that the outside needs
before the next edge. The minimum outside delay is 0 ps at the mean arrival,
and the block meets hold with that. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``base``, 900 MHz
     - ``eco940``, 940 MHz
     - ``shift``, 100 MHz
   * - ``ha_*``, in and out
     - ``core_clk``
     - 444 ps (40%)
     - 425 ps (40%)
     - 4,000 ps (40%)
   * - ``lk_*``, in and out
     - ``link_clk``
     - 450 ps
     - 450 ps
     - 4,500 ps (45%)
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 444 ps (40%)
     - 425 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``link_clk``
     - 400 ps (40%)
     - 400 ps (40%)
     - 4,000 ps (40%)
   * - ``core_rst_n``, ``link_rst_n``
     - none
     - 1,000 ps inside the block
     - 1,000 ps inside the block
     - held high

The clocks carry a setup uncertainty of 3% of the period (33.3 ps at
900 MHz, 31.9 ps at 940 MHz, 30 ps on ``link_clk``) and a hold uncertainty
of 8 ps. Cells and nets are derated by 5% early and late. No path runs from
an input to an output without a flip-flop between them, and every ``ready``
and credit output comes from a flip-flop.

Scan
----

The block has 20 scan chains, and none mixes clock domains. Chain c of slice
s is chain 4s + c of the block, so chains 0 to 15 run through the four
slices. Every chain's ports are on the west edge. The lengths below are those
of the routed netlists, from the scan shift check that ``make signoff`` runs
(record *Whole sign-off of both levels*, 26 of 26 checks passed). An
inverting chain gives out the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - where
     - clock
     - flops
     - inverting
   * - 0, 4, 8, 12
     - ``scan_in``, ``scan_out`` of the same index
     - chain 0 of slice 0 to 3
     - ``core_clk``
     - 1,289
     - yes
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - same
     - chains 1 to 3 of each slice
     - ``core_clk``
     - 1,290
     - no
   * - 16, 17
     - same
     - top
     - ``core_clk``
     - 2,312
     - no
   * - 18
     - same
     - top
     - ``core_clk``
     - 2,313
     - yes
   * - 19
     - same
     - top, east end of the spine
     - ``link_clk``
     - 686
     - no

The block holds 28,259 scan flops (5,159 in each slice and 7,623 in the
top), every one on exactly one chain. A full load takes 2,313 shift cycles,
23.1 us at 100 MHz.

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
     - ``core_clk`` at 900 or 940 MHz, ``link_clk`` at 1.0 GHz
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
1. The slice's shift constraints time ``scan_en`` as an input with the port
budget, so its tree to every scan enable in the slice is timed at 100 MHz.
The top's shift constraints hold ``scan_en`` high, because its path to the
link-clock chain's 686 enables is a crossing, and the 1 ns bound on every
crossing can't be met from a core-clock launch with the scan ports' 4 ns
budget. The project's flat timing check frees it and times the top's tree
from the port: the core-clock enables, the slices' included, meet setup by
4,020 ps at SS and hold by 31 ps at FF, and the link chain's enables miss
the bound by 4,432 ps (an open item). The tester must therefore settle
``scan_en`` a shift period ahead of the next ``link_clk`` edge. ``scan_en``
reaches the slices through their own ``scan_en`` pins. The capture cycle has been timed but not simulated, and no
test patterns have been generated.

Power
-----

Power is measured at TT (0.70 V, 25 C) on the testbench's sustained workload
run on the final netlist with extracted parasitics, by the sign-off runs
``dir_slice-base`` and ``dir_top-base`` (records *Gate-level simulation,
slice power and the flat annotation* and *Whole sign-off of both levels*).
The top counts each slice at the 35.08 mW of the slice's own run.

.. list-table::
   :header-rows: 1

   * - group
     - ``dir_slice``, each
     - ``dir_top``, slices included
   * - total
     - 35.08 mW
     - 170.26 mW
   * - macros
     - 27.82 mW (five 256x128 SRAMs)
     - 160.01 mW (four slices and three two-port SRAMs)
   * - clock tree
     - 2.39 mW
     - 3.79 mW
   * - other sequential cells
     - 3.58 mW
     - 3.94 mW
   * - combinational cells
     - 1.29 mW
     - 2.52 mW
   * - current on each rail at 0.70 V
     - 50 mA
     - 243 mA

The analysis adds the specification's macro power to each SRAM's own power
from its Liberty view: 3 mW to every 256x128 SRAM and 1.5 mW to every
two-port SRAM. The figures per macro below come from the runs' instance
lists.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - Liberty power on the workload
     - counted, with the added power
   * - 256x128 SRAM
     - 5 in each slice
     - 2.56 to 2.57 mW each
     - 5.56 to 5.57 mW each
   * - 128x64 two-port SRAM (recall contexts)
     - 1
     - 4.98 mW
     - 6.48 mW
   * - 64x64 two-port SRAM (deferred reads)
     - 1
     - 4.97 mW
     - 6.47 mW
   * - 64x64 two-port SRAM (recall queue)
     - 1
     - 5.24 mW
     - 6.74 mW

The static IR drop may reach 3% of the supply on each rail from the feed
points to every cell. The specification shares it out as 2.0% in the top and
1.0% inside each slice, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - rail
     - ``dir_slice`` (limit 1.0%)
     - ``dir_top`` (limit 2.0%)
     - sum (limit 3%)
   * - ``VDD``
     - 0.39% (2.71 mV at a leaf clock buffer)
     - 1.56% (10.9 mV at ``u_slice3``)
     - 1.94%
   * - ``VSS``
     - 0.36%
     - 1.36%
     - 1.72%

The slice is fed over its M6 supply pins, and the top from the bump array
above. The ``eco940`` revision must keep the same limits.

SLVT cells may make up at most 28% of the cells of each level in both
revisions. The ECO uses Vt swaps, so the share is the figure to watch.

.. list-table::
   :header-rows: 1

   * - level
     - ``base``, measured
     - ``eco940``, target
     - run
   * - ``dir_slice``
     - 0.7% of 29,779 cells
     - at most 28%
     - level figures check, *Whole sign-off of both levels*
   * - ``dir_top``
     - 4.6% of 45,099 cells
     - at most 28%
     - same

Estimates and what is not checked
---------------------------------

- The kit has typical timing views only for the SRAMs. Every SRAM path is
  therefore an estimate, timed with a 10% derate on the macro's delays
  against the 5% of the cells, at every corner. The slice's Liberty views
  and every slack that passes through an SRAM carry this.
- The DRC deck samples windows of the die: 236 of 1,176 at the top and 48
  of 240 in the slice were checked in the sign-off runs. A fault in the
  other windows would not be seen.
- ASAP7 has no LVS deck and no antenna rules. Sign-off traces the metal and
  vias to the cells' pins instead of comparing devices.
- Glitch power is not counted, and power is measured at TT only.
- The IR figures hold only for the bump array described above.
