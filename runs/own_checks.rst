Own checks of the routed levels
===============================

Sign-off times each level alone, and the top sees the slices only through
their Liberty views. Three scripts measure what it leaves out. This record
covers their development, committed with ``322e14e``, on the placed
databases of the time, before any level was routed. Their results on the routed layouts are in the
records *Gate-level simulation, slice power and the flat annotation*,
*Whole sign-off of both levels* and *940 MHz revision, ECO round 1*.

============================  ====================================================================
script                        what it checks
============================  ====================================================================
``clock_insertion.tcl``       Flat, at SS in the functional mode with the 5% derates: insertion
                              from each top clock port to every flop and macro clock pin, the
                              slices' included, and the skew over those pins (``core_clk`` at most
                              595 ps and 100 ps, ``link_clk`` 350 ps and 80 ps). If an SDC sets
                              ``set_max_transition -clock_path``, it also reads the slew at every
                              clock-network pin in both modes at SS and FF.
``flat_timing.tcl``           Flat setup and hold, WNS and TNS, in ``func`` and ``shift`` at SS and
                              FF. Any negative slack fails.
``level_figures.py``          Slice utilization (standard cells, taps and macros over the rows'
                              box, 54% within a point). SLVT share of the logic cells at each
                              level, against the 28% cap and the base revision's 15% goal. The
                              IR-drop split (slice 1.0%, top 2.0%, sum 3%) from each level's
                              sign-off ``report.json``.
============================  ====================================================================

The two Tcl scripts share ``flat_design.tcl``. It reads both netlists, links
``dir_top`` with the four ``dir_slice`` copies, reads the mode's SDC and then
the top's SPEF and each slice's SPEF with ``read_spef -path``. Then it fails
any driver that has no parasitics. Each mode and corner gets a session of its
own. Up to four run side by side in fresh copies of the same tool, and a
session that does not print its last line fails. The sequential Liberty is
read from a run-time copy in the work folder, with the ``when`` condition
taken off the clock gates' arcs. Without that, OpenSTA passes no edge through
a gate whose enable is held high in shift mode.

Development runs
----------------

The inputs were copies of ``6_detail_place`` of both levels, taken together
so that each level's netlist, DEF and database match. The slice had been
placed again after the top, which still holds the views of the slice before.
``PLACED=1`` reads
no SPEF and prints a failing ``parasitics`` item, so a development run never
passes. A second set of runs read parasitics estimated from placement
(``estimate_parasitics -placement -spef_file``). These test the SPEF path
with ``-path``, and their figures mean nothing either. Every run here used
the layout tool with four threads (see ``tools/``), and each took 6 to 15
seconds.

=========================================  ======  ======  ==================================================
run                                        passed  failed  main lines
=========================================  ======  ======  ==================================================
clock insertion, placed, no SPEF           2       5       insertion ``core_clk`` 17929 ps, skew 1441 ps
                                                           (no tree yet); ``link_clk`` 350.3 ps, skew 112 ps
clock insertion, estimated SPEF            6       5       28,069 sinks, 20,440 in the slices; no
                                                           ``-clock_path`` limit is set
flat timing, placed, ideal clocks          4       5       setup func SS +106.5 ps; hold func SS -7.9 ps,
                                                           FF -20.8 ps
flat timing, estimated SPEF                4       12      no tree, so slack is about -90 ns
level figures, placed                      5       3       utilization 54.08%; SLVT 6.7% slice, 7.3% top;
                                                           no ``ir_drop_pct`` in either report
=========================================  ======  ======  ==================================================

The estimated runs leave 192 drivers without parasitics. These are the tie
cells at the regfile macros, which the estimate skips. A routed SPEF should
hold them, and ``annotation`` fails until it does.

The same scripts were run in OpenSTA (``sta``) to compare the two timers.

=========================================  ============  ============
run, at SS, slack in ps                    layout tool   sta
=========================================  ============  ============
placed, ideal clocks: setup, hold          +106.5, -7.9  +106.5, -7.9
placed, ideal clocks: ``shift`` setup      +717.5        +723.1
estimated SPEF, ideal clocks: setup, hold  +42.1, +16.5  +43.0, +16.5
estimated SPEF, propagated: setup          -97,657       -11,524
time of one session                        3 to 6 s      29 to 70 s
=========================================  ============  ============

All rows but the second are in ``func``. With ideal clocks the two timers
agree within a picosecond in ``func``, so both read the slices' SPEF onto the
same nets. The 5.6 ps in ``shift`` was not looked into. With propagated
clocks and no tree, each clock net drives thousands of pins at a slew hundreds of times past the
Liberty tables, and the two extrapolate differently. That comparison has to
be repeated once the tree is built. ``openroad`` can't link the netlists
without LEF (ORD-2010), so the scripts run in the layout tool or ``sta``.

Bad inputs
----------

Each script was seen to fail on an input made bad on purpose. The copies are
in ``build/own_checks/bad/``.

=================================================  ==========================================
input                                              result
=================================================  ==========================================
SDC copy with a 60 ps clock-path limit on every    16 failed, all eight slew items among them
clock (estimated SPEF)
the same with a limit of 300,000 ps                the eight slew items pass
slice SPEF missing                                 ``parasitics`` fails and no session starts
``dir_top.func.sdc`` copy at a 600 ps period       ``setup/func/SS`` goes from +106.5 ps to
(placed)                                           -389.2 ps and fails
slice DEF with every cell turned to SLVT           ``slvt/slice`` and ``slvt_goal/slice`` fail
reports with ``ir_drop_pct`` 0.8 and 1.9           8 passed, exit 0
the slice's report at 1.3                          ``ir/slice`` and ``ir/sum`` (3.20%) fail
no ``ir_drop_pct`` in the sign-off reports         ``ir/slice``, ``ir/top`` and ``ir/sum`` fail
=================================================  ==========================================

Some of the lines that the bad inputs gave:

::

    FAIL clock_slew/func/SS/link_clk: worst 1248.5 ps at u_reset.u_link_in_link.metastable$_DFF_P_/CLK (at most 60); 703 pins over
    FAIL parasitics/slice/SS: no SPEF at 'build/own_checks/estimated/missing/dir_slice.spef'
    FAIL setup/func/SS: WNS -389.2 ps, TNS -619783.5 ps
    FAIL slvt/slice: 100.0% of 27810 cells (at most 28%)
    FAIL ir/sum: 3.20% (at most 3%)
    FAIL ir/slice: build/signoff/dir_slice-base/report.json has no ir_drop_pct (the ir check was not run)

The first try of the slew check wrapped ``set_max_transition`` to catch the
limit as the SDC set it. The layout tool reads an SDC without OpenSTA's Tcl
commands, so the wrapper saw nothing. Its own slew report then gave the clock
pins the Liberty's 320 ps as their limit, not the SDC's 60 ps. The script now reads the limit from the
SDC text (a number and ``[all_clocks]`` or ``[get_clocks ...]``), and any
other form of the line fails as unread.

Not run at the time
-------------------

No script had run on a routed layout, a built clock tree or sign-off's SPEF,
and no sign-off report held ``ir_drop_pct``, so every insertion, skew, slack
and IR figure above is a development figure. On the signed-off base the
clock insertion check passes 11 of 11 items and the level figures 8 of 8.
Flat timing passes every annotation and slack item and fails only its two
later items that time ``scan_en`` from its port to the link-clock chain
(record *Timing of scan_en in shift mode*). The slew check has still run
only on copies of the SDC, because no committed SDC sets a clock-path limit.
A netlist with a lengthened clock path was not tried, so no insertion or
skew item has been seen to go from pass to fail.
