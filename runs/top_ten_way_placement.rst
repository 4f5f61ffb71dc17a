Top, placement with the ten-way slice
=====================================

The top was placed with four copies of the placed ten-way slice, from its
abstract and its slow-corner timing view (``make place-top``), on the top RTL
with the response crossbar's registered ready and the later recall engine. The slices are
two mirrored pairs on track: ``u_slice0`` north-west (R0), ``u_slice1``
south-west (MX), ``u_slice2`` north-east (MY) and ``u_slice3`` south-east
(R180), with 2 um to the core's edges and an 8 um channel at the centre. The
spine between the rows is 40 um tall. Each slice's pins face the spine and
the die's vertical centre line, where the crossbars meet them.

The die is 479.95 x 234.09 um (2.05:1), against 398.7 x 234.1 um with the
eight-way slice. This is the layout of commit ``6cad79e``. The final slice is
0.86 um wider, so the signed-off die is 481.68 x 234.09 um or 2.06:1
(sign-off run ``dir_top-base``), and the figures of this record are those
of the placed layout only. The spine SRAMs are found by a query on their names, and
the floorplan stops if a query finds no macro or more than one, or if a macro
is left without a place. That was shown with a copy of the settings that
names one more SRAM (``'*u_no_such_memory*' finds 0 macros``, exit 1). The
recall context and the deferred memory stand east of the centre (24 and
40 um), and the recall queue 36 um from the east edge. The home-agent pins
are on the west edge and the link pins on the east edge, on M4 and M6. The
top routes signals on M2 to M7 and adds M7, M8 and M9 straps over the die.

The spine's logic is placed by timing alone, without fences. Its registers
lie as the plan has them, with one exception. Mean x of each unit's named
registers, with the die's centre at 240 um:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - mean x (um)
   * - response crossbar
     - 1,080
     - 61
   * - ingress
     - 1,305
     - 131
   * - request crossbar
     - 8
     - 192
   * - engine (intake, return, issue, context, deferred)
     - 4,458
     - 214 to 346
   * - acknowledgment FIFO
     - 634
     - 403
   * - recall queue
     - 202
     - 432

The response crossbar's queues went west, next to the ``ha_rsp`` ports. The
home agent's budget there (40% of the period outside) is tighter than the
60% that the slice leaves outside at ``rsp_valid``, which favours that
place. Timing met, so it was kept.

Timing
------

The response path from ``u_slice*/rsp_valid`` through the response crossbar
to ``u_slice*/rsp_ready`` is gone. The crossbar now drives each slice's
``rsp_ready`` from its own queue's full flag, so the worst ``rsp_ready`` path
is a flop and three buffers, with 490 ps to spare:

::

      90.53   90.53 v u_rsp_crossbar.g_queue[2].u_queue.full$_DFF_P_/QN
     ...
      15.71  247.70 v u_slice2/rsp_ready (dir_slice)
    -340.27  737.40   library setup time
             489.70   slack (MET)

The slice view still asks 340 ps of setup at ``rsp_ready``, because the
slice's output queue uses it before any register. The placed top meets
every clock:

.. list-table::
   :header-rows: 1

   * - figure
     - eight-way slice
     - ten-way slice
   * - WNS at SS, placed, ``core_clk`` (ps)
     - -7.16
     - 59.16
   * - WNS, ``link_clk`` (ps)
     - not recorded
     - 169.72
   * - TNS (ps)
     - -7.16
     - 0
   * - hold at SS, ideal clocks (ps)
     - 8.46
     - 16.46
   * - cells, no taps
     - 32,774
     - 33,950
   * - SLVT share
     - 11.1%
     - 7.3%
   * - utilization, slices and SRAMs counted
     - 85%
     - 85.0%

The worst ``core_clk`` end is ``u_engine.u_complete.candidate_index[18]``.
The 33,950 cells include 3,872 buffers. Synthesis gave 29,899 cells, well
inside the 1.5 times the planned 32,000 that sign-off's size check allows.

``make check-floorplan-top`` passes (utilization 0.850 within its ceiling of
0.90, chains 16 to 18 with 2,312 or 2,313 flops, chain 19 with 686).

Not run: the clock tree, routing, the fast corner and flat timing through
the slices. The slice view comes from the slice before its clock tree, so its
arcs are estimates.
