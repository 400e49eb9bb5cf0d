Top from placement to a routed layout
=====================================

The top was taken through a clock tree, global route, detailed route, fill
and extraction, and streamed to GDS with the partition's GDS merged, four
threads. Two sets of partition views were used. The partition's routed
views (``build/me_part/views``), written by its own view script, are the
default. Stand-in views were written from the same routed partition
database by the same script, one session a corner, except that their
abstract keeps the real shapes within 1 um of the boundary and closes the
rest. All figures rest on the partition's views and are estimates until
both levels are signed off together.

The partition's placed abstract could not serve at all. Its clock pin is
the unbuffered net of some 14,000 registers (5,243 fF), on which the first
tree reached 6.6 ns of slew and 3.0 ns of latency.

Clock tree
----------

A tree built by the tree builder alone over the whole clock had 202 ps of
skew and 376 to 577 ps of latency. The top now has its own trunk. A feed
runs from the clock port into the spine and east to a root midway between
the outer column taps. Two balanced trees of equal wires leave the root, one
to the partitions' clock pins and one to the taps of the top's registers,
and the tree builder builds the tree under each register tap and behind the
divider's clock gate. Delay cells then even out the taps, and a chain at the
root of the register tree holds all the top's registers back by the
partitions' insertion delay, 201.5 ps at SS (the view's early and late
tables at 30 ps of slew).

The first trunk took the strip's tap from the start of the feed, which
needed 500 ps of delay cells that no other branch shared. Hold then failed
by 83 ps at 1,277 endpoints. With the strip's tap on the west branch and
the insertion delay in the shared chain, hold repair met at both corners.

.. code-block:: text

   balanced: strip=626.9 u_clock_divider.u_clock_gate.u_cell=614.7 1=617.2 0=630.1
             2=628.6 3=620.9, partition pins 414.3

The latency is high because the farthest column lies 780 um of wire from
the port. Every input port pays for it in hold. Its delay counts from a
register near the mean arrival, the two clock paths share too little to
earn reconvergence credit, and the 5% derates take about 10% of the
latency, some 65 ps. Hold repair added about 4,100 buffers, most of them
on the input ports, so the top has 21,009 cells against 13,144 at
synthesis.

Spine overflow
--------------

Global route of run ``place-2`` overflowed by 225 tracks in the spine,
all of it horizontal on M2, M4 and M6, in three clusters at x of 180 to
225, 380 to 420 and 620 to 660 um. The density map showed the cause. Each
forward slice (two 140-bit entries and their muxes) packs into about 50 um
of spine at 40 to 47% density, while the rest of the spine sits at 5 to
15%. The slice's own wiring meets the two buses there, and the router's 25%
reserve takes the last tracks. Every over-full edge still had free tracks.

Each idea was judged at global route on the same clock-tree database:

=======================================================  ===================
change                                                   overflow (tracks)
=======================================================  ===================
none, 25% reserve on M2 to M7                            275
slices spread by a 20% density cap over the spine        52,453
slices spread by a 50% density cap over the spine        513 (2,973 at 25%)
reserve M2 25%, M3 to M7 15%                             10
reserve M2 20%, M3 to M7 15%                             3
reserve M2 25%, M3 15%, M4 to M7 10%                     0
=======================================================  ===================

Spreading the slices made it worse, because each bit's wires then run
further along the spine. The slices stay compact, and the reserve is cut
on the layers that hold no pins. M2 keeps 25% for pin access. Over the
later placements the overflow was 0 to 4 tracks, at one to four gcells on
the spine's centre line near the trunk's buffers, and detailed routing
cleared it each time.

Partition pins
--------------

With the partition's views, detailed routing ended with 3,495 violations,
3,365 of them shorts on M5 and M6 at the partitions' pins, and extraction
then refused the layout for 19 shorts between nets. The abstract closes M1
to M6 over the whole partition and 23 nm beyond its edge, so every pin
lies inside an obstruction and no wire can reach one without a short:

.. code-block:: text

   violation type: Short
       srcs: net:net2578 inst:u_part1
       bbox = (42.0000, 143.8260) - (42.0240, 143.9150) on Layer M5

With the stand-in abstract 27 violations are left, metal spacing between
the top's pin wires and the partition's shapes at the pin edge on M5 and
M6. The partition's abstract has to leave its pins open.

Scan inputs and ports
---------------------

The scan inputs are constant under case analysis in the functional mode,
so repair saw no slew on their nets. ``scan_in[7]`` ran 618 um unbuffered
from the west edge to its chain's first flop, at 2,422 ps of slew, and the
sign-off run found shift-mode hold 37.5 ps short on ``scan_in[5]``. Each
scan input now has repeaters up the strip to the spine and along it. The
first sign-off run also found 62 ports that met logic with no buffer, and
every port now has one.

Figures
-------

Stand-in views, commit 732de7e. Slack is in ps, from placement estimates
up to the global route and from extraction at the end.

===================  =======  =======  =======  =======  ========  =====
stage                WNS SS   TNS SS   hold SS  hold FF  overflow  DRC
===================  =======  =======  =======  =======  ========  =====
placement            +6.0     0
clock tree           +2.8     0        +24.3    +10.0
global route         +8.4     0        +20.4    +10.2    2
detailed route                                                     27
final, extracted     -8.0     -8.0     +20.7    +10.3
===================  =======  =======  =======  =======  ========  =====

Setup at FF is +204.7 ps in the final database. No antenna violation was
found after global or detailed route. Standard cells take 3,136 um2
without fill and taps. Run ``place-2`` had 225 tracks of overflow and
+8.2 ps at global route, with no tree.

The setup miss is on the result chain, from a partition's result pins to
the chain slice of its column. The view gives ``res_data`` a
clock-to-output of 751 ps at SS with a 168 ps slew, and the hold margin at
FF puts hold buffers on the same paths:

.. code-block:: text

   750.6 1223.9 v u_part5/res_data[27] (me_part)
   141.5 1365.4 v _22819_/Y (AO332x2_ASAP7_75t_R)
    49.4 1414.8 v _22820_/Y (AO32x1_ASAP7_75t_L)
    42.1 1456.8 v hold8332/Y (BUFx4_ASAP7_75t_R)
    30.1 1486.9 v hold7486/Y (BUFx2_ASAP7_75t_R)
    28.3 1515.2 v hold7869/Y (BUFx2_ASAP7_75t_R)
                 -8.0   slack (VIOLATED)

Paths into the partitions keep 96 ps of setup and 82 ps of hold at FF.

Sign-off
--------

Slack and electrical on the stand-in layout at three commits:

======================  ======================  ======================  ======================
item                    96a67eb                 8697abf                 732de7e
======================  ======================  ======================  ======================
setup, func SS          -52.5 ps, 8 endpoints   -32.8 ps, 3 endpoints   -19.0 ps, 4 endpoints
hold, func              met                     met (+5.7 ps)           met
hold, shift             -37.5 ps, 3 endpoints   met                     -34.6 ps, 1 endpoint
slew                    met                     37 pins, up to 334 ps   met
port buffers            62 ports without        met                     ``scan_in[5]`` without
======================  ======================  ======================  ======================

At 732de7e setup repair took the repeaters of ``scan_in[5]`` out again,
since it sees no timing on that net. Keeping them with a dont-touch left
one open net at a cell pin in the strip after detailed routing, and
extraction refused the layout, so that change was taken back. The early
run on the placed design with the partition's views passed lock,
placement, sdc, constrained and exceptions.

Not run or not met
------------------

The final stage fails with the partition's views, since their abstract
shorts every pin. The GDS was merged from the partition's final GDS, which
is newer than its views. The result chain's setup miss, shift-mode hold
and the buffer at ``scan_in[5]``, the routing violations at the partition
pins and the few tracks of global-route overflow are open. No DRC, LVS, IR, clock or whole sign-off run of the top
was made.
