First route of the partition
============================

The partition was taken from its second placement through the clock tree,
global and detailed routing, fill, extraction, GDS and views, on four
threads, from the synthesized netlist of commit 5021df8 (50,956 cells,
14,131 flops, 85 clock gates, 11 SRAMs). Each stage saves its database, and
the flow was rerun from the stage that each fix changed.

SRAM clock pins
---------------

The first tree took the SRAMs' clock pins off the clock and hung each on the
register tree's leaf net whose driver stood nearest. The pins lie at the far
end of each macro's pin edge, 25 to 92 um from the nearest leaf driver, so
the SRAMs were clocked late and hold repair at their inputs ran out of its
buffer allowance:

.. code-block:: text

   [WARNING RSZ-0066] Unable to repair all hold violations.
   Inserted 1713 hold buffers ... -119.984 ... u_bitmap.u_macro/wd_in[17]

With the SRAMs left on the tree builder's own branches, the same stage
needed 667 hold buffers and ended with setup +23.6 ps and hold +10.0 ps.
The flow keeps the SRAMs on the tree.

Utilization and outline
-----------------------

The tree (628 buffers), hold repair and setup repair took the cell area from
9,408 um2 after scan to 9,968 um2 after routing, 6% more, where the outline
had allowed 3%. Utilization outside the macros came out at 56.43% and
failed the own check (limit 56%). The outline now allows 6%, which gives
218.65 x 146.34 um (1.49:1) and 54.72% after routing.

Router spacing fault
--------------------

Detailed routing left one M4 spacing fault, at the quarter window's lowest
read-data pin (``rd_out[0]``), which lies 48 nm above the macro's lower edge,
against the bitmap SRAM's obstruction below it. Sign-off's routing check
found the same fault. The bitmap now stands two M4 pitches (96 nm) below
the quarter window, and the router ends with no violation. The own channel
check accepts a gap of up to 0.1 um inside a stack.

First sign-off runs
-------------------

The whole sign-off run on the first routed layout (outline
218.65 x 143.91 um) failed on four checks, each mended in the flow since:

.. code-block:: text

   fail hold/shift/SS: -0.054569 ns (at least 0), scan_in[0] to u_fwd_input.pin_data[0]$_DFF_P_/SI
   fail slew/func/SS: 2 pins over; worst _055563_/Y 0.3514 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: res_ready, scan_in[0] ...
   fail rules/Metal_Spacing/M4: 1 ... _014132_ and inst:u_bitmap.u_macro
   fail drop/VDD: 2.2893 % (at most 1), 16 mV at clkbuf_leaf_139_clk (111.078, 143.37)
   fail drop/VSS: 1.3793 % (at most 1), 9.66 mV at _055682_ (144.099, 143.64)

- The flow held the scan inputs by case analysis, so the paths from
  ``scan_in`` got no hold repair. The flow now leaves the scan enable and
  chain inputs free, as the constraints allow, and the views carry their
  arcs.
- Every port now gets its own buffer after stitching (142 inputs and 142
  outputs).
- The drop sat at the clock buffers in the logic column's corners, on rail
  ends 4 to 6 um from the nearest M5 strap of their supply. The grid now
  has two M5 straps of each supply over every macro, one more of each in
  the column's middle and near its edges, and M6 straps 5.4 um apart. The
  same solver on the new layout, with the first run's cell power, read
  0.77% on VDD and 0.76% on VSS.
- The slew faults are drivers of write-data nets, which are kept whole and
  which repair leaves alone. A second whole run, with the grid and scan
  fixes in, passed setup and hold in every mode and corner and failed only
  on 41 such drivers (all INVx4, worst 348 ps against 320 ps). It was
  stopped there, and every inverter or buffer that drives a write net now
  takes the strongest size of its kind.

Figures
-------

Flow figures of commit 66d1502 at the slow (SS) and fast (FF) corners,
from the flow's own estimates and, for the final stage, its extraction.

======================  ===========  ==========  ===========  ==========  ==========
stage                   SS setup     SS hold     FF setup     FF hold     overflow
======================  ===========  ==========  ===========  ==========  ==========
clock tree              +26.0        +23.1       +246.8       +10.0
global route, repaired  +24.8        +22.7       +253.2       +10.4       249 tracks
final, extracted        +25.0        +22.9       +274.5       +11.1
======================  ===========  ==========  ===========  ==========  ==========

The tree has 236.8 to 251.4 ps of latency at SS and 14.6 ps of skew. Hold
repair added 622 buffers after the tree and 270 after global route. The
overflow is against the capacity that the 25% layer adjustment leaves,
and every such gcell edge still has free tracks. Detailed routing ended
with no violation, and antenna checking found none. After routing the
utilization is 54.72%, with 4.2% of the cells in SLVT.
