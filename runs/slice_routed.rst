Slice, clock tree to GDS
========================

The ten-way slice now goes from its placed database to GDS by make
(``make final-slice``, ``make build/dir_slice/final.gds``), one script a
stage: ``flow/clock_tree.tcl``, ``global_route.tcl``, ``detail_route.tcl``,
``fill.tcl``, ``eco.tcl`` and ``final.tcl``, and ``flow/stream_gds.py`` for
the GDS. From the clock tree on, each stage times the slow corner for setup
and the fast one for hold in one session, and hold is repaired with 10 ps in
hand at both.

Clock tree
----------

The tree is built from LVT buffers (BUFx16f at the root, BUFx12f to BUFx4f
below), its inner nets on M5 and M6 with double spacing, and clock wires
estimated with M5's values (``set_wire_rc -clock -layer M5``). The five SRAM
clock pins came out as leaves of the register tree without help: at SS their
late arrivals were 240 to 248 ps against 227 to 253 ps at the flops, so they
were not taken off the clock net for the build.

With ``-max_skew 25`` the tree looked balanced at placement (the builder
reported 12.4 ps), but after routing the late arrivals at SS without derates
spread from 209.0 to 239.0 ps, which is 30 ps and no margin. The flops behind
the PLRU's 256 clock gates came last. With ``-max_skew 12`` the builder
delays the ungated branches more, and the routed spread fell to 20 ps, for
about 20 ps more insertion.

.. list-table::
   :header-rows: 1

   * - figure (SS, nominal, extracted)
     - max_skew 25
     - max_skew 12
   * - insertion, earliest to latest flop (ps)
     - 209.0 to 239.0
     - 224.4 to 246.8
   * - skew (ps)
     - 30.0
     - 22.4
   * - setup slack at SS (ps)
     - 55.5
     - 48.9
   * - hold slack at FF (ps)
     - 10.4 (after the ECO)
     - 8.6

The limits are 280 ps of insertion and 30 ps of skew. The whole sign-off
run on this layout read ``clock_skew_ns`` 0.0187, ``clock_latency_ns``
0.226 (mean, at SS) and a clock slew of 26.6 ps.

Routing
-------

The first detailed route left two M4 spacing faults, each a line 84 um long::

    violation type: Metal Spacing
        srcs: inst:g_memory\[1\].u_sram.u_macro inst:g_memory\[2\].u_sram.u_macro
        bbox = (80.1700, 8.8800) - (80.1900, 92.8800) on Layer M4

The back-to-back SRAMs (S1 and S2, S3 and S4) were snapped to the site grid
and stood 20 nm apart, so their M4 obstructions broke the spacing rule. The
floorplan now abuts an SRAM exactly against the one before it. The route is
then clean (``Number of violations = 0``).

Global routing ends with no overflow: 767 tracks on 728 gcell edges exceed
the capacity as adjusted by 25%, and every one of those edges still has free
tracks. The tightest area is at 110%. Global routing costs 46 ps
of setup before repair (-46.6 ps), which the repair on the routes takes back
(+24.3 ps), and detailed routing gives about 25 ps more, as extracted.

Fillers
-------

``filler_placement`` stopped with ``DPL-0050 No fillers found for SLVTN``,
because rows that hold SLVT cells need SLVT fillers. The fill list now holds
the LVT and SLVT fillers and decaps.

ECO
---

The ECO stage extracts the routed and filled layout and repairs only if
setup misses or hold is under 5 ps. On the first routed slice (max_skew 25)
it found 3.57 ps of hold at FF, added 250 hold buffers, routed them
incrementally and ended at 10.39 ps with no router violation. On the layout
now in the build folder it found 48.90 ps of setup and 8.57 ps of hold and
passed the database through unchanged.

A first version of the stage read -19.8 ps of hold: ``extract_parasitics``
without ``-for_timing`` leaves the timer without parasitics, and the check
ran on bare wires. All stages now extract with ``-for_timing``.

Scan enable
-----------

The flow leaves ``scan_en`` free so that both the functional and the shift
paths are repaired. Once the tree stands, the port budgets count from the
registers' mean clock arrival, and the paths from ``scan_en`` to the clock
gates' SE pins (timed by no sign-off mode, where ``scan_en`` is a constant)
failed by 20 ps and drew repair. From the clock tree on, the flow sets a
setup false path from ``scan_en`` and ``scan_mode``; their hold stays timed.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed, extracted
   * - setup slack at SS (ps)
     - 43.07 (ideal clocks)
     - 48.90
   * - hold slack at SS / FF (ps)
     - 23.13 / not run
     - 27.44 / 8.57
   * - global route overflow
     - not run
     - 0
   * - router violations
     - not run
     - 0
   * - cells, no fill or taps
     - 27,530
     - 29,779 (1,695 hold buffers, 354 clock buffers)
   * - SLVT share
     - 8.8%
     - 0.7%
   * - utilization
     - 0.538
     - 0.55

The figures are the flow's own extraction with the platform's rules. The
SRAM timing rests on its typical-only view, so it is an estimate.

Sign-off
--------

This is the slice layout that both revisions sign off, because the grid
changes that followed were made at the top alone and the 940 MHz ECO swaps
Vt on this layout. ``make signoff`` ran the first whole sign-off of the slice on it
(``slice_signoff`` in the run table, whose folder now holds the later passing
run ``dir_slice-base``). Every layout and timing check passed:
placement, grid, macros, routing (0 router violations, no opens or shorts),
drc (on 48 of 240 windows), lvs, equiv, crossings, sdc, constrained,
exceptions, electrical, clocks and slack. Setup slack is 57.5 ps at SS and
hold slack 8.6 ps at FF, in both modes. The verdict is SIGNOFF FAIL on
checks that rest on the RTL and the bench, which were being changed in the
working tree during the run (a syntax error at ``rtl/lib/secded_decode.sv``
line 31, a bench that fails every test, an assertion in the recall queue in
gate-level simulation), on the design file's macro list, and on the run
record. Each stood in ``signoff/pending`` until the record *Whole sign-off
of both levels*, where the slice passes with the same setup and hold.

The project's own checks on the routed netlists passed: ``make scan-shift
CHECK_STAGE=final`` (26 passed, every chain of both levels) and ``make
xcheck CHECK_STAGE=final``.
