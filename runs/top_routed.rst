Top, clock tree to GDS
======================

The top runs the same stages as the slice (``make final-top``, ``make gds``),
on the views of the routed slice: its abstract, and Liberty for SS, TT and
FF, each written in a session of its own from an SDC without driving cells.
This record covers the first routed top, the layout of commit ``8cc318e``.
The grid changes that followed (records *Top, supply drop and crossings* and
*Whole sign-off of both levels*) rebuilt its placement, clock tree and
routing, and the result table below gives the layout that was signed off
beside it.
The SS view gives the slice's clock tree as 204 to 274 ps of
``max_clock_tree_path`` over its slew range, and the top's tree is balanced
against it.

Clock tree
----------

The trunk was first built by hand: buffers on a line from the west port to
the die's centre, and the tree built below the last one with ``-clk_nets``. That
option builds a tree only on the nets it lists, so the 252 clock gates'
output nets had to be listed too, and each got a tree of its own that was
not balanced against the rest::

    network latency u_slice1/core_clk                            358.85
    network latency u_engine.u_context.epoch[17]$_DFF_P_/CLK     871.05
    worst slack max -599.37

The tree builder's own tree, from the port, already runs as a single line
of buffers (the root at the port, then 134 um and about 220 um in) before it
first branches, because the sinks' middle lies near the centre. The stage
now takes that tree, moves the branching buffer onto the centre line (it
stood 20.5 um west of it, and a first check with a tolerance of 20 um
stopped the stage there), and stops if the port branches before it.

The plain tree then failed setup by 314 ps on paths from ``scan_en`` to the
SE pins of the acknowledgment FIFO's clock gates on ``link_clk``. Once the
tree stands, the port's budget counts from the mean arrival of ``core_clk``
(434 ps), and the crossing's 1 ns bound does not remove that. ``scan_en``
is a constant in both sign-off modes, so no mode times this path. From the
clock tree on, the flow sets a setup false path from ``scan_en`` and
``scan_mode`` (``flow/load.tcl``). Their hold stays timed, and the
constraints are unchanged.

Insertion at SS without derates, extracted (``make final-top``):

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
     - limit (ps)
   * - the four slice clock pins
     - 147.8 to 152.9
     - 270
   * - spine registers on ``core_clk``, 1st to 99th percentile
     - 382.0 to 397.6
     -
   * - latest spine register
     - 406.1
     - 595 flat
   * - ``link_clk`` registers and the recall queue's read clock
     - 123 to 150
     - 350, skew 80

The slice's own tree adds 224 to 247 ps below its pin, so its flops land at
about 372 to 400 ps against 382 to 406 ps for the spine's. Flat insertion
and skew with derates were not measured: that is the project's
clock-insertion check, run by ``make signoff``.

Routing
-------

The spine is 40 um tall and holds 86% of its area in cells. With the
recall context memory 24 um east of the centre, global routing overflowed
(893 nets had to cross the line x = 265 um, where the router counted 848
tracks), because the memory blocks M1 to M4 over 33.6 of the
40 um, right where the crossbars' nets cross to the engine. With the layer
adjustment cut from 25% to 10% it passed, but a clock leaf net took a
detour round the die's edge (130 ps of wire at FF), hold failed by 57 ps
and detailed routing left 98 faults.

Moving the memory east cleared the overflow, and every fault that was left
stood in a 0.2 um column at the memory's pin edge:

.. list-table::
   :header-rows: 1

   * - context memory (um from the centre)
     - what changed
     - router violations
   * - 24
     - layer adjustment 0.10
     - 98
   * - 56
     - deferred memory moved to 72
     - 496
   * - 56
     - x on the M5 track grid
     - 455
   * - 56
     - soft placement blockage 6 um in front of the pins
     - 481
   * - 96
     - deferred memory moved to 56
     - 177
   * - 96
     - x half an M5 pitch off the track grid
     - 0

The 128x64 memory has 212 pins 0.144 um apart on its west edge, on M4,
with supply rails on M4 0.024 um behind them. Where an M5 track passes over
a pin, the router came down from M5, and the M4 enclosure of the via
reached past the pin onto the rails and the obstruction::

    Metal Spacing  net:_08498_ inst:u_engine.u_context.u_context_memory.u_macro
        bbox = (336.8990, 101.1360) - (336.9640, 101.1600) on Layer M4
    Short          net:_08500_ net:VDD
        bbox = (336.9120, 101.4240) - (336.9370, 101.4480) on Layer M4

With x half an M5 pitch off the tracks, no track passes over a pin, the
router enters each pin along M4, and detailed routing closes. A hard
blockage in front of the pins stopped detailed placement, because the rows'
end caps and taps stood in it, and was dropped.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed, extracted
     - signed-off layout (``b0821c8``), extracted
   * - ``core_clk`` setup slack at SS (ps)
     - 59.16 (ideal clocks)
     - 45.90
     - 76.16
   * - ``link_clk`` setup slack at SS (ps)
     - 169.72
     - 240.98
     - 234.85
   * - hold slack at SS / FF (ps)
     - 16.46 / not run
     - 27.84 / 9.12
     - 25.99 / 8.68
   * - global route overflow
     - not run
     - 0 (one gcell edge over the 10% adjusted capacity, with free tracks)
     - 0 (the same)
   * - router violations
     - not run
     - 0
     - 0
   * - cells, no fill, taps or macros
     - 33,950
     - 44,849 (2,996 hold buffers, 443 clock buffers)
     - 45,099 (2,931 hold buffers, 613 clock buffers)
   * - SLVT share
     - 7.3%
     - 4.0%
     - 4.6%
   * - utilization, slices and SRAMs counted
     - 85.0%
     - 86%
     - 85.6%

The third column comes from the final and ECO stages' logs of the signed-off
layout, whose ECO stage also found nothing to repair, the counts from its
final DEF (instances named ``hold*`` and ``clkbuf*``), and the utilization
from the placement check of sign-off run ``dir_top-base``.

The figures are the flow's own extraction and rest on the slice's routed
views and the typical-only SRAM views, so they are estimates. The ECO stage
found nothing to repair (45.90 ps of setup, 9.12 ps of hold). The slice's
FF view was not a prerequisite of the top's floorplan at first, so routing
runs before the last one used an FF view of an earlier slice. It now is,
and the layout in the build folder was rebuilt on the current views.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the final top passed:
setup 55.3 ps and hold 8.9 ps over both modes and corners, a skew of
21.2 ps and a mean insertion of 394 ps at SS over the top's own registers,
and every port register within 4.5 ps of the mean. The first whole run of
this layout (``top_signoff`` in the run table, whose folder now holds the
later passing run) then passed placement, grid, macros,
routing, lvs, equiv, rtl, design, size, structure, sdc, constrained,
exceptions, electrical, clocks, slack and power. It failed on:

- ``ir``: 2.93% of drop on VDD and 2.66% on VSS, against 2.0%, at the
  recall queue's SRAM near the east edge. The grid is fed only over its
  22 and 23 M9 pin shapes, because no bump feed points are configured yet.
  M5 straps every 1.08 um over the spine SRAMs (a grid of their own) moved
  the placement enough that detailed routing left 64 violations, so they
  were taken out again.
- ``crossings``: 543 crossings with no ``[[crossing]]`` entry in the
  configuration.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the bench's reset
  test with seed 3, 70% of mutants caught, and an assertion of the slice's
  response queue in gate-level simulation, on the RTL of the working tree.
- ``levels`` (the slice's own run failed) and ``record``.

drc passed on 236 of the die's 1,176 windows (36 minutes). The goals held:
1,997 responses and 1,000 recalls per thousand cycles, 128 recalls in
flight and an idle latency of 10 cycles. Each miss stands in
``signoff/pending``.

The project's own checks on the routed levels: ``scan-shift`` and
``xcheck`` on the final netlists passed. ``clock-insertion`` read 439.2 ps
of flat insertion and 45.0 ps of skew on ``core_clk`` (limits 595 and
100), and ``flat-timing`` 53.0 ps of setup at SS and 8.6 ps of hold at FF,
but both fail because the flat session finds 4 drivers without
parasitics. ``level-figures`` passed utilization (54.96%) and the SLVT
share (0.7% and 4.0%) and failed the IR split. On the signed-off layout the
same checks pass, with 431.4 ps and 33.6 ps on ``core_clk``, setup +53.0 ps
and hold +8.5 ps, and SLVT 0.7% and 4.6% (record *Whole sign-off of both
levels*).
