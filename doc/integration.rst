Integration notes for the sparse coherence directory
====================================================

The directory is delivered as one hard block, ``dir_top``, with the home agent
on its west edge and the link layer on its east edge. Inside it the hardened
partition ``dir_slice`` is placed four times as two mirrored pairs, and the
top's logic and SRAMs sit in a spine between them. The chip sees only
``dir_top``. The partition's views are handed over as well, for flat timing
and for checks at the chip level. Two revisions are delivered, the 900 MHz
base for the standard bin and the 940 MHz ECO for the top bin, with the same
pins and outline.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for both revisions and
both levels.

===========  ==================================================================
view         contents
===========  ==================================================================
GDS          the routed block with the four partitions merged in
LEF          the abstract of ``dir_top`` and of ``dir_slice``, with pins,
             blockages and power pins
Liberty      timing of ``dir_top`` in ``func`` mode, one file for each corner:
             SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
netlist      the routed Verilog netlist, with the partitions as instances
SPEF         parasitics of each level at each corner, for flat timing
SDC          the block's constraints for ``func`` and ``shift``
===========  ==================================================================

The kit has only typical views of the SRAMs, so every SRAM path in these views
carries a 10% derate and its timing is an estimate.

Outline and pins
----------------

The block is 479.95 x 234.09 um and holds 23 macros: five 256x128 SRAMs in
each slice and three two-port SRAMs in the spine.

============================  ============  ======================================
pins                          edge          layers
============================  ============  ======================================
``ha_*``, ``core_clk``,       west          M4 and M6, alternating
``core_rst_n``, ``scan_en``,
``scan_mode``, core-clock
scan chains
``lk_*``, ``link_clk``,       east          M4 and M6, alternating
``link_rst_n``,
``scan_in[19]``,
``scan_out[19]``
``dir_slice`` signals         spine side    M5, from the west side of S3 to the
                                            end that faces the die's centre
``dir_slice`` supply          over the      M6 straps
                              slice
============================  ============  ======================================

The slice's edges are given for ``u_slice0`` (R0), where the spine side is
the south edge. The other three are mirrored, so each slice's pins face the
spine and the die's vertical centre line. The slice pins are internal to
the block and matter only for flat timing and checks at the chip level.

Clocks and resets
-----------------

``core_clk`` enters on the west edge and ``link_clk`` on the east edge. The
two are asynchronous, and every crossing between them is inside the block. The
insertion from each port to the block's sinks is within 595 ps for
``core_clk`` and 350 ps for ``link_clk``, measured at SS with derates. The
chip must build the home agent's tree to the same insertion as the block's
``core_clk``, and the link layer's tree to that of ``link_clk``, because the
port budgets below count from the mean clock arrival.

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted at any
time, with no relation to either clock. Both are synchronized inside the
block. Their minimum length, and what each does alone and together, are given
in *Interface of the sparse coherence directory*, section Resets. In ``shift``
mode the reset synchronizers are bypassed and the reset ports reach the flops
directly, so the tester must hold both resets high while it shifts.

Port timing
-----------

Each budget is the time that the outside may take, counted from the mean clock
arrival. The block's views are made with a ``BUFx4_ASAP7_75t_R`` driving every
input and a 10 fF load on every output. The minimum outside delay is zero, and
the block meets hold with that.

============  ==========  ============================  =======================
ports         clock       900 MHz                       940 MHz
============  ==========  ============================  =======================
``ha_*``      core_clk    444 ps in and out (40%)       425 ps in and out (40%)
``lk_*``      link_clk    450 ps in and out             450 ps in and out
============  ==========  ============================  =======================

Every ``ha_`` and ``lk_`` port is registered inside the block next to its pin,
and every ``ready`` and credit output comes from a flip-flop.

Rules for the outside
---------------------

The directory is correct only if the home agent, the agents and the link layer
keep the rules in *Interface of the sparse coherence directory*, section Rules
for the agents and the link layer. In short:

- Every recall message is acknowledged once, with its index and epoch.
- An agent with a shared read outstanding for the line acknowledges a recall
  at once and drops the copy that the later grant brings. With an exclusive
  request outstanding it acknowledges after its grant or retry.
- After ``lk_active`` rises, the link layer returns no recall credit until
  its recall buffer is empty and no acknowledgment of a message sent before
  the reset can still arrive. While ``lk_active`` is low it drops every
  acknowledgment it has not delivered and clears its credit counts.
- The home agent resends every request answered with ``RETRY``.

The credit rules of the link ports, including the block's limit on the recall
credits it counts, are in the same document, section Handshakes. A write to a
line that readers keep busy with recalls can be retried without bound, and the
design has no fix for it yet. The home agent should expect long retry runs on
such lines (*Design review of the sparse coherence directory*, section Second
review).

Scan
----

The block has 20 scan chains, and none mixes clock domains.

=====================  ========================================  ==========
chains                 where                                     clock
=====================  ========================================  ==========
``scan_in[15:0]``      chain c of slice s at index 4s+c          core_clk
``scan_in[18:16]``     top                                       core_clk
``scan_in[19]``        top                                       link_clk
=====================  ========================================  ==========

``scan_out`` follows the same numbering. In ``shift`` mode ``scan_en`` and
``scan_mode`` are high, both clocks run at 100 MHz from their ports, and every
clock gate inside is forced on through its test enable. On the placed
netlists a slice chain holds 1,276 or 1,277 flops,
the top's ``core_clk`` chains 2,312 or 2,313 and its ``link_clk`` chain 686
(*Scan shift check*).

Power
-----

The block has one supply rail and one ground rail. It carries them on straps
on M7, M8 and M9 in the top and on M6 in each partition, whose straps are also
its power pins. The chip feeds the M9 straps from a bump array above the
block. The analysis models the bumps as feed points on M9, so the drop in the
package and bumps is outside the block's budget. It assumes 16 um bumps in
rows 50 um apart, alternating between the rails every 25 um along a row, and
the chip's bumps must be at least as dense. Both M8 and M9 carry VDD and VSS
straps 1.6 um wide on a 5.4 um pitch for each rail, 1.1 um apart.

The static IR drop is within 3% of the supply on each rail from the feed
points to every cell, 2.0% in the top and 1.0% inside each slice. The analysis
gives each of the 20 256x128 SRAMs 3 mW and each of the three two-port
SRAMs 1.5 mW. With the workload's activity each slice draws 35.1 mW and the
block 170.3 mW at TT, and the drop is 0.39% in a slice and 1.56% in the top. The top routes signals up to M7, so the chip routes no signals
across the block.

Status
------

What has been built, run and signed off so far, and what is still open, is in
the README's status table.
