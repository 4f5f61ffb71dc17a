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

At synthesis, 10 ways comes nearest the specification's 26,000 cells: 869
cells (3%) short, against 4,603 (18%) at 8 ways and 8,722 at 6 ways. The rule
of the specification takes the count of this first synthesis, so the slice
has 10 ways, five SRAMs, and the design 23 macros in all. The tie-break was
not needed, but the outline agrees: 2.15:1 at 10 ways is nearer 2:1 than 1.78:1
at 8 ways.

Layout will add cells to every setting alike. The placed 8-way slice held
23,705 cells without taps before the clock tree and hold repair (run
``slice_place_latest`` in runs.csv), so the ten-way slice is expected near
30,000 after layout, well inside the limit of twice the estimate.

The interface formats follow the choice: the way field of a response is four
bits, the pseudo-LRU tree has nine bits a set, and an injection names ways 0
to 9. They are given in *Interface of the sparse coherence directory*.
