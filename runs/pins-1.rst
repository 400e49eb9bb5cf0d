Partition pins: keep-out along the pin edge
===========================================

The top's whole sign-off run (layout of commit 0e67b6b) failed routing, LVS
and DRC at the same three pins of every partition: ``res_data[0]``,
``res_data[15]`` and ``res_data[26]``. The partition was rebuilt to its views
from the synthesized netlist of commit 4539892 with an M6 keep-out along its
pin edge, four threads, and the top was taken from floorplan to GDS on the new
views with the top's scripts of the same commit. The top's figures rest on the
partition's abstract and timing views and are estimates until both levels are
signed off together.

Faults
------

.. code-block:: text

   FAIL  routing      5 of 8 items passed
           Short/M6: _04729_ and inst:u_part0 at 45.079 156.315 um
           Short/M4: _04744_ and inst:u_part0 at 56.623 156.303 um
           Metal Spacing/M4: _04318_ and inst:u_part3 at 284.767 146.317 um
   FAIL  lvs          6 of 7 items passed
           fail shorts: 11 shorts: _03877_ to net1326, _03892_ to net3906 ...
   FAIL  drc          3 of 5 items passed
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (284.77, 146.33) in me_top ...
           fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (749.43, 156.31) in me_top ...

The 21 routing items were 10 shorts on M6 and 3 on M4 in the upper row and 8
M4 spacing faults in the lower row, and the detailed router had left 31.

Cause
-----

Coordinates here are the partition's own, with the pin edge at y = 0. The
pins are 24 nm wide and 84 nm deep on M5, and the top's rows stand so that
its M6 track crosses them 57 nm inside the edge and its M4 track 53 to 61 nm
inside. The partition's router had used its first tracks along the edge, M4
at y = 0.060 um and M6 at y = 0.080 um. In the routed partition behind the
failed run, these lay at the three pins:

=================  ========  =====================================================
pin                x (um)    partition's own shapes at the pin
=================  ========  =====================================================
``res_data[0]``    5.052     M6 of ``fwd_kind[0]`` at y = 0.080 (x = 2.748 to
                             6.492), its own M4 exit at y = 0.060, a VDD M5 strap
                             56 nm to the east
``res_data[15]``   16.572    M6 of ``fwd_ref_request`` at y = 0.080 (x = 8.988 to
                             26.412), M4 of ``fwd_data[15]`` at y = 0.060
                             (x = 16.188 to 16.857)
``res_data[26]``   25.020    M6 of ``fwd_ref_request``, its own M4 exit at
                             y = 0.060, a VDD M5 strap 48 nm to the west
=================  ========  =====================================================

The abstract keeps the real shapes of its first micron, and at each x it
closes a layer from the lowest of them inwards, so M4 was closed from 48 nm
and M6 from 64 nm at all three pins. The top's router went into ``res_data[15]`` by an
M4 via in seven partitions, and into the other two by an M6 via in the upper
row and a straight M5 wire in the lower row. A via landing 41 to 73 nm inside
the edge overlaps the partition's wire (the shorts in the merged GDS) or comes
closer than the 72 nm that ASAP7 asks beside a wide shape, which an
obstruction counts as (the spacing faults). Where the M6 landing met the
partition's M6 wire, the merged shape bends. The router's spacing faults on
the straight M5 wires in the lower row measured 56 and 48 nm, the gaps to the
VDD straps, so these pins have no clean straight entry and need a clean via.

The partition of commit 4539892 was routed differently. Its abstract leaves M6
open to 192 nm at ``res_data[15]`` and ``res_data[26]`` but still closes it
from 64 nm at ``res_data[0]``, and the top routed on it kept 10 violations,
all at ``res_data[0]``.

Fix
---

The partition's route script puts a routing obstruction on M6 over the whole
pin edge, 0.2 um deep, before global routing, and keeps it in the database. A
via landing that ends 73 nm inside needs the partition's M6 to start 145 nm
inside or deeper. The partition's nearest M6 wire now starts 448 nm inside.
The view script removes the obstruction in its own session before it writes
the abstract, because the abstract writer turns every obstruction into a
closed shape over the pins (seen on a trial abstract of the old database, with
M4 and M6 closed from y = 0 over the trial obstruction).

M4 is not kept out. Eight pins (``res_data[0]``, ``[11]``, ``[26]`` and
``fwd_data[48]``, ``[59]``, ``[83]``, ``[94]``, ``[105]``) lie under a VDD M5
strap or within 72 nm of one, so they cannot leave northwards on M5 and must
turn onto M4 within about 0.17 um of the edge. Pins, their order and
positions, the outline and the macros are unchanged.

The top now enters every pin by a straight M5 wire (2,049 of 2,280) or an M6
via (231), and by no M4 via. Its M6 landings and short M6 wires lie inside the
partitions' keep-out, 57 nm from the edge (371 pieces, 1,905 um in all, against
215 pieces and 1,254 um on the old layout, where they ran only where the
partition's M6 happened to be deep).

Figures
-------

=====================================  ===================  ==============  ==============
item                                   old views            4539892         keep-out
=====================================  ===================  ==============  ==============
partition router violations            0                    0               0
partition overflow (tracks)            309 / 249            191 / 181       225 / 192
partition setup / hold at SS (ps)      +25.0 / +22.9        +40.6 / +25.7   +29.3 / +25.6
partition setup / hold at FF (ps)      +274.5 / +11.1       +279.6 / +9.6   +261.0 / +9.4
partition sign-off setup / hold (ps)   +31.9 / +6.2         not run         +34.2 / +9.3
abstract M6 depth at the three pins    64, 64, 64 nm        64, 192, 192    1000, 832, 1000
top router violations                  31                   10              0
top sign-off routing items failing     21                   not run         0
top sign-off LVS shorts                11                   not run         0
top hold at SS / FF (final, ps)        +21.8 / +10.1        not run         +26.2 / +11.1
=====================================  ===================  ==============  ==============

The old views are those of the partition routed at commit 66d1502, which the
whole run read, and the old top figures come from runs ``top-2``, ``top-3``
and ``signoff-1``. Overflow is at global route and after the repairs. The
partition's slack is from its own extraction (``final.log``). The worst setup
path ends at the same cost-unit multiply register in both builds of 4539892,
in the logic strip and away from the pin edge. Placement and the clock tree
are identical, and the 11 ps come from the route stage's repairs on a slightly
different global route. The top's setup is the borrowing latches' 0.0 ps.

Sign-off on the new top (``--only routing,lvs``): routing passed every item
with no router violation and no short, and LVS passed shorts, opens, ports,
wells, devices and the GDS against the database. Both checks failed only on
the pending rows ``me_top:routing:rules/*`` and ``me_top:lvs:shorts``, under
which nothing fails now. Sign-off on the new partition
(``--only routing,slack,electrical``) passed all three, with no router
violation beside the M6 obstruction in its DEF, setup +34.2 ps at SS and hold
+9.3 ps at FF.

Not run or not checked
----------------------

DRC of the top was not run. A look of our own at the merged GDS, over each
partition's first 112 um of pin edge and 1 um either side of it, counted M4
gaps under 24 nm and M6 shapes that are not rectangles. On the whole run's GDS
it found 4 and 8 at the three pins, where the sign-off DRC had marked 2 and 4
in the windows that it checks, and on the new GDS it found none. The DRC row
stays open until the top's next whole run. The partition's DRC and LVS were
not run. Its GDS does not take the obstruction, and its M6 only moved away
from the edge, so no new kind of marker is expected there. The top's slack,
electrical, IR and the other checks were not run on the new layout.
