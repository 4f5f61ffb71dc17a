Top, first placement
====================

The top was placed with the four slices as hardened blocks, from the abstract
and the slow-corner timing view of the placed 8-way slice (``make
place-top``). The die is 398.7 x 234.1 um.

Timing at SS with ideal clocks misses by 4.8 ps on one endpoint, the
``rsp_ready`` pin of ``u_slice2``. The path leaves the slice at ``rsp_valid``
(159 ps inside the slice), crosses the response crossbar without a register
and enters the slice again at ``rsp_ready``, whose view asks for 303 ps of
setup inside the slice:

::

     158.57  158.57 ^ u_slice2/rsp_valid (dir_slice)
     ...
       0.19  779.22 v u_slice2/rsp_ready (dir_slice)
    -303.25  774.42   library setup time
              -4.80   slack (VIOLATED)

Both ends break the rule that every slice port is registered on the
partition side: ``rsp_ready`` feeds the slice's response queue logic before
any register, and the crossbar's ready is a function of the slice's own
valid. The fix belongs in the RTL (a register on ``rsp_ready`` inside the
slice, or a registered grant in the response crossbar).

The placed top holds 33,686 cells without taps (32,774 on the later RTL),
over the specification's limit of 32,000 before the clock tree and hold
repair are added. Its 6,931
flops are led by the recall context's flags (1,833), the ingress (1,289),
the deferred-read flags (1,240), the engine's return path (600), the
acknowledgment FIFO (598) and the response crossbar (528).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS at SS, placed (ps)
     - -4.80 (-7.16 on the later RTL)
   * - TNS (ps)
     - -4.80
   * - hold at SS, ideal clocks (ps)
     - 9.99
   * - cells, no taps
     - 33,686
   * - SLVT share
     - 11.1%
   * - utilization, slices and SRAMs counted
     - 85%

Not run: the clock tree, routing, the fast corner, and flat timing through
the slices; the slice view is taken before its clock tree, so its arcs are
estimates.
