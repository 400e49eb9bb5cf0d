Partition drop at 1.2 GHz
=========================

Release 1.3's first partition layout (release 1.2's flow at 833 ps, in
release 1.2's outline) met timing at sign-off (+24.8 ps of setup at SS,
+10.8 ps of hold at FF), but its static drop broke the partition's 1.0%
share on both rails. The sign-off command's ``power`` and ``ir`` checks ran
on each layout with release 1.3's configuration (SRAM powers of 6.55, 4.37
and 2.19 mW, logic power from the workload at 833 ps).

.. code-block:: text

   drop/VDD 1.4911 % (at most 1), 10.4 mV at _047509_ (53.703, 49.41)
   drop/VSS 1.3827 % (at most 1), 9.68 mV at _047489_ (51.705, 48.6)

Cause
-----

The worst cells are write-data drivers. Every bit of the windows' write
data is one net to the same pin of all nine 256x128 SRAMs, and the
placement stage gives each driver the strongest inverter (``INVx13``) so
that the net meets the slew limit whole. The 128 drivers switch whenever
a window loads, at 12.2 µW each on the workload, and the placer put 32 of
them in a box of 14 by 8 µm in the strip at x = 50 µm and 20 at the logic
column's north end, each group beside the window loader's write-data
flops. Release 1.2's layout had the same drivers elsewhere and a worst
drop of 0.99% at the strip's clock buffers.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - layout
     - VDD
     - VSS
     - worst place
   * - release 1.2's flow at 833 ps
     - 1.49%
     - 1.38%
     - strip at x = 53.7 µm
   * - write-data drivers padded by 6 sites
     - 1.16%
     - 0.99%
     - column's north end, x = 126.4 µm
   * - padded by 12 sites, and a VDD strap in the column
     - 0.89%
     - 0.90%
     - column's north end, x = 130.3 and 112.9 µm

Legalization keeps each write-data driver 12 sites from its neighbours
(``set_placement_padding`` on ``INVx13`` and ``BUFx16f``), which spreads the
clusters over about three times the area. The logic column gets a VDD
strap on M5 at 15.0 µm from its west edge, between the pair pattern's
straps at 9.36 and 20.72 µm, where the padded drivers at the column's north
end still saw 8.1 mV. The grid keeps its layers and the outline, pins and
macros stay as they are.

The last layout gives 136.7 mW on the workload at TT (logic 33.1 mW, of
which leakage 1.5 mW), +19.8 ps of setup at SS and +10.0 ps of hold at FF,
utilization 53.63% and SLVT at 4.6% of the cells.
