First release on the kit as it stands
=====================================

The first release is built on the kit before its update. Synthesis and
layout repair now bar only the platform's thin cells, ``DFFHQx4`` (no scan
twin), synthesized scan flops and flops with a reset pin, and the scan swap
keeps each flop's drive, so a ``DFFHQNx1`` becomes an ``SDFHx1``. Before
this change the first netlist already held none of the cells that the
update bans, and the ECO would have had nothing to swap (specification,
Kit update).

Both levels were resynthesized and the partition was rebuilt to GDS in its
frozen outline on four threads (commit 4539892). The partition then had a
whole run of the sign-off command on six cores.

Synthesis
---------

==========================  ==============  ==============
figure                      before          first release
==========================  ==============  ==============
partition cells             50,956          50,810
partition flops             14,131          14,131
partition cell area         21,793 µm²      21,584 µm²
partition estimated slack   +4 ps           +3 ps
top cells                   13,144          12,839
==========================  ==============  ==============

Synthesis now takes ``DFFHQNx1`` for 14,009 of the partition's flops. The
estimate of the layout still meets the 909 ps clock.

Partition layout
----------------

The routed partition holds 57,100 cells besides taps and fillers, at
54.17% of the area outside the macros (9,852 µm² of cells), against 54.72%
for the layout with x2 flops (``route-1``). Setup is +40.6 ps and hold
+25.7 ps at SS, and hold +9.6 ps at FF, in the flow's final report. The
router leaves no violation. Its cells of the classes that the update bans:

====================================  ========
class                                 cells
====================================  ========
``SDFHx1`` (RVT 13,218, LVT 270,      13,581
SLVT 93)
SLVT ``AOI21``, ``AOI211``,           57
``OAI21``, ``OAI22``
other x1 flops, latches, clock gates  0
====================================  ========

Whole sign-off run of the partition
-----------------------------------

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 1631 s
           fail pending/slew/func/SS: nothing fails under the pending row me_part:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row me_part:electrical:slew/shift/SS: remove the row
   PASS  slack        36 of 36 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 4118 s
   PASS  mutants      2 of 2 items passed, 4404 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 5.0313e+05, recorded as 5.141e+05 (within 1.03e+04)
   SIGNOFF FAIL me_part (not signed off): 27 passed; failed: electrical, record

The write-data inverters that failed slew in the first whole run
(``signoff-1``) now meet it, so the electrical check failed only on the
pending rows that listed them, which were then removed. The record check
compared the wire length with that of the last recorded run, since this
run was made without ``--record``. Every other check passed.

==========================  ==============  ==============
figure                      signoff-1       this run
==========================  ==============  ==============
setup, worst corner         +31.9 ps (SS)   +47.0 ps (SS)
hold, worst corner          +6.2 ps (FF)    +9.6 ps (FF)
clock latency at SS         220 ps          210 ps
clock skew                  17.1 ps         15.3 ps
clock slew                  28.4 ps         31.2 ps
static drop                 0.73%           0.73%
power                       127.3 mW        127.4 mW
cells                       55,964          57,100
utilization                 54.72%          54.17%
==========================  ==============  ==============

The partition's M6 keep-out along the pin edge (``pins-1``) came after this
run, so the layout that the final whole run judges differs from it in its
routing near the pins.
