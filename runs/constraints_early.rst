Constraints, early check
========================

Both levels' functional and shift constraints were read by ``signoff run
--early`` on the placed DEFs, with a stand-in configuration in the build
folder that adds port budgets for the slice (60% of the period outside, in
both modes) and for the top's scan ports (40%). The sign-off configurations
themselves are not part of this record.

.. list-table::
   :header-rows: 1

   * - level
     - sdc
     - constrained
     - exceptions
   * - dir_slice
     - 20 of 20
     - 19 of 19
     - 3 of 3
   * - dir_top
     - 23 of 23
     - 12 of 12
     - 3 of 3

The first top run failed inside the flow: the reset pins had only a
``set_max_delay`` and no arrival, so ``check_setup`` named them and the four
synchronizer first stages as unconstrained, and the floorplan stage stopped.
A zero input delay on the two reset pins gives the bound its start. The
early run does not judge slack, port budgets against the mean arrival, or
paths through the slice, which had no Liberty view there.
