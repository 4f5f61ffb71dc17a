Design review of the sparse coherence directory
===============================================

The plan of the directory was reviewed before design work, against the
requirements and the plan alone. Every finding was shown on a concrete case
that fails on the plan as it then stood, and the plan was corrected before
the specification was written. A second review of the corrected plan looked
at the protocol's races with the agents and the link layer.

The tables give each failing case, its severity, the fix and the test or run
that covers it. Testbench runs are named by their ``+test=`` argument, as in
*Specification of the sparse coherence directory*, section Verification. A
status of passes names a bench run or check that has run on the design
and passed (all eleven bench runs pass in the sign-off runs of both
revisions).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A completion is blocked behind a replay. Slice 0 has all 32 indices in
       use. One completion frees an index, a new overflow takes it, and the
       next replay of that recall waits in the ``cpl_`` register for an
       index. Every later completion queues behind it, and only a completion
       could free one, so the slice stops.
     - high
     - No lookup waits for a recall index. An overflow or eviction that finds
       none is answered with retry, and admission reserves only the response
       slot and the engine-bound slots.
     - ``+test=recall`` with all 32 indices in use and two reads deferred on
       one recall, then the other completions. Every request must be
       answered
     - passes
   * - 2
     - No acknowledgment credit is ever granted. The link layer clears its
       credits while ``lk_active`` is low, and a credit was returned only for
       each entry read from the acknowledgment FIFO. With no credit no entry
       is written, so the first recall never completes.
     - high
     - The block pulses ``lk_ack_credit`` 16 times once ``lk_active`` rises,
       then once for each entry read. It holds no recall credit until the
       link layer returns its buffer depth.
     - the link model of every run checks the credit counts;
       ``+test=resets`` and ``+test=link``: the first recall after each
       reset alone and after both completes
     - passes
   * - 3
     - Re-issue after a link reset cannot tell which recipients still owe an
       acknowledgment. An eviction recalls agents 3, 17, 40 and 62, two of
       them answer, and the link resets. Sending nothing again leaves the
       context stuck. Sending all four and counting the old answers completes
       the recall while agents 40 and 62 still hold the line.
     - high
     - An epoch bit for each index, carried in the recall message and echoed
       in the acknowledgment. A link reset re-issues every recipient of every
       context in flight with the owed count reset and the epoch toggled, and
       acknowledgments of the old epoch are dropped.
     - ``+test=resets``: a link reset between the second and third
       acknowledgment of a four-pointer eviction, then a stale
       acknowledgment injected
     - passes
   * - 4
     - Uncorrectable entries and double counting. A double error in way 5
       turns pointer 17 into 23. A hit on way 2 re-encodes the whole row, the
       bad pointer gets valid check bits, and agent 17 is never invalidated.
       A single error read by two back-to-back lookups of one set is also
       counted twice, though the second uses the forwarded row.
     - medium
     - Each way's raw word and error flags are kept through the pipeline. An
       uncorrectable way is written back exactly as read. Errors are counted
       only from reads that the forward does not replace.
     - ``+test=ecc``: a double error followed by a hit on another way of the
       set, and a single error read by two back-to-back lookups, with the
       counters read back
     - passes
   * - 5
     - The overflowing read has no place to wait. It took one of the slice's
       16 deferred places, so the 17th overflow in a slice was retried and
       recalls in flight stopped at 64 instead of 128.
     - high
     - The read waits in its recall context, which holds the line without
       its slice bits, the victim, the requester and its tag in 64 bits. The
       fields that change go to flops. The completion lookup puts the
       requester in the victim's slot and answers it. Deferred places hold
       only later readers.
     - ``+test=workload`` with ``recalls_in_flight_max`` of 128, and
       ``+test=recall`` with 17 overflows in one slice and no deferred read
     - passes (128)
   * - 6
     - The recall rate is capped at 0.33 to 0.5 a cycle. Each recall needed a
       descriptor, a deferred read and a completion done through an engine
       intake of one message a cycle, two writes of the context SRAM, and
       three lookups.
     - medium
     - Two lookups for each recall (with finding 5). The engine takes a
       descriptor and a deferred read or done in the same cycle, writes the
       context once, issues straight from the descriptor when the recall
       queue has room, and gets a done only where the slice deferred a read
       on the index.
     - ``+test=rate`` with at least 990 recall messages per 1,000 cycles
       while every lookup is an overflow or a completion, in each of four
       windows with the delays drawn at random
     - passes (997 to 999 on the RTL)
   * - 7
     - The clock insertion and skew split. 295 + 300 = 595 ps nominal is
       625 ps with the 5% late derate. Sinks 60 ps apart below 50 ps of common
       trunk give 112 ps of derated skew.
     - medium
     - Nominal insertion of 270 ps in the top and 280 ps in a slice (578 ps
       derated). Nominal skew of 30 ps in a slice and 30 ps across the slice
       pins and spine leaves. The trunk runs unbranched to the die centre.
     - the flat insertion and skew check (``make clock-insertion``) at SS
       with derates, on the routed layouts
     - passes: 431.4 ps and skew 33.6 ps on the routed layouts of both
       revisions
   * - 8
     - Head-of-line blocking. With one register per port, a request for a
       busy slice holds its port while another slice idles, so random
       addresses give about 1.6 requests a cycle instead of two.
     - medium
     - The two-a-cycle target is measured on traffic that offers each slice
       one request every two cycles, and the specification gives the
       random-address figure too. Per-slice ingress queues stay an option.
     - ``+test=workload`` with ``responses_per_kcycle`` of at least 1,990 on
       balanced traffic, and ``+test=random`` for its own figure
     - passes (1,997; random 1,316)
   * - 9
     - The outline at 8 ways. At 54% and the 91.8 um height the die is
       364 x 228 um, about 1.6:1. Ten ways, with five SRAMs a slice, would
       give 420 to 438 x 228 um.
     - medium
     - No change to the rule. Ways are set by the cell count nearest the size in
       the requirements, and the outline decides only between two settings
       that are about equally near. The trial synthesis gave 17,278, 21,397
       and 25,131 cells at 6, 8 and 10 ways, so 10 ways were taken, with
       five SRAMs a slice and 23 macros. The routed die is 481.68 x
       234.09 um, or 2.06:1 (sign-off run ``dir_top-base``).
     - the run records *Way trial* and *Top, placement with the ten-way
       slice*
     - done

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A recall overtakes the grant to its victim. Agent 17 reads a line and
       is granted, and before the grant arrives an overflow picks agent 17
       as its victim. The recall reaches agent 17 first, it has nothing to
       drop and acknowledges, and then keeps the copy that the grant brings,
       which the directory no longer tracks.
     - high
     - A rule for the agents. With a shared read outstanding for the line, an
       agent acknowledges a recall at once and drops the copy that the later
       grant brings. With an exclusive request outstanding, it acknowledges
       after its grant or retry.
     - the messages model, which gives a counterexample with the rule off
       (``shared-ack`` and ``exclusive-ack``) and passes with it on, and a
       case in ``+test=order``
     - fixed, model and test pass
   * - 2
     - A write to a heavily read line can be retried for ever. While readers
       keep the line busy with overflow recalls, every ``RD_EXCL`` meets a
       busy entry and is answered with retry.
     - medium
     - A retry reservation in each slice: a retried write, or a retried miss
       that needs a way, holds off new recalls on its line and new
       allocations in its set until it is served or 4,096 cycles pass
       (*Interface of the sparse coherence directory*, section Retry
       reservation).
     - the messages model (``writer-starved``), which finds the cycle
       without the reservation; ``+test=lockline``, which measures the
       retries of such a write (2), and the directed reservation case in
       ``+test=order``
     - fixed, test passes; the model does not yet hold the reservation
   * - 3
     - The one-bit epoch repeats after two link resets. An acknowledgment
       sent under epoch 0 before the first reset is delayed past the second,
       when the index is back at epoch 0, and is counted against the new
       recall.
     - high
     - A rule for the link layer. After ``lk_active`` rises it returns no
       recall credit until its recall buffer is empty and no acknowledgment
       of an earlier message can still arrive.
     - the messages model, which gives a counterexample with the rule off
       (``link-credit``) and passes with it on, a case in ``+test=link``,
       and ``+test=stale``
     - fixed, model and test pass
   * - 4
     - The uncorrectable-error rule either loses sharers or leaves a line
       busy for ever. If lookups simply skip the bad way, a miss for the line
       that it held allocates a fresh entry, and the sharers recorded in the
       bad way are never invalidated. If every lookup of the set is answered
       with an error instead, a completion there never frees its index or
       releases its deferred reads.
     - high
     - Hits and completions in healthy ways go ahead. Only a lookup that
       matches no healthy way gets ``ERROR``. A completion always frees its
       index and releases its deferred reads, as *Interface of the sparse
       coherence directory*, section Error correction, states.
     - ``+test=ecc``
     - fixed, test passes

Review of the signed-off base
-----------------------------

The 900 MHz base was read again once it had passed sign-off, before the
940 MHz revision. The findings that change behaviour or checks are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Both sign-off modes held ``scan_en`` by case analysis and the flow
       set a setup false path from it, so the tree that drives about 7,600
       scan enables was timed in no mode.
     - medium
     - The slice's shift mode times ``scan_en`` as an input with its port
       budget. At the top its path to the link-clock chain is a crossing
       that the 1 ns bound can't allow from a core-clock launch, so the top's
       shift mode still holds it, and the flat check times it from the port.
     - sign-off runs ``dir_slice-base`` and ``dir_slice-eco940`` (shift),
       and the flat timing check's ``scan_en`` items
     - slice passes; the top's link chain was open at release 1.0 and
       is closed by finding 6
   * - 2
     - The constraints source a procedure of the sign-off command for the
       mean clock arrival, so an integrator can't read them.
     - medium
     - ``make handoff`` writes an SDC per level, mode and revision with the
       numbers in place and reads it back with the SPEF in a timing session.
     - ``make handoff``, tests/handoff
     - passes (``eco940``, with its manifest)
   * - 3
     - Hold buffers were not explained.
     - low
     - Classified by path class, with causes and a planned recovery. None
       lies on a path that misses setup at 940 MHz.
     - run record *Hold buffers of the base*
     - recorded
   * - 4
     - Seven mutants survived, and the reference model could not follow a
       lookup that takes a row with an injected error from the forward
       register.
     - medium
     - Directed cases in ``+test=plru``, ``+test=recall``, ``+test=link``
       and ``+test=ecc``; the model follows the forwarded error; one mutant
       proved equivalent.
     - the mutants check, tests/proof, tests/plru, ``+test=resets``
     - four caught and one proved at first; of the two left, the tree
       reset of one set is caught by the warm-reset case of
       ``+test=resets``, and the gate of one set on the inverted clock is
       proved equal at the ports from reset (``make plru-proof``)
   * - 5
     - The random-address throughput of 1,316 per kcycle was far below the
       estimate of 1,600, with no explanation.
     - low
     - Derived from head-of-line blocking as about 1,320. The RTL is
       unchanged.
     - run record *Random-address throughput*
     - recorded
   * - 6
     - In the top's shift mode ``scan_en`` reaches the link-clock chain's
       686 scan enables from a core-clock launch with the scan ports' 4 ns
       budget, and the crossings' bound of 1 ns, one functional link
       period, can't hold that path (-4,432 ps at SS), so the top's shift
       constraints held ``scan_en`` and sign-off timed its tree in no mode.
     - high
     - Every crossing and the reset pins are bounded by one period of the
       mode's link clock, 1 ns in ``func`` and 10 ns in ``shift``, which the
       limits allow. The top's shift mode times ``scan_en`` as a
       ``core_clk`` input with the scan ports' budget, as the slice does.
       The functional constraints are unchanged.
     - sign-off runs ``dir_top-base`` and ``dir_top-eco940`` (``shift``),
       the flat timing check's ``scan_en`` items, run record *Timing of
       scan_en in shift mode*
     - passes (+4,565 ps to the link chain at SS, both revisions)

Review of the hold recovery
---------------------------

The plan for release 1.2 (*Specification of the sparse coherence directory*,
section Hold recovery) was reviewed against the requirements and the plan
alone, with read-only sessions on the first recovered layouts. The findings
and what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The plan moved the memories' clock pins to cure a skew of about
       37 ps, but that figure leaves out the reconvergence credit. On
       ``write_data_q[30]`` to ``u_context_memory.u_macro/wdata_in[30]`` the
       two share the tree down to a leaf buffer and the credit of 24.8 ps
       leaves about 4 ps of skew, yet the path still needs two buffers
       (6.1 ps without them), because the typical-only view asks 50 ps of
       hold at every input.
     - medium
     - The plan names the 50 ps hold as the cause and keeps the move for
       what it can do, the common part of the tree. The recovered top's
       SRAM inputs keep the buffers that the 68 ps need.
     - run record *Hold recovery*, ``make hold-buffers``
     - recorded
   * - 2
     - The specification freezes the clock tree for the 940 MHz revision,
       and the plan rebuilds it.
     - medium
     - Release 1.2 is a new base with a new tree, and that tree is the one
       that its 940 MHz revision freezes. The specification says so.
     - sign-off's ``frozen`` check of ``dir_slice-eco940`` and
       ``dir_top-eco940`` against the recovered base
     - fixed
   * - 3
     - The slice's SRAMs were left on the builder's tree because every path
       into them runs through 40 ps of logic. On ``s2_word[380]`` to
       ``g_memory[2].u_sram.u_macro/wd_in[124]`` the logic holds 48 ps, but
       the SRAM shares only the first level of the tree with its launch,
       and the path meets hold by 4.0 ps without its two buffers.
     - low
     - The specification gives the real requirement, about 57 ps of data
       path from the register, and hold repair pads the inputs that have
       less. The memory clock rule was tried on the slice's SRAMs and
       freed 67 buffers, but it hung one SRAM next to the root, early at
       SS by about 50 ps, and the top's flat skew went to 116.6 ps (limit
       100 ps). The slice keeps the builder's tree, and the rule now
       judges both corners.
     - run record *Hold recovery*, ``make hold-buffers``, own check
       ``clock-insertion``
     - recorded (79 SRAM-input buffers in the slice)
   * - 4
     - At each branch the subtrees were said to be visited so that a step
       mostly captures on an earlier clock, but a step runs from the
       earliest flop of one subtree to the latest of the next: 78 of 92
       such steps in the slice and 47 of 123 in the top capture later, by up
       to 10.9 ps. A subtree was also keyed by its first flop, not its
       latest.
     - low
     - The plan says that these steps see the tree's skew and are left to
       repair, and each subtree is keyed by its latest arrival.
     - ``make hold-buffers`` (scan Q to SI class)
     - fixed
   * - 5
     - The first buffer of a memory clock chain moves the pin by about
       17 ps, not 8 to 12, and trials stood unlegalized on the anchor's
       driver, so their arrivals did not rise steadily (245.7, 256.6,
       250.8 ps).
     - low
     - Each trial is legalized before it is timed, and the plan gives the
       measured steps.
     - the tree stage's report ``7_memory_clocks.rpt``
     - fixed
   * - 6
     - The touch budget of 893 and 1,352 instances belongs to release 1.1's
       base. The recovered top counts 43,335 instances, and the round's
       fixed limit of 1,300 came to 2.9999% of it.
     - low
     - The round's limit is 3% of the logic instances of the base that it
       starts from, counted as the touch check counts them.
     - ``make touched-eco940``
     - fixed
   * - 7
     - The plan cited a chain table in section Modes, which has none, and a
       run record that did not exist yet.
     - low
     - The citation names *Integration notes for the sparse coherence
       directory*, section Scan, and the record was written.
     - this document set
     - fixed

Review of the 1.0 GHz revision
------------------------------

The plan for the 1.0 GHz revision (*Specification of the sparse coherence
directory*, section 1.0 GHz revision) was reviewed against the requirements,
the plan, the locked limits and the read of release 1.2's layouts at
1.000 ns, before round 2 was built. The plan then asked for a target of
30 ps. The findings and what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The plan argued the touch budget from the 423 cells on the paths that
       miss, but the round swaps on every path under its target, which at
       30 ps takes in eight more classes of the slice. If the worst path
       stalls, the round can spend the whole budget that a later round
       would need.
     - medium
     - The target is 20 ps. At that margin the read finds 48 endpoints with
       519 cells on their paths, and the round stopped with no endpoint
       left at 478 swaps, 618 with round 1 (2.17%), so 235 stay for a
       later round. At 30 ps it had taken 660 swaps (800 with round 1) and
       three endpoints stalled at +23.3 ps.
     - ``make read-bin1000``, ``make touched-bin1000``, run record *1.0 GHz
       revision, ECO round 2*
     - fixed
   * - 2
     - At 30 ps the slice's port paths (25.5 to 29.0 ps at 1.000 ns) fall
       inside the round, so it would swap cells that sign-off passes
       anyway and shorten hold at the inputs that carry 291 hold buffers.
     - medium
     - At 20 ps no port class is inside the round. Every class that it
       takes starts at an SRAM read port or at the stage 0 request.
     - ``make read-bin1000`` (classes), the round's swap list
     - fixed
   * - 3
     - The top's hold slack before the round is 7.3 ps at FF, 2.3 ps over
       the round's floor, and one LVT to SLVT swap takes 1.4 to 2.9 ps off
       a path. The round checks the floor only after all of its swaps.
     - medium
     - A round that breaks the floor fails its stage and writes no layout.
       Round 2 left the worst hold slack at FF where it was, 10.1 ps in the
       slice and 7.3 ps at the top on the flow's extraction. Sign-off and
       the flat check time hold at FF in both modes.
     - sign-off runs ``dir_slice-bin1000`` and ``dir_top-bin1000``, own
       check ``flat-timing``
     - passes (sign-off +9.1 ps in the slice and +7.8 ps at the top at FF,
       flat +7.0 ps)
   * - 4
     - The plan named no sign-off configuration, no top round, no
       equivalence proof or touch count, and no own checks for the
       revision.
     - medium
     - ``dir_slice-bin1000`` and ``dir_top-bin1000`` carry the revision's
       clock, a goal of at most 1.000 ns and the frozen table. ``make
       BIN1000=1 signoff`` runs them with every own check of the revision,
       its proofs and counts, and its hand-off views.
     - ``make BIN1000=1 signoff``
     - passes (run record *Release 1.3*)
   * - 5
     - The plan said the flat reading is 2.8 ps worse on the slice paths,
       but the flat TNS (-964.9 ps) is less than four times the slice's
       (-1,238.4 ps).
     - low
     - The plan gives 2.8 ps for the worst path only and says that the
       flat reading is not worse on every path.
     - own check ``flat-timing``
     - fixed
   * - 6
     - The plan gave the agreement of the flow's extraction with
       sign-off's as under 1 ps, which holds for the slice only. At the top
       sign-off read 8.6 ps better after the 940 MHz round.
     - low
     - The plan gives both figures.
     - sign-off runs of both levels
     - fixed
   * - 7
     - The bench's workload runs the core clock at the period it is given
       and the link clock at 1.0 ns, so at 1.000 ns the two clocks keep one
       fixed phase, and the workload run sees the crossings at that phase
       only.
     - low
     - The testbench is locked, so it is not changed. The crossings' own
       unit bench runs the two clocks at 1,111 and 997 ps, whose phase
       drifts through every value, and sign-off's ``crossings`` check is
       structural.
     - unit bench ``tb_crossing`` (``make unit``), sign-off ``crossings``
     - listed
   * - 8
     - The 940 MHz home-agent budget is 425.6 ps, 40% of 1,064 ps, which
       leaves 605.1 ps inside the block, but the table said 425 and 606 ps.
     - low
     - The specification, the integration notes and the README say 426 and
       605 ps.
     - this document set
     - fixed

Review of the way retirement
----------------------------

The plan for the way retirement (*Specification of the sparse coherence
directory*, section Way retirement, with the interface's and the
integration notes' new sections and the RTL change) was reviewed against
the requirements before the ECO was built, by simulation of the changed
slice, a lockstep run of the changed and the frozen slice, and queries of
release 1.3's routed netlists. At that time the plan masked the flags after
their stage 1 registers, any write could clear the mask, and a retired way
named by the pseudo-LRU bits fell back to the lowest eligible way. The
findings and what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - With ways 8 and 9 retired (memory 4), every grant to ways 0 to 7
       points ``p[0]`` at ways 8 and 9, so every eviction falls back to way
       0: 40 new lines in one set all went to way 0. With ways 0 and 1
       retired, way 2 took every eviction of its quarter.
     - high
     - The bits that a grant writes are steered in the write stage: a node
       whose one side holds only retired ways points to the other side.
       The interface gives the rule and two examples.
     - bench ``test=retire``, equivalence of each revision's slice
     - fixed
   * - 2
     - A write that cleared a mask bit brought back a way that could hold a
       stale busy entry or a second copy of a line that had been allocated
       again meanwhile; the RTL's assertions ``one_hit_at_most`` and
       ``deferred_mark_needs_busy_index`` then fired, and the outcome could
       not be stated.
     - high
     - A write only adds ways to the mask (bits are ORed in), and only
       ``core_rst_n`` clears it.
     - bench ``test=retire`` (write, attempt to clear, read back)
     - fixed
   * - 3
     - The frozen source: the plan commits the frozen slice netlist and
       checks it against a synthesis of commit ``27dd7ff`` from the
       repository's history, which a checkout without history lacks.
     - medium
     - The request asks for rtl/ to hold the changed RTL only and names a
       committed netlist as one way. ``make frozen-check`` fails plainly
       where the history is missing. The slice is now synthesized from
       rtl/, and the committed netlist and its check run at commit
       ``ebb2158`` only.
     - ``make frozen-check``, ``make equiv-slice``
     - fixed
   * - 4
     - The touch budget was stated per revision without a reason, while the
       1.0 GHz revision counted its rounds cumulatively against release
       1.2's base.
     - medium
     - The request counts the patch against each revision's release 1.3
       layout. The run record gives both that count and the count against
       release 1.2's base, and the nets routed again.
     - ``make touched-retire``, run record *Way retirement ECO*
     - fixed
   * - 5
     - The plan repaired setup to 0 ps, while the flat reading of release
       1.3 lost 2.8 ps against the slice's own.
     - medium
     - The repair aims for 5 ps on the flow's extraction. Flat timing is
       checked on every revision.
     - own check ``flat-timing``, sign-off ``slack``
     - fixed
   * - 6
     - The plan masked the hit flags after their registers, where the
       decision cycle has +20.8 ps in way 2, and gave no delay figures.
     - medium
     - The hit, free, busy-invalid, eligible and busy flags are masked in
       the gate that drives their stage 1 register, the uncorrectable flag
       after its register. The run record gives the slacks before and after
       the patch.
     - run record *Way retirement ECO*
     - fixed
   * - 7
     - The nearest flop of a new flop could sit behind one of the PLRU
       sets' clock gates, which would clock the new flop only when that
       set is written.
     - high
     - A new flop joins only a leaf net driven by a clock buffer of the
       ungated tree, which the patch stage checks.
     - patch stage log, sign-off ``equiv`` and ``clocks``
     - fixed
   * - 8
     - All eight removed flops sit in one slice chain, so joining the new
       flops by distance alone would unbalance the chains, and the chain
       walk and the tables of chain lengths would fail or go stale.
     - medium
     - The patch adds each new flop to the chain that is shortest at that
       point: every chain holds 1,293 flops after it. The chain walk
       accepts exactly the listed flops, and the tables are regenerated.
     - ``make scan-chains``, ``make scan-shift``
     - fixed
   * - 9
     - The rule for a write mid-traffic was given in lookup starts, which a
       bench cannot see.
     - low
     - The interface adds a rule at the ports: requests sent after the
       write's ``DONE`` see the new mask, requests accepted before the
       packet the old one, and the order between is free.
     - bench ``test=retire``
     - fixed
   * - 10
     - Older text contradicted the new outcomes: ``RETRY`` reason 0 meant
       "every way busy", and "retiring does not change the stored word"
       clashed with the write-back. The link reset's effect was not given.
     - low
     - The reason reads "every way of the set that is in service is busy";
       the interface says that a retired way's word is handled as any
       way's and that ``link_rst_n`` leaves the mask alone.
     - this document set
     - fixed
   * - 11
     - The plan had no bench run, no reference-model rule and no entry in
       the run table; the reference model answered operation 4 with
       ``ERROR`` reason 2.
     - high
     - A run ``test=retire``, written from the interface, and the
       reference model's rules for the mask.
     - bench ``test=retire``, sign-off ``mutants`` and ``coverage``
     - fixed
   * - 12
     - The plan called each way's parity one net; in release 1.3's netlist
       way 0 has it as two halves, and the proof route was not stated.
     - low
     - The specification describes the taps as found, and an XOR gate joins
       the halves. Each patched netlist is proved against the changed RTL
       by the equivalence tool, from the reset, and sign-off compares it
       with a synthesis of the changed RTL.
     - ``make equiv-retire``, sign-off ``equiv`` and ``rtl``
     - fixed
   * - 13
     - The plan said the frozen check would list the new flops, but that
       check fails on any change to a kept item.
     - low
     - Each slice configuration names its exceptions under ``except`` with
       a reason. With the slice synthesized from the RTL, only the spare
       islands are left there.
     - sign-off ``frozen``
     - fixed
   * - 14
     - "The top byte for byte" cannot hold for its GDS, which merges the
       patched slice, and top hold was +7.8 ps with no repair planned.
     - low
     - The top's layout and netlist stayed release 1.3's under the patch,
       with its GDS streamed again with the patched slice. The top is now
       synthesized and laid out by the flow with the slice.
     - sign-off of the top, own check ``flat-timing``
     - fixed
   * - 15
     - Every ``core_rst_n`` clears the masks, and a home agent that resumes
       before firmware writes them again lets a defective way read a
       damaged word as an entry.
     - low
     - The integration notes make holding coherent traffic after every
       ``core_rst_n`` a rule for the home agent.
     - integration notes, section Bring-up
     - listed

The testbench gained the run ``retire`` and the reference model's rules for
the mask, written from the interface. The diff of tb/ adds lines, and eight
lines of the reference model change, each because an interface rule now
excludes retired ways. Every earlier run keeps every check it made, and the
``latency`` run's operation 4 packet (a read, ``[56]`` clear) is now
answered ``DONE`` with mask 0, as the model expects without a change to the
run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line of the reference model
     - change and reason
   * - ``uncorr_max++``, ``if (isolated) uncorr_min++``
     - only for a way in service: uncorrectable errors of retired ways are
       not counted
   * - ``if (c == 1) corr_cnt++``
     - only for a way in service: corrected errors of retired ways are not
       counted
   * - the hit search of a lookup
     - ``!retired[w]`` added: a retired way is never hit
   * - the named way of ``choose_victim``
     - ``!retired[v]`` added: a named retired way falls back to the lowest
       eligible way
   * - the fallback of ``choose_victim``
     - ``!retired[w]`` added: the fallback never takes a retired way
   * - a completion's way search
     - ``!retired[k]`` added: a completion never hits a retired way
   * - a completion's "finds no way" check
     - ``!retired[c.way]`` added: a completion into a retired way is allowed
       and answers ``ERROR`` reason 3

A twelfth mutant, sign-off's draw 107 in the slice (a mask write by any
lookup whose request has ``[56]`` set, which for an ordinary request is
``addr[30]``), survived the slice's mutant check, because the slice's bench
list still held release 1.3's eleven runs. The slice now runs ``retire``
too, and the run sends requests, replays, completions and configuration
packets with the mask's bits set in their other fields, each followed by a
read-back, which catch that mutant alone.

The run was seen to fail on eleven broken copies of the RTL (allocation,
read-back, counts, steering, a write that replaces the mask, busy, hit,
eligible, uncorrectable and busy-invalid flags not masked, and a core reset
that keeps the mask). The eligible mutant first passed, because the run
compared evictions against the model's own choice; the run now checks each
eviction against the recall message on the link. The ``resets`` and
``link`` runs still drop a recall message that no lookup explains at a core
reset, and mask writes at one port against requests at another are not
run, so the free order between ports is not exercised.

Review of the spare cells
-------------------------

The plan for the spare cells (*Specification of the sparse coherence
directory*, section Spare cells) and its first layouts of all three
revisions were reviewed against the requirements before the release's
sign-off runs, by probes of the routed DEFs, netlists and GDS, the
project's own checks run as ``make signoff`` runs them, the equivalence
tool, the kit's DRC deck on nine island windows, and faults put into copies
of the layouts. Ties, loads, reach, sites, legality, the utilization window
and the metal-only check held. The findings and what became of them are
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The clock-insertion check took every register clock pin as a sink
       and failed on the layouts with spares: 220 clock pins get no clock
       in the flat top (four slices of 40 and the top's 60), against none
       in release 1.4.
     - high
     - A flop named ``spare_NN_flop`` whose clock pin is on its island's
       tie net is left out and counted, as the chain walk does.
     - ``make clock-insertion`` on each revision in ``make signoff``
     - fixed
   * - 2
     - The power split traced the clocks and failed on the 40 and 60 spare
       flops that no clock reaches.
     - high
     - The same rule: a spare flop with clock, data, scan input and scan
       enable on its tie net is left out of the trace and counted.
     - ``make power-split`` on each revision; script tests
       ``spare_tied`` (passes) and ``spare_loose`` (fails)
     - fixed
   * - 3
     - The plan gave no scan rule for a spare flop that a fix uses. With
       its output connected, the chain walk fails on a flop that is on no
       chain.
     - medium
     - The specification says how such a flop is stitched into a chain,
       with its clock from the nearest leaf of the ungated tree.
     - chain walk case ``walk_spare_untied``; the trial does not use a
       spare flop
     - plan changed
   * - 4
     - The spare report passed an island whose XOR was moved 30 um away,
       since the bound is measured to the island's centre.
     - medium
     - The report fails an island that spreads over more than 10 x 3 um.
     - spare-script case ``report_scattered``
     - fixed
   * - 5
     - The plan's reasons for 40 islands did not hold: 56 islands stay
       under 55% utilization, and 32 islands already give the farthest
       register's 20.8 um.
     - low
     - The specification gives the measured ceiling and reach, and why 40
       were chosen.
     - the site picker run at 32 and 40 islands
     - plan changed
   * - 6
     - The incremental route rerouted two clock nets of the slice and
       three of the top (latency moved by 0.01 ps at the top), and the
       count did not show them as clock nets.
     - low
     - The specification says that clock wires near islands may move,
       and ``make touched-spares`` lists the clock nets apart. The trees'
       buffers are unchanged.
     - ``make touched-spares``, sign-off ``clocks``, ``make
       clock-insertion``
     - fixed
   * - 7
     - Counted with the way retirement against release 1.3's 1.0 GHz
       slice, the spares bring the touched instances to 3.99%.
     - low
     - The insertion is a layout change of its own and is counted against
       the layout of its level and revision without spares.
     - ``make touched-spares``
     - listed
