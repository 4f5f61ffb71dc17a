Release 1.0
===========

Release 1.0 is commit ``eadbd99``. We cloned it into an empty folder and ran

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
