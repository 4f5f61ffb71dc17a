Slice, first placement
======================

The first placement of the 8-way slice (``make detail-slice``) met the clock
on all but one endpoint, ``s1_hit[2]``, at -52 ps. The path starts at an SRAM
read (240 ps with the 10% derate), passes the SEC-DED syndrome of one way and
the tag compare, and ends at the hit flag of the read cycle. Three of its
cells were full adders (FAx1) whose sum output synthesis had used as a
three-input XOR, at 68 to 86 ps each with slews near 75 ps.

::

     239.80  239.80 ^ g_memory[1].u_sram.u_macro/rd_out[17] (fakeram_256x128)
      73.49  357.31 v _29356_/SN (FAx1_ASAP7_75t_L)
      82.55  439.86 v _29357_/SN (FAx1_ASAP7_75t_L)
      68.41  508.26 ^ _29358_/SN (FAx1_ASAP7_75t_L)
     ...
            1101.27   data arrival time
             -52.35   slack (VIOLATED)

FAx1 and HAxp5 were barred in synthesis. The estimate of synthesis got worse
(-82 ps against -54 ps), but the placed slice met the clock with 16 ps to
spare, and its worst endpoint moved to the write-back word ``s2_word``.

.. list-table::
   :header-rows: 1

   * - figure
     - with adder cells
     - without
   * - WNS at SS, placed (ps)
     - -52.35
     - 16.26
   * - TNS (ps)
     - -52.35
     - 0
   * - hold at SS, ideal clocks (ps)
     - 22.55
     - 22.77
   * - cells, no taps
     - 23,286
     - 23,705
   * - cell area with taps (um2)
     - 3,623
     - 3,683
   * - SLVT share
     - 10.9%
     - 9.9%

The figures are from placement with ideal clocks at SS with OCV, scan flops,
clock gates and uncertainty; the SRAM timing rests on its typical-only view
and is an estimate. The clock tree, routing and the fast corner were not run.
The path still shows that the read cycle both corrects and compares, which
the plan gives to two cycles; its margin is small and the RTL should move the
compare to the decision cycle if routing takes more than 16 ps. That was not
needed, since the routed ten-way slice meets the clock with 57.5 ps at
900 MHz (sign-off run ``dir_slice-base``).
