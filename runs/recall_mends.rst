Recall engine and slice mends
=============================

Four defects of the recall engine and the slice were found at the top-level
ports after release 1.5: two lose track of a shared copy, one stops the
directory for good, and one keeps the recall rate under the specification's
990 per 1,000 cycles. Each got a bench test first, which failed on the RTL
as it stood, and then a change of the RTL (*Specification of the sparse
coherence directory*, section RTL freeze). Since the changes reach the
engine's intake, its context flops and the slice's partition ports, they
went through the whole flow from synthesis at both levels of all three
revisions, not into the routed layouts as an ECO.

Defects and tests
-----------------

.. list-table::
   :header-rows: 1

   * - test (run)
     - case
     - before the change
     - after
   * - ``stale`` (``link,stale``)
     - an eviction of two recipients after two link resets, with an
       acknowledgment of its first round arriving before any recall credit
     - the eviction completed without agent 1, whose copy stayed untracked;
       agent 60 granted 41 cycles after the stale acknowledgment
     - completes 23 cycles after agent 1's acknowledgment of the message
       sent again
   * - ``stale``
     - an overflow on an index reused after a core reset, with an
       acknowledgment from before the reset still to come
     - ``GRANT_R`` 21 cycles after the stale acknowledgment, before any
       message of the new recall had left
     - ``GRANT_R`` 19 to 20 cycles after agent 21's own acknowledgment
   * - ``queue`` (``recall,queue``)
     - 128 overflows without recall credits, then 32 misses in sets with
       free ways
     - a miss unanswered for 400 cycles, answered 72 to 75 cycles after
       credits returned
     - every miss answered within 11 cycles
   * - ``queue``
     - the recall queue filled, a write from the agent under recall, and a
       link reset after which credits return only under the link rule
     - 121 requests open 2,999 cycles after the reset, no credit returned,
       no message sent
     - every request answered 772 to 773 cycles after the reset
   * - ``rate`` (``latency,rate``)
     - every lookup of all four slices an overflow or a completion, 127
       credits held, 3 ns each way
     - 948 to 965 recalls per 1,000 cycles (seeds 1 to 5)
     - 994 to 999
   * - ``replay`` (``order,replay``)
     - a read deferred after its region was rewritten as convert; five reads
       of a convert region deferred on an eviction
     - the replay recalled a sharer and answered ``GRANT_R``; the fourth of
       the five replays did the same
     - ``GRANT_S`` with no recall in both; a read deferred before the
       rewrite still recalls

Causes and changes
------------------

Stale acknowledgments. The engine counted every acknowledgment whose index
was in flight and whose epoch matched, even before the current round's
message had left. After a link reset the owed count was reset when the first
re-sent message entered the output queue, long before any recall credit,
and after a core reset a new context took the old index and epoch before its
message could leave. The acknowledgment FIFO now clears the valid bits of
every slot that arrives after ``lk_active`` rises and before the first recall
credit. Under the link layer's credit rule those are exactly the
acknowledgments of messages sent before the reset, and a core reset resets
the link side too.

Full recall queue. The engine allocated a context only when the recall's
first message entered its output queue, and popped its two-entry descriptor
queue only then, never while re-issuing after a link reset, so a full recall
queue backed up into the slices' descriptor queues and through them into
every port. The engine now takes every descriptor at once and writes its
context, since each descriptor already owns its index. A descriptor issues
straight through a two-entry queue when the link is up and the queue has
room, and otherwise the walk over the contexts issues it later, after the
recalls that it re-sends with the epoch toggled.

Recall rate. A slice started a lookup only if its three-place descriptor
queue had a place beyond the one held by the lookup in its decision cycle,
and at one recall a cycle that held place was often a completion's, which
never sends a descriptor. The lookup in its decision cycle now holds a
descriptor place only if it reads a set. A trial with four places gave the
same 1,000 recalls per 1,000 cycles, at a third more load on the queue's
ready path.

Replay policy. A replay carried no region policy and was looked up as a
recall region. The deferred read now takes its policy along (``def_policy``,
a flop per deferred place, ``cpl_data[66]``).

The bench's reference model changed with the rules: it counts an
acknowledgment only for a round sent after the latest link reset, and replays
a read under the policy of its acceptance. Its search for a legal order of
deferrals and replays on one line was raised from 24 to 48 explanations,
because the ``link`` run's legal order on the changed RTL went past 24 under
Verilator.

Layouts
-------

The flow now starts the slice from a synthesis of the RTL, as the top
always did. Before the changed RTL was ready, release 1.5's RTL went
through the new flow once (synthesis to spares, all three revisions) to
see whether the way retirement, synthesized with the slice rather than
patched in, closes timing: the flow's extraction gave the slice +40.9,
+50.2 and +15.7 ps of setup and the top +116.5, +76.8 and +20.1 ps at 900
MHz, 940 MHz and 1.0 GHz. A snapshot of the changed RTL then gave +37.5,
+50.0 and +10.5 ps for the slice and +105.3, +58.4 and +20.9 ps for the
top. That run stopped once on a missing dependency: the top's 940 MHz
round started before its slice views existed, which only the order of
make's goals had hidden; the round now depends on them.

The first sign-off of the new base top failed one check:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 104 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n
           (asynchronous) to u_reset.link_reset_n (link_clk), link_rst_n
           (asynchronous) to u_reset.link_reset_n (link_clk)

The new synthesis maps the link-clock reset register's input as two OA222
cells into a NOR2, each OA222 holding the bypass mux of one synchronizer
with its consensus term, so the raw pins reach that register in func mode
as they already reached the core-clock ones. The term cannot change the
register's value while ``scan_mode`` is 0, and the top's sign-off lists the
crossing with that reason. The crossings check then passed 13 of 13, and
``make signoff`` was started again from the beginning.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``981308a`` (recorded in
runs/signoff.csv) gave SIGNOFF PASS on all six runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - setup, hold (ps)
     - cells
     - power (mW)
     - release 1.5
   * - ``dir_slice-base``
     - 29 passed
     - +34.6, +8.9
     - 29,818
     - 35.853
     - +13.8, +9.4; 29,252; 35.113
   * - ``dir_top-base``
     - 29 passed
     - +88.4, +5.7
     - 48,055
     - 173.719
     - +104.4, +7.8; 44,548; 170.258
   * - ``dir_slice-eco940``
     - 29 passed
     - +48.6, +8.9
     - 29,818
     - 36.720
     - +9.8, +9.1; 35.945
   * - ``dir_top-eco940``
     - 30 passed
     - +61.9, +5.7
     - 48,055
     - 178.172
     - +67.5, +7.8; 174.548
   * - ``dir_slice-bin1000``
     - 29 passed
     - +16.0, +8.9
     - 29,818
     - 38.115
     - +7.6, +9.6; 37.286
   * - ``dir_top-bin1000``
     - 30 passed
     - +28.8, +5.7
     - 48,055
     - 185.212
     - +30.7, +7.8; 181.341

The own checks pass in every revision but one: the level figures fail on
the slice's utilization.

.. code-block:: text

   FAIL utilization/slice: 55.34% (11763 of 21256 um2; target 54% within a point)
   PASS insertion/core_clk: 432.5 ps late (at most 595)
   PASS skew/core_clk: 26.1 ps (at most 100)
   PASS insertion/link_clk: 233.7 ps late (at most 350)
   PASS skew/link_clk: 46.8 ps (at most 80)
   PASS setup/func/SS: WNS 11.5 ps, TNS 0.0 ps        (1.0 GHz, flat)

The slice has 566 more cells than release 1.5's, most of them hold buffers
(536 against 375) and clock buffers (457 against 354). The way retirement's
registers and logic are now placed and repaired by the flow with the rest of
the slice, and its clock tree came out larger: a rebuild of release 1.5's
base slice to the clock tree from its frozen netlist gave 354 buffers for
5,164 sinks, this one has 457 for 5,182. The slice's clock network draws
3.168 mW against 2.392 mW in release 1.2's power split, which is nearly all
of the slice's power above release 1.5 (35.853 against 35.113 mW), and both
levels now miss the hold recovery's power target of release 1.1. The flat
core insertion fell from 482.6 to 432.5 ps and its skew from 66.9 to 26.1
ps, and the link clock's rose from 163.1 to 233.7 ps and from 7.3 to 46.8
ps, all within their limits. Neither the utilization nor the power was
recovered in this round.

The timing rounds swapped 331 slice cells for 940 MHz and 465 more for 1.0
GHz (796, 2.72% of 29,218, under the 3% budget), and 4 and 64 top cells.
Each level of each revision is proved EQUIVALENT to the RTL with and without
its spares. The spare islands sit at the same sites in all three revisions,
every register within 16.8 um (slice) and 17.2 um (top) of an island, with
no functional instance changed and 123 to 138 functional nets routed again.

The metal-only trial on the 1.0 GHz slice found the same kinds of targets as
before: a spare BUFx4 takes 37 of the 75 loads of ``net2014`` (worst load
setup 422.5 to 370.7 ps), and two spare BUFx2 lengthen the hold path into
``cpl_held`` from 13.1 to 36.4 ps at FF. The metal-only check passes (V1 to
M6 changed, no base layer), and the kit's deck passes all 7 windows of the
rerouted nets with no marker count grown (``make trial-drc``, outside
``make signoff``).

``make signoff`` ended with ``make signoff: failed: level-figures-base
level-figures-eco940 level-figures-bin1000`` in 2 h 51 min; every other
step passed, the hand-off views with 68 files and 19 read-back checks per
revision. ``make plru-proof`` proves the slice's surviving mutant (the clock
gate of tree-bit set 59 on the inverted clock) equal again on the changed
RTL, and ``make model`` gives every run its expected result.

