Kit-update ECO on the first release's databases
===============================================

The ECO ran on the routed databases that the whole sign-off runs of the
first release judged (``signoff-2``, commit 2ee6781): first the partition,
then its views, then the top on the partition's post-ECO views, each on
four threads. The ECO scripts are those of commit d19c0dd, with the top's
route summary mended (the router writes no congestion report when nothing
overflows, and the first try stopped there). The sign-off command then ran
on both ECO levels with a subset of its checks.

=================================  ======================  =====================
figure                             ``me_part``             ``me_top``
=================================  ======================  =====================
x1 scan flops swapped to x2        13,705                  3,386
x1 reset-synchronizer flops        0                       5
x1 lockup latches                  0                       40
SLVT cells swapped to LVT          65                      36
swapped cells moved                9,275                   2,156
unreplaced cells moved             0 of 43,342             0 of 17,346
cells added by repair              13                      1,124
nets rerouted                      27,414                  9,578
utilization                        54.15% to 55.28%        10.66% to 11.13%
=================================  ======================  =====================

The own checks passed at both levels: no banned cell in the netlist or the
DEF, every unreplaced cell in its place, macros, die, rows and pins
unchanged, and the partition's utilization under 56%.

Slack in ps at the ECO's stages (flow reports), and in the sign-off
command's slack check on the ECO's output:

==============  ===========  ===========  ==========  ==========  ===========
level, corner   first        same, new    swapped,    after       sign-off
                release      rules        unrepaired  repair
==============  ===========  ===========  ==========  ==========  ===========
part SS setup   +34.2        +20.5        +1.3        +21.6       +26.5
part FF hold    +9.3         +9.2         +10.9       +10.3       +10.2
top SS setup    0.0          0.0          -15.0       0.0         0.0
top FF hold     +11.0        +11.0        +10.8       +11.0       +4.2
==============  ===========  ===========  ==========  ==========  ===========

The higher M1 to M4 capacitance cost the partition 13.7 ps of setup at SS,
and the swaps took most of the rest until repair gave back 20 ps. The
top's setup reads 0.0 ps because its lockup latches borrow.

The post-ECO partition then had a whole sign-off run of its own
configuration, with the original limits, the updated extraction rules and
the frozen table, on fourteen cores with ``--record``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed, 382 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS me_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It passed every check that applies, lock, bench, coverage, mutants,
gatesim, rtl, IR (0.74% and 0.71%) and DRC included, with setup +26.5 ps
at SS, hold +10.2 ps at FF, clock skew 16.1 ps, clock slew 33.0 ps and
power 128.2 mW. A first whole run without ``--record`` had failed only the
record check, since ``runs/signoff.csv`` then held no row of the ECO
level. The post-ECO partition is signed off. The top's ECO passed frozen,
equiv, structure, placement, grid, macros, electrical, parasitics, slack,
corners and clocks, and failed routing:

.. code-block:: text

   FAIL  routing      5 of 12 items passed, 856 s
           fail rules/Short/M3: 5 ... inst:u_part0 and net11984 at 40.329 164.383 um ...
           fail rules/Short/M4: 4 ... inst:u_part0 and net3926 at 236.431 156.492 um ...
           fail rules/Metal_Spacing/M4: 2 ... inst:u_part1 and net2408 at 40.410 125.772 um

The ECO's own router saw no violation, because the top's database still
holds the first release's abstract of the partition. Sign-off reads the
partition's post-ECO abstract, whose edge shapes moved with the 27,414
rerouted nets of the partition, and 14 of the top's wires at the
partitions' edges now touch them. The top's ECO must take the post-ECO
abstract into its database before it reroutes, or the partition's ECO
must keep its wiring inside the edge band of its abstract as it was.
Neither has been done.

The post-ECO top's hold at FF is +4.2 ps against +8.7 ps in the first
release's whole run (``signoff-2``), after the repair's 1,124 added cells
and with the partition's post-ECO views. It was not examined further.

Not run on the top's ECO: lock, design, bench, coverage, mutants,
gatesim, size, rtl, crossings, power, IR, DRC, LVS, sdc, constrained,
exceptions and the level check on the top's ECO. The post-ECO top is not
signed off.
