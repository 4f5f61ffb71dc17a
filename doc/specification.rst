Specification of the sparse coherence directory
===============================================

The sparse coherence directory is the directory of a node controller that
joins four-socket boards into one coherent system of 64 agents. It tracks, for
every cached line that it holds, which agents have a copy. The home agent
sends requests on four ports at the west edge. A crossbar in the top level
sends each request by address to one of four identical slices, and the slice
answers on the port that the request came in on.

A line with four sharers that gets a fifth is an overflow. In an address
region configured for convert, the slice turns the entry into a coarse vector
over groups of four agents. In a region configured for recall, it marks the
line busy and asks one sharer to drop its copy. Recalls go out to the link
layer at the east edge through a recall engine shared by the four slices, and
the link layer's acknowledgments complete them. A miss in a full set evicts a
line the same way, by recalling every sharer of the victim.

The block is built in ASAP7 at 900 MHz and then taken to 940 MHz by a timing
ECO on the frozen netlist. Ports, message formats, configuration registers and
the outcome of each collision are given in *Interface of the sparse coherence
directory*, which is binding for verification. This document gives the design
behind it, with its budgets.

Levels and names
----------------

The names below are fixed by the sign-off limits and must not change.

===================  ==========================================================
item                 name
===================  ==========================================================
top level            module and sign-off configuration ``dir_top``
partition            module and sign-off configuration ``dir_slice``,
                     instances ``u_slice0`` to ``u_slice3``
core clock           ``core_clk`` at both levels, 900 MHz (940 MHz after the
                     ECO)
link clock           ``link_clk``, top only, 1.0 GHz, asynchronous to the core
                     clock
resets               ``core_rst_n`` and ``link_rst_n`` at the top, active low
                     and asserted asynchronously. The partition gets a
                     synchronous ``rst_n`` and registers it once more
modes                ``func`` and ``shift``
home agent ports     prefix ``ha_``
link layer ports     prefix ``lk_``
scan ports           ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` at
                     the top. The partition has no reset synchronizer and no
                     ``scan_mode``
===================  ==========================================================

The 940 MHz revision is a variant of each level's sign-off configuration. It
takes the same limits and adds its own period, port budgets and table of
frozen items.

Address and entry
-----------------

A 34-bit line address splits into slice ``addr[1:0]``, set ``addr[9:2]`` and
tag ``addr[33:10]``. For example, line ``0x1_2345_6789`` goes to slice 1, set
226, with tag ``0x48D159``. Low address bits select the slice so that
consecutive lines spread over all four.

Each slice holds 256 sets of 10 ways. An entry is 57 data bits (tag, state,
busy, format, pointer count, victim slot and a 24-bit sharer field) under a
(64,57) SEC-DED code. The sharer field holds either four 6-bit pointers or a
16-bit coarse vector. A row of one 256x128 SRAM holds two ways, and the five
SRAMs of a slice together return a whole set in one read. The bit layout and
the code are in *Interface of the sparse coherence directory*, section
Directory entry. The way count was set by the trial synthesis (see Size).

A busy entry keeps the 5-bit local recall index in a pointer slot, because the
engine's context already holds the victim. That way the entry needs no extra
field for the index.

Slice pipeline
--------------

Each slice starts one lookup every two cycles. The cycle after the read is
free for the write of the updated row, which the single-port SRAMs need. The
table counts edges from the read of lookup k.

=============  ==============================  ================================
edge or cycle  lookup k                        lookup k+1
=============  ==============================  ================================
E0             SRAM read of the set, PLRU
               bits of the set read from
               flops
C0             218 ps access (typical view),
               SEC-DED correction of 10
               ways, tag compare and pointer
               match for each way, registered
               with each way's raw word and
               error flags
C1             reduction of the match flags,
               add sharer, victim choice,
               convert or recall, busy
               marking, new row and PLRU bits
E2             new row registered in the       SRAM read of the set, set
               write stage                     compared with k's
C2             SEC-DED encode of the updated   access, or k's new row and PLRU
               row                             bits from the write stage if the
                                               set is the same, then
                                               correction and match as in C0
E3             row written, PLRU bits          per-way results registered
               committed
C3                                             as in C1
E4                                             new row registered, read of
                                               lookup k+2
=============  ==============================  ================================

Lookup k+1 reads at E2, one edge before k writes at E3, so for the same set
it reads stale data. Its set is therefore compared with k's when it starts,
and on a match its read cycle takes k's new row and PLRU bits from the write
stage register in place of what the SRAM returns. Lookup k+2 reads at E4,
after the write, so one forward register is enough. A forwarded read is not
counted for errors.

The read cycle is the slice's critical path. It runs from the SRAM output
(240 ps with the 10% derate) through the syndrome, the correction and the
24-bit tag compare of each way, 19 cells after the SRAM. That is more than
the 12 to 15 levels a cycle usually holds at SS with LVT cells, but the
routed slice meets it with 49.2 ps to spare at 900 MHz and 54.6 ps at
940 MHz (sign-off runs ``dir_slice-base`` and ``dir_slice-eco940``), so the
tag compare stays in the read cycle. The decision cycle only reduces the ten
ways' flags and selects, which keeps the wide merge out of the read cycle.

For example, two reads of set 226 arrive back to back. The first finds three
pointers and adds its requester as the fourth. The second reads the old row at
E2, but its set matches, so in C2 it takes the four-pointer row from the write
stage and in a recall region takes the overflow path instead of adding a
fifth pointer to a stale row.

Slice units
~~~~~~~~~~~

==================  ===========================================================
unit                work
==================  ===========================================================
lookup              SRAM read, same-set forward, SEC-DED correction, tag
                    compare and pointer match, each for ten ways
update              add sharer, victim choice, overflow decision (convert or
                    recall), busy marking, recall descriptor, new row and its
                    encoding
pseudo-LRU          256 sets of 9 bits in flops, with read multiplexer and
                    clock gates, and the same-set forward
arbiter and queues  admission of completions, replays and new requests, the
                    response register and the two engine-bound queues
initialization      writes all 256 rows with invalid entries and correct check
                    bits after reset
==================  ===========================================================

The arbiter takes, in order, completions from the engine, replays of deferred
reads, and new requests from the crossbar. A lookup starts only when every
queue that it can push into already has a place, beyond the places that the
lookup in its decision cycle holds. Every lookup but the completion of an
eviction's recall may answer, only a read that reads a set may send a
descriptor, and only a shared read or a completion may defer a read, so a
completion never waits for the descriptor queue. The lookup in its decision
cycle holds a descriptor slot only if it is a read that reads a set, since no
other lookup can start a recall. A lookup never
waits for a recall index. An overflow or eviction that finds no free local
index is answered with retry instead. Every partition output comes from a
flip-flop and every input but the readies goes straight into one.

The pseudo-LRU tree of a set is uneven, because ten is not a power of two.
Its first bit chooses between ways 0 to 7 and ways 8 and 9, a three-level
tree of seven bits covers ways 0 to 7, and one bit covers ways 8 and 9. Each
grant points the first bit away from its own group, so a run of misses in a
full set alternates between the two groups, and a line in way 8 or 9 is
replaced about four times as often as one in ways 0 to 7. That is accepted
for the simple tree. The bits and their update are given in *Interface of the
sparse coherence directory*, section Pseudo-LRU.

Top-level units
---------------

===================  ==========================================================
unit                 work
===================  ==========================================================
ingress              four port registers and the eight region registers, which
                     configuration packets write and which give each request
                     its convert or recall policy
request crossbar     4x4 by ``addr[1:0]``, round-robin for each slice. A slice
                     takes one request every two cycles
response crossbar    a two-entry queue for each slice, whose full flag drives
                     the slice's ``rsp_ready``, then 4x4 by port, round-robin
                     for each port, into the port register with one skid
                     register behind it
recall engine        takes one recall descriptor and one deferred read or
                     completion done in the same cycle, each lane round-robin
                     over the slices, and writes a descriptor's context as
                     soon as it takes it. Issues one recall message a cycle,
                     counts acknowledgments, and sends completions and replays
                     back to the slice
context memory       128x64 two-port SRAM by recall index ``{slice, local
                     index}``, written once when the descriptor is taken and
                     read when the recall is issued from it or completes
context flops        valid, kind, source port, epoch, owed count and whether
                     a message has been sent, for each index
deferred memory      64x64 two-port SRAM of read requests that met a busy line,
                     with the index that each waits on and its region policy
                     in flops
recall queue         64x64 two-clock SRAM, written on ``core_clk`` and read on
                     ``link_clk``, with Gray pointers through two-flop
                     synchronizers
acknowledgment FIFO  16x32 in flops from link to core, with Gray pointers
===================  ==========================================================

An overflow context holds the line without its slice bits (32), the victim
(6), the waiting requester (6) and its tag (20), which fill the 64-bit word.
An eviction context holds the line, the sharer field, its format, the pointer
count and whether the line was exclusive (61 bits). The fields that change on
each acknowledgment are in flops, because the macro has one write port and the
engine must take an acknowledgment each cycle.

Recall and deferral flow
------------------------

Each slice owns 32 of the 128 recall indices and 16 of the 64 deferred places.
No slice can run short because another slice holds the resources, and with all
four slices recalling the engine reaches 128 recalls in flight.

An overflow runs as follows. A read from agent 9 finds pointers 3, 17, 40 and
62 in a recall region. The slice takes a free local index, picks the slot
after the entry's last victim slot (say pointer 17), writes the index into
that slot, marks the entry busy and sends an overflow descriptor. The read
itself waits in the context, not in a deferred place. The engine writes the
context as it takes the descriptor, sets the owed count to one and sends one
recall message to agent 17.
When the acknowledgment comes back, the engine sends a completion. The
completion lookup writes agent 9 into the victim slot, clears busy and answers
agent 9 with a grant. An overflow therefore costs two lookups.

An eviction starts on a miss in a full set. The victim way becomes busy
invalid with its index in slot 0, the requester is retried, and the engine
sends one message to each sharer. Its completion lookup frees the way.

While the line is busy, a later read to it is deferred if the slice has a
place left. The deferred read goes to the engine on the ``def_`` lane with the
region policy under which it was accepted. The completion lookup sends
completion done on the same lane, behind every deferral of that line, but only
if the slice has deferred a read on that index. The engine then replays the
deferred reads in order of arrival, ahead of new requests, and the slice looks
each replay up under the policy that it carries, so a region written in the
meantime does not change it. Any other request that meets a busy line is
retried, as are a miss that needs an eviction, a miss in a set whose eviction
is in flight, and a read with no deferred place left. Victim choice skips busy
ways.

The loop between slices and engine cannot deadlock. Every descriptor already
owns its recall index, so the engine takes each one at once and writes its
context. While the link is up and the recall queue has room, the recall
issues straight from the descriptor. Otherwise it waits in its context, and
the engine issues it from the context memory as room and credits come. The
recall queue and the recall credits therefore only throttle issue and never
hold back a lookup. That matters because an agent under recall with an
exclusive request outstanding acknowledges only after that request is
answered, and after a link reset the link layer may hold every credit until
it has that acknowledgment. The engine also never waits for a slice to take
one message before it accepts another from that slice, and no lookup waits
for a recall index. A completion therefore always reaches its slice, and each
completion frees an index.

The directory is correct only while the agents and the link layer keep the
rules in *Interface of the sparse coherence directory*, section Rules for the
agents and the link layer. Two of them close races that the directory cannot
see. A recall can reach an agent before the grant of a read that the agent has
outstanding for the same line, so the agent acknowledges at once and drops the
copy that the grant brings. After a link reset the one-bit epoch repeats every
second reset, so the link layer returns no recall credit until no
acknowledgment from before the reset can still arrive, and the engine drops
every acknowledgment that comes before that credit.

A link reset during recalls flushes the recall queue and the acknowledgment
FIFO. Once ``lk_active`` rises, the engine sends every recall in flight that
had sent messages again to all of its recipients, with the owed count reset
and the index's epoch toggled, and drops acknowledgments of the old epoch.
The recalls that had sent nothing go out after them as new ones. Every
acknowledgment that arrives after ``lk_active`` rises, up to and including
the cycle of the first recall credit, is dropped. By the link rule those
answer only messages sent before the reset, so every acknowledgment that
counts answers a message of its recall's current round, however many resets
have passed. For example, an eviction recalls agents 3, 17, 40 and 62, and
agents 3 and 17 have answered when the link resets. The engine sends all four
messages again under the new epoch and waits for four new acknowledgments. A
late acknowledgment from agent 40 arrives before the first recall credit and
is dropped, even when a second link reset has brought the epoch bit back to
the value that it carries.

Throughput and latency
----------------------

Four slices, each with one lookup every two cycles, give two lookups a cycle.
That is the request rate without overflow, and the workload run measures it on
traffic that offers each slice one request every two cycles.

An overflow recall costs two lookups. The two lookups a cycle therefore
support one recall a cycle when every lookup of all four slices is an overflow
or a completion. The engine matches that rate, since it takes a descriptor and
a done in the same cycle, writes the context once when it takes the
descriptor, and issues straight from the descriptor when the recall queue has
room, otherwise from the context memory. In the slice, half of the lookups at
that rate are completions, which neither wait for the descriptor queue nor
hold a place in it while in their decision cycle, so the queue's three places
do not cost read slots.
The ``rate`` test measures the rate (section Verification). By Little's law,
128 indices keep one recall a cycle going while the round trip from issue to
completion is at most 128 core cycles (142 ns). An eviction sends one message
for each recipient and takes one issue cycle for each.

With uniformly random addresses the rate is set by head-of-line blocking.
Each port holds at most two requests, and only the head of its queue competes
in the request crossbar. All four slices start lookups in the same read
cycle, so the request path behaves as a slotted four-port switch with one
two-cycle slot per slice. Its Markov chain gives a lookup in 65.5% of a
slice's slots, which is 1,310 lookups per 1,000 cycles. The slice's second
take cycle and the ports' refill delay move this to about 1,320. The random
run measures 1,316 and 1,296 over its 1,200-cycle window, whose standard
deviation is about 17, and 1,321 to 1,325 over 60,000 cycles. The random
traffic causes no retries or recalls, so the whole loss from 2,000 is
blocking at the queue heads. The plan's earlier estimate of 1,600 would need
80% of slots busy, which this arbitration cannot reach (run record
*Random-address throughput*). Per-slice ingress queues would remove the loss.

A request without contention must reach its response port within 10 cycles
of its acceptance. The steps are:

====================================  =======
step                                  cycles
====================================  =======
ingress register                      1
policy and request crossbar           1
partition input register              1
wait for the slice's read slot        0 or 1
lookup (E0 to E2)                     2
response register                     1
response queue in the crossbar        1
response crossbar                     1
response port register                1
total                                 9 or 10
====================================  =======

The response queues, which keep ``rsp_ready`` off the crossbar's
arbitration, add one cycle. The testbench's ``idle`` run measured 10 cycles
at most. Its requests are evenly spaced, so they may all meet the same phase
of the read slot. The idle run must therefore offer requests in both phases.

Memories
--------

=========================  =======================  =====  ============  =====
use                        macro                    count  size (um)     IR mW
=========================  =======================  =====  ============  =====
directory, five a slice    ``fakeram_256x128``      20     16.72 x 84.0  3.0
recall context             ``fakeregfile_128x64``   1      8.36 x 33.6   1.5
deferred reads             ``fakeregfile_64x64``    1      8.36 x 28.0   1.5
recall queue, two clocks   ``fakeregfile_64x64``    1      8.36 x 28.0   1.5
=========================  =======================  =====  ============  =====

The IR column gives the power assumed for each macro in the static IR
analysis. Each slice has five directory SRAMs, S0 to S4, for ways 0-1, 2-3,
4-5, 6-7 and 8-9.

The block has 23 macros, five in each slice and three in the top. All macros
have their pins on the left edge on M4, and their LEFs block M1 to M4 only,
which leaves M5 and M6 free to cross them. The kit has only typical timing
views of these macros. All SRAM paths therefore carry a 10% derate, and the
SRAM timing figures here are estimates. Because the regfile's shipped
simulation model has the wrong ports, the project models all three wrappers
itself.

Size
----

Ways per slice move the size most. The plan was 8, and the rule was to take
the setting among 6, 8 and 10 whose cell count at the first synthesis comes
nearest the slice estimate of 26,000, with the outline nearer 2:1 deciding
between two settings about equally near. Capacity follows the ways, and
throughput does not. The trial synthesis (run record *Way trial*) gave:

====  ===============  ======  ================  ============  ======
ways  SRAMs per slice  cells   off 26,000        top die (um)  aspect
====  ===============  ======  ================  ============  ======
6     3                17,278  8,722 short       320 x 228     1.40:1
8     4                21,397  4,603 short       406 x 228     1.78:1
10    5                25,131  869 short (3%)    491 x 228     2.15:1
====  ===============  ======  ================  ============  ======

The die sizes in that table are the trial's estimates. Ten ways came
nearest by the count alone, and the outline agrees, so the slice has ten
ways and five SRAMs.

=====================  ========  =============  ============  ======  =============
level                  estimate  synthesis      placed        macros  cells setting
=====================  ========  =============  ============  ======  =============
``dir_slice``, each    26,000    25,131 (1)     27,530 (2)    5       52,000
``dir_top``, own       16,000    29,899 (3)     33,950 (4)    3       32,000
whole block            120,000   130,423        144,070       23
=====================  ========  =============  ============  ======  =============

The counts are cells without taps or SRAMs, from (1) the run record *Way
trial*, (2) run ``slice_ten_way`` in the run table, (3) the run record *Top,
placement with the ten-way slice* and (4) run ``top_ten_way``. The cells
setting is twice each estimate, and sign-off allows synthesized cells up to
1.5 times it. The slice came out at its estimate. The top's own logic is
1.9 times its estimate, mostly in flops (7,810 on its chains, most of them
in the recall engine and the ingress). Its synthesis is still well inside
the 48,000 cells that sign-off allows there.

The largest items in a slice are the PLRU (2,304 flops with their read
multiplexer and clock gates) and the ten SEC-DED decoders. The slice holds
5,177 flops in all, every one a scan flop (sign-off run ``dir_slice-base``).

Floorplan
---------

Utilization here means standard cells, taps and macros over the core area, as
sign-off reports it. The floorplan takes the synthesized cell area with the
scan flops swapped in (4,141 um2 in the final netlist), adds 7.5% for the
taps and repair that placement added, and counts the five SRAMs (7,022 um2).
That gives about 4,452 um2 of cells and taps, so at 54% the slice core is

   (4,452 + 7,022) / 0.54 = 21,248 um2.

The SRAMs stand in one row, and their 84 um height sets the core at 340 rows
of 0.27 um, or 91.8 um. The core is then 231.5 um wide, which the floorplan
rounds up to a whole number of eight-site steps, 231.552 um. With 1.08 um
margins the slice is 233.712 x 93.96 um. Routed, it holds 54.73% (sign-off
run ``dir_slice-base`` and the level figures check).

Slice
~~~~~

In ``u_slice0`` the SRAMs stand flush with the north edge, west to east:

::

    S0 (MY) | A | S1 (R0) S2 (MY) | B | S3 (R0) S4 (MY) | C
              ways 0-3            ways 4-7, merge      ways 8-9, ports

Each SRAM's pins face the logic region that decodes its ways. Logic A takes
the per-way work of ways 0 to 3 (syndrome, correction, tag compare, pointer
match and the write encode), B that of ways 4 to 7, and C that of ways 8
and 9. The ten ways meet in the decision cycle, which reduces the match
flags, chooses the victim, builds the new row and holds the forward
register. That merge is placed in B because B is in the middle, so its reach
to A and to C is about the same (about 85 um each way). Its wires cross
S1 and S2 or S3 and S4 on M5 and M6. B also gets the largest share of the
logic width (A 0.31, B 0.36, C 0.33).

C holds the port registers and the output queues, at the end that faces the
die's centre. The pins stand on M5 along the south edge, which faces the
spine, from the west side of S3 to the east end (about 80 um for 374 pins),
with the clock pin in the middle of that span. Between the SRAM row and the
south edge is a channel of 7.8 um. Soft blockages cover it under each SRAM
and a little past its sides, so that the placer leaves the channel to the
wires from the pins. The supply runs on M5 and M6 straps, and the M6 straps
are the slice's power pins.

The placed layout is checked against the pin table below. The floorplan
places the pins from patterns in its own settings and never reads this
table. A port takes the first row that names it. In a name, ``*`` stands for
any run of characters and every other character stands for itself, brackets
included. The check fails on a port that no row names, on a name that
matches no port, and on a pin shape off the row's edge or layers.

==========================================  =====  ======  ====================
ports                                       edge   layers  note
==========================================  =====  ======  ====================
``core_clk``                                south  M5      middle of the span
``req_*``, ``rsp_*``                        south  M5      to the crossbars
``rcl_*``, ``cpl_*``, ``def_*``             south  M5      to the recall engine
``rst_n``, ``scan_en``                      south  M5
``scan_in[*]``, ``scan_out[*]``             south  M5      chains 0 to 3
==========================================  =====  ======  ====================

Top
~~~

The four slices are two mirrored pairs around a spine that runs from the west
edge to the east edge.

============  ==========  ===========
instance      place       orientation
============  ==========  ===========
``u_slice0``  north-west  R0
``u_slice1``  south-west  MX
``u_slice2``  north-east  MY
``u_slice3``  south-east  R180
============  ==========  ===========

Across, the die holds two slices of 233.71 um, an 8 um channel at the
centre, 2 um from each slice to the core edge and 1.08 um margins, about
481.6 um in all. Down, it holds two slices, the 40 um spine and the same
gaps, 234.1 um. On the track grid the die is 481.68 x 234.09 um, or 2.06:1,
so the 2:1 target is met within 3%. Every slice's pins face the spine and
the die's vertical centre line, where the crossbars are.

The spine's logic is placed by timing, without fences. In the placed top
(run record *Top, placement with the ten-way slice*) the response crossbar's
queues lie at the west end next to the ``ha_rsp`` ports, followed by the
ingress, the request crossbar near the centre and the recall engine east of
it. In the routed top (sign-off run ``dir_top-base``) the west edges of the
context and deferred SRAMs stand 96 and 56 um east of the centre, and the
recall queue SRAM ends 29 um from the east edge, beside the acknowledgment
FIFO and the link logic. No plain channel is wider than
12 um.

The top's pins stand on the west and east edges, within 10 um of the spine,
and its table is read the same way as the slice's. About 530 home-agent pins
stand on the west edge with the core clock, the resets and the test pins, and
about 100 link pins on the east edge with ``link_clk``. Pins alternate
between M4 and M6, both horizontal. Over the middle 100 um of the west edge
that is one pin every 0.38 um on each layer, eight M4 or six M6 tracks apart.

==========================================  ====  ======  ====================================
ports                                       edge  layers  note
==========================================  ====  ======  ====================================
``scan_in[19]``, ``scan_out[19]``           west  M4, M6  The link-clock chain. The plan had
                                                          both on the east edge, next to the
                                                          chain's flops. The floorplan's
                                                          pattern for them lost its escapes
                                                          and matched nothing, so they were
                                                          placed with the other scan ports.
                                                          Pins are frozen for every revision,
                                                          so they stay on the west edge.
``scan_in[*]``, ``scan_out[*]``             west  M4, M6  chains 0 to 18 on ``core_clk``
``ha_*``                                    west  M4, M6  home agent
``core_clk``                                west  M4      middle of the spine's span
``core_rst_n``, ``scan_en``, ``scan_mode``  west  M4, M6
``link_clk``                                east  M4      middle of the spine's span
``link_rst_n``, ``lk_*``                    east  M4, M6  link layer
==========================================  ====  ======  ====================================

Clocks
------

``core_clk`` enters at the west end of the spine. A balanced trunk in the top
reaches the four slice clock pins and the spine's leaves, and each slice
builds the tree below its pin. The trunk runs unbranched from the port to the
die centre before it fans out, so that most of it is common to every sink.
Clock trees use LVT or SLVT buffers on M5 and M6 with double spacing. The
insertion cap leaves little useful skew, so the trees are built balanced.
In the slice the tree builder may size clock gates up to ICGx3 only. Left
free, it sized most of the pseudo-LRU array's 256 set gates, each of which
drives nine flops, to ICGx4DC through ICGx8DC, which cost the slice a third
of a point of utilization and clock power, since a gate's clock pin switches
in every cycle.

Insertion and skew are measured at SS with the 5% late and early derates, from
the top clock port to every flop and macro clock pin, partitions included.

=======================================  =======  ==============  ======
item                                     nominal  derated         limit
=======================================  =======  ==============  ======
insertion, port to slice pin             270 ps
insertion, slice pin to sink             280 ps
insertion, total                         550 ps   578 ps          595 ps
skew inside a slice                      30 ps
skew across slice pins and spine leaves  30 ps
skew, flat                               60 ps    100 ps at most  100 ps
=======================================  =======  ==============  ======

The derated skew between a late sink of insertion I and an early sink of
insertion I - s, with C of common trunk, is

   1.05 (I - C) - 0.95 (I - s - C) = 0.10 (I - C) + 0.95 s.

With I = 550 ps and s = 60 ps that is 112 ps - 0.10 C, so the common trunk
must hold at least 120 ps of the insertion for the flat skew to stay within
100 ps. Running the trunk unbranched to the die centre gives that.

``link_clk`` enters at the east edge and serves only the east end of the
spine. Its limit is 350 ps of insertion (333 ps nominal) and 80 ps of skew.
With 30 ps of nominal skew the formula above stays within 80 ps for any
uncommon insertion up to 515 ps. The insertion limit binds, not the skew.

The home agent's and the link layer's trees have the same insertion as the
block's, so port delays count from the mean clock arrival.

Power
-----

Partitions route M1 to M6 and carry their supply on M6 straps, which are also
their power pins. The top routes signals up to M7 and adds straps on M7, M8
and M9. The bump array feeds M9 and is modelled as feed points on M9.

The static drops of the two levels add, so the 3% allowed per rail is shared
between them.

=============  ======================================================
level          static IR drop budget
=============  ======================================================
``dir_slice``  1.0% inside the slice
``dir_top``    2.0% from the bumps to the slice pins and top cells
total          3.0% per rail
=============  ======================================================

The analysis of each level uses the macro power given under Memories.

Timing
------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

=======================================  ===========  ===========  ===========
item                                     900 MHz      940 MHz      1.0 GHz
=======================================  ===========  ===========  ===========
``core_clk`` period                      1,111 ps     1,064 ps     1,000 ps
setup uncertainty                        33 ps        33 ps        33 ps
``ha_`` ports, outside the block         444 ps       426 ps       400 ps
``ha_`` ports, left inside the block     634 ps       605 ps       567 ps
``link_clk`` period                      1,000 ps     1,000 ps     1,000 ps
``link_clk`` setup uncertainty           30 ps        30 ps        30 ps
``lk_`` ports, outside the block         450 ps       450 ps       450 ps
``lk_`` ports, left inside the block     520 ps       520 ps       520 ps
hold uncertainty                         8 ps         8 ps         8 ps
shift mode, both clocks                  10,000 ps    10,000 ps    10,000 ps
shift mode, setup uncertainty            300 ps       300 ps       300 ps
=======================================  ===========  ===========  ===========

The setup uncertainty is the base's 33.3 ps in every revision, since the
specification's limits hold the faster revisions to it: 1.4 ps more than 3%
of the 940 MHz period and 3.3% of the 1.0 GHz one. The ``ha_`` budget outside
the block is 40% of the core period. The share left
inside the block is the period less the outside budget and the setup
uncertainty, before the flop's own setup time. Every top-level port is
registered near its pin. That share then covers the wire, its buffers and the
register.

SRAM paths carry the 10% derate on top of OCV. The base uses LVT for flops and
clock trees and keeps SLVT under 15% of cells at each level, so that the ECO
has room below the cap of 28% that holds at every level in every revision.
Long paths are fixed in the RTL, not left to the placer, until the placed
slack at SS, with scan, clock gates, OCV and uncertainty in, is within 5% of
the period. Every timing exception has a written reason in the constraints.

Placed with ideal clocks at SS, with OCV, scan, clock gates and uncertainty
in, both levels meet the base clocks:

================  ===============  =========  =======  =====  =====================
level             clock            setup WNS  hold     SLVT   run
================  ===============  =========  =======  =====  =====================
``dir_slice``     ``core_clk``     +43 ps     +23 ps   8.8%   ``slice_ten_way``
``dir_top``       ``core_clk``     +59 ps     +16 ps   7.3%   ``top_ten_way``
``dir_top``       ``link_clk``     +170 ps                    ``top_ten_way``
================  ===============  =========  =======  =====  =====================

The runs are rows of the run table. The slice met only after two rounds of
setup repair in detailed placement, and the top's slice views come from the
slice before its clock tree, so the top's arcs are estimates. The routed
figures of every revision, extracted and timed at SS and FF, are given in
*Integration notes for the sparse coherence directory*, section Sign-off
results, with the run that made each.

Resets
------

Each reset port is synchronized into both clock domains by two flip-flops,
followed by a reset register that drives the domain's synchronous reset. Each
slice registers its ``rst_n`` once more before its own reset tree. The core
domain is in reset while ``core_rst_n`` is low. The link side holds only
crossing and credit state and is in reset while either reset is low.

====================  ===========================  ============================
reset                 what is cleared              what is kept
====================  ===========================  ============================
``core_rst_n`` alone  all directory state,         nothing, and initialization
                      queues, engine, ingress,     overwrites the SRAMs
                      and the link side with it
``link_rst_n`` alone  recall queue and             directory, engine contexts,
                      acknowledgment FIFO at both  deferred reads
                      ends, credits
both                  as ``core_rst_n`` alone
====================  ===========================  ============================

Each reset must stay low for at least 16 cycles of each clock. The limit comes
from the crossings, since a synchronous reset clears every pipeline register
in one edge. Counted in the slower clock, the steps are:

================================================================  ======
step                                                              cycles
================================================================  ======
arrival of the asynchronous edge at the first synchronizer stage  1
two synchronizer stages                                           2
reset register                                                    1
flush of the other side's Gray pointer through its synchronizer   2
total before both ends of each crossing agree on empty            6
================================================================  ======

The crossings need six of the 16 cycles, and the rest is margin.

The 16 cycles also cover the acknowledgment credit return, which can trail the
core side's read of an entry by up to 8 ``link_clk`` cycles. All stages of
that path are cleared before the reset ends, so no pulse owed from before the
reset appears after ``lk_active`` rises. At 940 MHz 16 core cycles take 17.0
ns and at 1.0 GHz 16.0 ns, and the length in ns given in the interface covers
every revision.

After ``core_rst_n`` rises, each slice writes all 256 rows with invalid
entries and correct check bits, one row a cycle in all five SRAMs at once.
With the synchronizer, the reset register and the pipeline, initialization
takes about 270 cycles. The context and deferred memories need none, because
their valid bits are flops.

======================  =======================================================
reset                   ports in the first cycle after it ends
======================  =======================================================
``core_rst_n`` or both  ``ha_req<i>_ready`` low until every slice is
                        initialized, then high. ``ha_rsp<i>_valid`` low.
                        ``lk_active``, ``lk_rcl_valid`` and ``lk_ack_credit``
                        low
``link_rst_n`` alone    home-agent ports work on. ``lk_active`` low, then high
                        4 ``link_clk`` cycles after the synchronized reset
                        ends, followed by the 16 acknowledgment credit pulses.
                        Once recall credits come back, the recalls in flight
                        that had sent messages are sent again, and then those
                        that had not go out as new ones
======================  =======================================================

No port accepts a transfer while the logic behind it is in reset or
initializing. ``ha_req<i>_ready`` is low, ``lk_rcl_valid`` and
``lk_ack_credit`` stay low while ``lk_active`` is low, and the block holds no
credit then. It ignores ``lk_rcl_credit`` and ``lk_ack_valid`` while
``lk_active`` is low. The synchronizers delay the start of each reset by up to
four cycles of the clock, and a request accepted in those cycles is lost with
the rest of the state.

Modes
-----

In ``func`` mode both clocks run at their full rates and scan is off.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are high and both clocks run
at 100 MHz from their ports. All clock gates are forced on through their test
enable, and the reset synchronizers of the top are bypassed (``scan_mode``),
with both resets held high. The slice has no synchronizer, so it takes
``scan_en`` alone. There are 20 chains: four in each slice, three in the top
on ``core_clk`` and one on ``link_clk``. Chains never mix clock domains. On
the routed netlists of every revision (run record *Scan shift check*) a
slice chain holds 1,294 or 1,295 flops (1,289 or 1,290 up to release 1.3),
the top's ``core_clk`` chains 2,374 or 2,375 and its ``link_clk`` chain 687.

940 MHz revision
----------------

After netlist freeze the top speed bin moves to 940 MHz. The 900 MHz revision
ships in the standard bin, and both are delivered. For the 940 MHz revision
the RTL, netlist function, clock tree, floorplan, macros, pins and outlines
are frozen. The base's RTL and scripts stay as they are, so that make still
rebuilds its database, and the ECO is a script on that database with a
separate sign-off configuration.

Each round may resize, swap Vt and insert buffers. It adds no flops, and it
adds or moves at most 3% of the instances of each level, taps, fill and decap
left out, counted on the routed base that the round starts from: 869 of
the 28,981 in the slice and 1,417 of the 47,265 in the top (853 of 28,441
and 1,309 of 43,648 in release 1.2, 893 of 29,779 and 1,352 of 45,099 in
release 1.1). Each round is proved equivalent to the RTL. The port budgets of the home agent become 426 ps, and the insertion,
skew and SLVT limits stay as in the base. Each round's record gives WNS and
TNS before and after and the share of instances touched at each level.

Hold recovery
-------------

Release 1.1 carries 1,695 hold buffers in the routed slice and 2,931 in the
top. Most of them serve the scan chains, whose steps were stitched by
location across clock gates and leaf buffers, and the memory inputs. Release
1.2 removes them at their causes in both revisions, with the RTL, netlist
function, floorplan, macros, pins, power grid, port budgets and the number,
ports and clock domains of the scan chains unchanged. Its base is a new
layout with a new clock tree, and that tree is the one that the 940 MHz
revision freezes. The flow takes the rules below by default
(``RECOVERY=1``), and ``make RECOVERY=0`` gives release 1.1's flow.

**Scan order.** The stitch stage stitches the chains by location, as in
release 1.1. Once the tree is built, and before any hold repair, the clock
tree stage stitches every chain again. The domain's flops are taken in a
depth-first walk of the built tree from the clock port, so the flops behind
one clock gate follow each other, the flops of one leaf net follow each
other in a serpentine of their own, and leaves that share the deepest
branch are neighbours. At each branch the subtrees are visited from the
latest clock arrival in them to the earliest. The walk is cut into the
domain's chains at equal lengths, as before (chain c of k holds flops cN/k
to (c+1)N/k - 1 of N), and a synchronizer's first stage never ends a chain.
Chain lengths and inversions stay those of *Integration notes for the sparse
coherence directory*, section Scan. The test program must take each chain's
order from the netlist that is handed off, since the order is not part of
the interface.

A step inside one leaf sees only that leaf net's wire skew, about 1 ps, and
the reconvergence credit of the whole tree above it. The flop's own
clock-to-QN at FF (28 to 40 ps) then covers the 5 ps hold time, the 8 ps
uncertainty and the 10 ps repair margin with no buffer. A step from one leaf
or subtree into the next runs from the earliest flop of the one to the
latest of the other, so it sees the skew of the tree between them, up to
about 14 ps, plus 5% of the uncommon insertion on each side. Only those
steps can need a buffer, and hold repair takes them.

**Memory clocks.** The memories' views are typical only and ask 50 ps of hold
at every input, so an input driven straight from a register (28 to 40 ps of
clock-to-QN and a wire) needs hold buffers even with no skew: with the 8 ps
uncertainty and the 10 ps margin it must arrive 68 ps after the clock. What
the tree can do is keep the skew small and leave as much of the insertion as
possible common to the launch and the capture, where the derates cancel.
The tree builder gives the memories leaves of their own, which in release
1.1 shared only the upper levels of the tree with their launching registers.
In the recovered flow each clock pin of the top's memories (context,
deferred and recall queue) hangs on the deepest ungated branch that at least
half of its launching registers share, that is the registers in the fan-in
of the inputs that are checked against that pin. It is reached through zero
to six ``BUFx4f`` clock buffers, as many as bring it closest to those
registers' median at both corners, the early arrival at FF and the late one
at SS, each trial legalized before it is timed. At FF the first buffer moves
the pin by about 16 to 18 ps and each further one by about 8 ps, so the pin
may land up to 6 ps from the median. A pin that already hangs on that branch
within 6 ps of the median stays. Any other pin moves, unless every chain
would leave it more than 6 ps further from the median than where the tree
builder put it. A gated branch is never taken, so every memory keeps
exactly the clock that it had. Both corners count because a pin on a long
wire from a high branch can meet the median at FF and still come early at
SS, where cells slow down more than wires.

The slice's SRAMs keep the builder's tree. Their launching registers
spread over the whole slice, so the branch that half of them share lies
next to the root. Hung there with no buffer, one SRAM met the median at FF
but came about 50 ps early at SS, which widened the slice view's insertion
and took the top's flat skew to 116.6 ps against the limit of 100 ps. A
slice SRAM input needs about 57 ps of data path from its register, and
hold repair pads the ones that have less.

**Hold repair.** Repair pads only the ends that miss the hold margin. Release
1.1's repair also kept slack in hand beyond the margin at ends that already
met it, which is the router's default and padded SRAM inputs and scan steps
that no corner needs. The margins stay those of release 1.1: 10 ps at both
corners at the clock tree and at global routing, and 5 ps at the ECO on
extracted parasitics. The 10 ps cover what the stages' estimates and sign-off
read differently at FF, what detailed routing changes after the last
repair, and the top's flat reading, which in release 1.1 was 0.1 ps below
the slice's own. The run record *Hold recovery* gives the measured difference
between the flow's and sign-off's hold slack at FF on the same endpoints.

**Checks.** The scan shift check and the chain walk read the routed netlists
and DEFs and follow the new order. The port minimum of 0 ps, the skew and
insertion limits, the ECO's touch budget of 3% and the flat timing check stay
as in release 1.1.

1.0 GHz revision
----------------

A third speed bin runs ``core_clk`` at 1.0 GHz on the same die, so the part
drops into the same package and board. The revision is called ``bin1000``
and ships beside ``base`` (900 MHz) and ``eco940``. The RTL, netlist
function, floorplan, macros, pins, outlines, power grid, clock tree and scan
chains (count, ports, domains) are those of the base, and the revision's
round leaves ``base`` and ``eco940`` byte for byte as they are. The link
clock keeps its 1.0 GHz and stays asynchronous.

Release 1.2's routed layouts were first timed at 1.000 ns with the
revision's constraints on the flow's extraction at SS (``make
read-bin1000``). Every endpoint that misses is a path inside the slice from
an SRAM read port through SEC-DED and the tag compare into stage 1, or from
the stage 0 request into the PLRU victim, and at the top the recall engine's
completion and candidate search. No port path and no path into or out of a
slice comes within 25 ps of missing at either level.

=================  ==========  ===========  =========  ===================
layout             setup WNS   setup TNS    endpoints  cells on the paths
=================  ==========  ===========  =========  ===================
slice, base        -70.2 ps    -841.2 ps    39         482
slice, 940 MHz     -13.9 ps    -309.6 ps    33         423
top, base          -14.2 ps    -56.0 ps     4          35
top, 940 MHz       -5.1 ps     -16.4 ps     4          35
=================  ==========  ===========  =========  ===================

The cells are the distinct combinational cells on the worst path to each
endpoint that misses. Flat across the hierarchy the 940 MHz layouts miss by
16.7 ps, on the same slice paths, so the worst path reads 2.8 ps worse flat
than on the slice alone. The flat TNS of -964.9 ps is less than four times
the slice's (-1,238.4 ps), so the flat reading is not worse on every path.

**Route.** The revision is a timing ECO on the 940 MHz layouts, under the
late-change rules of the 940 MHz revision: resize, Vt swap and buffers only,
no flops, and at most 3% of each level's instances added or moved, counted
against the base and cumulative with the 940 MHz round. That leaves 619
of the slice's 869 (250 used) and 1,412 of the top's 1,417 (5 used). Each round
is proved equivalent to the RTL, and its record gives WNS and TNS before
and after and the touched share.

**Rounds.** Round 2 (round 1 is the 940 MHz one) swaps LVT cells to their
SLVT twins on the paths that miss 20 ps of extracted slack at 1.000 ns,
first in the slice, then at the top against the slice views of the swapped
slice. A swap keeps footprint, pins and wiring, so nothing is placed or
routed again. The 20 ps cover the 2.8 ps that the flat reading loses and what
sign-off's extraction reads differently from the flow's. After the 940 MHz
round sign-off read the slice 1.4 ps worse than the flow and the top
11.0 ps better. A target of 30 ps was planned first. In the slice
it took 660 swaps, left three endpoints with nothing more to swap at
+23.3 ps, and would have used 800 of the 853 instances of the budget, so
no later round would have had room. At 20 ps the slice takes 429 swaps
(679 with round 1, 2.34%) and the top 46 (51, 0.11%). One slice endpoint,
``s1_hit[6]``, is left at +6.2 ps in the flow's extraction with nothing
more to swap. If a swap round
leaves an endpoint that misses, a further round resizes cells on those
paths and legalizes and routes them again, counting every moved instance.
Flops, clock gates and clock buffers keep their cells.

**Base margin.** Swaps cannot mend a path whose cells are all SLVT already.
On the SRAM reads through SEC-DED and the tag compare into ``s1_hit`` that
happened in the slice: with the base repaired to its own period alone, round
2 left ``s1_hit[6]`` at -14.7 ps with every cell on the path swapped. The
base's setup repair at placement, on the clock tree and on global routes
therefore first takes the cells from the SRAM outputs to the ``s1_hit`` and
``s1_sharer_match`` registers, about 5,700, as 25% slower and mends them by
size and buffers alone, and then repairs as before with the constraints'
derates. The base keeps LVT cells on those paths for the rounds to swap, and
its own slack on them rises. Sign-off's constraints are unchanged.

**Hold.** A faster cell can shorten a hold path that shares it. After each
round the worst hold slack at FF on extracted parasitics must stay at 5 ps or
more, as in the 940 MHz round, or the round's stage fails and writes no
layout. Before round 2 it is 6.5 ps in the slice and 5.4 ps at the top, and
one LVT to SLVT swap takes about 1.4 to 2.9 ps off a path at FF, so no swap
may land on the top's worst hold path. After round 2 both are unchanged. Sign-off times
hold at FF with the 8 ps uncertainty in both modes. Shift mode keeps its
10 ns period, so the round only adds setup slack there, and its hold is
checked flat and by sign-off.

**Limits.** SLVT is 1.6% of the slice's cells after round 1 and 4.5% of the
top's, so even 619 more swaps (2.1% of the slice) stay far under the cap of
28%. Round 2 adds 429 and 46. The clock tree is frozen, so insertion and
skew stay the base's (486.6 ps and 49.4 ps flat from the top's clock
port, link 190.7 ps and 13.4 ps), under the limits of 595 ps and 100 ps.
The top's skew is above release 1.1's 34 ps but well within its limit, so
no new tree, which the ECO route excludes, is needed for it. Static IR drop
is checked at the revision's own activity, the workload run at 1.000 ns,
within 1.0% in the slice and 2.0% at the top.

**Ports.** The home agent gets 400 ps outside the block, 40% of the period,
and the slice's ports keep 40% inside it, 400 ps. Read at 1.000 ns before
any round, release 1.2's layouts gave the slice's worst port path 25.5 ps
of slack, the top's worst home-agent port path 71.4 ps, and the worst path
into or out of a slice, from a slice's output to the recall engine, 61.4
ps (``make read-bin1000`` with a margin of 250 ps); the present layouts
were not read this way. The link ports keep 450 ps.

Way retirement
--------------

Memory test can find a hard defect in the rows of one slice SRAM. Since one
SRAM holds two ways, such a part would otherwise be scrapped. Release 1.4
lets firmware take ways out of service, so that the part ships at every
speed bin with the remaining ways. The operation and its outcomes are
given in *Interface of the sparse coherence directory*, section Way
retirement, and the bring-up sequence in
*Integration notes for the sparse coherence directory*, section Bring-up.

**Function.** Each slice holds a mask of ten retired ways, to which
configuration operation 4 adds ways, or which it only reads. A write never
clears a bit: the mask resets to zero with the slice's reset register
alone, so with no mask written the slice behaves as in release 1.3, and a
way that may hold stale entries never comes back without a reset. The flags of a retired way are forced before the decision
cycle reduces them over the ways: hit, uncorrectable, free, busy-invalid
and eligible read as zero, and busy reads as one. All but the uncorrectable
flag are forced as they enter their stage 1 registers, and the
uncorrectable flag as it leaves its register, because the raw write-back
of an uncorrectable word keeps the unmasked flag. A lookup's read cycle
never overlaps the decision cycle of the lookup before it, so every lookup
sees one mask, whichever side of the register it is applied on. So a
retired way is never hit, allocated or chosen as a victim, and a set whose
ways in service are all busy is answered as a full busy set. A retired
way's word is still corrected and written back with its row, and an armed
injection into it still inverts its bits, but neither is seen at the ports
while the way is retired.

**Pseudo-LRU.** Each SRAM holds one pair of leaves of the tree, so a
defect retires a pair, and with a tree left as it is the victim falls back
to the lowest eligible way each time the bits name the pair. With ways 8
and 9 retired every grant in ways 0 to 7 points ``p[0]`` at them, and every
eviction of the set would take way 0. The write stage therefore steers the
bits of every grant: a node whose one side holds only retired ways points
to the other side. The steered bits go to the array and to the forward
path, which both take them early in their cycle, so the decision cycle's
paths are untouched. Bits that no grant has written since the mask changed
still fall back as before.

**Error counts.** The counts move from the read cycle to the decision
cycle, next to the mask. The read cycle registers the overall parity of
each way's word (odd parity is a single error, see Error correction in the
interface) and whether the lookup was forwarded. The decision cycle
counts the parity flags and the uncorrectable flags of the ways in service,
for a lookup that reads a set and was not forwarded, as the read cycle did
before. The counts reach the counters in the same cycle as in release 1.3.

**RTL change.** All of it is in ``dir_slice``, and the top and the slice's
ports are unchanged.

===========================  ==============================================  =====
register                     work                                            flops
===========================  ==============================================  =====
``retired``                  the mask, ORed with ``[45:36]`` by operation 4  10
                             with ``[56]`` set, kept otherwise
``s1_single``                each way's parity error, from the read cycle    10
``s1_forward``               the lookup's read came from the forward         1
                             register
``s1_corrected_errors``      removed: the read cycle's count of single       -4
                             errors
``s1_uncorrectable_errors``  removed: the read cycle's count of              -4
                             uncorrectable ways
===========================  ==============================================  =====

Every new register resets synchronously from the reset register, as all
the slice's registers do. The mask holds its value by feedback through an
OR gate, so it needs no clock gate.
The response of operation 4 is DONE with the mask as it was before the
operation, and operations 5 to 7 stay ERROR reason 2.

**Implementation.** The way retirement is synthesized from the RTL with
the rest of the slice, and the flow and the ECO rounds carry it into every
revision like any other logic. The gate-level patch of release 1.3's
layouts (``make retire``, with ``eco/retire.mk`` and its scripts), the
committed frozen slice netlist (``frozen/``) and ``make frozen-check`` are
no longer part of the build or CI. They stay in the tree and run at commit
``ebb2158``.

**Targets.** Those of release 1.3 for all three revisions at both levels:
setup and hold at each revision's period and port budgets, insertion,
skew, SLVT, IR drop, outlines, pins, macros, grid, throughput and latency,
DRC and LVS. With no way retired, latency and throughput are release
1.3's. With ways 0 and 1 (one SRAM) retired in every slice, the workload's
figures are reported and not judged.

Spare cells
-----------

A functional fix or a timing repair found after the base layers are
released must not need new base masks. The flow therefore adds a fabric of
spare cells to both levels of ``base``, ``eco940`` and ``bin1000``, on the
routed layouts of the flow and of the ECO rounds, so that such a change can
be made in the metal and via layers alone. The spares add no function.

**Mix.** The spares sit in islands of fifteen cells, each island with the
whole mix. The mix follows the fixes that we expect after a release:

================================  ==========================  =====
fix                               cells                       count
================================  ==========================  =====
gate added to a decode or an      ``NAND2x1``, ``NOR2x1``,    4
enable                            ``AND2x2``, ``OR2x2``
register's clear, term added to   ``AO21x1``, ``AOI22x1``     2
a response field, select
parity or check bit of a field    ``XOR2x1``                  1
flop added on a path              ``SDFHx1``                  1
buffer for slew                   ``BUFx4``                   1
buffer for hold or a short net    ``BUFx2``                   2
constant flipped, polarity        ``INVx1``                   2
spare constants                   ``TIEHIx1``, ``TIELOx1``    2
================================  ==========================  =====

All are LVT, the level's base Vt, in which the flops and clock buffers are
built; ``SDFHx1`` is the scan flop that both levels use. A fix that needs
SLVT speed can still swap a spare's master to its SLVT twin, which has the
same footprint, but that changes the Vt layer and is not metal-only. The
island's ``TIELOx1`` ties every input of its other cells. The ``TIEHIx1``
and the AND, OR and inverter cells give a constant of either polarity. An
island is 106 sites wide in all (5.72 um) and covers 1.55 um2.

**Amount.** The slice gets 40 islands (600 cells, 61.8 um2) and the top
60 (900 cells, 92.7 um2), 1.38% and 1.37% of the level's standard-cell
area, inside the 1 to 2% that the fixes above call for. The spares count
in the slice's utilization, which moves from 54.44% to 54.73%, inside the
window of 54% within a point. The farthest register stands in region C
beside S4, 16.5 um from an island, and every island up to the 40th still
brings the farthest register closer (19.3 um at 32 islands), so the count
sets the reach as well as how many fixes a region can take.

**Placement.** ``eco/spare_sites.py`` picks the sites of each level from
the routed DEFs of all three revisions. A site is free when a fill or
decap cell holds it in every revision, so that the same islands fit all
three. Sites inside the soft blockages of the slice's channels,
within the 2 um macro halo, or between two macros closer than 12 um (the
top's centre channel) are not used. One island goes to the middle register
of each unit. After that, each new island goes as close as it fits to the
register that is then farthest from an island, until the level has its
count. A register that no new island brings closer (one in a channel) is
left where it is. Within an island the widest cells are placed first, each
in the free run nearest the island's centre, within 4 um on either side
and four rows up or down. The same islands, cell for cell, are then placed
in all three revisions of the level.

==========  =====================================================
level       units that get the first islands
==========  =====================================================
slice       lookup and correction, pointer update and decision,
            pseudo-LRU flops, configuration, counters, retired-way
            mask, queues
top         ingress and configuration, crossbars, recall engine and
            its context, link logic, recall queue
==========  =====================================================

**Bound.** No register of either level may stand more than 24 um
(Manhattan, centre to centre) from the centre of an island with the whole
mix. A spare gate then drives at most about 30 um of wire to reach a
register, about 10 ps at SS. ``make spare-report`` measures the distance
of every register of each level and revision, gives the largest and the
95th percentile per unit, and fails on a register out of reach, an island
with a missing or wrong cell, an island spread over more than 10 x 3 um, a
floating spare input or a loaded spare output.

**Ties.** Inside an island, one net (``spare_NN_lo``, where ``NN`` is the
island's number) joins the ``TIELOx1`` output to every input of the other
cells: the flop's clock, data, scan input and scan enable as well. So no
spare toggles, the flop is never clocked, and no clock tree sees it. The
outputs stay unconnected, which keeps the spares off every functional net.
Every spare is named ``spare_NN_KIND`` (for example ``spare_07_nand2``), so
that scripts find them by name, and is placed FIRM, so that later placement
steps leave it where it is.

**Scan.** The spare flops stay out of the scan chains. Chain count,
lengths, order and ports are those of the layout without spares. The
scan-shift check, the chain walk, the clock-insertion check, the power
split and the unknown-value check name the spare flops, or count them
apart, and pass. A fix that puts a spare flop on a path must also stitch it
into a chain: its scan input from a chain flop's output through a buffer,
its scan enable from that flop's, and its clock from the nearest leaf of
the ungated tree. Otherwise the chain walk fails on a flop that is on no
chain and no longer tied.

**Insertion.** ``make spares`` runs on the routed layout of each level and
revision, that of the flow's final stage in ``base`` and of the last ECO
round in ``eco940`` and ``bin1000``. It removes the fill and decap cells
under the islands, places the spares, ties them, routes the tie nets
incrementally, fills the rows again and streams the GDS. Nothing functional
is added, removed, moved or resized, which ``make touched-spares`` counts
against the layout without spares. The router reroutes some neighbouring
nets where the tie nets need room (about 125 in the slice and 140 at the
top), six clock nets of the slice and six of the top among them. The
clock trees keep their buffers, and the sign-off clock checks and the
clock-insertion check judge the rerouted clock wires. The insertion is a
layout change, not a timing-ECO round, and its counts stand beside the
rounds'. Each level's netlist with its spares is proved equivalent to the
RTL by ``make equiv-spares``.

**Metal-only changes.** A later fix may change the metal and via layers
(M1 to M9 and V1 to V9 of the kit's layer map). Every layer below the
first routing metal stays as drawn: wells, fins, gates, gate cut, active,
implants, local interconnect (LIG, LISD), V0, the Vt layers and the cell
boundary. ``make metal-only-check`` compares two layouts of one level and
revision. It fails if any instance (fill, decap and tap cells included) is
added, removed, moved, flipped or has another master, or if the XOR of any
base layer of the flattened GDS is not empty, and it lists the metal and
via layers that changed.

Verification
------------

The coherence protocol is model-checked with two Murphi models, run by
``make model`` outside CI. Both check ownership, data, order and deadlock,
and each counterexample is also a testbench case.

========  =====================================================================
model     scope
========  =====================================================================
messages  home agent, one slice, engine, link and agents, with every lookup
          one atomic step. Two agents and two lines of one set of one way,
          entries of one pointer, one recall index, one deferred place and
          two link resets, so that a second sharer overflows and a second
          line evicts. A message that a state does not expect is an error
pipeline  one slice cycle by cycle, with the forward register, PLRU bits,
          busy marking and the engine's contexts, owed counts and deferred
          memory, compared at every lookup with a sequential copy of the
          directory
========  =====================================================================

Both models pass with the design's rules (``messages`` with 8,427,808 states,
a three-agent variant with 1,214,250, and ``pipeline`` with 6,033,588, each
in under three and a half minutes, as recorded in *Protocol models*, section
Results).
The pipeline model also holds a constant mask of retired ways, as the
firmware rule writes it before the first request, with the masked flags and
the steered tree bits of the way retirement: three ways with way 0 retired
pass with 6,043,581 states, and two ways with way 1 retired and two recall
indices with 108,678.
With a rule switched off, each fails as it should:

- An agent that keeps the copy that a late grant brings after it has
  acknowledged a recall holds a line that the directory no longer tracks.
  The same happens if an agent with an exclusive read outstanding
  acknowledges at once. The agent rule of the interface closes both.
- A link layer that returns recall credits at once after a reset lets an
  acknowledgment from before two resets, whose epoch bit has come round
  again, complete a later recall on the reused index while an agent still
  holds the line. Under the link credit rule the same acknowledgment
  arrives before the first recall credit, and an engine that counted it
  there would let it stand in for another recipient of the recall sent
  again. The link credit rule together with the engine's drop of every
  acknowledgment before that credit closes both.
- Without the same-set forward, the second of two back-to-back misses in a
  set allocates the way that the first has just taken, and without the PLRU
  forward it sees the old PLRU bits.
- A slice that allocates retired ways, that does not steer the tree bits
  of a grant, or that does not count a retired way as busy differs from the
  sequential copy, or finds no way for an eviction.

The models also show one thing that stays as it is. A writer can be
retried for ever: while readers keep a line busy with
overflow recalls, every ``RD_EXCL`` meets a busy entry and is retried, and
the model finds a cycle back to the first retry on which every other request
is answered. That is a liveness hole. The design has no fix for it, and the
testbench measures how often the writer gets through instead of expecting a
bound.

The modeller had to decide what the interface does not say:

- With one pointer an entry overflows also when its holder owns the line,
  and that overflow writes the line back as an eviction would.
- The home agent's snoops and data forwarding take place as atomic steps in
  lookup order, after the snooped agents' earlier grants have arrived.
  Without that order the model finds copies that only the home agent could
  have kept or removed.
- Agents acknowledge recall messages in the order received.
- A free index keeps its epoch bit across a link reset, since only indices
  in flight are toggled.
- An agent with a shared read outstanding drops whatever grant answers it,
  even one for a read deferred on the recall and replayed. That is safe but
  costs the agent another read.

The models leave out the coarse format and convert regions, configuration
packets, error correction and the error responses, joined acknowledgments,
core reset, and home-agent back pressure in the pipeline model. The pipeline
model has no link reset, because with one it ran past five minutes, so
epochs and re-issue are checked only in the messages model. Its liveness
pass also ran past five minutes and is off. Rumur's liveness check shows
only that a state with nothing outstanding can be reached, so neither model
rules out a request retried for ever on a fair path.

The reference model is a SystemVerilog package that the self-checking
top-level testbench uses as its scoreboard. The testbench is written from this
specification and the interface, independently of the RTL. Its tests are
selected with ``+test=``, which may name several, separated by commas. Each
test then starts from both resets once the test before it has been fully
checked, and every test also runs alone.

==============  =========================  ====================================
test            what it does               figure and target
==============  =========================  ====================================
``workload``    sustained traffic,         ``responses_per_kcycle`` at least
                balanced over the slices,  1,990, ``recalls_per_kcycle``
                then all overflows and     reported, ``recalls_in_flight_max``
                completions. Gives the     128
                activity for power
``latency``     single requests without    ``idle_latency_cycles`` at most 10,
                contention, accepted in    the worse of both read-slot phases
                both phases of the read
                slot
``rate``        32 lines of four sharers   at least 990 recall messages per
                in each slice, each read   1,000 cycles over 3,000 cycles after
                again by an agent without  600 of warm-up, in each of four
                a pointer as soon as its   windows that start from a quiet
                read is granted. The link  directory
                layer keeps the block at
                127 recall credits. Each
                message reaches its agent
                after a delay drawn
                uniformly from 0 to 3 ns,
                and the agent
                acknowledges it after
                another such delay, with
                one slot in each flit
``random``      uniformly random           ``random_responses_per_kcycle``,
                addresses, two seeds,      reported; the second phase fails
                then back pressure on      unless it reaches overflow
                every ready and credit     recalls, reads retried on a line
                and a hot line per port    under recall and replays, whose
                and slice in a recall      counts it prints
                region, read in pairs by
                random agents
``recall``      recall, eviction,          every request answered as the
                deferral and replay        reference model says
                order, index and deferred
                place exhaustion
``queue``       128 overflows without      every miss answered within 40
                recall credits, then 32    cycles, and every request within
                misses in sets with free   3,000 cycles of the link reset
                ways, one at a time, to
                every slice from every
                port. Then two credits,
                121 overflows that fill
                the recall queue, a write
                from the agent under
                recall, and a link reset
                after which credits
                return only as the link
                rule allows
``ecc``         error injection by         counts and responses as specified;
                configuration packet,      a bit named twice in one
                counters read back, an     injection is inverted once
                injection that names one
                bit twice
``resets``      each reset alone and       no transfer accepted in reset, every
                both, in mid-traffic, at   port as specified after it, every
                the minimum length, from   recall completes once; after the
                a random start state, in   warm reset each set evicts the way
                each cycle of a transfer   that cleared tree bits name
                between clocks, an access
                in the first cycle after
                each, and a link reset
                inside an eviction, and
                after a warm core reset
                an eviction in every set
                whose tree was set before
                it
``link``        link resets during         every recall completes once
                recalls, stale and joined
                acknowledgments, two
                resets in a row
``stale``       an eviction of two         each recall completes only once
                recipients sent again      every recipient has acknowledged a
                after two link resets,     message of its current round
                with an acknowledgment of
                its first round arriving
                after the second reset
                and before any recall
                credit. After a core
                reset, an overflow on a
                reused index while an
                acknowledgment from
                before the reset is still
                to come
``order``       ordering cases of the      as the reference model says
                interface, the recall
                that overtakes a grant,
                the retry reservation
``replay``      a read deferred on an      the first converts the entry
                overflow after its region  (``GRANT_S``, no recall), the second
                was rewritten as convert,  gets ``GRANT_R`` after one recall
                a read deferred before     message, and all five get
                the rewrite, and five      ``GRANT_S`` without a recall
                reads of a convert region
                deferred on an eviction
``lockline``    a write to a line that     ``lock_write_retries``, reported
                many agents poll
``plru``        ten evictions in every     every victim as the tree bits name
                set of every slice
``retire``      masks of one way, of one   every response, recall and mask as
                SRAM's ways, of all but    the reference model says; the
                one and of every way,      random part must reach an eviction
                with the tree bits         and an overflow recall
                steered and falling back,
                errors in retired ways,
                recalls in flight over a
                retired way, writes on
                either side of requests,
                both resets, random
                traffic with four masks
==============  =========================  ====================================

The testbench is run twelve times, with ``+test=`` set to ``workload``,
``latency,rate``, ``random`` (seeds 1 and 2), ``recall,queue``, ``ecc``,
``resets`` (seed 3), ``link,stale``, ``order,replay``, ``lockline``,
``plru`` and ``retire``.

``+retire_mask=HEX`` on the ``workload`` run writes that mask to every slice
by the bring-up sequence before the traffic, for the workload's figures
with ways retired, which are reported and not judged. The workload puts at
most six lines in a set, so with eight ways in service it evicts no more
than with ten, and these figures do not measure the lost capacity.

Mutation testing starts once the testbench passes on the RTL, and coverage is
collected from RTL freeze on. Sign-off runs the testbench on RTL and netlists,
equivalence, clock-domain crossings, timing in both modes at both corners, the
physical checks and static IR drop at each level. Short scripts of the project
cover the rest: a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, and the flat clock insertion and skew measurement.

RTL freeze
----------

The RTL of both levels was frozen at commit ``27dd7ff`` ("Arm the RTL
assertions only after a full reset"). By then both levels had been routed to
GDS and through the whole sign-off, and coverage had reached 90% of lines and
branches at both levels in CI. A later RTL change needs a reason from a
report, a review finding or a failing test, and is added to a table below
with it. The timing ECO rounds change no RTL.

The RTL changes made during the first full pass, each with its reason:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
input queues of the response crossbar  first top placement, 7 ps short on the path from a
                                       slice's ``rsp_valid`` through the round-robin choice back
                                       to its ``rsp_ready``
engine index decoders gated by valid   four-state check: the engine's in-flight flags unknown
                                       after reset, from a shift by an index with no reset
retry reservation in each slice        review findings on writer starvation, the protocol
                                       model's retry cycle, and the ``lockline`` run
assertions wait for a known reset      four-state check: assertions fired while the reset
                                       was still unknown
assertions armed by ``reset_seen``     gate-level simulation: assertions of the RTL around a
                                       netlist fired from a random start before the reset had
                                       reached their registers
=====================================  ==========================================================

The last one changes assertions only, and the synthesized netlists of both
levels are the same before and after it, byte for byte.

After the freeze the RTL changed three times. The first change, in the slice
alone, added the way retirement:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
way retirement: configuration          the platform's reliability review asks that firmware can
operation 4, the mask of retired       take a way out of service when memory test finds a hard
ways, the error counts in the          defect in its SRAM, so that such a part ships at every
decision cycle, steered pseudo-LRU     speed bin (release 1.4)
bits
=====================================  ==========================================================

The second change, in the slice and the top, mends four failures that tests
of the testbench showed at the top-level ports, each against a rule of the
interface or of this specification:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
acknowledgment slots dropped from the  test ``stale``: an eviction completed on an acknowledgment
rise of ``lk_active`` to the first     sent before two link resets, and an overflow on a reused
recall credit (acknowledgment FIFO)    index on one sent before a core reset, while a recipient
                                       kept its copy. Interface, section Acknowledgment flit: a
                                       recall completes once every recipient has acknowledged it
every descriptor taken at once with    test ``queue``: misses unanswered behind 128 overflows
its context written, the recall        waiting for recall credits, and with the agent and link
issued from the descriptor or later    rules the directory stopped for good after a link reset.
from its context (recall engine)       Section Recall and deferral flow: the recall queue only
                                       throttles issue
a place in the descriptor queue held   test ``rate``: fewer than 990 recall messages per 1,000
by the lookup in its decision cycle    cycles with every lookup an overflow or a completion.
only if it is a read of a set (slice)  Section Throughput and latency: one recall a cycle
region policy kept by a deferred read  test ``replay``: a read accepted after its region was
for its replay (``def_policy``,        rewritten as convert started a recall when it replayed.
``cpl_data[66]``)                      Interface, sections Configuration packets and Deferred
                                       reads and replays
=====================================  ==========================================================

The third change, in the slice alone, lets a lookup wait only for the
queues that it can push into:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
admission: each queue's term applies   test ``rate``: fewer than 990 recall messages per 1,000
only to a lookup that can push into    cycles in some draws of the delays, since a completion
that queue, so a completion never      waited for a descriptor place that it never uses while the
waits for the descriptor queue         queue held two descriptors and the lookup in its decision
(slice)                                cycle was a read. Section Throughput and latency: one
                                       recall a cycle
=====================================  ==========================================================

The second and third changes went through the whole flow from synthesis, at
both levels and in every revision, and not as an ECO of the routed layouts.
