Release 1.5
===========

Release 1.5 is commit ``7d8b586``. Commit ``4bc9f72``, to which the
release adds only records, documents and a fix of the trial's window DRC
script (not run by ``make signoff``), was cloned into an empty folder under /var/cache, its build/ was
linked to an empty folder there, and the command run in it was

    make signoff SIGNOFF_FLAGS=--record

which rebuilt release 1.3's layouts of all three revisions from the
committed files, patched the way retirement into the slice of each, added
the spare islands to both levels of each (``make spares``), ran the sign-off
command on each level and revision, the own checks of each revision, the
proofs and counts of the timing rounds, of the way retirement and of the
spares, the spare report, the LEF pin comparison, the spare scripts' tests,
the metal-only trial with its check, the check's tests and the trial's
sign-off timing, ``make frozen-check``, the chain walk and the hand-off
views of all three revisions. It took 2 h 42 min of wall time on 15 cores,
beside the release runs below, and ended with ``make signoff: every step
passed``. That clone lay outside the folder that holds the specification's
locked limits, so its ``lock`` check found nothing to compare and printed
N/A; ``--record`` wrote the six runs' figures into runs/signoff.csv.

The six runs were then made again under the release bars, one at a time,
from a second checkout beside the project's own, of commit ``677299a`` with
the recorded rows (those of ``7d8b586``, which differs from ``677299a`` in
documents and records alone), on the same build folder::

    signoff run signoff/LEVEL.toml -D variant=REVISION -j 8 --release --out build/signoff/release-LEVEL-REVISION

Verdicts of the recorded run, then of the release runs::

    SIGNOFF PASS dir_slice-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dir_slice-eco940: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-eco940: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS dir_slice-bin1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-bin1000: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    make signoff: every step passed

    SIGNOFF PASS dir_slice-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-bin1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-bin1000: 31 passed; not applicable: antenna, rebuilt, faults

The ``lock`` check passed in each release run, and each ``record`` check
found the run's figures equal to the recorded rows. The hand-off manifests
name commit ``4bc9f72`` and the recorded runs (68 files each, 19 read-back
checks passing).

The layouts are release 1.4's with the spares: the way retirement's final
DEFs, netlists and GDS of both levels of all three revisions are byte for
byte those of release 1.4's release run, and the layouts with spares byte
for byte those of the runs on which the spares were developed (run record
*Spare cells*).

What changed from release 1.4 is the spare fabric: the specification's
section Spare cells, the site picker, insertion and trial in eco/, the
spare report, count, picture and metal-only check in scripts/ with their
tests, the own checks that name or count the spare flops, the sign-off
configurations, which now read the layouts with spares and except the
spare flops from the frozen clock tree, and the integration notes. The RTL,
the ports and the testbench are release 1.4's.

Figures that moved, with release 1.4's beside them:

===========================  ==================  ===================  ==================
figure                       base                eco940               bin1000
===========================  ==================  ===================  ==================
slice setup WNS, SS          +13.8 ps (+13.7)    +9.8 ps (+9.8)       +7.6 ps (+7.6)
slice hold WNS, FF           +9.4 ps (+9.2)      +9.1 ps (+9.6)       +9.6 ps (+9.3)
slice cells                  29,252 (28,652)     29,251 (28,651)      29,251 (28,651)
slice cell area              4,569.5 um2         4,569.8 um2          4,570.2 um2
                             (4,507.7)           (4,508.0)            (4,508.4)
slice wire length            350,279 um          350,287 um           350,224 um
                             (349,945)           (349,955)            (349,892)
slice utilization            54.88% (54.59%)     54.88% (54.59%)      54.89% (54.59%)
slice power at TT            35.113 mW           35.945 mW            37.286 mW
                             (35.112)            (35.944)             (37.285)
top cells                    44,548 (43,648)     44,548 (43,648)      44,548 (43,648)
top cell area                6,523.6 um2         6,523.6 um2          6,523.6 um2
                             (6,430.9)           (6,430.9)            (6,430.9)
top wire length              425,612 um          425,612 um           425,609 um
                             (425,119)           (425,119)            (425,119)
top with slices, power       170.258 mW          174.548 mW           181.341 mW
                             (170.252)           (174.543)            (181.335)
SLVT share, slice / top      1.2% / 5.3%         1.7% / 5.3%          3.6% / 5.4%
                             (1.3% / 5.4%)       (1.7% / 5.4%)        (3.6% / 5.5%)
===========================  ==================  ===================  ==================

The top's own timing is release 1.4's (setup +104.4, +67.5 and +30.7 ps,
hold +7.8 ps), and so are the flat timing (setup +12.6, +9.4 and +4.8 ps at
SS, hold +7.0 ps at FF), the clock insertion (482.6 ps), the core skew
(66.9, 67.1 and 67.0 ps), the link clock (163.2 and 7.3 ps) and the static
IR drop (2.03%, 2.09% and 2.18% summed over both levels). At 900 MHz the
top with its slices now draws as much as in release 1.1 (170.258 mW at the
recorded precision), which the hold recovery aimed to stay below.

The own checks and steps of ``make signoff``:

==========================  ====================  ====================  ====================
check                       base                  eco940                bin1000
==========================  ====================  ====================  ====================
scan shift                  26 passed, 40 and 60  the same              the same
                            spare flops named
unknown values after reset  pass, 40 spare flops  pass                  pass
                            drive nothing
clock insertion and skew    11 passed, 220 spare  11 passed             11 passed
                            flops tied
flat timing                 22 of 22              22 of 22              22 of 22
level figures               8 passed (IR sum      6 passed (2.09%)      6 passed (2.18%)
                            2.03%)
hold buffers                375 and 1,294         the same              the same
power split                 pass                  pass                  pass
spares' equivalence         EQUIVALENT, both      EQUIVALENT, both      EQUIVALENT, both
                            levels                levels                levels
spares' count               600 and 900 added,    the same, 101 and     the same, 101 and
                            no functional change  192 nets rerouted     186 nets rerouted
                            (99 and 192 nets
                            rerouted)
spare report                every register        the same              the same
                            within 20.8 and 16.5
                            um
slice LEF pins              375, unchanged        unchanged             unchanged
way retirement proofs and   as release 1.4        as release 1.4        as release 1.4
counts
chain walk                  pass, spare flops     equal to release      equal to release
                            off the chains        1.4's                 1.4's
hand-off views              68 files              68 files              68 files
==========================  ====================  ====================  ====================

Beside them ran the spare scripts' tests on both levels, the metal-only
trial on the 1.0 GHz slice (EQUIVALENT), its metal-only check (V1 to M6
changed, no base layer), the check's 14 cases and the trial's sign-off
timing and frozen checks (SIGNOFF PARTIAL, 9 of 9 passed), all passing.

Not run or not applicable: ``make hold-agreement`` was not run on these
layouts, for the reason given under release 1.4. ``make trial-drc`` and the
trial's sign-off ``routing`` and ``drc`` ran outside this run, on the same
trial (run record *Spare cells*). ASAP7 has no antenna rules and no LVS deck
with device extraction, the DRC deck runs on sampled windows, and the SRAM
and regfile views are typical only.


Release 1.4
===========

Release 1.4 is commit ``95849f9``. It was cloned into an empty folder beside
the project's own checkout, its build/ was linked to an empty folder under
/var/cache, and the command run there was

    make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.3's layouts of all three revisions from the
committed frozen slice netlist, patched the way retirement into the slice of
each (``make retire``), ran ``signoff run --release`` on each level and
revision, the own checks of each revision, the equivalence proofs and touch
counts of the timing rounds and of the way retirement, ``make
frozen-check``, the chain walk of the routed DEFs and the hand-off views of
all three revisions. It took 2 h 9 min of wall time on 15 cores and ended
with ``make signoff: every step passed``.

Verdicts::

    SIGNOFF PASS dir_slice-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-bin1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-bin1000: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

The ``lock`` check passed in each run, and the ``record`` check of each run
found its figures equal to the rows that ``--record`` wrote from commit
``a49df6f`` (runs/signoff.csv). The slice runs now include the ``frozen``
check against release 1.3's layout of their revision. All three hand-off
manifests name commit ``95849f9`` and sign-off runs made under the release
bars with verdict PASS (68 files each, 19 read-back checks passing).

The layouts are those of the recorded run: the final DEFs, netlists and GDS
of both levels of all three revisions are byte for byte those of the
``--record`` run of ``a49df6f``, and the release 1.3 layouts rebuilt on the
way, byte for byte those of release 1.3's release run.

What changed from release 1.3 is the way retirement (run record *Way
retirement ECO*): the slice's RTL (commit ``e31eebe``), the testbench's
``retire`` run and the reference model's rules, the pipeline model, the
patch flow in eco/, the committed frozen slice netlist from which release
1.3's layouts are rebuilt, and the sign-off configurations, which now read
the patched layouts and freeze release 1.3's. The top's RTL, netlist and
layout are release 1.3's; its GDS holds the patched slice.

Figures that moved, with release 1.3's beside them:

===========================  ==================  ===================  ==================
figure                       dir_slice-base      dir_slice-eco940     dir_slice-bin1000
===========================  ==================  ===================  ==================
setup WNS, SS                +13.7 ps (+48.4)    +9.8 ps (+50.3)      +7.6 ps (+21.5)
hold WNS, FF                 +9.2 ps (+9.1)      +9.6 ps (+9.1)       +9.3 ps (+9.1)
cells                        28,652 (28,441)     28,651 (28,441)      28,651 (28,441)
cell area                    4,507.7 um2         4,508.0 um2          4,508.4 um2
                             (4,485.7)           (4,485.7)            (4,485.7)
way retirement touch count   455 (1.60%)         454 (1.60%)          535 (1.88%)
SLVT share                   1.3% (1.2%)         1.7% (1.7%)          3.6% (3.4%)
power at TT, workload        35.112 mW           35.944 mW            37.285 mW
                             (35.093)            (35.923)             (37.262)
flat setup WNS, SS           +12.6 ps (+47.3)    +9.4 ps (+47.3)      +4.8 ps (+20.4)
top with slices, power       170.252 mW          174.543 mW           181.335 mW
                             (170.175)           (174.459)            (181.243)
===========================  ==================  ===================  ==================

The top's own timing is release 1.3's (setup +104.4, +67.5 and +30.7 ps,
hold +7.8 ps), and so are its cells, the clock insertion (482.6 ps) and the
link clock (163.1 and 7.3 ps). Core skew reads 66.9, 67.1 and 67.0 ps
(67.3 ps in release 1.3). Static IR drop is 2.03%, 2.09% and 2.18% summed
over both levels, as in release 1.3.

The own checks and steps of ``make signoff``:

==========================  ====================  ====================  ====================
check                       base                  eco940                bin1000
==========================  ====================  ====================  ====================
scan shift                  26 passed             26 passed             26 passed
unknown values after reset  pass                  pass                  pass
clock insertion and skew    11 passed             11 passed             11 passed
flat timing                 22 of 22 (+12.6 /     22 of 22 (+9.4 /      22 of 22 (+4.8 /
                            +7.0 ps)              +7.0 ps)              +7.0 ps)
level figures               8 passed (IR sum      6 passed (2.09%)      6 passed (2.18%)
                            2.03%)
hold buffers                375 and 1,294         the same              the same
power split                 pass                  pass                  pass
timing ECO equivalence      \                     both levels           both levels
timing ECO touch count      \                     140 (0.49%), 1        618 (2.17%), 14
                                                  (0.002%)              (0.03%)
way retirement equivalence  EQUIVALENT            EQUIVALENT            EQUIVALENT
way retirement touch count  455 (1.60%)           454 (1.60%)           535 (1.88%)
frozen netlist              equal to a synthesis  \                     \
                            of ``27dd7ff``
chain walk                  pass                  equal to the base     equal to the base
hand-off views              68 files              68 files              68 files
==========================  ====================  ====================  ====================

Not run or not applicable: ``--record`` can't go with ``--release``, so the
figures were recorded by the ``make signoff SIGNOFF_FLAGS=--record`` run of
``a49df6f`` (run record *Way retirement ECO*, section make signoff). ``make
plru-proof`` ran on the slice RTL of this release with the harness of
``168f3fb``, which follows the RTL's new steered tree-bit wire, and passed
(run record *Way retirement ECO*). ``make hold-agreement`` was not run on
the patched layouts: it compares the flow's global-route stage, where the
base flow's last hold repair ran, with sign-off, while the patch's hold
repair ran on an extraction of the routed layout (eco/retire_repair.tcl). ASAP7 has no
antenna rules and no LVS deck with device extraction, the DRC deck runs on
sampled windows, and the SRAM and regfile views are typical only.

Release 1.3
===========

Release 1.3 is commit ``afaef2b``. It was cloned into an empty folder beside
the project's own checkout, its build/ was linked to an empty folder under
/var/cache, and the command run there was

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both levels of all three revisions from the committed files
(the base flow, round 1 for 940 MHz and round 2 for 1.0 GHz), ran ``signoff
run --release`` on each level and revision, the own checks of each revision
(now with the hold buffers and the power split), the equivalence proofs and
touch counts of both ECO revisions, the chain walk of the routed DEFs, and
the hand-off views of all three revisions. It took 2 h 28 min of wall time
on 15 cores and ended with ``make signoff: every step passed``.

Verdicts::

    SIGNOFF PASS dir_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-bin1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-bin1000: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

All three hand-off manifests name commit ``afaef2b``.

What changed from release 1.2 is the third revision: its SDCs at 1.000 ns,
its round on the 940 MHz layouts (eco/bin1000.mk, with round 1's swaps
counted in its budget), its sign-off configurations, and its place in the
own checks, the hand-off and ``make signoff``. The RTL, the testbench, the
base flow and the locked limits are unchanged, round 1 gives release 1.2's
layouts (its script gained only the budget that a later round shares), and
``BIN1000=0`` gives release 1.2's two revisions.

The final DEFs, netlists and GDS of ``base`` and ``eco940`` are byte for byte
those of release 1.2's release run, and those of ``bin1000`` byte for byte
those on which its runs were recorded. The ``record`` check of every run
found its figures equal to runs/signoff.csv.

Figures of ``bin1000`` against ``eco940``, whose figures are release 1.2's:

===========================  ==================  ===================  ==================  ===================
figure                       dir_slice-eco940    dir_top-eco940       dir_slice-bin1000   dir_top-bin1000
===========================  ==================  ===================  ==================  ===================
``core_clk`` period          1,064 ps            1,064 ps             1,000 ps            1,000 ps
setup WNS, SS                +50.3 ps            +67.5 ps             +21.5 ps            +30.7 ps
hold WNS, FF                 +9.1 ps             +7.8 ps              +9.1 ps             +7.8 ps
instances touched            140 (0.49%)         1 (0.002%)           618 (2.17%)         14 (0.03%)
SLVT share                   1.7%                5.4%                 3.4%                5.5%
power at TT, workload        35.923 mW           174.459 mW           37.262 mW           181.243 mW
static IR drop, VDD          0.50%               1.59%                0.53%               1.65%
===========================  ==================  ===================  ==================  ===================

The own checks and steps of ``make signoff``:

==========================  ====================  ====================  ====================
check                       base                  eco940                bin1000
==========================  ====================  ====================  ====================
scan shift                  26 passed             26 passed             26 passed
unknown values after reset  pass                  pass                  pass
clock insertion and skew    11 passed             11 passed             11 passed
flat timing                 22 of 22 (+47.3 /     22 of 22 (+47.3 /     22 of 22 (+20.4 /
                            +7.0 ps)              +7.0 ps)              +7.0 ps)
level figures               8 passed (IR sum      6 passed (2.09%)      6 passed (2.18%)
                            2.03%)
hold buffers                375 and 1,294         the same              the same
power split                 pass                  pass                  pass
ECO equivalence             \                     both levels           both levels
ECO touch count             \                     140 (0.49%), 1        618 (2.17%), 14
                                                  (0.002%)              (0.03%)
chain walk                  pass                  equal to the base     equal to the base
hand-off views              68 files              68 files              68 files
==========================  ====================  ====================  ====================

Every hand-off read-back passed. Core insertion and skew are 482.6 and
67.3 ps in every revision, link 163.1 and 7.3 ps, since the tree is frozen.

CI from an emptied environment: a clean clone of ``afaef2b``, whose flow and
checks are those of ``afaef2b``, ran ``env -i PATH=$PATH HOME=<empty
folder> bash .ci/run`` with exit 0 in 30 min 7 s, at the lowest CPU priority
beside the release run. A clean clone of ``047caa2``, which adds the records
and documents of the release, ran it the same way with exit 0 in 15 min 12 s
with the machine to itself.

Not run or not applicable: ``--record`` can't go with ``--release``, so the
``bin1000`` runs were recorded by whole runs in the working checkout before,
and the ``base`` and ``eco940`` rows are release 1.2's (SIGNOFF PASS on all
six). ``make plru-proof`` was not run again, since the slice's RTL and bench
are unchanged. ``make hold-agreement`` was not run on ``bin1000``. ASAP7 has
no antenna rules and no LVS deck with device extraction, the DRC deck runs
on sampled windows, and the SRAM and regfile views are typical only.

Release 1.2
===========

Release 1.2 is commit ``947c9de``. It was cloned into an empty folder beside
the project's own checkout, its build/ was linked to an empty folder under
/var/cache, and the command run there was

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both levels of both revisions from the committed files with the
hold recovery, the flow's default from this release on, ran ``signoff run
--release`` on each level and revision, the own checks of each revision, the
ECO's equivalence proofs and touch counts, and the hand-off views of both
revisions. It took 1 h 12 min of wall time on 15 cores and ended with
``make signoff: every step passed``. The final DEFs of all four layouts are
byte for byte those on which runs/signoff.csv was recorded (run record *Hold
recovery*, section Sign-off), and the ``record`` check of each run found its
figures equal.

Verdicts::

    SIGNOFF PASS dir_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

Both hand-off manifests name commit ``947c9de``.

What changed from release 1.1 is the layout flow (scan chains stitched again
along the built tree, the top's memory clock pins on the branch shared with
their launching registers, hold repair that pads only the ends under its
margin), the ECO round's limits, a fixed time stamp in the GDS, the top's pin
rule for the link chain's scan pins, and the hand-off read-back, which now
allows for the reference register of the port budgets. The RTL, the
testbench, the constraints and the locked limits are unchanged.

Figures that moved are given as 1.1 / 1.2.

===========================  ==================  ===================  ==================  ===================
figure                       dir_slice-base      dir_top-base         dir_slice-eco940    dir_top-eco940
===========================  ==================  ===================  ==================  ===================
cells, routed                29,779 / 28,441     45,099 / 43,648      29,779 / 28,441     45,099 / 43,648
hold buffers                 1,695 / 375         2,931 / 1,294        1,695 / 375         2,931 / 1,294
cell area (um2)              4,585.6 / 4,485.7   6,552.6 / 6,430.9    4,585.6 / 4,485.7   6,552.6 / 6,430.9
wire length (um)             339,688 / 342,930   423,882 / 425,119    339,688 / 342,930   423,882 / 425,119
setup WNS, SS                +57.5 / +48.4 ps    +90.1 / +104.4 ps    +51.4 / +50.3 ps    +62.1 / +67.5 ps
hold WNS, FF                 +8.6 / +9.1 ps      +8.5 / +7.8 ps       +8.6 / +9.1 ps      +8.5 / +7.8 ps
shift setup WNS, SS          +2,618.7 /          +4,008.4 /           +2,618.7 /          +4,008.4 /
                             +2,613.5 ps         +4,053.3 ps          +2,613.5 ps         +4,053.3 ps
power at TT, workload        35.082 / 35.093 mW  170.258 / 170.175    35.916 / 35.923 mW  174.566 / 174.459
                                                 mW                                       mW
static IR drop, VDD          0.39% / 0.47%       1.56%                0.41% / 0.50%       1.59%
===========================  ==================  ===================  ==================  ===================

The own checks and steps of ``make signoff``:

==========================  =====================================  =====================================
check                       base                                   eco940
==========================  =====================================  =====================================
scan shift                  26 passed                              26 passed
unknown values after reset  pass                                   pass
clock insertion and skew    11 passed (core 482.6 / 67.3 ps, was   11 passed, the same figures
                            431 / 34; link 163.1 / 7.3 ps)
flat timing                 22 of 22 (setup +47.3 ps SS, hold      22 of 22 (setup +47.3 ps SS, hold
                            +7.0 ps FF, ``scan_en`` to the link    +7.0 ps FF)
                            chain +4,589.9 ps)
level figures               8 passed (IR sum 2.03%)                6 passed (IR sum 2.09%)
ECO equivalence             \                                      both levels equivalent, exit 0
ECO touch count             \                                      slice 140 (0.49%), top 1 (0.002%)
hand-off views              68 files, 19 read-back checks pass     68 files, 19 read-back checks pass
==========================  =====================================  =====================================

The slice draws 0.011 mW more than in release 1.1 in the base and 0.007 mW
more at 940 MHz, the one target of the hold recovery that is missed (run
record *Hold recovery*, section Power).

CI from an emptied environment: a clean clone of ``947c9de`` ran ``env -i
PATH=$PATH HOME=<empty folder> bash .ci/run`` with exit 0 in 21 min 11 s,
at the lowest CPU priority beside the release run. The unit benches, the
script tests (the power split's and the hand-off read-back's new cases
included), slice synthesis and placement, equivalence, the floorplan and
unknown-value checks, top synthesis and sign-off's source and early checks
all passed.

Not run or not applicable: ``--record`` can't go with ``--release``, so all
four runs were recorded by whole runs in the working checkout before
(SIGNOFF PASS on all four). ``make plru-proof`` was not run again, since
the slice's RTL and bench are unchanged. ASAP7 has no antenna rules and no
LVS deck with device extraction, the DRC deck runs on sampled windows, and
the SRAM and regfile views are typical only.

Release 1.1
===========

Release 1.1 is commit ``dd32e8f``. It was cloned into an empty folder beside
the project's own checkout, its build/ was linked to an empty folder under
/var/cache, and the command run there was

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both levels of both revisions from the committed files, ran
``signoff run --release`` on each level and revision, the own checks of each
revision, the ECO's equivalence proofs and touch counts, and the hand-off
views of both revisions. It took 1 h 30 min of wall time on 15 cores and
ended with ``make signoff: every step passed``. The final DEFs of all four
layouts and both synthesized netlists are byte for byte those of release
1.0. The ``record`` check of each run compared its figures with
runs/signoff.csv and found them equal.

Verdicts::

    SIGNOFF PASS dir_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

Each run has one more passed check than at 1.0, because the clone stands
beside the locked limits and the ``lock`` check applied. What changed
between the releases is the top's shift constraints (run record *Timing of
scan_en in shift mode*, section Bound by the mode's link period), two
shift-mode crossing entries of the top, the bench and reference model, the
floorplan check, and the hand-off read-back's Liberty. No RTL, netlist or
layout changed.

Figures that moved are given as 1.0 / 1.1. The others are as at 1.0.

===========================  ================  ===================  ================  ===================
figure                       dir_slice-base    dir_top-base         dir_slice-eco940  dir_top-eco940
===========================  ================  ===================  ================  ===================
setup WNS, SS                +57.5 ps          +90.1 ps             +51.4 ps          +62.1 ps
hold WNS, FF                 +8.6 ps           +8.5 ps              +8.6 ps           +8.5 ps
shift setup WNS, SS          +2,618.7 ps       +297.9 / +4,008.4    +2,618.7 ps       +297.9 / +4,008.4
                                               ps                                     ps
longest max delay            none              1 / 10 ns            none              1 / 10 ns
timed endpoints              28,385            33,375 / 41,254      28,385            33,375 / 41,254
exceptions                   1                 9 / 8                1                 9 / 8
power at TT, workload        35.08 mW          170.26 mW            35.92 mW          174.57 mW
static IR drop, VDD          0.39%             1.56%                0.41%             1.59%
mutants, all                 29/30             30/30                29/30             30/30
mutants, control             19/20 / 20/20     19/20                19/20 / 20/20     19/20
===========================  ================  ===================  ================  ===================

The own checks and steps of ``make signoff``:

==========================  =====================================  =====================================
check                       base                                   eco940
==========================  =====================================  =====================================
scan shift                  26 passed                              26 passed
unknown values after reset  pass                                   pass
clock insertion and skew    11 passed                              11 passed
flat timing                 20 of 22 / 22 of 22 (setup +53.0 ps    20 of 22 / 22 of 22 (setup +49.1 ps
                            SS, hold +8.5 ps FF, ``scan_en`` to    SS, hold +8.5 ps FF, the same
                            the link chain +4,567.5 ps)            ``scan_en`` figures)
level figures               8 passed (IR sum 1.94%)                6 passed (IR sum 2.00%)
ECO equivalence             \                                      both levels equivalent, exit 0
ECO touch count             \                                      slice 296 (0.99%), top 5 (0.01%)
hand-off views              68 files, 19 read-back checks pass     68 files, 19 read-back checks pass
==========================  =====================================  =====================================

Both hand-off manifests name commit ``dd32e8f`` and the release runs. The
top's written shift SDC now times ``scan_en`` as a ``core_clk`` input and
bounds the crossings by 10 ns, and its timing read-back, made with the
kit's Liberty as it is, gives the slack that sign-off gives.

The slice's surviving mutant of the full draw, the inverted clock on one
PLRU set's gate, is proved equal at the ports by ``make plru-proof``, which
``make signoff`` doesn't run. It was run once on the committed proof
files (six PASS lines in 29 minutes on one thread).

CI from an emptied environment: a clean clone of ``dd32e8f`` ran
``env -i PATH=$PATH HOME=<empty folder> bash .ci/run`` in 17 min 44 s with
exit 0. The unit benches, the script tests (the floorplan case included),
slice synthesis and placement, equivalence, the floorplan and unknown-value
checks, top synthesis and sign-off's source and early checks all passed; the
``lock`` check is not applicable there, since that clone stands outside the
project's folder.

Not run or not applicable: ``--record`` can't go with ``--release``, so the
tops were recorded by whole runs in the working checkout just before
(SIGNOFF PASS on all four). runs/signoff.csv changed in four figures of
each top: ``max_delays_ns`` 1 to 11, ``timed_endpoints`` 33,375 to 41,254,
``excepted_endpoints`` 274 to 1,678 and ``exceptions`` 9 to 8. ASAP7 has no antenna rules and no LVS deck with device
extraction, the DRC deck runs on sampled windows, and the SRAM and regfile
views are typical only.

Release 1.0
===========

Release 1.0 is commit ``eadbd99``. It was cloned into an empty folder, and
the command run there was

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both levels of both revisions from the committed files (the
base flow from synthesis to GDS, the slice's views, the 940 MHz ECO round and
its views), ran the sign-off command under the release bars on each level and
revision, the project's own checks on each revision, the equivalence proofs
and touch counts of the ECO, and the hand-off views of both revisions. It took
1 h 34 min of wall time on 15 cores (the sign-off runs at ``-j 12``, one at a
time), with a largest process of 15.5 GB. The final DEFs of all four layouts
and the slice netlist are byte for byte those of the working build, and every
figure below equals the one recorded in
runs/signoff.csv, which the ``record`` check of each run compared.

Verdicts::

    SIGNOFF PASS dir_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dir_slice-eco940: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_top-eco940: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make signoff: failed: flat-timing-base flat-timing-eco940

==========================  ================  ================  ================  ================
figure                      dir_slice-base    dir_top-base      dir_slice-eco940  dir_top-eco940
==========================  ================  ================  ================  ================
setup WNS, SS               +57.5 ps          +90.1 ps          +51.4 ps          +62.1 ps
hold WNS, FF                +8.6 ps           +8.5 ps           +8.6 ps           +8.5 ps
power at TT, workload       35.08 mW          170.26 mW         35.92 mW          174.57 mW
static IR drop, VDD         0.39%             1.56%             0.41%             1.59%
mutants, all and control    29/30, 19/20      30/30, 19/20      29/30, 19/20      30/30, 19/20
DRC windows run             48 of 240         236 of 1,176      48 of 240         236 of 1,176
==========================  ================  ================  ================  ================

The own checks of each revision:

==========================  =====================================  =====================================
check                       base                                   eco940
==========================  =====================================  =====================================
scan shift                  26 passed                              26 passed
unknown values after reset  pass                                   pass
clock insertion and skew    11 passed (core 431.4/33.6 ps,         11 passed, the same figures
                            link 156.9/10.2 ps)
flat timing                 20 of 22 (setup +53.0 ps SS,           20 of 22 (setup +49.1 ps SS,
                            hold +8.5 ps FF)                       hold +8.5 ps FF)
level figures               8 passed (IR sum 1.94%)                6 passed (IR sum 2.00%)
ECO equivalence             \                                      both levels equivalent, exit 0
ECO touch count             \                                      slice 296 (0.99%), top 5 (0.01%)
hand-off views              68 files, 19 read-back checks pass     68 files, 19 read-back checks pass
==========================  =====================================  =====================================

The two items that fail in the flat timing check of each revision are the
listed miss of signoff/pending: ``scan_en`` in shift mode reaches the
link-clock chain's enables 4,432.5 ps (SS) and 3,804.9 ps (FF) after the
1 ns bound on crossings. That is why ``make signoff`` ends with a failure.
Both hand-off manifests name commit ``eadbd99`` and sign-off runs made under
the release bars with verdict PASS.

Differences from the README before this run: none in the figures. The
README then gave the hand-off read-back of the top's shift SDC as failing;
that was mended in ``8cc4f16`` and passes here.

Unchecked or not applicable:

- ``lock`` is not applicable in a checkout outside the project's folder,
  where the specification's locked files can't be found; ``signoff lock``
  passes in the project's folder, and the locked limits are committed in
  signoff/.
- The sign-off command refuses ``--record`` with ``--release``, so these
  runs wrote no rows; their figures equal the recorded ones.
- ASAP7 has no antenna rules and no LVS deck with device extraction, the
  DRC deck runs on sampled windows (run record *DRC windows of the 940 MHz
  layouts* covers more of them), and the SRAM and regfile views are typical
  only.
