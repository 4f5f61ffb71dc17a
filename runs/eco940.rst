940 MHz revision, ECO round 1
=============================

The 940 MHz revision starts from the frozen routed databases of the base
(layouts of commit ``b0821c8``, rebuilt byte for byte by make). At 1.064 ns,
with the base's 33.3 ps setup uncertainty that the limits keep, the base
layouts already met setup, but with little to spare: the flow's extraction
read +1.9 ps in the slice and +29.2 ps at the top, and sign-off reads the
slice about 8 ps better and the top about 14 ps better than that. Flat
timing inside a slice is 4 ps worse than the slice alone. The round aims
the worst paths of each level at 50 ps of extracted slack, the margin that
the base had at 900 MHz.

Worst paths before the round
----------------------------

In the slice every path within 40 ps of failing starts at an SRAM read port
and runs through the SEC-DED decoder of its way and the tag compare into the
hit and sharer-match registers of stage 1. The worst, from way group 3::

    Startpoint: g_memory[3].u_sram.u_macro
    Endpoint: s1_hit[7]$_SDFF_PP0_
    239.80  491.48 ^ g_memory[3].u_sram.u_macro/rd_out[79] (fakeram_256x128)
     48.55  558.38 v _36268_/Y (AO32x1_ASAP7_75t_L)
     38.10  596.48 v _36331_/Y (XOR2x1_ASAP7_75t_L)
     ...
     60.42  959.67 ^ _36479_/Y (AO332x1_ASAP7_75t_L)
     ...
                       1.93   slack (MET)

The SRAM's clock-to-output (240 ps at SS with the 10% derate) is fixed, and
the rest of the path is LVT logic, about 740 ps of it. At the top the worst
paths run in the recall completion, from the context's pending bits through
the priority search to ``candidate_index`` (+29.2 ps).

What the round changed
----------------------

eco/vt_swap.tcl takes the worst path that still misses the target, swaps its
slowest LVT cell to the SLVT twin, and times again, until no path misses.
Twins share footprint, pins and wiring, so no cell moves and no wire is
routed again. Flops, clock gates and the clock tree keep their cells, and a
twin on the dont-use list is never taken. The slice took 296 swaps, mostly
AO332, OA332 and AO32 gates and the decoders' XOR gates. The top took 5.

========================================  ============  ============  ==========  ==========
figure                                    slice before  slice after   top before  top after
========================================  ============  ============  ==========  ==========
setup WNS at SS, flow extraction          +1.9 ps       +50.1 ps      +29.2 ps    +54.0 ps
setup TNS                                 0             0             0           0
hold WNS at FF, flow extraction           +8.6 ps       +8.6 ps       +8.7 ps     +8.7 ps
setup WNS at SS, sign-off                               +51.4 ps                  +62.1 ps
hold WNS at FF, sign-off                                +8.6 ps                   +8.5 ps
instances touched (Vt swaps)              0             296 (0.99%)   0           5 (0.01%)
instances added, removed, resized, moved  0             0             0           0
SLVT share of logic cells                 0.65%         1.65%         4.60%       4.61%
========================================  ============  ============  ==========  ==========

Core insertion and skew, timed flat across both levels at SS with derates,
are 431 and 34 ps before and after the round (own check ``clock-insertion``
on each revision).

The counts come from scripts/eco_touched.py, which compares each ECO DEF with
its base (``make touched-eco940``), against 29,779 and 45,099 logic cells.
The clock tree is unchanged, which sign-off's frozen check confirms.

Equivalence
-----------

The equivalence tool proves each level's final ECO netlist equal to the
frozen RTL (``make equiv-eco940``), with ``scan_en`` held low and the scan
outputs taken off. Both levels end with an equivalent verdict and exit 0. At
the top the four slices and the three two-port SRAMs are seven black boxes,
compared at their pins.

Sign-off
--------

``signoff run`` gives SIGNOFF PASS on ``dir_slice-eco940`` (29 passed) and
then on ``dir_top-eco940`` (30 passed, its levels check finding the slice's
940 MHz run), in func and shift at SS and FF, both recorded with --record in
runs/signoff.csv::

    SIGNOFF PASS dir_slice-eco940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_top-eco940: 30 passed; not applicable: antenna, rebuilt, faults, record
    ir drop/VDD 1.5939 % (at most 2), 11.2 mV at u_slice3 (361.776, 51.863)
    goals period_ns 1.064 (at most 1.064)

The project's own checks on the ECO layouts (``VARIANT=eco940``):

=========================================  ==========================================
check                                      result
=========================================  ==========================================
flat timing, func, 1.064 ns                setup +49.1 ps at SS, hold +8.5 ps at FF
flat timing, shift                         setup +292.6 ps at SS, hold +8.5 ps at FF
scan_en from its port, shift               core-clock enables: setup +4,020.5 ps,
                                           hold +31.2 ps at FF; link chain misses the
                                           crossings' 1 ns bound by 4,432.5 ps (open)
core_clk insertion and skew, flat, SS      431.4 ps and 33.6 ps (at most 595 and 100)
link_clk insertion and skew                156.9 ps and 10.2 ps (at most 350 and 80)
scan shift through every chain             26 passed
unknown values after reset                 all passed
level figures                              SLVT 1.6% slice, 4.6% top; IR 0.41% +
                                           1.59% = 2.00% (at most 3%); utilization
                                           54.96%
=========================================  ==========================================

Power at TT on the workload at 1.064 ns: slice 35.92 mW, top with its
slices 174.57 mW (base at 1.111 ns: 35.08 and 170.26 mW).

What went wrong on the way
--------------------------

The first slice run failed three checks. The limits hold the setup
uncertainty at the base's 33.3 ps, more than 3% of 1.064 ns, so the 940 MHz
SDCs now use 33.3 ps. The power check needs the workload at the signed-off
period, so the revision's configuration passes ``+period_ns=1.064`` to the
bench, and the IR check, which needs that power, then ran. The round was
rerun with the larger uncertainty (296 swaps instead of 268).

Not checked
-----------

The SRAM views are typical only, so every SRAM path's slack is an estimate.
The DRC deck samples windows. Leakage grows with the SLVT cells, and power is
measured at TT only.
