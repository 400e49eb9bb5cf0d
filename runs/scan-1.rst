Top scan chains in the RTL, and the lockup latches' clock slew
==============================================================

The top's whole sign-off run (layout of commit 0e67b6b) failed the equiv
and rtl checks on the scan chains, and the clocks check on three lockup
latches:

.. code-block:: text

   FAIL  equiv   macros: 64 of 1144 macro inputs differ from the synthesised netlist:
                 u_part7/scan_in[0], u_part7/scan_in[1], ... and 59 more
           note: 64 registers of the final netlist have no partner:
                 scan_lockup_0_u_part0, scan_lockup_0_u_part1, ... and 59 more
   FAIL  rtl     macros: 64 of 1144 macro inputs differ from the RTL (the same pins)
   FAIL  clocks  slew/func/TT: 62.075 ps (at most 60), scan_lockup_1_u_part4/CLK; 3 of 3795 pins over

Scan order
----------

The RTL chained the partitions directly, from ``scan_in`` through
``u_part0`` to ``u_part7`` and on to ``scan_out``. Placement put the top's
own flops at the head of each chain and a lockup latch ahead of every
partition, so it rewired all 64 partition scan inputs and added 64 latches
that the RTL did not have. The equivalence checks compare a partition's pins
as macro inputs, and the sign-off configuration can list only top ports as
inserted, so no entry could cover the change. The fix is an RTL change after
freeze (commit aeb4fbd), with this equivalence report as its reason.

The top's RTL now carries each chain's partition order and its nine lockup
latches (``me_scan_lockup``, one ``DLLx2`` a chain). Chain n runs from
``scan_in[n]`` through a latch ahead of each of ``u_part0`` to ``u_part7``
and one behind ``u_part7``, which drives ``scan_out[n]`` in the RTL.
Placement stitches the top's own flops from the net on ``scan_out[n]`` to
the port (a new mode of the stitching procedure, the partition's own use
unchanged), so ``scan_out`` is the only rewired port and the only
``[[inserted]]`` entry.

The latch behind ``u_part7`` stands beside the first own flop of its chain
and hangs on the top's register tree. The wire back from ``u_part7``, 70 to
120 um after the last repeater and up to about 750 um in all, then lies
ahead of the latch, where the path has a whole cycle, and only the hop to
the flop follows it in the half cycle. On ``u_part7``'s tap it would also
have added eight loads to a partition tap, the net that broke the slew
limit.

Clock slew
----------

The latches ahead of each column's two partitions hang on that column's
partition tap, one ``BUFx12f`` with 18 loads. Legalization had spread them
along the spine, up to 110 um from the tap (``scan_lockup_7_u_part2`` at
x = 431.8 um against the tap at 322.0 um), and the tap nets were routed 76
to 196 um long. The three slowest pins were the farthest latches. Each
partition's eight latches are now fenced in the spine at its clock pin, in
two rows 6.48 um wide clear of the trunk's middle row.

Results
-------

The top was rebuilt from synthesis to GDS in a scratch build, four threads,
on the partition's views as rebuilt that day, and judged by the sign-off
command with ``--only equiv,rtl,clocks,structure,crossings``, and again
with ``slack`` and ``electrical`` added once the pending rows were gone.

==================================  ======================  =====================
figure                              before (whole run)      after
==================================  ======================  =====================
equiv, macro inputs proved          1080 of 1144            1144 of 1144
rtl, macro inputs proved            1080 of 1144            1144 of 1144
registers with a partner            3731 (64 latches none)  3803 of 3803
clock slew at TT, lockup latches    62.1 ps, 3 pins over    19.0 ps
clock slew at TT, worst pin         62.1 ps                 29.4 ps
partition tap nets, routed length   76 to 196 um            23 to 25 um
lockup spread at a tap              up to 110 um            5.7 um
top own flops a chain               about 480               465 or 466
flops a chain                       about 14,550            14,593 to 14,602
==================================  ======================  =====================

In the first run equiv, rtl and clocks failed only because
``signoff/pending`` still held their rows, which were then removed. The
second run passed all seven checks:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.009966

Setup is met at SS with the latches borrowing, as before. In the
functional mode at SS a latch ahead of a partition borrows up to 212 ps,
and one behind ``u_part7`` 189 ps, of the 425 ps that they may. Hold is
+10.0 ps at FF in both modes, on a register pair in ``u_result_slice3``.

The benches pass in the sign-off command (``--only lock,design,bench``, 12
of 12 items) and in the four-state simulator (nine runs). Coverage (99.9%
of lines, 99.8% of branches) and mutants (27 of 30 and 18 of 20 caught)
pass as before. One drawn mutant inverts the D pin of a latch ahead of
``u_part6`` and survives, because the partition's RTL does not read its
scan inputs and the bench never shifts. At RTL the latch's output reaches
no point that any bench can observe, so the mutant stays listed as a miss
of the mutant check, and the chain itself is covered by the scan flush of
the final netlists.

The scan check on the final layout and the scan flush of the final
netlists pass on all eight chains, and the netlist checks fail on their
bad inputs. The chain tracer now also fails a partition that is left
without a lockup latch, and it fails the old layout's netlist so ("chain 0
leaves u_part7 without a lockup latch").

Not checked
-----------

No whole sign-off run was made. DRC, LVS, the grid and drop, gatesim and
flat timing of the hierarchy were not run on this layout. The router left
10 faults at the partition pins, the known open item. The working tree
also held other changes of the day (the first release's cell list and the
partition rebuilt on it), which these figures include.
