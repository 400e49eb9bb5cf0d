Sign-off runs of release 1.3 on the working build
=================================================

Release 1.3's partition and top (layout n of run ``top-4``) were built
from the flow of commit fecdc9a
in the working build folder, not from a clean checkout, and the sign-off
command ran whole on each level (``signoff/me_part_release13.toml`` and
``signoff/me_top_release13.toml``, six cores each, side by side, without
``--record``). The project's own checks then ran on the same layouts and
runs. This is no release run: ``make signoff`` from a clean checkout has not
run for release 1.3.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ``me_part_release13``
     - ``me_top_release13``
   * - verdict
     - **SIGNOFF FAIL**, 27 checks pass; ``ir`` and ``record`` fail
     - **SIGNOFF FAIL**, 28 checks pass, DRC included; ``levels`` and
       ``record`` fail
   * - setup, worst corner
     - +16.6 ps (SS)
     - 0.0 ps, lockup latches borrowing
   * - hold, worst corner
     - +10.3 ps (FF)
     - +4.8 ps (FF)
   * - static drop, VDD and VSS
     - **1.07%** and 0.84%, against 1.0%
     - 1.48% and 1.13%, against 2.0%, at the top's own power alone
   * - power on the workload at TT
     - 135.1 mW, logic 31.6 mW, leakage 1.50 mW
     - 13.8 mW of the top's own cells, leakage 0.06 mW; no partition
       power counted (release 1.2's run counted eight)
   * - goals
     - 31,621 cycles per CTU at eight columns (35,000); die 30,416 µm²
       (30,420)
     - 523,610 CTUs per second at eight columns (274,400); die
       272,040 µm² (272,050)
   * - mutants (control), coverage
     - 93.3% (85.0%); lines 99.8%, branches 99.8%
     - 96.7% (95.0%); lines 99.9%, branches 99.8%

The ``record`` checks fail because ``runs/signoff.csv`` has no row for a
configuration that has not run with ``--record``; a release run writes it.
The top's ``levels`` check fails because the partition's run did not pass.
The top's drop, 1.48% on VDD at the strip's south-west corner and 1.13% on
VSS at the clock feed, was read at the top's own 13.8 mW alone, so it is
not the drop of the top grid, which carries the eight partitions' current
as well. The sign-off command counts a hardened block at the power of a
run of its own on the same GDS, and the top's power check ran before the
partition's run, started beside it, had written its report. Run
``power-1`` reads the top with the partitions counted. The top's DRC took
2 hours 6 minutes of its run.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1992 s
           fail drop/VDD: 1.071 % (at most 1), 7.5 mV at clkbuf_leaf_9_clk (19.494, 56.97)
   SIGNOFF FAIL me_part_release13 (not signed off): 27 passed; failed: ir, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing of the hierarchy
     - PASS in both modes at SS and FF: setup at SS register paths
       +16.6 ps, inputs +1.7 ps; hold +7.5 ps at SS, +0.9 ps at FF
       (functional mode) and +4.8 ps (shift)
   * - clock report
     - PASS: every group within 6.3 ps of the mean at SS (670.3 ps) and
       6.8 ps at FF (439.9 ps), in both modes; the selftest fails on a
       missing netlist and on column 3 held back
   * - final-layout checks
     - PASS at both levels: partition utilization 55.36% (56%), SLVT
       7.3% of the partition's cells and 13.6% of the top's
   * - abstracts, spares, request path
     - PASS: all 287 and 712 pin shapes and both outlines as in release
       1.2; all 1,530 and 578 spare cells in release 1.2's places; 60
       request hops, the longest 219.0 µm against 222.8 µm
   * - scan flush, reset, banned cells, spares
     - PASS
   * - IR split
     - FAIL on the partition's share: ``VDD 1.07 + 1.48 = 2.55 %, VSS 0.84
       + 1.13 = 1.97 %``, with the top's figures at its own power alone
       (see above), and the partition's VDD over its 1.0%

Partition drop
--------------

The worst VDD drop lies at the top of the strip under the pin channel of
the first macro pair (x = 15 to 25 µm), where 89 hold buffers of the
SRAMs' inputs and the strip's clock leaf buffers stand. Release 1.2's
worst drop (0.99%) was at the same place. Layout i of run ``top-4``, whose
spare clusters stood elsewhere, read 0.90% there. The west macro of each
pair stands 7.4 µm from its nearest VDD strap at its pin edge, where the
east macro has one 1.0 µm from its pin edge. A trial partition with a VDD
strap 1.0 µm from each west macro's pin edge (sign-off's ``slack``,
``power`` and ``ir`` checks only) read 0.92% on VDD, but 1.13% on VSS at
a clock leaf buffer of the same place (x = 15.1 µm, 7.89 mV), so the strap
was not kept. The cause at that place is not settled: the buffers stand
1.5 µm from a VSS strap, so the lateral distance alone does not explain
it. The item stays in ``signoff/pending`` as the first of three attempts.

Not run: ``make signoff`` from a clean checkout, and the top's sign-off
on a partition with the added strap.
