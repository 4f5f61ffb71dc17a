Unknown values after reset
==========================

It is checked that no control output of the slice or the top is unknown once
the reset has been applied and released. The check runs in the four-state
simulator, in which every flop and memory word starts at X. The benches are
``tests/xcheck/xcheck_slice.sv`` and ``tests/xcheck/xcheck_top.sv``, and
``tests/xcheck/run.sh`` runs them through the simulator hook in ``tools/``.

Method
------

Each bench holds its reset for the minimum length of the interface
(``rst_n`` for 16 ``core_clk`` cycles with the clock running, or
``core_rst_n`` and ``link_rst_n`` together for 20 ns, which is more than 16
cycles of either clock), releases it, and from then on samples the outputs at
every falling edge of their own clock. Every control output must be 0 or 1,
and the data of a port must be known whenever its valid is high. The
design's assertions are switched off until the release, because an unknown
disable condition does not disable them.

The inputs stay idle (valids low, readies high, ``scan_en`` and ``scan_mode``
at 0) through the initialization sweep, which ends about 256 cycles after the
release. After that the benches send a few reads, an exclusive read, an
eviction, an unknown opcode and a counter read, stall one response port for
12 cycles, and then make five agents share one line in a recall region so
that the fifth overflows. A sixth read of that line is deferred. The slice
bench completes the recall itself and replays the deferred read. The top
bench returns four recall credits and acknowledges every recall message
with the credits that ``lk_ack_credit`` grants. Both benches fail a control
output that was never high, so that a quiet output cannot pass unseen, and
run 300 cycles after the last request.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data checked while valid
   * - slice
     - ``req_ready``, ``rsp_valid``, ``rcl_valid``, ``def_valid``,
       ``cpl_ready``
     - ``rsp_data``, ``rsp_port``, ``rcl_data``, ``def_data``
   * - top
     - ``ha_req<i>_ready``, ``ha_rsp<i>_valid``, ``lk_rcl_valid``,
       ``lk_ack_credit``, ``lk_active``
     - ``ha_rsp<i>_data``, ``lk_rcl_data``

The RTL runs with the SRAM and register file models and the kit's RVT
sequential cell model for the clock gate. The placed slice netlist
(``6_detail_place.v`` at ten ways, SHA-256 ``4628984a...b1747c``) is copied
into the build folder first. Its LVT and SLVT cell names are mapped onto the
RVT models of the same function in that copy, because the kit has Verilog
models of the RVT cells only, and it runs with zero cell delays.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles checked
     - traffic seen
   * - slice RTL
     - pass
     - 719
     - 11 responses, 2 descriptors, 2 deferred reads or dones
   * - placed slice netlist
     - pass
     - 719
     - the same as the RTL
   * - top RTL
     - **fail**
     - 705 core, 783 link
     - ``lk_rcl_data`` unknown in 4 link cycles, assertion
       ``single_start`` failed 70 times
   * - slice RTL with a reset removed
     - fails as it must
     - 719
     - ``req_ready`` unknown from cycle 258

The top fails in the recall engine, so the top RTL run stays in the check as
a miss until the RTL is mended. The bench reports::

  ERROR: .../xcheck_top.sv:110: cycle 460: lk_rcl_data holds unknown bits while its valid is high: 000020098b8XX040

and the simulator reports the assertion ``single_start`` of
``u_engine.u_context`` (``recall_context.sv`` line 309) as failed, first at
simulation time 475380.

Unknown state in the recall engine
----------------------------------

The control outputs of the top stay known, but from the first cycle after
the release every bit of ``inflight`` and ``pending`` in ``recall_context``
is X. The cause is the one-hot decoders of that module
(``recall_context.sv``, lines 105 to 108), which shift a valid bit by an
index, for example ``{127'd0, write0_valid} << write0_index``. The indices
come from registers without a reset (``start_index_q`` on the start clock,
``update0_index`` and ``update1_index`` in ``recall_ack``), and a shift by an
unknown amount gives X in every bit even when the valid bit is 0. So
``done_hit`` is all X while no acknowledgment is being written, and
``inflight <= (inflight | ...) & ~done_hit`` turns X at the first edge. At the
link rise ``reissue_mode <= |inflight`` and the epochs follow, and when the
first recall is sent ``alloc_valid`` and ``restart_valid`` are both X. The
message then leaves with bits ``[19:12]`` unknown (low index bits, epoch,
kind, re-send flag, exclusive flag and the top recipients bit). The decoder
of ``alloc_hit`` in ``recall_deferred.sv`` (line 62) has the same form and
fails ``place_left_for_deferral`` and ``done_releases_a_read`` once the
first four are mended.

Gates decode a zero valid bit to zero whatever the index holds, so this is
pessimism of the RTL's shift in four states rather than a fault of the
hardware. It still blinds every four-state run of the engine, and the
interface's section Resets says that every functional flip-flop resets. Decoding as
``write0_valid ? (128'd1 << write0_index) : '0`` avoids it, as does a reset
on the index registers. With the five decoders written that way in copies
kept in the build folder (the RTL itself was not changed), the top bench
passed with 15 responses, 2 recall messages and 18 acknowledgment credits,
and no assertion failed.

The RTL then took that fix: the five decoders give zero unless their valid
is high. On the fixed RTL all four runs pass::

  PASS top_rtl: xcheck_top: PASS, 705 core and 783 link cycles checked after reset, 15 responses, 2 recall messages, 18 acknowledgment credits
  unknown-value check: all passed

Deliberate fault
----------------

``run.sh`` makes a copy of ``dir_slice.sv`` without the line
``req_held <= 1'b0;`` of the reset branch and runs the slice bench on it.
The held flag then starts and stays at X, so
``req_ready_q <= init_done & ~req_held_next`` turns X as soon as the sweep
sets ``init_done``. The run must exit with a failure that names
``req_ready``, and it does::

  ERROR: .../xcheck_slice.sv:81: cycle 258: req_ready is x after reset
  ERROR: .../xcheck_slice.sv:232: xcheck_slice: FAIL, 3163 unknown samples or stalls

The same fault, made once by hand in a copy of the placed netlist by feeding
the ``req_held`` flop's output back to its data input, also failed at cycle 259
with ``req_ready`` unknown. That shows that the netlist run reads the
netlist and not the RTL. A missing netlist, hook or cell model fails the
check before anything runs.

Not checked
-----------

The top was run as RTL only. A link reset alone, a reset in the middle of
traffic, shift mode and the SLVT and LVT cell models themselves (the RVT
models stand in for them) are not covered. Each run uses one seed. A netlist
run is less pessimistic than the RTL, so the netlist's pass does not show
that the RTL is free of unknowns, and the converse holds for the engine
above.
