Top: static drop at the bumps and the partition pins
====================================================

The top was rebuilt from synthesis to the final database in a scratch
build with the new grid, on the partition's views of its latest rebuild,
four threads, and judged by the sign-off command's ir check alone
(``--only ir``), fed at the bumps as power sources. The partitions count
with 127.3 mW each, their own whole run's figure. The figures rest on the
partition's abstract and are estimates until both levels are signed off
together.

Before
------

.. code-block:: text

   fail drop/VDD: 43.408 % (at most 2), 304 mV at u_part4 (605.643, 193.404)    whole run, 0e67b6b
   fail drop/VDD: 7.4196 % (at most 2), 51.9 mV at u_part4 (605.643, 193.404)   --only ir, d40f9f2
   fail drop/VSS: 7.9517 % (at most 2), 55.7 mV at u_part1 (149.355, 109.676)  --only ir, d40f9f2

The drop of each node was rebuilt from the run's segment currents
(``ir/VDD.current.csv``) and the layers' resistances in sign-off, walking
down from the feed points. The rebuilt worst node matched the report within
0.7 mV.

The analysis takes a hardened block as one node, joined without resistance
to the centre of every shape of its supply pin. The partition's pins are
27 M6 straps of each supply, 218.6 um long and 0.288 um wide (1.32 ohm/um),
each with a 32 nm piece at either end. Each partition's 182 mA therefore
enters the top grid at the middle and both ends of every pin strap, about
3.4 mA at each. With M7 straps 21.6 um apart at no particular offset, the
nearest one stood up to 7.5 um from those places. At u_part4 the drop was
15 mV from the bumps down to M7 (M9 and M8 between bumps 80 um apart),
1.5 mV in the six-cut via array down to M6, and 34 mV along the pin
strap. The top's
own worst cell read 32 mV, 18 mV of it above M7.

The 6 um M9 straps of d40f9f2 also break the kit's largest M9 width of 2 um
(rule M9.W.5). That layout never had a DRC run.

Fix
---

The grid is derived in the specification's Power grid and IR drop section:

* bumps every 38.02 um on each rail, a sixth of the column pitch, the rails
  staggered by half that and every partition's centre midway between a VDD
  and a VSS column, 200 bumps a rail, each fed at nine points over its pad,
* M9 straps 1.6 um wide, each rail every 5.43 um, three under each bump,
* M8 straps 1.6 um wide, each rail every 5.4 um, 0.885 um from the pin
  straps of both partition rows,
* a pair of M7 straps over the west end, centre and east end of every
  partition, besides the core's straps every 21.6 um,
* M6 to M7 via arrays of 28 cuts (78 nm pitch) in place of 6.

With these alone (run 1) the partitions' pins read 6.0 to 7.6 mV and VSS
passed, but VDD read 14.1 mV at hold buffers in the strip's south-east
corner:

.. code-block:: text

   fail drop/VDD: 2.0174 % (at most 2), 14.1 mV at hold4785 (39.285, 6.75)
   PASS drop/VSS: 1.0847 % (at most 2), 7.59 mV at u_part6 (833.787, 192.947)

Of those 14.1 mV, 3.9 mV lay above M7 and 5.4 mV in the rails. The strip's
last VDD strap on M5 stood 10.3 um from its east edge, where the hold
buffers of the fetch pins crowd. A pair of M5 straps now runs along that
edge (run 2).

Results
-------

Drop in the sign-off ir check, at the typical corner (0.7 V). The drop on
M7 is the worst over the die, from the bumps down through M9 and M8.

===========================  ===============  ===============  ===============
                             d40f9f2          run 1            run 2
===========================  ===============  ===============  ===============
VDD                          7.42% (51.9 mV)  2.02% (14.1 mV)  1.69% (11.8 mV)
VSS                          7.95% (55.7 mV)  1.08% (7.6 mV)   1.08% (7.6 mV)
partition pins, VDD / VSS    51.9 / 55.7 mV   6.9 / 7.6 mV     6.9 / 7.6 mV
top's cells, VDD / VSS       32.4 / 40.5 mV   14.1 / 7.3 mV    11.8 / 7.2 mV
M7, VDD / VSS                41.6 / 43.4 mV   4.1 / 5.2 mV     4.2 / 5.2 mV
===========================  ===============  ===============  ===============

.. code-block:: text

   PASS drop/VDD: 1.6909 % (at most 2), 11.8 mV at _17479_ (1.296, 10.53)
   PASS drop/VSS: 1.0847 % (at most 2), 7.59 mV at u_part6 (833.787, 192.947)

The worst VDD cell now stands at the strip's west edge, 8.1 um from the
first VDD strap on M5, and most of its drop is in M5 and the rails. A pair
of M5 straps along that edge, as at the east edge, would be the next step
and was not tried. The worst VSS node is the pin of u_part6, about 2.6 mV
below the bumps at M7, 0.6 mV across the via array and 3.6 mV along
1.25 um of pin strap to its west end.

Routing was compared with the grid of d40f9f2 built from the same RTL and
partition views, from the flow's own reports:

============================  ============  ============  ============
                              d40f9f2 grid  run 1         run 2
============================  ============  ============  ============
global route overflow         0             2 tracks      3 tracks
detailed-route violations     10            9             10
setup at SS, final            0.0 ps        0.0 ps        0.0 ps
hold at FF, final             9.5 ps        1.5 ps        6.4 ps
============================  ============  ============  ============

The overflow of run 2 is one track on each of three gcell edges in the
spine, on the horizontal layers, which the grid does not touch there, and
the detailed router left the same ten faults at the same partition pin
edges with either grid. M7 carries 0.5% of the top's routing demand, so
the straps over the partitions take nothing that the router used. Setup
reads 0.0 ps where the lockup latches borrow. The hold figures are the
flow's own and move with placement.

Not checked
-----------

Only the ir check ran. DRC, LVS, routing and the whole sign-off run were
not run on the new grid. The new shapes keep to widths and via pitches
known to pass the kit's deck (1.6 um on M8 and M9, 0.544 um on M7, 78 nm
cuts between M6 and M7), and the M8 and M9 straps of opposite rails are
1.1 um apart against the 1 um that the deck asks of wide metal. Sign-off
slack was not run on these layouts. The partition's own drop was not
rerun, so ``ir-split`` was not run either. With the partition's 0.73% and
0.72% from its whole run, the rails would total 2.42% and 1.80% against
3%. The sign-off configuration's feed points must follow the floorplan's
``sources.toml`` whenever the die or the grid changes.
