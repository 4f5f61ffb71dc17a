Interface of the sparse coherence directory
===========================================

The directory is seen from two sides. The home agent sends requests and
receives responses on four port pairs at the west edge, clocked by
``core_clk``. The link layer receives recall messages and returns
acknowledgments at the east edge, clocked by ``link_clk``. This document
gives every port, message format and register, and the outcome of every case
in which requests can meet on one line, set or resource. Where the order is
left free, it says so.

All numbers here are binding for verification. Bit ranges are written
``[high:low]``. The trial synthesis set the slice at ten ways (see the
specification, section Size), and every format here is that of the ten-way
slice. Only the ten-way slice is specified. Other values of the way count
serve the size trial, and their pseudo-LRU tree and mask bits are not
specified.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 900 MHz in the base revision, 940 MHz and 1.0 GHz in
       the ECO revisions
   * - ``link_clk``
     - in
     - 1
     - 
     - link clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``ha_req<i>_valid``, i = 0..3
     - in
     - 1
     - core
     - request valid
   * - ``ha_req<i>_data``
     - in
     - 64
     - core
     - request, see `Request format`_
   * - ``ha_req<i>_ready``
     - out
     - 1
     - core
     - the port takes a request at this edge if valid is also high
   * - ``ha_rsp<i>_valid``
     - out
     - 1
     - core
     - response valid
   * - ``ha_rsp<i>_data``
     - out
     - 64
     - core
     - response, see `Response format`_
   * - ``ha_rsp<i>_ready``
     - in
     - 1
     - core
     - home agent takes the response at this edge if valid is also high
   * - ``lk_rcl_valid``
     - out
     - 1
     - link
     - one recall message in this cycle; sent only with a credit
   * - ``lk_rcl_data``
     - out
     - 64
     - link
     - recall message, see `Recall message`_
   * - ``lk_rcl_credit``
     - in
     - 1
     - link
     - each cycle high returns one recall credit
   * - ``lk_ack_valid``
     - in
     - 1
     - link
     - one acknowledgment flit in this cycle; sent only with a credit
   * - ``lk_ack_data``
     - in
     - 32
     - link
     - acknowledgment flit, see `Acknowledgment flit`_
   * - ``lk_ack_credit``
     - out
     - 1
     - link
     - each cycle high grants one acknowledgment credit
   * - ``lk_active``
     - out
     - 1
     - link
     - high while the link side is out of reset
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable; also the test enable that forces every clock gate on
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode: reset synchronizers bypassed
   * - ``scan_in[19:0]``
     - in
     - 20
     - core, link
     - scan chain inputs, see `Scan chains`_; ``[19]`` on ``link_clk``
   * - ``scan_out[19:0]``
     - out
     - 20
     - core, link
     - scan chain outputs; ``[19]`` on ``link_clk``

Handshakes
~~~~~~~~~~

Request and response ports are valid/ready. A transfer happens at each
rising edge of ``core_clk`` at which valid and ready are both high. Once the
sender raises valid it keeps valid and data unchanged until the transfer. The
block's ``ready`` outputs come straight from flip-flops and may fall in any
cycle. The home agent may hold ``ha_rsp<i>_ready`` low for any number of
cycles.

The link ports use credits. The block sends a recall message only while it
holds a recall credit, and spends one for each message. Each cycle in which
``lk_rcl_credit`` is high returns one credit. The block holds no recall
credit after any reset until the link layer returns them, and counts at most
127 credits. The link layer sends an acknowledgment flit only while it holds
an acknowledgment credit. Once ``lk_active`` rises, the block pulses
``lk_ack_credit`` 16 times, in 16 consecutive ``link_clk`` cycles, for the 16
entries of its acknowledgment FIFO. After that it pulses once for each entry
that the core side has read. The pulse for a read entry comes at most 8
``link_clk`` cycles after the read, or after the first 16 pulses if the read
falls among them.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Every port but the two resets and ``scan_mode`` is synchronous to the clock
in its row above. No path runs from an input to an output without a
flip-flop between them, so the block adds no combinational delay to a loop
through the home agent or the link layer. Every output changes only after a
rising edge of its own clock. The reset pins are asynchronous (see
`Resets`_), and ``scan_mode`` is static in each mode.

The delay budgets of every port in each revision and mode, the point they
count from (the mean clock arrival at the block's registers), and the driver
and load that the block is timed with are given in *Integration notes for
the sparse coherence directory*, section Port timing.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - opcode
   * - ``[59:26]``
     - line address ``addr[33:0]``
   * - ``[25:20]``
     - requester, the agent number 0 to 63
   * - ``[19:0]``
     - tag, returned unchanged in the response

A line address splits into slice ``addr[1:0]`` (request bits ``[27:26]``), set
``addr[9:2]`` and tag ``addr[33:10]``.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - meaning
   * - 0
     - ``RD_SHARED``
     - the requester wants a shared copy
   * - 1
     - ``RD_EXCL``
     - the requester wants the only copy
   * - 2
     - ``EVICT``
     - the requester has dropped its copy
   * - 15
     - ``CFG``
     - configuration packet, see `Configuration packets`_
   * - others
     - 
     - answered with ``ERROR``, reason 1. It reads and writes no set, like
       a configuration packet

Response format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - code
   * - ``[59:40]``
     - tag of the request
   * - ``[39:34]``
     - requester of the request
   * - ``[33:0]``
     - payload

.. list-table::
   :header-rows: 1

   * - code
     - name
     - payload
   * - 0
     - ``GRANT_S``
     - entry image
   * - 1
     - ``GRANT_E``
     - entry image
   * - 2
     - ``DONE``
     - entry image (``EVICT``), zero (configuration write or injection),
       counters (counter read), retired ways (way retirement)
   * - 3
     - ``RETRY``
     - ``[1:0]`` reason, other bits zero
   * - 4
     - ``ERROR``
     - ``[1:0]`` reason, other bits zero
   * - 8
     - ``GRANT_R``
     - entry image after the update
   * - others
     - 
     - never sent

``GRANT_R`` is the shared grant that a completion lookup gives the read that
waited for a recall. The entry image of every other response describes the
directory entry that the lookup found, before the lookup changed it, so that
the home agent knows whom to snoop or invalidate.

.. list-table::
   :header-rows: 1

   * - bits
     - entry image field
   * - ``[33:32]``
     - state: 0 invalid (miss), 1 shared, 2 exclusive
   * - ``[31]``
     - format: 0 pointers, 1 coarse vector
   * - ``[30:28]``
     - pointer count, 0 to 4
   * - ``[27:4]``
     - sharer field: pointer j in ``[6j+5:6j]`` of the field, or the coarse
       vector in ``[15:0]`` of the field with ``[23:16]`` zero
   * - ``[3:0]``
     - way of the entry in its set, 0 to 9 (the allocated way on a miss)

In pointer format the slots from the count up carry no meaning (this design
returns them as zero). On a miss the image is state 0,
format 0, count 0, sharer field 0, and the way that was allocated.

.. list-table::
   :header-rows: 1

   * - retry reason
     - case
   * - 0
     - the line is busy with a recall or eviction (``RD_EXCL``, ``EVICT``), or
       every way of the set that is in service is busy
   * - 1
     - no free recall index in this slice
   * - 2
     - no deferred place left in this slice
   * - 3
     - a miss that needs a way: an eviction was started now, or one is
       already in flight in the set

.. list-table::
   :header-rows: 1

   * - error reason
     - case
   * - 0
     - the line matches no healthy way and the set holds a way with an
       uncorrectable error
   * - 1
     - unknown opcode
   * - 2
     - unknown configuration operation
   * - 3
     - the way that a completion lookup must update has an uncorrectable
       error, or is retired

Directory entry
---------------

Each slice holds 256 sets of 10 ways in five memories. An entry is 57 data bits with a (64,57)
SEC-DED code. The data bits are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[56:33]``
     - tag ``addr[33:10]``
   * - ``[32:31]``
     - state: 0 invalid, 1 shared, 2 exclusive
   * - ``[30]``
     - busy
   * - ``[29]``
     - format: 0 pointers, 1 coarse vector
   * - ``[28:26]``
     - pointer count
   * - ``[25:24]``
     - victim slot: the slot that holds the local recall index while busy,
       and the last slot that was recalled otherwise
   * - ``[23:0]``
     - sharer field

A valid entry has state 1 or 2. An exclusive entry has format 0, count 1 and
its owner in pointer 0. A shared entry in pointer format holds its sharers in
slots 0 to count-1, with no agent twice. In coarse format bit g of the vector
stands for agents 4g to 4g+3, the count field keeps its last value and is not
used.

A busy entry is one of two kinds. A busy shared entry waits for the recall of
one pointer (an overflow): the victim slot holds the 5-bit local recall index
in its low bits. A busy invalid entry is a line whose eviction is in flight:
its tag stays, and slot 0 holds the local recall index.

The (64,57) code is a Hamming code over 63 positions with an overall parity
bit. Check bit c (c = 0..5) sits at codeword position 2^c, data bits fill the
other positions 1..63 in ascending order, and codeword bit 0 is the parity of
bits 63 to 1, so that the whole codeword has even parity. A single error gives
odd parity and the syndrome names its position (zero for bit 0). A non-zero
syndrome with even parity is an uncorrectable (double) error. The stored word is codeword bits ``[63:0]``. A row of a memory
holds two ways: way 2m in bits ``[63:0]`` and way 2m+1 in bits ``[127:64]``
of memory m (m = 0 to 4).

Directory operation
-------------------

Each request is handled by the slice that ``addr[1:0]`` selects, in one
lookup. A lookup reads the whole set, compares the tag against the ten
ways, and writes the updated set back. Below, R is the requester and L the
line.

Hit on a healthy way that is not busy:

.. list-table::
   :header-rows: 1

   * - request and entry
     - new entry
     - response
   * - ``RD_SHARED``, R already a sharer or the owner
     - unchanged
     - ``GRANT_S``
   * - ``RD_SHARED``, exclusive, owner X
     - shared, pointers X, R, count 2
     - ``GRANT_S``
   * - ``RD_SHARED``, shared, pointers, count under 4
     - R added in slot count, count + 1
     - ``GRANT_S``
   * - ``RD_SHARED``, shared, coarse
     - R's group bit set
     - ``GRANT_S``
   * - ``RD_SHARED``, shared, pointers, count 4, convert region
     - coarse, one bit for the group of each pointer and of R
     - ``GRANT_S``
   * - ``RD_SHARED``, shared, pointers, count 4, recall region
     - busy; see `Recall on overflow`_
     - none yet
   * - ``RD_EXCL``
     - exclusive, owner R, count 1, format 0, victim slot 0
     - ``GRANT_E``
   * - ``EVICT``, R the owner, or R the last pointer
     - invalid, all fields zero
     - ``DONE``
   * - ``EVICT``, R in pointer slot j of several
     - the last pointer moves into slot j, count - 1
     - ``DONE``
   * - ``EVICT``, coarse, or R not a sharer
     - unchanged
     - ``DONE``

Miss (no healthy way matches):

- If the set holds a way with an uncorrectable error: ``ERROR`` reason 0,
  for ``EVICT`` too.
- ``EVICT``: ``DONE`` with a miss image of way 0, nothing allocated.
- ``RD_SHARED`` or ``RD_EXCL`` with an invalid, healthy, not busy way in
  service: the lowest such way is allocated, as shared with pointer R (count 1) or as
  exclusive owned by R, with victim slot 0. ``GRANT_S`` or ``GRANT_E`` with a
  miss image.
- No such way, and a way of the set in service is busy invalid (an
  eviction in flight): ``RETRY`` reason 3.
- No such way, every way in service busy: ``RETRY`` reason 0.
- Otherwise an eviction starts if a local recall index is free (else
  ``RETRY`` reason 1). The victim is the way that the set's pseudo-LRU bits
  name if it is in service, healthy and not busy, else the lowest such way. It becomes
  busy invalid, keeping its tag, with its index in slot 0. An eviction
  descriptor goes to the engine, and R gets ``RETRY`` reason 3 and resends.

Hit on a busy way:

- ``RD_SHARED``: deferred if the slice has a deferred place left (else
  ``RETRY`` reason 2). It is answered when it replays after the recall.
- ``RD_EXCL`` and ``EVICT``: ``RETRY`` reason 0.

Pseudo-LRU
~~~~~~~~~~

Each set has 9 bits ``p[8:0]``, a tree over the ten ways. Bit ``p[0]``
chooses between ways 0 to 7 (0) and ways 8 and 9 (1). Ways 0 to 7 form a
tree of three levels: the way ``{a, b, c}`` (a the most significant bit) is
found by ``a = p[1]``, ``b = p[2 + a]``, ``c = p[4 + 2a + b]``. Ways 8 and 9
are chosen by ``p[8]``: way ``8 + p[8]``. So the victim is way
``{p[1], b, c}`` when ``p[0]`` is 0, and way ``8 + p[8]`` when it is 1.

Every lookup that grants a way (a hit, an allocation, and the completion
lookup of an overflow) points the tree away from it. For way ``{a, b, c}``
below 8 it sets ``p[0] = 1``, ``p[1] = !a``, ``p[2 + a] = !b`` and
``p[4 + 2a + b] = !c``. For way ``8 + d`` it sets ``p[0] = 0`` and
``p[8] = !d``. ``EVICT``, retries, deferrals, errors, the start of a recall
or eviction and configuration packets grant no way and leave the bits alone.
After reset every set's bits are 0, which names way 0.

Recall on overflow
~~~~~~~~~~~~~~~~~~

A ``RD_SHARED`` that finds four pointers in a recall region, without R among
them, needs a free local recall index (else ``RETRY`` reason 1). The victim
slot is the entry's victim slot plus one, modulo 4. The entry becomes busy,
the victim slot field takes the new slot, and that slot takes the index. An
overflow descriptor goes to the engine, with the victim, R, the tag and the
source port, and the read waits there. When all acknowledgments are in, the
engine sends a completion. The completion lookup writes R into the victim
slot, clears busy, and answers R with ``GRANT_R`` on the source port,
showing the entry after the update.

An eviction completes alike: its completion lookup makes the way invalid
with all fields zero. Nobody is answered, since the requester was retried.

Deferred reads and replays
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice owns 16 deferred places and 32 recall indices. A deferred read
takes a place until it replays. A completion lookup tells the engine that the
index is done only if the slice has deferred a read on that index. The engine
then replays every read deferred on it, in the order of deferral, as if it
had just arrived, but ahead of new requests and under the region policy that
the read had when it was accepted. A region write between the acceptance and
the replay therefore does not apply to the replay. A replay can be deferred
again, retried, or start a new recall.

Retry reservation
~~~~~~~~~~~~~~~~~

Without a guard, a write to a line that many agents read can be retried for
ever: each completion clears busy, and the next replay or new read overflows
and marks the line busy again long before the writer resends. A miss that
needs an eviction can likewise keep losing the way that the eviction frees.
Each slice therefore holds one reservation, a line and a requester.

- A lookup that answers ``RD_EXCL`` with ``RETRY`` reason 0, or
  ``RD_SHARED`` or ``RD_EXCL`` with ``RETRY`` reason 3, takes the reservation
  for its line and requester if the slice holds none.
- While it is held, the lookup of any other request (another requester, or
  the reserved requester for another line; replays included) is answered
  with ``RETRY`` where it would otherwise start a recall on the reserved line
  (reason 0), or allocate a way or start an eviction in the reserved line's
  set (reason 3). Everything else proceeds, and completions are never
  held back.
- The lookup that answers the reserved requester's request for the reserved
  line with anything but ``RETRY`` releases it. So does reset, and so do
  4,096 ``core_clk`` cycles after it was taken, so that a requester that
  never resends cannot hold the set for ever.

Region policy
~~~~~~~~~~~~~

The ingress looks up ``addr[33:12]`` of each request in eight region
registers. The lowest-numbered enabled region with base <= ``addr[33:12]`` <=
limit gives the policy (0 convert, 1 recall). An address that no enabled
region holds converts.

Error correction
~~~~~~~~~~~~~~~~

Every lookup corrects single errors in all ten ways of the set, and the
corrected ways are written back with the row. A way with an uncorrectable
error (a non-zero syndrome with even parity) is written back exactly as
read. Its tag is
not trusted and it never matches. A lookup that matches a healthy way goes
ahead normally. A lookup that matches none is answered with ``ERROR`` reason
0 while the set holds an uncorrectable way, except for a completion lookup,
which always frees its index and tells the engine that it is done if needed.
If the completion's own way is the uncorrectable one, the waiting requester
gets ``ERROR`` reason 3. An uncorrectable way is neither allocated nor chosen
as a victim, and stays until the next reset. Errors of three or more bits in
one word are beyond the code, which can take such a word for another valid
entry. An injection into a way whose stored word still holds an earlier
injected error can make one, and is not allowed.

Errors are counted per way and per read, only from reads whose data the
lookup uses, and only in ways in service. A lookup of the same set right after another one takes the
updated row from the forward register instead of the memory, and its read is
not counted.

Way retirement
~~~~~~~~~~~~~~

Firmware can take ways of a slice out of service, for example the two ways
of an SRAM in which memory test found a defect. Operation 4 of a
configuration packet adds ways to the slice's mask of retired ways or only
reads it (see `Configuration packets`_). A write never returns a way to
service: only ``core_rst_n`` clears the mask, and ``link_rst_n`` leaves it
alone. A lookup uses the mask as it is when the lookup is decided. A write
applies to every lookup of that slice that starts after the packet's own
lookup, and to none before it. At the ports, every request that a home
agent sends to the slice after the write's ``DONE`` has left sees the new
mask, and a request accepted at the packet's own port before it sees the
old mask. Between the two the order is free.

A retired way is never hit, by a request or by a completion lookup. It is
never allocated and never chosen as a victim. It counts as busy when the
slice checks whether every way of the set is busy. Its uncorrectable errors
are not answered with ``ERROR`` reason 0, and none of its errors is
counted. Its stored word is handled as that of any way: the row write
writes back its corrected word, or the word as read after an uncorrectable
error, and an injection into it inverts the named bits of its stored word.
None of this shows at the ports while the way is retired.

The pseudo-LRU bits steer around retired ways. When a lookup that grants a
way writes the set's bits, each of the nine bits ``p[8:0]`` whose one side
holds only retired ways, while its other side holds a way in service, is
set to point to the other side, after the update of `Pseudo-LRU`_, whether
or not the bit lies on the granted way's path. Bits that no grant has
written since the mask changed still name what they named, and when they
name a retired way, the victim is the lowest way in service that is
healthy and not busy, as for a named way that is busy. For example, with
ways 8 and 9 retired, every grant leaves ``p[0] = 0``, so the victim is
taken among ways 0 to 7 by ``p[1]`` to ``p[7]``. With ways 0 and 1 retired,
a grant sets ``p[2] = 1``, so the victim of that quarter is way 2 or 3 by
``p[5]``, and a miss in an empty set allocates way 2.

With every way retired, every ``RD_SHARED`` and ``RD_EXCL`` is answered
with ``RETRY`` reason 0, every ``EVICT`` with ``DONE`` and a miss image
with way 0, and the slice keeps no line. Firmware should keep at least one
way of each slice in service.

The mask should be written only while the slice holds no line in the ways
that it retires: in practice once after ``core_rst_n``, before the first
request to that slice (*Integration notes for the sparse coherence
directory*, section Bring-up). A write that breaks this rule is still
performed, with these outcomes. A line held in a way that the write retires
is no longer seen. A later request for it misses, and a read allocates a
way in service and is granted as a miss, without any recall to the agents
that still hold copies, so the directory loses track of them. A recall in
flight for such a line still completes: its completion lookup finds no
way, frees its index and replays the reads deferred on it, and the waiting
requester of an overflow gets ``ERROR`` reason 3.

Configuration packets
---------------------

A request with opcode 15 is a configuration packet. It goes to the slice
that bits ``[27:26]`` select, like any request, and that slice answers it on
the packet's own port once it has been applied. It takes a lookup slot in the
slice but reads and writes no set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[59:57]``
     - operation: 0 write region base, 1 write region limit, 2 inject
       error, 3 read error counters, 4 write or read the retired ways; 5 to
       7 are answered with ``ERROR`` reason 2
   * - ``[56:54]``
     - region number (operations 0 and 1)
   * - ``[56]``
     - 1 to add the ways of ``[45:36]`` to the mask, 0 to read it only
       (operation 4)
   * - ``[53]``
     - policy, 1 for recall (operation 0)
   * - ``[52]``
     - enable (operation 0)
   * - ``[51:30]``
     - base or limit, ``addr[33:12]`` (operations 0 and 1)
   * - ``[51:48]``
     - way, 0 to 9 (operation 2; 10 to 15 inject nothing)
   * - ``[47:42]``
     - first bit to flip, 0 to 63 (operation 2)
   * - ``[41:36]``
     - second bit to flip (operation 2)
   * - ``[45:36]``
     - ways to retire, bit ``36 + w`` for way w (operation 4)
   * - ``[35]``
     - 1 to flip the second bit too (operation 2)
   * - ``[27:26]``
     - slice that answers (and that is injected)
   * - ``[19:0]``
     - tag

Other bits are ignored. The response is ``DONE`` with a zero payload, except
for operation 3, whose payload holds the slice's corrected count in
``[33:18]`` and its uncorrectable count in ``[17:2]``, with ``[1:0]`` zero,
and operation 4, whose payload holds the slice's mask of retired ways as it
was before the operation in ``[11:2]`` (bit ``2 + w`` for way w), with every
other bit zero.
Both counters are 16 bits, saturate at 65,535, and are cleared only by reset.

A region write applies to every request accepted at any port in a later cycle
than the packet. A request accepted at another port in the same cycle sees
the old setting. When packets accepted at different ports in the same cycle
write the same register (the base or the limit of one region), the write of
the higher-numbered port is kept. An injection applies to the next row write
of that slice after the packet's own lookup: the two bits of the named way's
stored word are inverted as it is written. A second bit equal to the first
inverts that bit once, so the word then holds a single-bit error. An
injection packet for a slice that already has one armed replaces it, even
one that names way 10 to 15 and so inverts nothing. A lookup of the same set
right after the one whose row write took the injection reads the row from
the forward register, which holds it without the inverted bits, so that
lookup neither sees nor keeps them and the injection is lost. Registers
reset to zero: every region disabled, no injection armed, counters zero, no
way retired.

Recall message
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:30]``
     - line address
   * - ``[29:24]``
     - target agent
   * - ``[23:17]``
     - recall index ``{slice, local index}``
   * - ``[16]``
     - epoch of the index
   * - ``[15]``
     - kind: 0 overflow (the target drops its shared copy), 1 eviction
   * - ``[14]``
     - 1 if the message is sent again after a link reset
   * - ``[13]``
     - 1 if the evicted line was held exclusively (the owner writes back)
   * - ``[12:6]``
     - recipients of this recall, 1 to 64
   * - ``[5:0]``
     - this message's number among them, from 0

An overflow recall has one recipient, the victim. An eviction goes to every
pointer in slot order, or, in coarse format, to every agent of every marked
group in ascending order. The engine issues at most one message per
``core_clk`` cycle.

Acknowledgment flit
-------------------

A flit holds two acknowledgment slots, slot 0 in ``[15:0]`` and slot 1 in
``[31:16]``.

.. list-table::
   :header-rows: 1

   * - slot bits
     - field
   * - ``[15]``
     - valid
   * - ``[14]``
     - epoch
   * - ``[13:7]``
     - recall index
   * - ``[6:0]``
     - number of recipients acknowledged, 0 to 64

The link layer may join the acknowledgments of several recipients of one
recall into one slot. A slot whose index is not in flight, or whose epoch is
not the index's current epoch, is dropped. A slot's count is taken off the
index's owed count, and the recall completes when that reaches zero. A
count above the owed count completes it too, and the excess is dropped.

After ``lk_active`` rises, both slots of every flit that arrives up to and
including the first cycle with ``lk_rcl_credit`` high are dropped. Such a
flit still takes its acknowledgment credit, which returns as for any other.
Under the link layer's credit rule these flits can only answer messages sent
before the reset, and counting one of them for a recall sent again would
stand in for a recipient that may still hold a copy.

Rules for the agents and the link layer
---------------------------------------

The directory is correct only if the outside keeps these rules.

- An agent acknowledges every recall message it receives, once, echoing its
  index and epoch.
- An agent with a shared read outstanding for the line acknowledges a recall
  at once, and does not keep the copy that its grant brings later. With an
  exclusive request outstanding it acknowledges after its grant or retry.
- After ``lk_active`` rises the link layer returns no recall credit until its
  recall buffer is empty and no acknowledgment of a message sent before the
  reset can still arrive. The block drops what it delivers before that
  credit (see `Acknowledgment flit`_). While ``lk_active`` is low it drops
  every acknowledgment it has not delivered.
- The home agent resends a request answered with ``RETRY``.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests for one line or one set at different ports
     - the request crossbar orders them, round-robin per slice; the order is
       free. Each is handled in full before the next one's lookup uses the
       entry
   * - requests at one port
     - looked up in the order accepted, for each slice. Responses given at
       the lookup leave in lookup order for each slice; a read that waits
       for a recall or is deferred is answered later, after requests behind
       it
   * - back-to-back lookups of one set
     - the second sees the first's update
   * - a read meeting a busy line
     - deferred, replayed after the completion, in order of deferral
   * - completion against deferral of the same line
     - every deferral that the slice made before the completion lookup
       replays after it
   * - configuration packet mid-traffic
     - as in `Configuration packets`_, and for a mask of retired ways as in
       `Way retirement`_
   * - acknowledgment of an earlier epoch
     - dropped when its epoch bit differs from the index's. The bit repeats
       after two link resets, but under the link credit rule every
       acknowledgment of a message sent before a reset arrives before the
       first recall credit after it and is dropped too, so none is counted
       for a recall sent after the reset
   * - retried request
     - not performed; nothing changed but the pseudo-LRU bits, which a retry
       does not touch
   * - responses to different ports
     - no order between them

Resets
------

``core_rst_n`` and ``link_rst_n`` may fall at any time. Each is synchronized
into both clock domains by two flip-flops, and every functional flip-flop
resets synchronously. The core domain is in reset while ``core_rst_n`` is
low. The link side is in reset while either reset is low.

Each reset must stay low for at least 16 cycles of each clock (17.8 ns in
``func`` mode at 900 MHz, 17.0 ns at 940 MHz, 16.0 ns at 1.0 GHz), which
covers the two synchronizer stages, the reset register
behind them, and the longest handshake of the crossing logic in the slower
clock. A reset takes effect up to four cycles after it falls, and a request
accepted in those cycles may be lost without a response. While ``lk_active``
is low the block ignores ``lk_rcl_credit`` and ``lk_ack_valid``. In ``shift``
mode the synchronizers are bypassed and both resets must be held high.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first cycles after it ends
   * - core alone
     - all directory state, queues, engine and ingress cleared; the link side
       is reset too
     - ``ha_req<i>_ready`` stays low until every slice has written all 256
       sets (about 270 cycles); ``ha_rsp<i>_valid`` low
   * - link alone
     - recall queue and acknowledgment FIFO flushed at both ends, credits
       cleared; directory and engine contexts kept
     - ``lk_active`` rises 4 ``link_clk`` cycles after the synchronized
       reset ends, then the 16 credit pulses. Every recall in flight that
       had sent messages is sent again to all its recipients with the epoch
       toggled, and then every recall that had sent nothing goes out as a
       new one. Acknowledgments before the first recall credit are dropped
   * - both
     - as core alone
     - as core alone

No port accepts a transfer while the logic behind it is in reset or
initializing: ``ha_req<i>_ready`` is low, and ``lk_rcl_valid`` and
``lk_ack_credit`` stay low while ``lk_active`` is low.

Scan chains
-----------

``scan_in[4s+c]`` and ``scan_out[4s+c]`` (s, c = 0..3) are chain c of slice
s. ``scan_in[18:16]`` and ``scan_out[18:16]`` are the top's own chains on
``core_clk``, and ``scan_in[19]`` and ``scan_out[19]`` its chain on
``link_clk``. Every scan flop is on exactly one chain, and no chain mixes
the two clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``, ``link_clk``
     - ``core_rst_n``, ``link_rst_n``
   * - functional
     - 0
     - 0
     - functional rates
     - as the system needs
   * - shift
     - 1
     - 1
     - 100 MHz each
     - held high
   * - capture
     - 1
     - 0
     - 100 MHz each
     - held high

While ``scan_en`` is high, every flop takes its scan input at each rising
edge of its own clock, and every clock gate is open. ``scan_mode`` bypasses
the reset synchronizers, so a reset pin would reach the flops directly, and
that is why both resets are held high in the test modes. A chain shifts one
bit a cycle of its clock. Its first bit leaves ``scan_out`` after as many
cycles as the chain has flops. Since every scan flop drives its chain from
its inverted output, a chain may give out the complement of what was
shifted in. The length and inversion of each chain are given in
*Integration notes for the sparse coherence directory*, section Scan.

Partition ports
---------------

The slice ``dir_slice`` is hardened and used four times. Every port is on
``core_clk``. Every output comes from a flip-flop, and every input but the
three readies goes straight into one. A ready input steers only the output
queue behind its port, and its driver at the top is a flip-flop too.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable (the slice has no reset
       synchronizer, so it needs no ``scan_mode``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's chains
   * - ``req_valid``, ``req_data``, ``req_port``, ``req_policy``
     - in
     - 1, 64, 2, 1
     - request from the crossbar, its source port and its region policy
   * - ``req_ready``
     - out
     - 1
     - the slice takes a request
   * - ``rsp_valid``, ``rsp_data``, ``rsp_port``
     - out
     - 1, 64, 2
     - response and the port it goes to
   * - ``rsp_ready``
     - in
     - 1
     - the response crossbar takes it
   * - ``rcl_valid``, ``rcl_data``
     - out
     - 1, 74
     - recall descriptor
   * - ``rcl_ready``
     - in
     - 1
     - the engine takes it
   * - ``def_valid``, ``def_data``
     - out
     - 1, 72
     - deferred read or completion done, in order
   * - ``def_policy``
     - out
     - 1
     - region policy of the deferred read (1 recall, 0 convert), zero with
       a done
   * - ``def_ready``
     - in
     - 1
     - the engine takes it
   * - ``cpl_valid``, ``cpl_data``
     - in
     - 1, 73
     - completion or replay from the engine
   * - ``cpl_ready``
     - out
     - 1
     - the slice takes it

Recall descriptor ``rcl_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - overflow (kind 0)
     - eviction (kind 1)
   * - ``[73]``
     - kind 0
     - kind 1
   * - ``[72:68]``
     - local index
     - local index
   * - ``[67:34]``
     - line address
     - line address
   * - ``[33:28]``
     - victim
     - ``[33]`` exclusive, ``[32:30]`` pointer count, ``[29]`` format
   * - ``[27:22]``
     - requester
     - ``[28:5]`` sharer field
   * - ``[21:2]``
     - tag
     - ``[4:0]`` zero
   * - ``[1:0]``
     - source port
     - 

Deferred read or done ``def_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - deferred read (kind 0)
     - done (kind 1)
   * - ``[71]``
     - kind 0
     - kind 1
   * - ``[70:66]``
     - local index it waits on
     - local index
   * - ``[65:2]``
     - the request
     - zero
   * - ``[1:0]``
     - source port
     - zero

Completion or replay ``cpl_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - completion
     - replay
   * - ``[72:71]``
     - 2 overflow, 3 eviction
     - 0
   * - ``[70:66]``
     - local index
     - ``[66]`` region policy of the read when accepted (1 recall, 0
       convert), ``[70:67]`` zero
   * - ``[65:2]``
     - ``[65:34]`` line ``addr[33:2]``, ``[33:28]`` victim, ``[27:22]``
       requester, ``[21:2]`` tag (overflow; zero for an eviction)
     - the request
   * - ``[1:0]``
     - source port (overflow)
     - source port

A slice starts a lookup only when its response queue and both engine-bound
queues each have a free place for what the lookup may send, beyond the place
that the lookup in its decision cycle holds. In the descriptor queue that
lookup holds a place only if it is a ``RD_SHARED`` or ``RD_EXCL`` that reads
a set, because no other lookup can start a recall. A completion never waits
for the descriptor queue, since it sends no descriptor. The slice looks a replay
up under the policy in ``cpl_data[66]`` and a completion as in a recall
region. Its arbiter takes completions and replays from ``cpl_`` ahead of new
requests. The engine takes one descriptor and one deferred read or done in
the same cycle, each lane round-robin over the slices. The descriptor lane
waits for neither the recall queue nor the recall credits, and no lane makes
a slice wait on a recall index.
