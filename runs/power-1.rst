The top's drop at 1.2 GHz with the partitions' power
====================================================

The top's sign-off run of ``release13-1`` counted no partition power, so
its drop was read at 13.8 mW. Its power and IR checks ran again here on
the same flow, rebuilt from commit 068a03a in the working build (the
partition's power and drop equal those of ``release13-1``).
The partition's own run, with its ``power`` and ``ir`` checks only, gave
135.07 mW. A run limited to those checks does not list the partition's
GDS among its inputs, so the top's run does not take its power. For this
read the partition's figure was given to the top's run as
``power.macro_mw.me_part = 135.07`` in the working build's generated power
settings, which were then written again without it. The top's
configuration was otherwise unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``release13-1``
     - ``power-1``
   * - top's power on the workload at TT
     - 13.8 mW
     - 1,094.4 mW (8 x 135.07 mW and 13.8 mW)
   * - top's drop, VDD
     - 1.48%
     - 1.68%, at a cell of the strip's south-west corner (0.324, 3.51)
   * - top's drop, VSS
     - 1.13%
     - 1.18%, at the clock feed (428.544, 147.42)
   * - IR split, VDD and VSS
     - 2.55% and 1.97%
     - 2.75% and 2.02%

.. code-block:: text

   PASS  power        3 of 3 items passed, 362 s
   PASS  ir           2 of 2 items passed, 1304 s
   figures: power_mw=1094.4
   ir drop/VDD 1.6829 % (at most 2), 11.8 mV at _22460_ (0.324, 3.51)
   ir drop/VSS 1.183 % (at most 2), 8.28 mV at clock_feed_4 (428.544, 147.42)
   PASS top_power: top 1094.4 mW, 8 x partition 135.1 mW, own cells 13.9 mW
   FAIL ir_split: VDD 1.07 + 1.68 = 2.75 %, VSS 0.84 + 1.18 = 2.02 %

The top holds its 2.0% share on both rails with the bumps where release
1.2 has them, and both rails hold the 3% total. Release 1.2's top read
1.47% at 120.0 mW a partition, and its drop grows with the partitions'
current, which is 12.5% higher here. The IR split fails only on the
partition's VDD share, as in ``release13-1``. No layout change was made
for the top.
