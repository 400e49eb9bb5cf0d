Whole sign-off runs of both releases
====================================

One ``make -j 2 signoff RECORD=--record SIGNOFF_CORES=12`` from a clean
checkout of commit 455037b rebuilt every level from the RTL to GDS, the
kit-update ECOs included, and ran the sign-off command whole on all four
configurations, one run at a time: the first release's partition and top,
then the post-ECO partition and top. The layouts and ECOs ran beside the
runs on four threads, and each release's own checks followed its top's
run. The clone had the locked limits beside it, so the lock check applied.
The whole took 3 hours 28 minutes. The figures went into ``runs/signoff.csv``.

The first release's layouts are those of the short runs ``hold-2``
(variant c) and ``eco-3``: the build is exact at a fixed thread count, and
the final DEF files of the first release's top and of the post-ECO top
have the same SHA-256 as there.

First release
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  drc          3 of 3 items passed, 1129 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1466 s
   SIGNOFF PASS me_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 184 s
   PASS  routing      6 of 6 items passed, 721 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  lvs          7 of 7 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 4900 s
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS me_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==================  ==================
figure                        ``me_part``         ``me_top``
============================  ==================  ==================
verdict                       PASS, 28 checks     PASS, 29 checks
setup, worst corner           +34.2 ps (SS)       0.0 ps, lockup
                                                  latches borrowing
hold, worst corner            +9.3 ps (FF)        +11.2 ps (FF, both
                                                  modes)
clock latency at SS           210 ps              649 ps
port register skew at SS      5.5 ps              13.0 ps (at most
                                                  45.5)
clock slew at TT              30.5 ps             26.8 ps
static drop, VDD and VSS      0.73% and 0.71%     1.59% and 1.09%
power                         127.4 mW            1,030.8 mW
cells                         57,112              21,975
utilization                   54.15%
============================  ==================  ==================

The partition is the layout of ``signoff-2``, whose flow has not changed.
The top now keeps a 15 ps hold guard band at its inputs while it repairs
and repairs setup again after hold (``runs/hold-2.rst``): against
``signoff-2`` its hold rose from +8.7 to +11.2 ps, its cells from 20,813
to 21,975, and its drop from 1.51% to 1.59% on VDD.

Own checks of the first release, all passing:

.. code-block:: text

   func SS   setup at SS by kind: register to register 33.7 ps, from inputs 17.0 ps, to outputs 688.4 ps, lockup latch paths 0.0 ps
             PASS flat_timing: setup -0.0 ps, hold 25.6 ps at SS, 0 nets without parasitics
   func FF   PASS flat_timing: setup 88.5 ps, hold 9.3 ps at FF, 0 nets without parasitics
   shift SS  PASS flat_timing: setup 832.6 ps, hold 25.6 ps at SS, 0 nets without parasitics
   shift FF  PASS flat_timing: setup 872.8 ps, hold 9.3 ps at FF, 0 nets without parasitics
   PASS scan_flush: me_part: 8 chains, 1830 edges, every chain gave back its 64 bits
   PASS scan_flush: me_top: 8 chains, 14665 edges, every chain gave back its 64 bits
   PASS reset_x: me_top: 14 control outputs known in each of 500 cycles after reset
   PASS ir_split: VDD 0.73 + 1.59 = 2.32 %, VSS 0.71 + 1.09 = 1.79 %

The final-layout checks of both levels passed, and each own check failed
on its bad input. The setup of -0.0 ps in flat timing at SS is the lockup
latches' borrowing, as in the top's own run. The banned classes in the
first release, counted for the ECO: partition 13,705 x1 scan flops and 65
SLVT cells; top 3,212 x1 scan flops, 5 x1 flops, 41 x1 latches and 19
SLVT cells.

Post-ECO release
----------------

The ECO ran on the first release's databases of this run, the partition
first, then the top on the partition's post-ECO views (its figures as in
``runs/eco-3.rst``, after the fix).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 448 s
   PASS  frozen       8 of 8 items passed, 776 s
           note: placement: frozen.except allows 9275 changes
   PASS  routing      6 of 6 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1513 s
   SIGNOFF PASS me_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 176 s
   PASS  frozen       8 of 8 items passed, 221 s
           note: placement: frozen.except allows 2016 changes
   PASS  routing      6 of 6 items passed, 779 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 4052 s
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS me_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

============================  ==================  ==================
figure                        post-ECO            post-ECO
                              ``me_part``         ``me_top``
============================  ==================  ==================
verdict                       PASS, 29 checks     PASS, 30 checks
setup, worst corner           +26.5 ps (SS)       0.0 ps, lockup
                                                  latches borrowing
hold, worst corner            +10.2 ps (FF)       +11.2 ps (FF, both
                                                  modes)
clock latency at SS           211 ps              668 ps
port register skew at SS      6.7 ps              15.6 ps (at most
                                                  45.5)
clock slew at TT              33.0 ps             40.7 ps
static drop                   0.74%               1.57%
power                         128.2 mW            1,037.3 mW
cells                         57,125              22,230
utilization                   55.28%
cells swapped                 13,770              3,277
unreplaced cells moved        0 of 43,342         0 of 18,698
============================  ==================  ==================

Against the first release, the ECO cost the partition 7.7 ps of setup at
SS (the 10% higher M1 to M4 capacitance and the swaps, less what repair
gave back), and the top's clock slew rose from 26.8 to 40.7 ps at TT
with the x2 flops' larger clock pins. Own checks of the post-ECO release:

.. code-block:: text

   func SS   setup at SS by kind: register to register 26.3 ps, from inputs 22.7 ps, to outputs 674.5 ps, lockup latch paths 0.0 ps
             PASS flat_timing: setup -0.0 ps, hold 26.2 ps at SS, 0 nets without parasitics
   func FF   PASS flat_timing: setup 77.0 ps, hold 10.2 ps at FF, 0 nets without parasitics
   shift SS  PASS flat_timing: setup 832.8 ps, hold 26.2 ps at SS, 0 nets without parasitics
   shift FF  PASS flat_timing: setup 872.6 ps, hold 10.2 ps at FF, 0 nets without parasitics
   PASS scan_flush: me_part: 8 chains, 1830 edges, every chain gave back its 64 bits
   PASS scan_flush: me_top: 8 chains, 14665 edges, every chain gave back its 64 bits
   PASS reset_x: me_top: 14 control outputs known in each of 500 cycles after reset
   PASS ir_split: VDD 0.74 + 1.57 = 2.31 %, VSS 0.71 + 1.09 = 1.80 %
   PASS banned_cells: 0 banned cells of 278665 instances in build/eco/me_part/final/me_part.v
   PASS banned_cells: 0 banned cells of 585198 instances in build/eco/me_top/final/me_top.v
   PASS eco_moves: 100.00% of unreplaced cells kept their place (at least 90%), macros, die, rows and pins unchanged
   PASS utilization: 55.28% of 18303 um2 outside macros (cells 10056 um2, taps 63 um2), limit 56%

The banned-cell and location checks read the DEF files too, with the same
verdicts, and the summary of ``make signoff`` passed every step:

.. code-block:: text

   PASS me_part
   PASS me_top
   PASS check_eco_part
   PASS check_eco_top
   PASS me_part_eco
   PASS me_top_eco
   PASS checks_release
   PASS checks_eco

The pictures ``doc/images/me_part_routed.png`` and
``doc/images/me_top_routed.png`` are the first release's routed layouts of
this run.
