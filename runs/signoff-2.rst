Whole sign-off runs of the first release
========================================

Both levels of the first release were rebuilt from a clean checkout of
commit 2ee6781 and judged by one ``make -j 2 signoff RECORD=--record``
with the sign-off command on ten cores: the partition first, the top laid
out on the partition's views while the partition's run went on, then the
top's run and the project's own checks. The clone had no locked limits
beside it, so the lock check did not apply there; it passes in the
working repository. The figures went into ``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 396 s
   PASS  routing      6 of 6 items passed, 721 s
   PASS  ir           2 of 2 items passed, 1661 s
   SIGNOFF PASS me_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  =============  =============  =============
figure                      signoff-1      release-1      this run
==========================  =============  =============  =============
setup, worst corner         +31.9 ps (SS)  +47.0 ps (SS)  +34.2 ps (SS)
hold, worst corner          +6.2 ps (FF)   +9.6 ps (FF)   +9.3 ps (FF)
clock latency at SS         220 ps         210 ps         210 ps
clock skew                  17.1 ps        15.3 ps        14.8 ps
port register skew          6.9 ps                        5.5 ps
clock slew                  28.4 ps        31.2 ps        30.5 ps
static drop                 0.73%          0.73%          0.73%
power                       127.3 mW       127.4 mW       127.4 mW
cells                       55,964         57,100         57,112
utilization                 54.72%         54.17%         54.15%
==========================  =============  =============  =============

Every check that applies passed: design, bench, coverage (99.8% of lines
and branches), mutants (28 of 30 and 17 of 20), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (no router
violation), power, IR, DRC, LVS, corners, parasitics, slack, electrical,
clocks, sdc, constrained, exceptions and goals. The setup margin is 12.8 ps
less than in ``release-1``, from the route stage's repairs after the M6
keep-out along the pin edge (``pins-1``).

Top
---

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 115 s
   PASS  rtl          6 of 6 items passed, 261 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  clocks       13 of 13 items passed, 833 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1543 s
   PASS  lvs          7 of 7 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 5485 s
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS me_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Each of the twelve checks that failed the top's first whole run
(``signoff-1``) passes, each on the fix that its own record gives:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - check in ``signoff-1``
     - cause and fix
     - this run
   * - equiv, rtl: 64 partition scan inputs differ
     - chains carried in the RTL through lockup wrappers (``scan-1``)
     - every macro input and register paired
   * - structure, crossings
     - configuration entries (ac432d1)
     - pass
   * - routing: 21 faults, lvs: 11 shorts, drc: 6 markers
     - M6 keep-out along the partition's pin edge (``pins-1``)
     - no violation, short or marker
   * - ir: 43.4% and 20.0%
     - bumps every 38 µm and a denser grid (``ir-1``)
     - 1.51% and 1.09%
   * - slack: shift hold -7.6 ps
     - delay buffers on the scan inputs (``top-3``)
     - +8.7 ps (shift, FF)
   * - clocks: lockup slew 62.1 ps
     - lockups fenced at their tap (``scan-1``)
     - 26.8 ps at the worst pin
   * - electrical: scan-enable slew (on a later layout)
     - slew repair margin of 30% (d667a0b)
     - pass
   * - levels
     - the partition passes
     - pass

==========================  ===================  ===================
figure                      signoff-1            this run
==========================  ===================  ===================
setup, worst corner         0.0 ps (latches)     0.0 ps (latches)
hold, worst corner          -7.6 ps (shift, FF)  +8.7 ps (shift, FF)
port register skew at SS    22.1 ps              10.8 ps (45.5 allowed)
clock slew at TT            62.1 ps              26.8 ps
static drop VDD / VSS       43.4 / 20.0%         1.51 / 1.09%
power                       1,030 mW             1,031 mW
cells                       23,506               20,813
==========================  ===================  ===================

Setup reads 0.0 ps because the lockup latches borrow. Flat timing gives
the worst setup slack of the other kinds of path at SS: register to
register +33.7 ps, from inputs +25.9 ps, to outputs +690.4 ps.

Own checks
----------

The project's own checks ran from the same ``make signoff`` after the two
runs, each of which was seen to fail on its own bad input in the same
make:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - final-layout checks, both levels
     - pass: partition 54.15%, SLVT 4.2% of the partition's and 5.3% of the top's cells, spine at most 335 signals on 562 tracks a cut, chains of 1,766 or 1,767 and 465 or 466 flops
   * - scan flush, both levels
     - pass: every chain gave back its 64 bits (top chains of 14,593 to 14,602 flops)
   * - four-state reset check
     - pass: 14 control outputs known in each of 500 cycles
   * - IR split
     - pass: VDD 0.73% + 1.51% = 2.24%, VSS 0.71% + 1.09% = 1.79%
   * - banned classes
     - counted: partition 13,705 ``SDFHx1`` and 65 SLVT cells, top 3,386 ``SDFHx1``, 5 ``DFFHQNx1``, 40 ``DLLx1`` and 36 SLVT cells
   * - flat timing
     - **fails** at FF, see below

.. code-block:: text

   func FF
     setup at FF by kind: register to register 437.9 ps, from inputs 225.3 ps, to outputs 243.3 ps, lockup latch paths 95.6 ps
     hold slack -0.8 ps, see build/flat/func_FF/hold.rpt
   FAIL flat_timing: setup 95.6 ps, hold -0.8 ps at FF, 0 nets without parasitics
   shift FF
     hold slack -2.8 ps, see build/flat/shift_FF/hold.rpt
   FAIL flat_timing: setup 872.8 ps, hold -2.8 ps at FF, 0 nets without parasitics

Flat timing passes in both modes at SS (hold +23.3 ps) and fails at FF on
three paths, all from the stream inputs to the stream entry's registers:
``ref_valid`` to ``u_reference_buffer.out_data[217]`` (-2.8 ps in shift
mode, -0.8 ps in functional mode), ``ref_data[61]`` and ``cur_data[8]``.
The input delays count from the mean clock arrival of the block's
registers. Flat, that mean is taken over the partitions' 113,000
registers as well as the top's 3,800, and the reference register that the
constraints pick lies in ``u_part6``, 397.1 ps after the clock port at FF
(early). The top's own sign-off, which sees only its own registers, puts
the mean at 433.9 ps, and meets hold at the same ports with +8.7 ps or
more. The capturing registers of the stream entry are clocked at 472.7 ps
(late), so the flat reference leaves them about 15 ps less hold than the
top's. The fix is a hold margin at the top's input registers that covers
the partitions' earlier arrival at FF, within the 25.9 ps of setup that
the inputs keep at SS. It was not made in this run, and the miss stands in
``signoff/pending``.

Not checked
-----------

The sign-off DRC ran on 589 of the top's 2,945 windows, as the command
draws them. Timing through the SRAMs rests on their typical-only model,
and the top's timing on the partition's views, so those figures are
estimates. The post-ECO release was not part of this run
(``runs/eco-2.rst``).
