Sign-off runs of release 1.2
============================

Release 1.2's base and its metal ECO were built in the working build of
the release (``build/release12``) from the inputs of commit 7646ddc, and
the sign-off command ran on each configuration in turn, one run at a time:
the base partition, the base top, the post-ECO partition and the post-ECO
top. No ``make signoff`` was run from a clean checkout. The layouts are
those that the make targets of that commit build, and the runs are the
ones that ``make signoff`` would start, but run by hand and, for the base
partition, before the configuration's first ``--record``. The layout tool
ran on four threads and the sign-off command on 8 to 14.

The base partition's run was made before the run table had a row for it,
so its record check reads no row and its verdict is FAIL on that check
alone. The base top's level check reads that report and fails with it.
Both runs pass every other check. The post-ECO top was run without its DRC
check, which takes about 90 minutes at the top, so its verdict is
PARTIAL. Its base layers are the base top's (its frozen check), whose DRC
passes.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - figure
     - base ``me_part``
     - base ``me_top``
     - post-ECO ``me_part``
     - post-ECO ``me_top``
   * - checks passed
     - 28; record: no row
     - 28; levels: the partition's report
     - **PASS**, 29
     - 29; DRC not run (PARTIAL)
   * - setup, worst corner
     - +47.0 ps (SS)
     - 0.0 ps, lockup latches borrowing
     - +47.0 ps (SS)
     - 0.0 ps, latches borrowing
   * - hold, worst corner
     - +9.9 ps (FF)
     - +0.3 ps (FF)
     - +9.9 ps (FF)
     - +7.7 ps (FF)
   * - static drop, VDD and VSS
     - 0.99% and 0.70%
     - 1.48% and 1.03%
     - 0.99% and 0.70%
     - 1.48% and 1.03%
   * - power
     - 120.0 mW (logic 25.1 mW)
     - 972.7 mW
     - 120.0 mW
     - 972.7 mW
   * - cells after routing
     - 48,825
     - 23,199
     - the base's
     - the base's
   * - standard-cell area
     - 9,059 µm²
     - 3,410 µm²
     - the base's
     - the base's
   * - die
     - 213.35 x 142.56 µm
     - 921.83 x 295.11 µm
     - the base's
     - the base's
   * - frozen
     - 
     - 
     - 7 items kept, 0 cells added, removed or moved, 25 nets rerouted
     - 7 items kept, 0 cells added, removed or moved, 21 nets rerouted

.. code-block:: text

   me_part_release12   PASS  ir   0.99357 % (at most 1), 6.95 mV at clkbuf_4_1__f_clk (17.928, 56.43)
   me_part_release12   ERROR record  runs/signoff.csv has no row for me_part_release12
   me_top_release12    PASS  drc  3 of 3 items passed, 5320 s
   me_top_release12    FAIL  levels  me_part: build/signoff/me_part_release12/report.json says FAIL
   me_part_release12_eco  SIGNOFF PASS me_part_release12_eco: 29 passed
   me_top_release12_eco   PASS  frozen  7 of 7 items passed
   me_top_release12_eco   SIGNOFF PARTIAL me_top_release12_eco (not signed off): 29 passed; not run: drc

Own checks
----------

On the base: the final-layout checks of both levels pass (partition
utilization 54.53%, outline 1.50:1; top 3.12:1, spine demand 322 signals
on 559 tracks), the scan flush gives back every chain's 64 bits at both
levels, no control output of the top is unknown in 500 cycles after
reset, the IR split passes (VDD 0.99 + 1.48 = 2.47%, VSS 0.70 + 1.03 =
1.74%), no banned cell stands in either level, and the spare check passes
(partition 90 clusters, 180 free flops, 2.06% of the cell area; top 34
clusters, 68 free flops, 2.06%). Flat timing of the hierarchy fails by
0.3 ps:

.. code-block:: text

   func SS   PASS flat_timing: setup -0.0 ps, hold 21.9 ps at SS
   func FF   FAIL flat_timing: setup 98.9 ps, hold -0.3 ps at FF
   shift SS  PASS flat_timing: setup 832.5 ps, hold 21.9 ps at SS
   shift FF  FAIL flat_timing: setup 872.7 ps, hold -0.3 ps at FF

The miss is the result slice's path from ``out_valid`` to
``out_data[80]`` (``runs/guard-1.rst``). Setup at SS reads 0.0 ps overall
because the lockup latches borrow, and the inputs have +28.7 ps. The
register port's ``axil_arready`` in shift mode at FF is no longer among
the ten thinnest hold paths of that mode (the tenth has +8.2 ps), against
+3.9 ps in release 1.1.

On the post-ECO release: flat timing of the hierarchy passes in both modes at SS and FF (hold +4.8 ps at FF, +3.1 ps in shift mode at FF, inputs +28.6 ps at SS), the scan flushes and the four-state reset check pass on the post-ECO netlists, the IR split passes (VDD 2.47%, VSS 1.74%), neither level holds a banned cell, the final-layout checks pass on both post-ECO layouts, 177 spare flops of the partition and all 68 of the top are still free, and the partition's abstract equals the base's.

ECO
---

The partition's stage took 13 spare cells (three flops, five inverters,
three AOI22, one NOR2 and one AOI21) within 12 µm of the cells they
serve, and routed 24 nets again, every one a net whose pins it changed.
A comparison of the routed nets of the start and final DEF found no other
net changed. The top's stage swapped metal-revision bit 0's loads to its
high tie, took four spare gates for command-word bit 9 and four spare
buffers for hold, and routed 21 nets again. The partition's LEF written
after the ECO equals the base's byte for byte, so the top ran on the
base's abstract with the post-ECO partition's timing views and GDS.

Releases 1.0 and 1.1
--------------------

``git diff 455037b`` on release 1.0's RTL, benches, cases, model,
scripts, constraints and sign-off configurations shows only new files,
and the flow and tools folders only gain files. ``git diff 0134519`` on
release 1.1's overlay, its configurations and designs, ``rtl``, ``tb``,
``tests``, ``model``, ``constraints`` and ``scripts`` is empty, and
``flow/release.mk`` differs by the fix of its checks' run folder (commit
b5f097d). The Makefile's ``signoff`` target now runs release 1.2, and
release 1.0's steps moved to ``release10``. Neither earlier release was
built again in these runs.
