Release run of release 1.3
==========================

One ``make -j 2 signoff RECORD=--record SIGNOFF_CORES=8`` ran from a
clean checkout of commit 7f71a9c with ``build/`` empty. It built release
1.3 at both levels on the updated kit from the RTL to GDS and views, ran
the sign-off command whole on the partition (``me_part_release13``) and
then on the top (``me_top_release13``), each with ``--record``, and then
release 1.3's own checks. The layout tool ran on four threads and the
sign-off command on eight. The run took 3 hours 26 minutes (09:59 to
13:25): the layouts about 9 minutes, the partition's sign-off run 44
minutes, the top's 2 hours 20 minutes, the own checks 13 minutes. make
ended with exit 2, on the own checks.

The checkout stood outside the project's working folder, so the sign-off
command's ``lock`` check had no locked copy to compare with (N/A). ``signoff
lock`` in the working checkout at the same commit gave ``LOCK PASS`` (94
locked files unchanged). Both final DEFs equal those of the working build
of run ``power-1``, byte for byte.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ``me_part_release13``
     - ``me_top_release13``
   * - verdict
     - **SIGNOFF OPEN**, 26 checks pass; ``ir`` open (pending)
     - **SIGNOFF OPEN**, 27 checks pass, DRC included; ``levels`` open
       while the partition's run is open
   * - setup, worst corner
     - +16.6 ps (SS)
     - 0.0 ps, lockup latches borrowing
   * - hold, worst corner
     - +10.3 ps (FF)
     - +4.8 ps (FF)
   * - static drop, VDD and VSS
     - **1.07%** and 0.84%, against 1.0%
     - 1.68% and 1.18%, against 2.0%
   * - power on the workload at TT
     - 135.1 mW, logic 31.6 mW, leakage 1.50 mW
     - 1,094.4 mW: eight partitions at 135.1 mW and 13.8 mW of the top's
       own cells (leakage 0.06 mW)
   * - cells, standard-cell area
     - 50,133, 9,197 µm²
     - 24,193, 3,404 µm²
   * - goals
     - 31,621 cycles per CTU at eight columns (35,000); die 30,416 µm²
       (30,420)
     - 523,609 CTUs per second at eight columns (274,400); die
       272,042 µm² (272,050)
   * - mutants (control), coverage
     - 93.3% (85.0%); lines 99.8%, branches 99.8%
     - 96.7% (95.0%); lines 99.9%, branches 99.8%

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1983 s
           fail drop/VDD: 1.071 % (at most 1), 7.5 mV at clkbuf_leaf_9_clk (19.494, 56.97)
   SIGNOFF OPEN me_part_release13 (not signed off): 26 passed; open: ir
   PASS  power        3 of 3 items passed, 1116 s
           note: each me_part counts with the 135.1 mW of its own run
   PASS  ir           2 of 2 items passed, 2260 s
   PASS  drc          3 of 3 items passed, 8366 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN me_top_release13 (not signed off): 27 passed; open: levels

The top's run followed the partition's and counted each of the eight
partitions at the partition run's power, so its drop is read at the
current that the top grid carries. Its figures equal run ``power-1``'s.
The ``record`` checks wrote their rows to ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing of the hierarchy
     - PASS in both modes at SS and FF: setup at SS register paths
       +16.6 ps, inputs +1.7 ps; hold +7.5 ps at SS and +0.9 ps at FF
       (functional mode), +4.8 ps at FF (shift)
   * - final-layout checks
     - PASS at both levels: partition utilization 55.36%, SLVT 7.3% of
       the partition's cells and 13.6% of the top's
   * - scan flush, reset
     - PASS: every chain of both levels gives back its 64 bits; 14 control
       outputs known in each of 500 cycles after reset
   * - IR split
     - **FAIL** on the partition's share: ``VDD 1.07 + 1.68 = 2.75 %, VSS
       0.84 + 1.18 = 2.02 %``, both within 3%
   * - top power
     - PASS: ``top 1094.4 mW, 8 x partition 135.1 mW, own cells 13.8 mW``;
       fails on its bad input
   * - banned cells, spares
     - PASS: no banned cell at either level; 180 and 68 free spare flops,
       2.03% and 2.07% of the cell area
   * - clock report
     - PASS: every group within 6.3 ps of the mean at SS and 6.8 ps at FF,
       in both modes. Its self-test **FAILS**: it fails on a missing
       netlist, and on column 3's tap held back it fails as it should
       (+37.1 ps), but the held-back tap moved column 3's mean by 37.2 ps,
       outside the 40 to 60 ps that the self-test asks of its bad input
   * - abstracts, spare places, request path
     - PASS: all 287 and 712 pin shapes and both outlines as in release
       1.2; all 1,530 and 578 spare cells in release 1.2's places; 60
       request hops, the longest 219.0 µm against 222.8 µm; each fails on
       its bad input

In the run itself, the spare check, the abstract comparison and the spare
grid's self-test stopped before checking anything. Their make line ran two
targets of the copy side by side, whose makes raced on the copy's input
stamp of the partition's floorplan (``mv: cannot stat
'build/me_part/floorplan/inputs.sha256.new'``), and the floorplan stage ran
again to the same database. They were run again, one after another, on
the same build and runs, with the results above, and the checks' make
lines now run their targets one at a time (commit 59b1c49). The run's
summary printed PASS for both sign-off runs, since SIGNOFF OPEN exits 0;
the summaries now read each run's verdict.

The clock report's self-test sets 50 ps on the wire behind column 3's tap
in place of its routed delay, and its window of 40 to 60 ps assumes that
routing gives that wire a few ps. On this layout the wire runs from the
tap to the root buffer of column 3's tree with 14.2 fF of wire
capacitance, and a timing session on the run's netlists and SS parasitics
read 11.9 ps early and 13.7 ps late on it (12.8 ps midway), so the 50 ps
moved the mean by 37.2 ps:

.. code-block:: text

   clock_register_tap3_0/Y                      (clk ^) r 490.50:556.26
   clkbuf_0_clock_register_tap3_0_net/A         (clk ^) r 502.39:569.96
    Wire capacitance: 14.208

The self-test stays as it is and is listed as a miss.

Not run: the sign-off command's ``lock`` check in this checkout (see
above). Release 1.3 is not signed off.
