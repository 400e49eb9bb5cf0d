Top on the rerouted partition's views
=====================================

The top was rebuilt from placement to GDS on the partition's rerouted views
(outline 218.65 x 146.34 um, M6 straps 5.4 um apart per supply), four
threads, with the partition's GDS merged. The die is 943.11 x 302.67 um
(3.12:1). All figures rest on the partition's abstract and timing views and
are estimates until both levels are signed off together.

Lockup latches
--------------

On the new views the partitions' scan inputs have a port buffer, so their
setup rose from about -150 ps to +7 to +71 ps. The lockup latch ahead of
each partition's chain opened on the falling edge of the register tree,
which the clock tree holds back by the partitions' insertion delay, and the
falling edge of the trunk is about 150 ps slower than the rising one at SS.
The half cycle into the partition then missed by 36 ps after the clock
tree, and placement had left some latches 170 um from their pins:

.. code-block:: text

   1155.0 v scan_lockup_7_u_part4/CLK (DLLx3_ASAP7_75t_SL)
   1315.1 v u_part4/scan_in[7] (me_part)
   1279.4   data required time
    -35.7   slack (VIOLATED)

Each latch now hangs on the partition tree's tap of the partition that it
feeds and stands in the spine at that partition's clock pin. It opens half
a cycle after the partition's pin, and the register or partition that feeds
it launches after it closes. What it receives is timed as a latch that
borrows, which the reports show as 0.0 ps of slack.

Scan inputs
-----------

Setup repair at the clock tree removed 557 buffers, among them the
repeaters and port buffer of ``scan_in[5]``, whose net carries no timing in
the functional mode. The buffers behind every scan input are now held from
placement until the route stage's last repair, and released before
detailed routing. All 20 repeaters reach the final layout.

Pin edges
---------

The partition's abstract merges the M5 shapes in the first micron of its
pin edge into one obstruction over x = 0.94 to 104.9 um, which holds the
pins. The router enters an M5 pin where an M4 or M6 track crosses it. Where
that track lay within about 30 nm of the partition's edge, the M5 it left
in the pin ended short, and the router reported spacing faults between it
and the partition's shapes, the same pins in every column:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_04587_ inst:u_part1
       bbox = (45.0960, 146.2560) - (45.1520, 146.3400) on Layer M5

Each tried change was judged by the router's count on the new views:

=========================================================  ==========
change                                                     violations
=========================================================  ==========
none (lower row at y = 0, upper row at the die's top)      53
both rows on the partition's own M4 and M6 grid            83
M4 and M6 closed over the first micron of each partition   132
vias kept inside M5 pins (27 on the stand-in views)        53
rows moved so that both tracks cross the pins deepest      31
=========================================================  ==========

Aligning the grids made the upper row as bad as the lower one, since the
partition's own track then crosses its pins 16 nm from the edge. The rows
now stand at y = 0.037 and 156.247 um, where M6 crosses the pins 57 nm and
M4 53 to 61 nm inside, as deep as the via's M5 still fits in the 84 nm pin.
The upper row has no M5 fault left. The 31 that remain lie at three pins
per column west of x = 30 um in the partition (``res_data[0]``,
``res_data[15]``, ``res_data[26]``), where the abstract closes M6 64 nm and
M4 48 nm inside the edge, so a via that reaches deep enough touches the
obstruction (9 shorts on M6, 3 on M4) and one that stays shallow leaves the
M5 spacing fault (12 on M5, 7 on M4).

Figures
-------

Slack in ps, from estimates up to global route and from extraction at the
end. The first column of each pair is the committed scripts on the new
views, the second this run.

===================  ===============  ===============  ===============  ========  ========
stage                WNS SS           hold SS          hold FF          overflow  DRC
===================  ===============  ===============  ===============  ========  ========
placement            -19.9 / -87.1
clock tree           -35.7 / 0.0      +34.0 / +23.3    +10.0 / +10.0
global route         -48.3 / 0.0      +34.6 / +26.8    +10.3 / +12.9    2 / 1
detailed route                                                                    53 / 31
final, extracted     not run / 0.0    not run / +21.8  not run / +10.1            53 / 31
===================  ===============  ===============  ===============  ========  ========

The placement figure of this run is the latch paths under ideal clocks,
which cannot see that the latches move to the partition tree; the clock
tree closes them. Setup at FF is +98.9 ps in the final database. No
antenna violation was found. Hold repair added 3,159 buffers at the clock
tree and 2,480 at global route. The Vt check counts 17,219 cells after
placement and 23,506 in the final layout, 8.5% SLVT. Each stage took
under two minutes: placement 28 s, clock tree 40 s, global route 30 s,
detailed route 35 to 60 s, final 15 s, GDS about 40 s.

Sign-off
--------

Slack and electrical on this layout (``--only slack,electrical``): slack
passes all 36 items, setup 0.0 ps (the borrowing latches) and hold
+10.7 ps, in both modes, and the ``scan_in[5]`` hold miss of -34.6 ps is
gone. Electrical fails on slew alone:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst scan_in_7_repeater_3/A 0.5168 ns (at most 0.32),
        u_request_path.g_column[2].stage[0][3]$_SDFF_PP0_/SI 0.327 ns (at most 0.32)

Legalization put the third repeater of ``scan_in[7]`` at x = 37 um instead
of 170 um, which leaves 283 um of wire to the next, and the hold that keeps
the repeaters from setup repair also keeps them from slew repair. The chain
should be legalized and its slew repaired before the hold is set. Port
buffers are met.

Not run or not met
------------------

Detailed routing does not close: 31 violations remain. The spine check
(``spine_demand``) fails on this floorplan because it takes the lower row
to start at the die's bottom edge, and finds a spine of 0.04 um. With the
lower row found by its centre instead it passes, 345 signals at worst on
562 tracks. No DRC, LVS, IR, clock or whole sign-off run of the top was
made.
