Way retirement ECO
==================

The way retirement (*Specification of the sparse coherence directory*,
section Way retirement) goes into release 1.3's routed slice of each
revision as a gate-level patch (``make retire``, eco/retire.mk). Release
1.3's layouts are rebuilt first from the committed frozen netlist, and a
clean build gives their final DEFs byte for byte as the release 1.3 run of
``afaef2b`` did. The 1.0 GHz slice has the least room, +20.0 ps into the
stage 1 hit registers and +20.8 ps out of them, so each attempt was judged
there first. All figures below are setup and hold on the flow's extraction,
at SS and FF, unless a line names sign-off.

.. image:: dir_slice_retire.png

The 1.0 GHz slice after the patch (``make retire-picture``): its GDS in
grey (the SRAMs are abstracts, so only their pins are drawn), the patch's
gates in blue and its new flops in red, where the DEF places them, each by
the register that it serves or among the cells that it connects.

Attempt 1: masks after the stage 1 registers
--------------------------------------------

The first patch masked the six flags after their registers, an OR or AND
gate on each register's output, and placed every new cell at the centre of
the cells that it connects. That centre pulled the gates towards the mask
registers, far from the ways, and the retired register and its inverter
drove slow, long nets (a 321 ps slew at an INVx1). Before repair the slice
read -323 ps at 1.000 ns, and the 1.0 GHz repair to 0 ps changed 2,542
cells, three times the budget. It was not kept.

Attempt 2: masks merged into the register inputs
------------------------------------------------

The hit, free, busy-invalid, eligible and busy flags are masked in the gate
that drives their register: an inverter becomes a NOR gate with the
retired bit, an OR or AND-OR gate its inverting twin and a NOR gate, an AND
gate one more input, and only three hit gates (OAI22, OAI21, AO32) take a
following AND gate. The uncorrectable flag keeps its mask after the
register, as a NAND gate with the retired register's own output behind an
inverter. Each cell starts at the register that it serves. Before repair
the 1.0 GHz slice read -54.2 ps, all of it on the retired register's path
to the uncorrectable mask and on three hit registers. A repair to 5 ps
ended at +4.2 ps with 90 cells changed.

Attempt 3: after the review
---------------------------

The review of the plan (*Design review of the sparse coherence directory*,
section Review of the way retirement) added the sticky mask, the steered
pseudo-LRU bits (60 cells in the write stage), chains balanced to 1,293
flops, and clocks only from ungated leaves. Balancing put new scan steps on
flops up to 35 um away, and the step's wire loaded those flops' functional
outputs: ``s1_eligible[7]`` went from 54 to -38 ps. A buffer next to the
flop now drives each new step. Sign-off's equivalence and RTL checks then
found 61 registers whose next state differed. Every one was fed by the
reset tap: the net that the simulation had taken for the reset register's
output also held a term of an OA33 gate that no random state had set to
zero. The tap must now have the reset register alone in its cone, and the
parity taps their way's 64 read bits alone. The first equivalence run on
that patch had ended undecided after 12 minutes, and the mended patch was
proved in 16 seconds. The first mended repair also left slew misses on the
patch's wide nets (the operation decode, the reset tap, the write stage's
commit bit), so the repair now starts with ``repair_design``.

Result
------

The figures are those of ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``a49df6f`` (section make signoff below), with
release 1.3's sign-off figures for comparison.

====================================  ============  ============  ============
                                      base          eco940        bin1000
====================================  ============  ============  ============
period                                1.111 ns      1.064 ns      1.000 ns
release 1.3, sign-off setup / hold    +48.4 / +9.1  +50.3 / +9.1  +21.5 / +9.1
patch, before repair, setup           -265.4 ps     -308.1 ps     -370.6 ps
after repair, setup / hold at FF      +6.6 / +10.1  +6.3 / +10.1  +5.0 / +10.1
cells changed by the repair           12            13            104
sign-off setup / hold                 +13.7 / +9.2  +9.8 / +9.6   +7.6 / +9.3
flat setup / hold                     +12.6 / +7.0  +9.4 / +7.0   +4.8 / +7.0
touched against release 1.3           455 (1.60%)   454 (1.60%)   535 (1.88%)
nets routed again (sign-off)          1,174         1,186         1,441
====================================  ============  ============  ============

The before-repair miss is nearly all slew on the patch's wide nets, whose
drivers start at one size; ``repair_design`` sizes and buffers them first.
The patch adds 324 instances with the scan buffers (21 flops), the repair
adds the rest, and the sweep removes 121 (the 8 count registers and 113
cells of their adder trees). Nothing outside the patch moved but 9 cells in
the 1.0 GHz slice, which the repair resized and the placer legalized.
Against release 1.2's base, with the timing rounds, the 940 MHz slice has
593 touched (2.09%) and the 1.0 GHz slice 1,138 (4.00%, with its 649 Vt
swaps of both rounds). The request counts the patch against each
revision's release 1.3 layout, which is the basis of the 3% limit here;
counted cumulatively from release 1.2's base, as the 1.0 GHz round itself
was, the 1.0 GHz slice would be over it.

Each patched netlist is EQUIVALENT to the changed RTL (``make
equiv-retire``, 13 to 15 s each), with ``scan_en`` held at 0 and no reset
assumed, and sign-off's ``equiv`` (against a synthesis of the changed RTL)
and ``rtl`` checks pass on all three. The scan shift check passes 26 of 26
chains in every revision, with every slice chain at 1,293 flops and
inverting, and ``make scan-chains`` finds the listed flops and nothing else
changed. The top is release 1.3's, its GDS streamed again with the patched
slice.

make signoff
------------

Commit ``a49df6f`` was cloned into an empty folder, its build/ linked to an
empty folder under /var/cache, and ``make signoff SIGNOFF_FLAGS=--record``
run there. It rebuilt release 1.3's layouts of all three revisions from the
committed files, the base slice from the frozen netlist, whose final DEFs
equal those of release 1.3's release run byte for byte, then the patch of
each revision, and ran the sign-off, the own checks, the proofs, the
counts, the chain walk and the hand-off views.

It took 1 h 59 min on 15 cores, beside other work, and every sign-off run
passed::

    SIGNOFF PASS dir_slice-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dir_slice-eco940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-eco940: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dir_slice-bin1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-bin1000: 30 passed; not applicable: antenna, rebuilt, faults, record
    make signoff: failed: handoff

Every own check of every revision passed (scan shift 26 of 26, unknown
values, clock insertion and skew 11 of 11, flat timing 22 of 22, level
figures, hold buffers 375 and 1,294 classified, power split), as did both
timing rounds' proofs and counts, the three patched slices' proofs and
counts, ``make frozen-check`` and the chain walk. The ``record`` check is
not applicable under ``--record``, which wrote the six runs' figures into
runs/signoff.csv. The hand-off step made and read back every view of the
base revision and then stopped at its manifest: an apostrophe in the name
of the patch's stage ended the shell's quoting. With that name mended
(commit ``8cc98e3``), ``make handoff`` ran again on the same build.
It made and read back the views of all three revisions in 9 min 21 s: 68
files in each, 19 read-back checks passing, and three manifests that name
commit ``8cc98e3``.

The final DEFs, netlists and GDS of release 1.3's layouts that the run
rebuilt (both levels of all three revisions) equal those of release 1.3's
release run byte for byte, and the three patched slices equal those of the
trial runs from which the figures above the table came.

Core insertion stays 482.6 ps in every revision, with skew 66.9, 67.1 and
67.0 ps (67.3 ps in release 1.3), and link insertion 163.1 ps with 7.3 ps
of skew. SLVT is 1.3%, 1.7% and 3.6% of the slice's cells (release 1.3:
1.2%, 1.7% and 3.4%). Static IR drop sums to 2.03%, 2.09% and 2.18%. The
slice draws 35.112, 35.944 and 37.285 mW (release 1.3: 35.093, 35.923 and
37.262 mW), the top with its slices 170.252, 174.543 and 181.335 mW
(170.175, 174.459 and 181.243 mW). Coverage is 100% of lines and 98% of
branches in the slice, 100% and 99% at the top. The slice's mutants are
caught at 97% and 100% (29 of 30, 20 of 20), the top's at 100% and 95% (30
of 30, 19 of 20). Gate-level simulation passes 24 of 24 items at each level,
with the twelve bench runs on the synthesized and the final netlists.

What was not run here: the six runs under ``--release``, and ``make
hold-agreement``.

``make plru-proof`` on the changed RTL first did not close: the slice proof
ended UNKNOWN and the short search failed at step 11. The failing
assertion compared the two copies' ``s2_plru_steered``, a wire new in this
change that only carries the write stage's tree bits, which the proof
renames because the early write may change them where no lookup uses them.
The harness now hides that wire as it hides the others that only carry
them; the write stage's bits stay compared wherever a lookup or the array
write uses them. With that, in build/plru_proof on the RTL of ``e31eebe``
(26 min, one thread)::

    PASS set lemma: PASS as expected
    PASS set lemma covers a write while the sets differ: PASS as expected
    PASS set lemma without the write-through (control): FAIL as expected
    PASS slice with set 59 written through equals the slice: PASS as expected
    PASS short search on the copies without the sweep: PASS as expected
    PASS write-through into every set, outputs only (control): FAIL as expected
