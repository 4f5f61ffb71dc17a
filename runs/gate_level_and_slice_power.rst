Gate-level simulation, slice power and the flat annotation
==========================================================

Gate-level simulation failed every run at both levels, and with it the
slice's power and IR checks, which take their activity from the workload run
on the final netlist. Sign-off starts each gate-level run from random register
values (three seeds) and from all ones, and the RTL around the netlist starts
the same way.

Cause
-----

Two kinds of judge looked at outputs before the reset had reached them.

- RTL assertions. In the slice's run the top is RTL around the slice's
  netlist, and in the top's run the slices are RTL around the top's netlist.
  The reset of each unit comes through registers (the top's synchronizers,
  the registered ``rst_n`` of each slice), so for the first few cycles a
  unit sees its reset high with random state behind it::

    %Error: recall_queue.sv:178: Assertion failed in dir_tb.dut.u_recall_queue
    %Error: slice_output_queue.sv:88: Assertion failed in dir_tb.dut.u_slice2

- The testbench's link monitor, which checked ``lk_rcl_valid`` and the
  recall credits from the first link edge::

    [1000] BENCH MISMATCH: recall message while lk_active is low
    [1000] BENCH MISMATCH: recall message 2b67db63d635debd sent without a credit

Fix
---

Each unit with assertions now has a ``reset_seen`` instance (rtl/lib) that
arms them once the unit's reset has been low for eight cycles in a row. Its
two registers start from an initial block, which a random start leaves
alone. Only assertions read it, so synthesis removes it, and the synthesized
netlists of both levels were byte for byte the same as before, so the
layouts stand. The library FIFO bench held its first reset for only four
cycles, and its illegal-push run stopped failing. It now holds the reset for
16 cycles as the interface requires, and fails on the assertion again.

The testbench's link monitor drives its credit and acknowledgment inputs low
and judges nothing until the link reset has been low for eight link cycles.

The flat sessions of flat timing and clock insertion found four drivers
without parasitics. They are one inverter in each slice copy
(``rebuffer2272``) whose net has no load, and so no wire in the SPEF. The
annotation item now fails only on a driver with a load, and lists the
others. With one loaded net cut from a copy of the slice's SPEF it failed on
that net in all four copies.

Results
-------

==========================================  ===================  ==========================================
item                                        before               after
==========================================  ===================  ==========================================
gate-level simulation, slice                0 of 20 passed       20 of 20 (synthesized and final netlist)
gate-level simulation, top                  0 of 20 passed       20 of 20
slice power, TT, workload run               not run              35.08 mW (macros 27.82 mW, clock 2.39 mW)
slice static IR drop                        not run              VDD 0.388%, VSS 0.357% (limit 1.0%)
slice RTL against final netlist             not run on this RTL  217 outputs, 5,159 registers proved; 64
                                                                 random runs of 20,000 cycles, no difference
flat annotation, every mode and corner      4 drivers missing    passes, four unloaded drivers listed
flat timing, func and shift, SS and FF      annotation failed    16 of 16 items pass, setup +53.0 ps at SS,
                                                                 hold +8.6 ps at FF
clock insertion, flat                       annotation failed    11 of 11 items pass, 439.2 ps and 45.0 ps
                                                                 on ``core_clk``, 159.0 and 8.2 ps on
                                                                 ``link_clk``
==========================================  ===================  ==========================================

The slice's drop sits at a leaf clock buffer near the middle of the slice
(``clkbuf_leaf_0_core_clk`` at 186.84, 81.27 um), with the slice fed over its
M6 supply pins as sign-off does for a block. Runs: ``signoff run
signoff/dir_slice.toml --only power,ir,rtl`` and ``--only gatesim`` on both
levels, ``make flat-timing`` and ``make clock-insertion``, each on the routed
layouts of the commit that arms the assertions (``27dd7ff``).

The slice's layout is the one that both revisions sign off, and its power
and drop here are those of the base's sign-off run. The top was rebuilt afterwards with M8 and M9 at M7's pitch (commit
``b0821c8``), and the flat figures of that layout are 431.4 ps and 33.6 ps
on ``core_clk``, 156.9 and 10.2 ps on ``link_clk``, setup +53.0 ps at SS and
hold +8.5 ps at FF (record *Whole sign-off of both levels*).
