Scan shift check
================

``scripts/scan_shift.py`` shifts a pattern through every scan chain of the
netlists of both levels and checks that it comes out again. ``make
scan-shift`` reads the placed netlists (``6_detail_place.v``), and ``make
signoff`` runs it on the routed ones (``CHECK_STAGE=final``).
It first walks each chain back from ``scan_out`` to ``scan_in`` over SI pins,
buffers, inverters and the chains of a hardened block, so the length and the
inversion parity of each chain come from the netlist itself. Every SDFH flop
has only QN, so a chain inverts once per flop. The walk fails a chain that
starts at the wrong ``scan_in``, reaches a logic cell, loops, runs on two
clocks, or has a flop whose SE does not come from ``scan_en``. It also fails
the level if a flop is on no chain or on two.

The top is simulated with the slice's own placed netlist linked in, four
times, so chains 0 to 15 run end to end through the slices and chains 16 to 19
through the top's own flops. The testbench holds ``scan_en``, ``scan_mode``
and every reset high, runs all clocks in phase with a 10 ns period, and feeds
each chain random bits for the longest chain's length plus 128 cycles. Every
bit that has had time to arrive is compared, starting from an unknown state.

Placed netlists
---------------

The first runs read the placed netlists of the ten-way layout of commit
``c39321e`` (each is copied into ``build/scan_shift`` before it is read).
Later RTL changes added flops, so these lengths are not those of the final
layouts (see `Routed netlists`_). Both levels took 5 seconds together with
4 threads.

::

    pass dir_slice chain 3: 1277 flops, core_clk, inverting, 129 bits out as shifted in
    pass dir_slice coverage: every one of 5105 flops on exactly one chain
    pass dir_top chain 15: 1277 flops, 1277 in u_slice3, core_clk, inverting, 1165 bits out as shifted in
    pass dir_top chain 18: 2313 flops, core_clk, inverting, 129 bits out as shifted in
    pass dir_top chain 19: 686 flops, link_clk, non-inverting, 1756 bits out as shifted in
    pass dir_top coverage: every one of 7623 flops on exactly one chain
    26 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - clock
   * - ``dir_slice``
     - 0 to 3
     - 1276, 1276, 1276, 1277
     - ``core_clk``
   * - ``dir_top``
     - 0 to 15
     - the slice's chains
     - ``core_clk``
   * - ``dir_top``
     - 16 to 18
     - 2312, 2312, 2313
     - ``core_clk``
   * - ``dir_top``
     - 19
     - 686
     - ``link_clk``

Routed netlists
---------------

On the routed netlists of the base (``make signoff``, layouts of commit
``b0821c8``) and of the 940 MHz ECO (``make scan-shift CHECK_STAGE=final
VARIANT=eco940``) the check gives the same 26 passes and the same chains::

    pass dir_slice chain 0: 1289 flops, core_clk, inverting, 130 bits out as shifted in
    pass dir_slice chain 1: 1290 flops, core_clk, non-inverting, 129 bits out as shifted in
    pass dir_slice coverage: every one of 5159 flops on exactly one chain
    pass dir_top chain 12: 1289 flops, 1289 in u_slice3, core_clk, inverting, 1153 bits out as shifted in
    pass dir_top chain 18: 2313 flops, core_clk, inverting, 129 bits out as shifted in
    pass dir_top chain 19: 686 flops, link_clk, non-inverting, 1756 bits out as shifted in
    pass dir_top coverage: every one of 7623 flops on exactly one chain
    26 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - inverting
     - clock
   * - ``dir_slice``
     - 0 to 3
     - 1289, 1290, 1290, 1290
     - chain 0
     - ``core_clk``
   * - ``dir_top``
     - 0 to 15
     - the slice's chains
     - 0, 4, 8 and 12
     - ``core_clk``
   * - ``dir_top``
     - 16 to 18
     - 2312, 2312, 2313
     - 18
     - ``core_clk``
   * - ``dir_top``
     - 19
     - 686
     - no
     - ``link_clk``

To check that the ECO left the chains alone, ``make scan-chains`` also
walked the final DEFs of both revisions from each ``scan_in`` pin through SI,
QN and the buffers and inverters between them (scripts/def_chains.py and
scripts/compare_chains.py, with their own good and bad cases in
``make script-tests``). Every chain of both revisions holds the same
flops in the same order on the same SDFH cells, and the lengths and
inversions agree with the simulation. The walk failed as it must on a copy
of the slice's DEF with the SI of ``s1_entry[143]`` moved to its D pin
(chain 0 stops there and 1,289 flops are on no chain), and the comparison
failed on a copy of the ECO DEF with one flop of chain 0 given an SDFHx2.

Deliberate breaks
-----------------

Each break was made in a copy of a netlist in ``build/scan_shift/broken``,
and every run exited 1.

.. list-table::
   :header-rows: 1

   * - break
     - result
   * - SI of ``s2_word[587]`` moved from the QN of ``s2_rsp_data[28]`` to the
       net before it (slice)
     - chain 0 now has 1275 flops and inverts, and shifts correctly as wired,
       but ``1 of 5105 flops on no chain (s2_rsp_data[28]$_SDFF_PP0_)``
   * - SE of ``u_plru.g_set[168].set_bits[4]`` tied low (slice)
     - chain 3 fails twice: ``SE ... is not scan_en`` and
       ``61 of 129 bits wrong, first at cycle 1276``
   * - CLK of ``u_ack_fifo.ack_data[0]`` moved to ``link_clk`` (top)
     - chain 18 fails with ``mixes clocks core_clk, link_clk``

A missing cell folder and a missing SRAM model were also tried. The first
stops the script with ``scan shift check did not run`` and the second fails
every chain with ``simulation did not finish``.

Notes and weaknesses
--------------------

The flop models are given a 1 ns output delay in the run-time copy of the
cell library. Without it, a zero-delay run can lose bits where the clock
reaches neighbouring flops through different numbers of buffers. The placed
netlists have no clock tree and gave the same output without the delay. The
routed netlists have one, and every run on them keeps the delay.

Because all clocks run in phase, the simulation alone would not notice a
chain that crosses from ``core_clk`` to ``link_clk``. The walk catches that
instead, as the third break shows. The capture cycle and the clock gates' own
enables (``scan_en`` holds every gate open) are not exercised, and LVT and SLVT
cells run on the RVT models, which have the same function.
