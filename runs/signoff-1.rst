Whole sign-off runs of both levels
==================================

Each level was rebuilt to GDS by make and judged by a whole run of the
sign-off command with ``--record``: the partition on the layout of commit
66d1502 (six cores, 38 minutes), then the top on the layout of commit 0e67b6b (eight cores, 2 hours 5
minutes, most of it in DRC over 589 windows). The two first
whole runs of the partition and what they led to are in ``route-1.rst``.

Partition
---------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 752 s
           fail slew/func/SS: 63 pins over; worst _055543_/Y 0.3543 ns (at most 0.32), _055557_/Y 0.3512 ns (at most 0.32)
           fail slew/shift/SS: 63 pins over; worst _055543_/Y 0.3543 ns (at most 0.32), _055557_/Y 0.3512 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 757 s
   PASS  ir           2 of 2 items passed, 2286 s
   SIGNOFF FAIL me_part (not signed off): 27 passed; failed: electrical

Every other check passed: design, bench, coverage (99.8% of lines and
branches), mutants (28 of 30 and 17 of 20), gatesim on the synthesized and
the final netlist, size, equivalence, the rtl proof, structure, crossings,
placement, macros, grid, routing (no router violation), power (127.3 mW,
of which 94.9 mW is the SRAMs' stated power), IR, DRC, LVS, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals.

==========================  =============  =============
figure                      run            limit
==========================  =============  =============
setup, worst corner         +31.9 ps (SS)  0
hold, worst corner          +6.2 ps (FF)   0
clock latency at SS         220 ps
clock skew                  17.1 ps
port register skew at SS    6.9 ps         45.5 ps
clock slew at TT            28.4 ps        60 ps
static drop VDD / VSS       0.73 / 0.72%   1.0%
utilization                 54.72%         56%
==========================  =============  =============

The 63 slew faults are all INVx4 drivers of the write-data nets, which are
kept whole so that each crosses the macros as one M6 trunk. Placement had
resized them to INVx13, but the later repairs, which may size any cell
that is not kept, sized them back down. The drivers are now kept too
(commit d48fd81). On that layout the command's slack and electrical checks
pass (``--only slack,electrical``: setup +27.4 ps, hold +10.3 ps, no slew
fault). The item stays in ``signoff/pending`` until the next whole run.

Top
---

The top's run read the partition through its views (LEF, Liberty at SS, TT
and FF, GDS) and simulated it as RTL.

.. code-block:: text

   FAIL  structure    3 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst scan_in_7_repeater_3/A 0.5168 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail hold/shift/FF: -0.007566 ns (at least 0), scan_in[0] to u_stream_entry.u_reference_buffer.spare_data[17]$_DFFE_PP_/SI
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 62.075 ps (at most 60), scan_lockup_1_u_part4/CLK; 3 of 3795 pins over
   FAIL  routing      5 of 8 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 43.408 % (at most 2), 304 mV at u_part4 (605.643, 193.404)
   FAIL  equiv        5 of 6 items passed
           fail macros: 64 of 1144 macro inputs differ from the synthesised netlist: u_part7/scan_in[0] ...
   FAIL  rtl          5 of 6 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 11 shorts: _03877_ to net1326, _03892_ to net3906 ...
   FAIL  drc          3 of 5 items passed, 7466 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (284.77, 146.33) in me_top ...
           fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (749.43, 156.31) in me_top ...
   FAIL  levels       0 of 1 items passed
           fail me_part: build/signoff/me_part/report.json says FAIL
   SIGNOFF FAIL me_top (not signed off): 17 passed; failed: equiv, rtl, structure, crossings,
           routing, ir, drc, lvs, slack, clocks, electrical, levels

Passed: lock, size, design, bench, coverage, mutants (top logic only),
gatesim, placement, macros, grid, power, parasitics, corners, clocks'
trees and port skew, sdc, constrained and exceptions.

What followed each failure, and what was judged after it:

- Structure and crossings failed on entries that the configuration lacked:
  the lockup latches, the fixed AXI4-Lite responses, the undecoded byte
  offsets, the reserved register byte and rate-control bits, and the two
  reset inputs. They are listed with their reasons (commit ac432d1), and
  ``--only structure,crossings`` then passed.
- Slew and shift-mode hold came from the scan-input repeaters, which the
  placement script put under the lower row (``top-3.rst``). On the fixed
  layout ``--only slack,electrical`` passed: hold +12.6 ps, worst slew
  240.9 ps.
- The drop was in the top grid. With M8 straps 40 um apart, each bump's
  current ran up to 20 um along a 1.6 um M9 strap (0.4 ohm a square in
  sign-off), and even the top's cells under a bump read 108 mV. Feeding each
  bump as nine points over its 16 um pad alone gave 31.9%. With 6 um M9
  straps and an M8 strap of each supply every 10 um (commit d40f9f2),
  ``--only ir`` read 7.4% on VDD and 8.0% on VSS, the worst at the
  partitions' supply nodes (36 to 52 mV) and 4 to 34 mV at the top's own
  cells. This is still over the top's 2.0% share and stays open.
- The router faults, the LVS shorts and the DRC markers are the same places, at
  ``res_data[0]``, ``[15]`` and ``[26]`` of each partition, where the
  partition's abstract closes M4 and M6 48 to 64 nm inside its pin edge.
  No entry from the top was clean there (``top-3.rst``); the fix is in the
  partition's pins or its abstract, and stays open.
- The clock slew at three lockup-latch clock pins, and the partition scan
  inputs compared as macro inputs in equiv and rtl, stay open.
- levels: the partition's own run failed, on its write-data inverters.

Not rerun whole after these fixes: the top's layout of commit d40f9f2 was
judged by ``--only slack,electrical,ir`` on a scratch build only.

Own checks
----------

The project's own checks ran from their make targets on the same layouts,
after both runs:

=====================  =====================================================
target                 result
=====================  =====================================================
flat-timing            PASS in both modes at SS and FF, from the runs'
                       netlists and parasitics: functional hold +22.6 ps
                       (SS) and +9.9 ps (FF), setup met with the lockup
                       latches borrowing; shift hold +19.5 and +5.8 ps
check-final-part       PASS: utilization 54.72%, channels, pins, macros,
                       layers, Vt (4.2% SLVT), scan, outline 1.49:1
check-final-top        PASS: channels (spine 9.87 um), pins, macros,
                       layers, Vt (8.5% SLVT), scan, spine demand (at most
                       345 signals on 562 tracks), outline 3.12:1
scan-flush-part, -top  PASS: every chain gave back its 64 bits; top chains
                       of 14,593 to 14,602 flops through all partitions
reset-x-top            PASS: 14 control outputs known in each of 500 cycles
                       after reset
ir-split               FAIL: VDD 0.73 + 43.41%, VSS 0.72 + 20.05%, from the
                       top's drop
=====================  =====================================================

Each check failed on its own bad input (``check-selftest``,
``flat-timing-selftest``, ``netsim-selftest``, ``ir-split-selftest``).
