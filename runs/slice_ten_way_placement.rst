Slice, ten-way placement
========================

The slice now holds ten ways in five ``fakeram_256x128`` macros, and the flow
builds it that way by default (``WAYS = 10`` in the Makefile; ``make trial``
still synthesizes 6, 8 and 10). This record covers ``make detail-slice``,
the views, ``make equiv-slice`` and ``make check-floorplan-slice`` on the
RTL of the slice with its ten-way default, at commit ``6cad79e``. The retry
reservation, added to the slice's RTL afterwards, brought more cells and
flops, so the die, pin and chain figures here are those of this layout
only. The routed slice of both revisions is in the record *Slice, clock
tree to GDS*.

Floorplan
---------

The five SRAMs stand in one row, flush with the north edge, with their pins
facing the logic that decodes their ways:

::

    S0 (MY) | A | S1 (R0) S2 (MY) | B | S3 (R0) S4 (MY) | C
              ways 0-3            ways 4-7 + merge      ways 8-9 + ports

The per-way work of the read cycle (SEC-DED syndrome, correction, tag compare,
pointer match) and of the write cycle (encode) stays next to the pins of its
SRAM. The ten ways meet in the decision cycle: the reduction of the match
flags, victim choice, the new row and the forward register. That is placed
in B, the middle region, because its reach to ways 0 to 3 in A and ways 8 and 9
in C is then about the same (about 85 um each way). C holds the port
registers and the output queues, under the pins, at the end that faces the
die's centre (east for ``u_slice0``). B gets the largest share of the logic
width (A 0.31, B 0.36, C 0.33).

The pins run along the south edge from the west side of S3 to the east end
(about 80 um for 375 pins on M5), with the clock in the middle of that span.
The channel between the SRAM row and the south edge is 7.8 um (340 rows of
0.27 um against the 84 um macros), below the 12 um limit. Soft blockages
cover it under each SRAM and reach a halo past each SRAM's sides, so that the
placer leaves the channel's mouths to the wires from the pins. The macros
have 2 um halos, where the rows stop. The supply uses M5 and M6 straps,
and the M6 straps are the slice's power pins. Signals route on M2 to M6.

The core width follows from the cell area at 54% utilization, cells, taps and
macros counted. Taps and repair added 7.5% to the netlist's cell area, so the
floorplan now allows for that (it allowed 10% before). The die is
232.85 x 93.96 um. On the larger final netlist the same rule gives the
233.712 x 93.96 um of the signed-off slice (sign-off run ``dir_slice-base``).

Timing
------

With the ten-way row and no setup repair, placement missed by 26 ps. A first
run on a slightly older RTL and a 2 um wider core missed by 104 ps, because
the placer had split the decoders of ways 6 and 7 across S3 and S4.
The worst paths all run from an SRAM read to the read stage's registers:
``s1_hit``, ``s1_sharer_match``, ``s1_sharer_slot`` and ``s1_busy_index``.
The flow had no setup repair at placement, so detailed placement now runs
``repair_timing`` with pin swaps off, once before legalizing and once after,
because legalizing took back about 35 ps. The placed slice then meets the
clock with 43 ps to spare. Equivalence with the RTL still holds (equivalence checker exit
0, five boxes).

.. list-table::
   :header-rows: 1

   * - figure
     - no setup repair
     - two repair rounds
   * - WNS at SS, placed (ps)
     - -26.09
     - 43.07
   * - TNS (ps)
     - -26.09
     - 0
   * - hold at SS, ideal clocks (ps)
     - 23.58
     - 23.13
   * - cells, no taps
     - 27,957
     - 27,530
   * - cell area with taps (um2)
     - 4,391
     - 4,367
   * - SLVT share
     - 5.9%
     - 8.8%
   * - utilization (cells, taps, macros over the core)
     - 0.540
     - 0.538

The worst path after repair, from the placed report::

     239.80  239.80 v g_memory[3].u_sram.u_macro/rd_out[95] (fakeram_256x128)
     ...
      49.73  663.71 v _36077_/Y (INVx4_ASAP7_75t_SL)      fan-out 53
      78.16  741.87 v _36154_/Y (AO332x1_ASAP7_75t_L)
     ...
      12.35 1005.86 ^ _36293_/Y (NAND2x1_ASAP7_75t_L)
            1005.88   data arrival time
              43.07   slack (MET)

The path is in the RTL: the read cycle both corrects a way and compares its
tag. It starts at ``rd_out`` of the SRAM (240 ps with the 10% derate), passes
the syndrome's XOR tree (five levels), the syndrome decode, whose output
drives 53 pins, the correction of the bit and the AND tree of the 24-bit
tag compare, and ends at ``s1_hit[w]``. That is 19 cells after the SRAM. The
plan gives compare to the decision cycle. It meets now, but the 43 ps have to
cover the clock tree, routing and the fast corner, which were not run.

Checks
------

``make check-floorplan-slice`` passes::

    utilization 0.538 (window 0.50 to 0.58)
    chain 0 (core_clk): 1276 flops
    chain 1 (core_clk): 1276 flops
    chain 2 (core_clk): 1276 flops
    chain 3 (core_clk): 1277 flops
    check_floorplan: pass

To see it fail on the ten-way row, S3 was turned from ``N`` to ``FN`` in a
copy of the DEF. The check exited 1 with ``g_memory\[3\].u_sram.u_macro is MY,
the floorplan wants R0``.

Not run: the clock tree, routing, the fast corner and sign-off's timing. The
figures come from placement with ideal clocks at SS, with OCV, scan flops,
clock gates and uncertainty in. The SRAM timing rests on its typical-only
view, so it is an estimate.
