Way trial
=========

The slice was synthesized at 6, 8 and 10 ways with ``make trial``, which runs
the same synthesis as ``make synth-slice`` with ``WAYS`` set and writes
``build/trial/way_trial.csv``. Counts are cells of the netlist without the
SRAMs. The outline takes the scan swap (0.073 um2 more for each flop), a tenth
more cells for repair and the clock tree, 54% utilization and the 340 rows
that the SRAM height fixes. The top die puts two slices side by side with
8 um channels and a 40 um spine between the rows.

.. list-table::
   :header-rows: 1

   * - ways
     - SRAMs
     - cells
     - flops
     - cell area (um2)
     - slice die (um)
     - top die (um)
     - aspect
   * - 6
     - 3
     - 17,278
     - 3,483
     - 2,484
     - 148.2 x 94.0
     - 320 x 228
     - 1.40
   * - 8
     - 4
     - 21,397
     - 4,287
     - 3,087
     - 190.9 x 94.0
     - 406 x 228
     - 1.78
   * - 10
     - 5
     - 25,131
     - 5,103
     - 3,653
     - 233.3 x 94.0
     - 491 x 228
     - 2.15

At synthesis, 10 ways comes nearest the specification's 26,000 cells
(3% short, against 18% at 8 ways). Layout adds cells, though: the placed
8-way slice already holds 23,705 cells without taps (port buffers and
repair), and the clock tree and hold repair are still to come, which puts
8 ways near 26,000 after layout and 10 ways near 30,000. Both settings keep
the outline within 12% of 2:1 in opposite directions. We therefore leave the
plan's 8 ways in place for layout, with four SRAMs per slice and 19 macros in
all, and note that the choice rests on the placed count rather than the
synthesized one.

The 8-way outline comes out 191 um wide, not 172 um as the plan estimated,
because the scan flops and the allowance for repair add about 830 um2 to the
2,900 um2 of the plan. The top die follows at about 398 x 234 um.
