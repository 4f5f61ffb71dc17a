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
