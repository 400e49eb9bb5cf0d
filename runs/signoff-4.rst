Whole sign-off run of release 1.1
=================================

One ``make -j 2 release11 RECORD=--record SIGNOFF_CORES=12 THREADS=4``
from a clean checkout of commit 0134519 built release 1.1 in its copy of
the sources, from the RTL to GDS and views at both levels, ran the sign-off
command whole on its partition and then its top, and ran the own checks.
The top was laid out beside the partition's run. The clone had the locked
limits beside it, so the lock check applied. The whole took 1 hour 33
minutes. The figures went into ``runs/signoff.csv``.

Release 1.0's inputs are unchanged since its commit 455037b: ``git diff
455037b`` on ``rtl``, ``constraints``, ``flow`` (but the new
``flow/release.mk`` and ``flow/study``), ``scripts`` (but the new
``unit_figures.py``), ``tools`` (but ``README.rst``, ``study.mk`` and
``release-1.1``) and release 1.0's sign-off configurations and designs is
empty. The Makefile gained the includes, the release 1.1 steps of ``make
signoff`` and CI's release 1.1 partition checks, and no line of release
1.0's rules.

Two earlier runs were stopped. In the first the partition failed its IR
check (3.36% on VDD and 3.69% on VSS, at clock buffers in the logic
column): release 1.1's floorplan had left the column its own four straps
only, one of each supply every 12.4 µm, where release 1.0's whole-pair
column had also carried the pairs' pattern. The column now takes that
pattern as far as it fits (commit 8915d3b). In the second the top failed
its gate-level check: the top's netlist simulation runs the partition's
RTL from random and all-ones starts, and the cost unit's simulation checks
fired at the first edge, before any reset. They now start once a reset has
been seen (commit 0134519). The synthesized netlist is the same byte for
byte.

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS me_part_release11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  gatesim      18 of 18 items passed, 569 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 3595 s
   SIGNOFF PASS me_top_release11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  =====================  =====================
figure                        ``me_part_release11``  ``me_top_release11``
============================  =====================  =====================
verdict                       PASS, 28 checks        PASS, 29 checks
setup, worst corner           +20.3 ps (SS)          0.0 ps, lockup
                                                     latches borrowing
hold, worst corner            +9.7 ps (FF)           +12.2 ps (FF)
clock slew at TT              31.1 ps                30.3 ps
static drop, VDD and VSS      0.93% and 0.87%        1.63% and 0.98%
power                         120.2 mW (logic        973.6 mW
                              25.3 mW)
cells                         47,176                 22,469
standard-cell area            8,845.5 µm²            3,295.8 µm²
outline                       212.49 x 141.48 µm     918.38 x 292.95 µm
goals                         6 of 6                 3 of 3
============================  =====================  =====================

The goals are the locked limits' (cycle budget, outline, throughput) and
release 1.1's own: logic power at most 29.1 mW and routed standard-cell
area at most 8,953 µm² (a tenth under the study's baseline), outline at
most 31,000 µm², at most 45,000 cells at synthesis, and a die under
275,000 µm².

Own checks
----------

The checks target of this run read the sign-off runs' folder through a
make variable that was still empty when it was set, so flat timing and the
IR split failed on a missing file (``/me_part_release11/report.json``).
The variable is now read when the recipe runs (commit b5f097d), and both
were run again on this run's netlists and reports, from the same clone:

.. code-block:: text

   func SS   setup at SS by kind: register to register 20.2 ps, from inputs 24.3 ps, to outputs 86.0 ps, lockup latch paths 0.0 ps
             PASS flat_timing: setup -0.0 ps, hold 24.0 ps at SS, 0 nets without parasitics
   func FF   PASS flat_timing: setup 116.0 ps, hold 10.6 ps at FF, 0 nets without parasitics
   shift SS  PASS flat_timing: setup 834.2 ps, hold 24.0 ps at SS, 0 nets without parasitics
   shift FF  PASS flat_timing: setup 873.2 ps, hold 3.9 ps at FF, 0 nets without parasitics
   PASS ir_split: VDD 0.93 + 1.63 = 2.56 %, VSS 0.87 + 0.98 = 1.84 %
   PASS scan_flush: me_part: 8 chains, 1704 edges, every chain gave back its 64 bits
   PASS scan_flush: me_top: 8 chains, 13657 edges, every chain gave back its 64 bits
   PASS reset_x: me_top: 14 control outputs known in each of 500 cycles after reset
   PASS banned_cells: 0 banned cells of 242157 instances in build/me_part/final/me_part.v
   PASS banned_cells: 0 banned cells of 561405 instances in build/me_top/final/me_top.v

The final-layout checks of both levels passed (partition utilization
54.40%, channels 9.87 µm at the top and 3.0 µm in the partition, the
partition's logic column 30.24 µm, SLVT 7.0% and 12.1%, eight chains at
each level, spine demand 342 signals on 561 tracks at the worst cut).
The banned-cell check also found none in either level's DEF.

Not checked
-----------

The release 1.0 configurations were not run again here: ``make signoff``,
which runs all three releases one after another, was not run whole in this
session. The DRC deck ran on a fifth of each die's windows, as the command
draws them.
