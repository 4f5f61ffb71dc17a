Top, supply drop and crossings
==============================

The top's grid runs M5 and M6 straps through the spine and M7, M8 and M9
straps over the whole die, and the M9 straps are fed from a bump array. The
first whole sign-off run of the routed top failed the drop at the recall
queue's SRAM near the east edge, and listed no clock-domain crossings.

Supply drop
-----------

The first run had no feed points, so the M9 straps were fed as pins along
their whole length::

    drop/VDD  2.9269 % (at most 2), 20.5 mV at u_recall_queue.u_storage.u_macro (448.828, 116.928)
    drop/VSS  2.6643 % (at most 2), 18.6 mV at u_recall_queue.u_storage.u_macro (448.828, 116.928)

With ideal M9, the whole drop lay below it. Each spine SRAM draws about
10 mA, and the recall queue's took all of it from one 0.12 um M5 strap,
which was fed every 5.4 um from M6 straps that took it 3.8 um from the
nearest M7 strap. The standard cells next to the SRAM dropped 9 mV and the
SRAM 20.5 mV, so most of the drop was the last few microns of the grid.

The M5 straps over the spine were doubled (pitch 2.7 um) and the pitch of
M7, M8 and M9 halved (5.4, 10.8 and 10.8 um), all in
``flow/settings/dir_top.tcl``. Only M5 and M7 carry signals, and both
routed clean. The bumps are now modelled in ``[power] sources``:
rows 50 um apart, VDD and VSS alternating every 25 um along a row and
swapped from row to row, so that each rail has a bump every 50 um. Each
bump is a 16 um pad with four feed points on every M9 strap of its rail
under it (48 VDD and 47 VSS bumps, 564 points).
``scripts/bump_sources.py`` writes them from the routed DEF's M9 straps.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid, M9 fed along its length
     - denser grid, fed from bumps
   * - drop on VDD
     - 2.93% (20.5 mV)
     - 1.38% (9.66 mV)
   * - drop on VSS
     - 2.66% (18.6 mV)
     - 1.15% (8.04 mV)
   * - power on the workload
     - 29.38 mW
     - 29.93 mW
   * - setup / hold slack, sign-off (ps)
     - 55.3 / 8.9
     - 90.5 / 8.5
   * - router violations
     - 0
     - 0

The worst point is still the recall queue's SRAM. The slices' own power is
only what their Liberty views give, because the slice's run has no power
figure yet, so the drop will rise once it has one. The flow's own
extraction read 25.7 ps of setup after the rebuild, against 90.5 ps at
sign-off.

These figures belong to the layout of commit ``ab369b7``. Once each slice
counted with its own 35.08 mW, this grid read 2.29% on ``VDD``, and the
layout that was signed off (commit ``b0821c8``) runs M8 and M9 at M7's
5.4 um pitch, with 1,120 feed points regenerated from its DEF. Its drop is
1.56% on ``VDD`` and 1.36% on ``VSS``, at ``u_slice3`` (record *Whole
sign-off of both levels*, section The top's grid).

Crossings
---------

The crossings check found 543 crossings: 512 bits of the acknowledgment
FIFO's words, 24 bits of Gray pointers, ``lk_active``, and the two reset
pins. Six entries now cover them, and the check passes:

.. list-table::
   :header-rows: 1

   * - entry
     - scheme
     - crossings
   * - reset pins into the four synchronizers' first stages, ``func`` only
     - reset
     - 4
   * - recall queue's write and read Gray pointers
     - synchroniser
     - 14
   * - acknowledgment FIFO's write and read Gray pointers
     - synchroniser
     - 10
   * - ``lk_active`` into the core domain
     - synchroniser
     - 1
   * - acknowledgment FIFO's words into ``ack_data``, under the
       synchronized write pointer
     - qualified
     - 512
   * - ``core_rst_n`` into ``u_reset.core_reset_n`` and
       ``u_reset.core_link_reset_n``, ``func`` only
     - other
     - 2

The last entry is taken on its reason and not verified. Synthesis mapped
the bypass mux behind each core-clock synchronizer as an OA222 with a
consensus term, so ``core_rst_n`` keeps an arc to the register behind it
while ``scan_mode`` is 0, although it can never change that register's
value. A mux cell kept through synthesis in the synchronizer's wrapper
would let the reset entry cover the pin alone.

Shift mode has no entry of its own. The check searches it for no crossings,
and an entry for it matched nothing and failed. Its bypass is covered by
the scan-shift check.

What was not run
----------------

Only ``power``, ``ir``, ``crossings``, ``slack`` and ``routing`` ran on the
rebuilt top. The rest of its sign-off, drc included, was not run again.
