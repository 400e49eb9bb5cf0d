Sign-off of release 1.2
=======================

One ``make -j 2 signoff RECORD=--record SIGNOFF_CORES=10`` ran from a
clean checkout of commit 239390e with ``build/`` empty. It built release
1.2's base at both levels on the updated kit from the RTL to GDS and
views, the patched copy's synthesis as the ECO's reference, the metal ECO
of each level on the base's routed databases with its views, and ran the
sign-off command on the base partition, the base top, the post-ECO
partition and the post-ECO top, one run at a time, each with
``--record``, then the own checks of the base and of the post-ECO
release. The layout tool ran on four threads and the sign-off command on
ten. The whole run took 4 hours 8 minutes (13:27 to 17:35).

The base top differs from run ``signoff-5`` by the tree stage's
assignment of clock pins to column taps (run ``tap-1``). The partition's
inputs are those of ``signoff-5``, and its final DEF is the same.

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
   * - verdict
     - **SIGNOFF PASS**, 28 checks
     - **SIGNOFF PASS**, 29 checks
     - **SIGNOFF PASS**, 29 checks
     - **SIGNOFF PASS**, 30 checks
   * - setup, worst corner
     - +47.0 ps (SS)
     - 0.0 ps, lockup latches borrowing
     - +47.0 ps (SS)
     - 0.0 ps, latches borrowing
   * - hold, worst corner
     - +9.9 ps (FF)
     - +13.1 ps (FF)
     - +9.9 ps (FF)
     - +13.1 ps (FF)
   * - static drop, VDD and VSS
     - 0.99% and 0.70%
     - 1.47% and 1.03%
     - 0.99% and 0.70%
     - 1.47% and 1.03%
   * - power
     - 120.0 mW (logic 25.1 mW)
     - 972.3 mW
     - 120.0 mW
     - 972.3 mW
   * - cells after routing
     - 48,825
     - 21,915
     - the base's
     - the base's
   * - standard-cell area
     - 9,059 µm²
     - 3,285 µm²
     - the base's
     - the base's
   * - die
     - 213.35 x 142.56 µm
     - 921.83 x 295.11 µm
     - the base's
     - the base's
   * - mutants killed (control)
     - 93.3% (80.0%)
     - 93.3% (90.0%)
     - 93.3% (80.0%)
     - 93.3% (90.0%)
   * - frozen
     -
     -
     - 7 items, 0 changes; 0 cells added, removed, moved or resized; 25
       nets rerouted
     - 7 items, 0 changes; 0 cells added, removed, moved or
       resized; 11 nets rerouted

.. code-block:: text

   me_part_release12      SIGNOFF PASS me_part_release12: 28 passed
   me_top_release12       PASS  drc  3 of 3 items passed, 5072 s
   me_top_release12       PASS  levels  build/signoff/me_part_release12/report.json says PASS
   me_top_release12       SIGNOFF PASS me_top_release12: 29 passed
   me_part_release12_eco  PASS  frozen  7 of 7 items passed (ports, base_layers, placement, clock_tree, pins, pin_order, outline: 0 changes)
   me_part_release12_eco  PASS  equiv  13125 of 13125 registers' next states proved equal to the synthesised netlist
   me_part_release12_eco  SIGNOFF PASS me_part_release12_eco: 29 passed
   me_top_release12_eco   PASS  frozen  7 of 7 items passed (0 changes each)
   me_top_release12_eco   PASS  equiv  3803 of 3803 registers' next states proved equal to the synthesised netlist
   me_top_release12_eco   PASS  drc  3 of 3 items passed, 5234 s (ran 258 rules)
   me_top_release12_eco   SIGNOFF PASS me_top_release12_eco: 30 passed

Own checks
----------

Every own check passes on the base and on the post-ECO release.

On the base, flat timing of the hierarchy passes in both modes at both
corners:

.. code-block:: text

   func SS   PASS flat_timing: setup -0.0 ps, hold 15.4 ps at SS
   func FF   PASS flat_timing: setup 68.4 ps, hold 9.0 ps at FF
   shift SS  PASS flat_timing: setup 832.9 ps, hold 15.4 ps at SS
   shift FF  PASS flat_timing: setup 873.0 ps, hold 9.9 ps at FF

Setup at SS reads 0.0 ps overall because the lockup latches borrow.
Register paths have +46.9 ps and inputs +14.0 ps. The final-layout checks
pass (partition utilization 54.53%, outline 1.50:1, scan chains of 1,640
and 1,641 flops; top outline 3.12:1, spine demand 322 signals on 559
tracks, chains of 465 and 466 flops). The scan flush gives back every
chain's 64 bits at both levels, no control output of the top is unknown in
500 cycles after reset, the IR split passes (VDD 0.99 + 1.47 = 2.47%, VSS
0.70 + 1.03 = 1.74%), no banned cell stands in either level, and the spare
check passes (partition 90 clusters, 180 free flops, 2.06% of the cell
area; top 34 clusters, 68 free flops, 2.14%).

On the post-ECO release, flat timing of the hierarchy passes in both
modes at both corners (hold +9.0 ps at FF, +9.9 ps in shift mode at FF,
inputs +14.0 ps at SS), the scan flushes and the four-state reset check
pass on the post-ECO netlists, the IR split passes (VDD 2.47%, VSS
1.74%), neither level holds a banned cell, the final-layout checks pass on
both post-ECO layouts, 177 spare flops of the partition and all 68 of the
top are still free, and the partition's abstract after the ECO equals the
base's. The summary of the run:

.. code-block:: text

   PASS me_part_release12
   PASS me_top_release12
   PASS checks_release12
   PASS me_part_release12_eco
   PASS me_top_release12_eco
   PASS checks_release12_eco

ECO
---

The partition's stage took 13 spare cells (three flops, five inverters,
three AOI22, one NOR2 and one AOI21) within 10.2 µm of the cells they
serve and routed 25 nets again, five of them spare clusters' tie nets. Its
equivalence check proved 13,125 registers and 134 outputs against the
patched RTL's synthesized netlist. The top's stage swapped metal-revision
bit 0's loads to its high tie, took four spare gates of cluster 12 for
command-word bit 9 (``spare_12_nand2_2``, ``spare_12_nor2_4``,
``spare_12_nor2_5`` and ``spare_12_inv_11``) and routed 11 nets again.
Its own timing after the first route read no register end of the top
under 15 ps of hold at FF, so it took no spare buffer. Sign-off reads the
base's thinnest ends at +13.1 ps (run ``tap-1``). The partition's LEF
after the ECO equals the base's byte for byte.

Releases 1.0 and 1.1
--------------------

``git diff 455037b`` on release 1.0's RTL, benches, cases, model,
scripts, constraints, configurations and designs changes no file, and in
``flow`` and ``tools`` it only adds files. The Makefile differs by its
targets (``signoff`` now runs release 1.2, release 1.0's steps are
``release10``) and ``tools/README.rst`` by its rows for later steps.
``git diff 0134519`` on release 1.1's overlay, configurations, ``rtl``,
``tb``, ``tests``, ``model``, ``constraints`` and ``scripts`` is empty,
and ``flow/release.mk`` differs by the fix of its checks' run folder
(commit b5f097d).

Both earlier releases were laid out again at commit 239390e, from a clean
checkout with its own empty build folder, without their sign-off runs.
``make release11-layout`` gave final DEFs of both levels equal byte for
byte to those of run ``signoff-4``'s build. ``make eco-level-top`` built
release 1.0 at both levels and its kit-update ECO with its own checks,
which pass (no banned cell, 100% of unreplaced cells in place, partition
utilization 55.28% as in run ``signoff-3``), and its four final DEFs equal
those of the working build of release 1.0.
