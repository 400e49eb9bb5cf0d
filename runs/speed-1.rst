First timing read at 833 ps
===========================

Release 1.2's signed-off layouts (run ``signoff-6``, commit 239390e) were
timed at release 1.3's period before any change: the partition alone, the
top on the partition's timing views, and the whole hierarchy flat, each at
SS and FF in the functional and shift modes, with release 1.3's
constraints (core clock 833 ps, ``clk_reg`` 1,666 ps, the same absolute
port budgets, no port guard band). The netlists and parasitics are those
that the sign-off runs of ``signoff-6`` wrote. ``make speed-list``
(``tools/study.mk``) lists every endpoint under a slack and sorts it into
the classes below with ``study/speed-1/classes.py``. The sign-off command's
``slack`` check was run on the same layouts with release 1.3's
configurations (``-D release=`` naming a folder of release 1.2's build).

Sign-off's slack check
----------------------

.. code-block:: text

   me_part_release13 on release 1.2's partition
   FAIL  slack  35 of 36 items passed
     fail setup/func/SS: -0.029012 ns (at least 0), u_search_core.u_array.g_column[1].u_column.difference[0]$_DFF_P_/QN
       to u_search_core.u_array.g_column[1].u_column.quad_sum[8]$_DFF_P_/D; 50 of 28179 endpoints miss, by 0.5167 ns in all
   me_top_release13 on release 1.2's top
   FAIL  slack  34 of 36 items passed
     fail setup/func/SS: -0.041236 ns (at least 0), rc_data[4] to u_rc_decoder.u_message_buffer.spare_data[4]$_DFFE_PP_/D;
       51 of 8649 endpoints miss, by 1.465 ns in all
     fail min_period/func/SS: -0.036403 ns (at least 0), u_part0/clk; 8 of 8 endpoints miss, by 0.2912 ns in all

Hold is unchanged by the period: +9.9 ps at the partition, +13.1 ps at the
top and +9.0 ps flat (functional mode, FF). Shift mode has no setup end
within 30 ps of failing at any level.

Failing ends by class
---------------------

Setup at SS in the functional mode. "Near" counts the ends that pass by less
than 30 ps. Each end is listed once, with its worst path, down to +200 ps of
slack.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 10 24

   * - class
     - failing ends
     - worst
     - total
     - near
     - level
   * - SAD column sums
     - 30
     - -29.1 ps
     - -357.4 ps
     - 111
     - partition
   * - cost unit
     - 19
     - -22.8 ps
     - -179.7 ps
     - 64
     - partition
   * - sequencer into the columns
     - 3
     - -13.5 ps
     - -23.1 ps
     - 58
     - partition
   * - window loader
     - 0
     - +1.5 ps
     -
     - 11
     - partition
   * - tracker lookup, into the compare
     - 0
     - +4.5 ps
     -
     - 22
     - partition
   * - shifter fan-out through the channels
     - 0
     - +35.4 ps
     -
     - 0
     - partition
   * - SRAM inputs
     - 0
     - +121.2 ps
     -
     - 0
     - partition
   * - SRAM read, and the tracker's compare and select loop
     - 0
     - over +200 ps
     -
     - 0
     - partition
   * - partition ports (333 ps budget)
     - 0
     - +161.1 ps
     -
     - 0
     - partition
   * - ports (``rc_`` inputs; ``md_ready`` -0.8 ps)
     - 48
     - -39.3 ps
     - -1,389.2 ps
     - 100
     - top
   * - spine slices
     - 0
     - +73.1 ps
     -
     - 0
     - top
   * - request path
     - 0
     - +108.6 ps
     -
     - 0
     - top
   * - register port (1,666 ps)
     - 0
     - +308.9 ps
     -
     - 0
     - top
   * - ports, flat
     - 78
     - -62.0 ps
     - -2,626.1 ps
     - 265
     - flat
   * - partitions' classes, flat
     - 416
     - -29.1 ps
     -
     -
     - flat (8 x 52)

The lockup latches read 0.0 ps, since they borrow.

Worst paths
-----------

SAD column sums. The four differences of a pixel quad are added into
``quad_sum`` by a carry-save array that synthesis maps to full adders of
RVT, ending in a ripple carry of eleven ``FAx1`` cells of about 50 ps
each:

.. code-block:: text

   u_search_core.u_array.g_column[1].u_column.difference[0]$_DFF_P_/CLK   235.5
   .../QN (SDFHx2_ASAP7_75t_R)                                    114.0  349.5
   _55474_/SN (FAx1_ASAP7_75t_L)                                   47.7  397.4
   _55477_/CON (FAx1_ASAP7_75t_R)                                  52.3  477.1
   _55485_/CON (FAx1_ASAP7_75t_R)                                  57.7  534.9
     ... seven more FAx1_ASAP7_75t_R ...
   _55533_/SN (FAx1_ASAP7_75t_R)                                  102.4  917.8
   _55539_/Y (XOR2x2_ASAP7_75t_R)                                  61.9 1010.4
   quad_sum[8]$_DFF_P_/D   required 981.3                          slack -29.1

Cost unit. ``stage1_x`` to ``stage2_ok`` and ``stage2_bits`` to
``stage3_product`` are 30 to 40 cells deep, mostly RVT. Sequencer into the
columns. ``accumulate_lower`` fans out to the 20-bit ``total`` adders of
all six columns.

Top ports. The input budgets count from a reference register's late clock
arrival (about 700 ps at SS), and the capturing register's clock is taken
early, so 10% of the tree's insertion delay is lost to the derates. The
``rc_data`` inputs then pass six hold buffers (170 ps at SS) that the
layout added for a 15 ps hold guard band and the same derates at FF:

.. code-block:: text

   clock at the reference register (late)                          698.2
   input external delay                                   450.0  1148.2
   rc_data[4] (in), input3138/Y (BUFx2_ASAP7_75t_R)        38.8  1187.0
   hold6257 to hold6262 (BUFx2_ASAP7_75t_R, six)          175.9  1362.9
   _23154_/Y (AO32x1_ASAP7_75t_SL)                         29.2  1392.1
   hold10417/Y (BUFx4_ASAP7_75t_R)                         41.6  1433.7
   spare_data[4]$_DFFE_PP_/D   clock 1442.0 (early), required 1394.5, slack -39.3

Flat timing reads the same inputs 23 ps worse, since its reference is the
mean over every register of the hierarchy, later than the top's own
registers at SS. The taps' routed means lie 651.5 to 677.7 ps at SS
(strip -20.1 ps, column 0 -12.9 ps, the register port's gate -17.6 ps
from the flat mean of 671.6 ps), as the clock report
(``scripts/clock_balance.tcl``) read on the same layout.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - class
     - cause
     - fix chosen
   * - SAD column sums, cost unit, sequencer into the columns
     - deep adder logic in RVT, up to 29 ps short
     - SLVT by the layout's setup repair at 833 ps; no RTL change
   * - window loader, tracker lookup
     - within 5 ps of the period
     - the same repair
   * - shifter, SRAM reads and inputs, compare and select loop, partition
       ports
     - pass with 35 ps or more
     - none
   * - top ports
     - derates on the tree's insertion delay, hold buffers from the
       guard band, taps off the flat mean
     - taps, gate and partitions balanced to the flat mean on the
       global-route parasitics; guard bands removed
   * - spine slices, request path
     - pass; slices on two taps (design review rows 43 and 44) and request
       stages a column apart (row 48)
     - one tap for each slice; request stages fenced by column
   * - register port
     - passes with 309 ps at 1,666 ps
     - none

Not read: the typical corner, and recovery and removal, which sign-off's
slack check covers and which passed in both configurations.
