Release 1.1 study: area and power of the partition
==================================================

Release 1.0's partition holds 14,131 flops and 50,906 cells on the updated
kit, and most register enables are recirculating multiplexers. Three
changes were made at the causes that its figures by unit show, and each was
laid out through the clock tree and judged there against a baseline. The
baseline is release 1.0's RTL taken through release 1.1's flow: the updated
kit from synthesis on, the outline rule with the column on a 0.432 µm grid,
and the same repair settings. Each variant was built in a copy of the
sources of its own (``make release11/...`` with ``RELEASE11_BUILD``,
``RELEASE11_LEAVE_OUT`` and ``RELEASE11_ALSO``) on four threads.

Changes
-------

* **Clock gates from synthesis** (``gating``). Register enables of the
  partition get a clock gate (``ICGx2``) in place of their recirculating
  multiplexer, where synthesis finds that it pays, and the layout ties each
  new gate's test enable to ``scan_en``. Cause: most enables were
  multiplexers, and every flop took every clock edge (sequential power
  17.6 mW and clock 6.7 mW of the baseline's 32.1 mW at the clock tree).
* **Clock gates on the search core's pipeline** (``pipeline``). The free
  stages S1, S2, D, T1 and T2 (1,868 bits) were clocked through 20 RTL
  gates opened by the sequencer's valid bits. Cause: the SAD array and
  shifter draw 16.1 mW, and these stages had no enable. Kept as an overlay
  of its own in ``study/pipeline-gates``.
* **One vector per record in the cost and records units** (``cost``). The
  cost unit carries column 0's vector and a flag per column, its minimum
  tree carries the winning column, and the records unit forms the columns'
  vectors from column 0's. Cause: every column's vector ran through four
  stages and the tree (about 500 bits) although the vectors of a record
  differ only by the column's step.

Every variant passes the partition bench's nine runs with ``ctu_cycles``
42,161, as release 1.0 does.

Totals by stage
---------------

Cells, flops, clock gates and standard-cell area (µm², taps and fillers
left out), from ``scripts/unit_figures.py``. Logic power (mW) is total
less macro power, at TT with propagated clocks, placement parasitics and
the workload's activity from the clock-tree netlist in the simulator
(``make study-power``).

===============  ===========  ======  =====  ==========  ===========  =========  ===========  ================
variant          synth cells  flops   gates  synth area  placed area  tree area  routed area  logic mW at tree
===============  ===========  ======  =====  ==========  ===========  =========  ===========  ================
baseline         50,906       14,131  85     8,374.5     9,755.0      9,913.4    9,948.4      32.07
gating           44,966       14,131  679    7,799.0     9,114.4      9,335.9    -            26.66
pipeline         51,390       14,131  105    8,408.0     9,761.8      9,985.3    -            32.91
cost             49,301       13,122  85     8,012.0     9,259.1      9,473.5    -            30.53
all three        42,953       13,122  676    7,391.3     8,613.8      8,824.1    8,915.4      24.95
gating and cost  42,922       13,122  656    7,381.8     8,596.0      8,793.3    8,922.0      24.83
===============  ===========  ======  =====  ==========  ===========  =========  ===========  ================

The last row is release 1.1's own layout (``build/release11``), sized with
the measured growth of 7%. The others used the 6% of release 1.0, which is
why the last two rows cross over after routing. Outlines: baseline
218.97 x 146.07 µm, all three 212.06 x 141.21 µm, release 1.1
212.49 x 141.48 µm, each 1.50:1.

By unit at the clock tree
-------------------------

Logic cells carry no unit in a flat netlist, so each is counted with the
nearest register, SRAM or port that it feeds. The synthesis gates and the
tree's buffers are under clock tree.

Area in µm², logic power in mW.

==============  =========  =======  ========  =======  =======  =======  ======  ========  =====  =======
unit            area base  gating   pipeline  cost     release  mW base  gating  pipeline  cost   release
==============  =========  =======  ========  =======  =======  =======  ======  ========  =====  =======
SAD array       3,468.9    3,143.4  3,478.9   3,467.0  3,112.2  12.62    9.97    12.64     12.60  9.86
tracker         1,707.8    1,691.9  1,706.9   1,723.0  1,699.6  0.63     0.40    0.65      0.66   0.41
cost unit       1,602.8    1,524.3  1,607.5   1,254.9  1,190.4  3.34     2.61    3.36      2.41   1.77
shifter         849.0      791.9    851.0     837.0    793.4    3.49     3.39    3.42      3.38   3.44
loader          526.4      434.0    526.8     514.2    437.3    1.09     0.44    1.09      1.09   0.43
records         358.7      322.5    358.7     226.6    203.4    0.63     0.33    0.63      0.38   0.18
sequencer       312.2      280.0    308.0     309.7    281.2    0.88     0.60    0.88      0.86   0.60
forward input   207.2      178.7    207.5     208.1    178.7    0.47     0.19    0.47      0.49   0.19
result output   194.5      166.5    193.4     196.1    166.9    0.44     0.18    0.44      0.45   0.18
CTU control     120.3      108.7    119.1     116.8    107.2    0.27     0.04    0.27      0.28   0.04
clock tree      125.4      308.2    135.3     104.8    278.9    6.73     7.20    7.46      6.37   6.47
layout buffers  395.3      337.7    447.6     470.2    295.3    1.41     1.22    1.52      1.50   1.19
total           9,913.4    9,335.9  9,985.3   9,473.5  8,793.3  32.07    26.66   32.91     30.53  24.83
==============  =========  =======  ========  =======  =======  =======  ======  ========  =====  =======

Flops fall only with the cost change (cost unit 2,423 to 1,620, records
412 to 206). Synthesis adds 571 to 594 gates, which replace most of the
multiplexers and stop the clock of registers that hold: sequential power
falls from 17.59 to 12.26 mW. The pipeline gates were open in 95.3% of the
workload's cycles, since the fine search reads a bank in every cycle, so
they saved nothing in the array (12.62 to 12.64 mW) and their branches
added 0.7 mW of clock and 72 µm². They are not taken.

Decision
--------

Release 1.1 takes the synthesis gates and the cost change. Its routed
layout against the baseline's, with power from the sign-off command's own
power check on the workload (``--only power`` on the baseline,
``--only slack,electrical,power`` on release 1.1):

===============================  ============  ===========  ======
figure                           baseline      release 1.1  change
===============================  ============  ===========  ======
routed standard-cell area (µm²)  9,948.4       8,922.0      -10.3%
power (mW)                       127.35        120.15
macro power (mW)                 95.02         94.91
logic power (mW)                 32.33         25.24        -21.9%
sequential power (mW)            17.75         11.25
clock power (mW)                 6.65          6.43
setup at SS (ps)                 +31.3 (flow)  +49.9
hold at FF (ps)                  +10.2 (flow)  +5.8
===============================  ============  ===========  ======

Both figures save more than a tenth, so release 1.1 goes on. The released
partition (run ``signoff-4``) differs from this layout only by the logic
column's M5 straps, which its IR drop needed: its routed standard-cell
area is 8,845.5 µm² (11.1% under the baseline) and its logic power
25.30 mW of 120.21 mW (21.7% under). The hold
figure of release 1.1 is the sign-off slack check's at FF, the baseline's
the flow's own.

Not checked
-----------

The gating and cost variants were not routed. Power at the clock tree rests
on placement parasitics and four-state activity, which reads the bank
SRAMs about 0.7 mW low against the sign-off command on release 1.0. The
pipeline gates' equality with release 1.0 rests on the benches, a
cycle-by-cycle comparison of the partition's outputs over the nine runs,
and equivalence of their netlist with their own RTL; a sequential proof
against release 1.0 ended undecided twice.
