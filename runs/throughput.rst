Random-address throughput
=========================

The testbench's ``random`` run measures ``random_responses_per_kcycle`` of
1,316 (seed 1) and 1,296 (seed 2), where the plan estimated about 1,600. The
RTL is frozen, so this record derives the figure that the arbitration as
built should give and checks the derivation against counters taken from the
RTL. The result is about 1,320 responses per 1,000 cycles. The estimate of
1,600 does not follow from the arbitration, and the measured figures agree
with the design.

Traffic of the run
------------------

The first phase of the run, which gives the figure, keeps all four home-agent
ports valid in every cycle (three requests wait behind each port, no gaps).
Each request picks its slice uniformly and independently. Port p uses only
sets 4k + p with six tags each, so a set never holds more than six lines in
ten ways. The mix is 60% ``RD_SHARED``, 20% ``RD_EXCL`` and 20% ``EVICT``. No
region is configured, so a fifth sharer converts, and ``ha_rsp<i>_ready`` is
always high. The figure counts responses over 1,200 cycles after a warm-up of
200. This traffic can cause no eviction, recall, deferral or retry, so the
rate is set by the request path alone.

On that path a request passes the port's input register into a two-entry
queue. The ingress ready rule keeps at most two requests per port, and only
the queue head competes in the request crossbar. A slice takes a request into
its input register only when the register is empty, and starts a lookup only
in its read cycle. All four slices leave reset in the same cycle, so their
read cycles coincide.

Derivation
----------

With one head per port, a head whose slice is busy blocks the port. This is
the saturated input-queued switch of Karol, Hluchyj and Morgan (*Input versus
output queueing on a space-division packet switch*, IEEE Transactions on
Communications, 1987). Because the slices share one slot phase, a slot of two
cycles is the switch's time slot. The Markov chain over the 256 vectors of
head destinations was solved (one winner per requested slice, a fresh
uniform destination for each winner). A slice then starts a lookup in
0.6552 of its slots, the published figure for four ports. At two cycles a slot
that is 4 x 0.6552 / 2 = 1.310 lookups a cycle, or 1,310 a kcycle, and every
lookup gives exactly one response.

Two details of the RTL move this a little. A slice that takes nothing in the
write cycle stays ready in the read cycle, so a head that appears there is
taken and starts one slot later. That gives a port a second chance inside a
slot (about a quarter of all takes). Against that, a port is without a head
in about 7% of cycles. A new request needs two cycles from the port pins into
the queue, so a port whose two requests leave in quick succession is briefly
empty. A cycle model of exactly this path (the ingress
ready rule, the head-only round-robin with its parked pointer, the slice
input register and the common read slot) gives 1,322.6 a kcycle, and the
1,200-cycle window of the bench has a standard deviation of 17. The two
seeds' figures lie 0.4 and 1.5 standard deviations below the mean.

The gap to 1,600 is therefore all head-of-line blocking. A figure of 1,600
needs each slice to start in 80% of its read slots, while four blocked heads
allow about 66%. None of the models here reaches it. In the same
slotted model, letting both entries of a port queue compete would give
1,551. A copy of the RTL with slices 1 and 3 started in the other slot phase
gave 1,380, which the cycle model predicted as 1,383. Neither change is made,
because the RTL is frozen.

Measurements
------------

A copy of the testbench counts, over the figure's window, every port accept,
queue occupancy and head, every slice take and lookup start, and the reason
for each read slot without a start. The room check of the slice arbiter,
response back pressure, retries and recall messages are counted too. The
copy also runs the first phase for 60,000 cycles to take the window's noise
out of the mean. Each slice has 500 read slots in 1,000 cycles, 2,000 in
all.

.. list-table::
   :header-rows: 1

   * - figure
     - measured on the RTL
     - derived
   * - lookup capacity per kcycle
     - 
     - 2,000
   * - responses per kcycle, 1,200-cycle window
     - 1,316 and 1,296 (seeds 1, 2)
     - 1,323, standard deviation 17
   * - responses per kcycle, 60,000 cycles
     - 1,320.5 and 1,324.6
     - 1,322.6 (cycle model), 1,310 (slotted chain)
   * - read slots with a lookup start
     - 66.0%
     - 66.2% (cycle model), 65.5% (slotted chain)
   * - read slots lost, request reached the slice in its read cycle
     - 15.5%
     - 15.6%
   * - read slots lost, no head for that slice
     - 18.5%
     - 18.1%
   * - takes in the read cycle, share of all takes
     - 23.5%
     - 23.6%
   * - port cycles without a queue head
     - 6.7%
     - 6.8%
   * - read slots with 1, 2, 3, 4 lookup starts
     - 3.6, 37.7, 49.8, 8.9%
     - 3.2, 38.7, 50.8, 7.3% (slotted chain)
   * - retries, recall messages, error responses
     - 0, 0, 0
     - 0, 0, 0
   * - read slots lost to the room check, response back-pressure cycles
     - 0, 0
     - 0, 0
   * - cycles with the slices in different slot phases
     - 0
     - 0
   * - responses per kcycle, slices 1 and 3 in the other phase (RTL copy)
     - 1,380.4 and 1,377.3
     - 1,382.8

The 60,000-cycle rows and the shares are from seed 1 (seed 2 agrees within
0.5 points). The slotted chain was checked against the published values for
two and three ports (0.7500 and 0.6825). The phase counter, which reads 0 on
the design, read 59,999 of 59,999 cycles on the copy with split phases, so it
does detect a split.

The bench copy was built with Verilator on the frozen RTL and run as below.
The copy differs from the testbench only in the probe and in the plus
arguments ``thru_window`` (length of the first phase) and ``thru_pick``
(which phase the probe counts)::

    verilator --binary --timing -j 2 --top-module dir_tb -Wno-fatal -Wno-lint \
      -Wno-style -Wno-TIMESCALEMOD -I<probe folder> -o dir_tb <RTL and models> \
      dir_ref_pkg.sv dir_tb.sv
    dir_tb +test=random +seed=1
    dir_tb +test=random +seed=2
    dir_tb +test=random +seed=1 +thru_window=60000
    dir_tb +test=random +seed=2 +thru_window=60000

Every run ended with ``BENCH PASS``. The probe copy of the bench is not
kept. The two models are kept and run in seconds::

    python3 scripts/throughput/switch_chain.py 4
    python3 scripts/throughput/request_path.py

Not covered
-----------

The derivation covers only the traffic that the run offers. The run's second
phase, with back pressure and a recall region, sent no recall message in
either seed (0 recall messages and 0 retry reservations for the whole run),
because its sets never fill and no line reaches five sharers. The figure
therefore says nothing about recalls, retries or deferrals, and the second
phase's name promises more than it tests. Back pressure in that phase did
show in the counters (up to 59 read slots lost to the room check in a slice
with seed 2), so those counters are live. The cycle model and the chain
assume uniform destinations, which the bench's generator gives. They were not
run for home-agent gaps or for traffic that is not uniform.
