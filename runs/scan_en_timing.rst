Timing of scan_en in shift mode
===============================

Both sign-off modes held ``scan_en`` by case analysis, so the tree that
drives the scan enables was timed in no mode. The shift constraints now time
it as an input where that is possible.

In the slice ``scan_en`` is an input on ``core_clk`` with the port budget of
60% of the 10 ns shift period. The whole sign-off run ``dir_slice-base``
reads the shift mode's worst setup at that port (the flow's own layouts, no
change)::

    Startpoint: scan_en (input port clocked by core_clk)
                                            2.6187   slack (MET)

Shift setup at SS went from 3.351 ns to 2.619 ns, and hold is unchanged at
+8.6 ps at FF, as in ``dir_slice-eco940``.

At the top, ``scan_en`` also reaches the 686 enables of the link-clock chain.
From a core-clock launch that path is a crossing, which the limits bound to
1 ns, and the scan ports' budget alone is 4 ns. Three forms were tried in
sign-off's timing checks on ``dir_top-eco940``:

====================================================  =================================================
constraint                                            outcome
====================================================  =================================================
input on ``core_clk`` only                            slack -4,432 ps against the crossings' bound
inputs on both clocks, false paths across through     constrained: 7,877 enables with no bound;
the port                                              exceptions: the false paths match no path
inputs on both clocks, ``set_max_delay`` of one       sdc: a max delay of 10 ns, where the limits
shift period to ``link_clk``                          allow at most 1 ns
====================================================  =================================================

So the top's shift constraints hold ``scan_en`` high again, and the flat
timing check frees it in its shift sessions and times it from the port
(``make flat-timing``, both revisions alike):

====================================  ==========================================
item                                  result
====================================  ==========================================
setup to core-clock enables, SS       +4,020.5 ps at ``u_slice2/u_plru.g_set[132].u_gate.u_icg/SE``
hold to core-clock enables, FF        +31.2 ps at ``u_rsp_crossbar.skid_data[50]$_DFFE_PP_/SE``
setup to link-clock enables, SS       -4,432.5 ps at ``u_recall_queue.lk_rcl_data[44]$_DFFE_PP_/SE``
====================================  ==========================================

The last item is open in signoff/pending. A scan enable for each clock
domain would mend it, which is an RTL change after freeze.

Bound by the mode's link period
-------------------------------

The 1 ns bound was one period of the 1 GHz link clock in functional mode.
In shift both clocks run at 100 MHz, so one link period is 10 ns there, and
the locked top limits now allow a longest ``set_max_delay`` of 10 ns. The
top's constraints bound every crossing and the reset pins by
``$link_period``, which is 1,000 ps in both functional SDCs and 10,000 ps
in shift, and the shift SDC no longer holds ``scan_en``. It is timed as a
``core_clk`` input with the scan ports' 40% budget, as in the slice, and
``scan_mode`` stays held.

Sign-off's timing checks on the unchanged routed tops (``--only timing``,
both revisions alike) read the link chain's enables in the path-delay
group of the shift mode at SS::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_recall_queue.lk_rcl_data[44]$_DFFE_PP_
                              4.0000    4.4217 ^ input external delay
                                        5.3976   data arrival time
                             10.0000   10.0000   max_delay
                                        4.5652   slack (MET)

The shift mode's worst setup is now ``scan_en`` to the slice pin
``u_slice2/scan_en`` at +4.008 ns, and its worst hold is a chain path at
+8.5 ps at FF, as before. The functional modes' effective SDCs written by
sign-off are byte for byte those of release 1.0 in both revisions, and the
functional slacks are unchanged.

=====================================  =============================  ==============================
item (both revisions)                  release 1.0                    now
=====================================  =============================  ==============================
crossing bound, ``func`` / ``shift``   1 ns / 1 ns                    1 ns / 10 ns
``scan_en`` in the top's ``shift``     held at 1                      ``core_clk`` input, 4 ns budget
sign-off shift setup, SS               +297.9 ps (reset pins, 1 ns)   +4,008.4 ps (``scan_en``)
sign-off shift hold, FF                +8.5 ps                        +8.5 ps
timed endpoints, top                   33,375                         41,254
exceptions / excepted endpoints        9 / 274                        8 / 1,678
flat check, link-chain enables, SS     -4,432.5 ps against 1 ns       +4,567.5 ps against 10 ns
flat check, core enables, SS / FF      +4,020.5 / +31.2 ps            +4,020.5 / +31.2 ps
flat check items passed                20 of 22                       22 of 22
=====================================  =============================  ==============================

The case analysis on ``scan_en`` is gone, which takes one from the
exceptions, and the excepted endpoints grow because ``scan_en`` now reaches
the link-clock flops under the shift bound.

With no clock gate's SE held in any mode, the flat check and the hand-off
read-back now read the kit's sequential Liberty as it is. The run-time
copies without the clock gate's arc condition are gone, and the hand-off
tests show the read-back failing on a small netlist whose gate has SE held
high.
