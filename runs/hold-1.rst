Top hold buffers and the clock plan
===================================

The top's final layout, the one that its whole sign-off run judged, holds
5,639 hold buffers among its 23,506 cells. Hold repair added them in three
calls:

=====================  ===================  ==========  ========
repair                 ends below margin    worst       buffers
=====================  ===================  ==========  ========
after the clock tree   907                  -56.7 ps    3,159
global route, setup    347                  -14.3 ps    394
global route, hold     55                   -2.4 ps     2,086
=====================  ===================  ==========  ========

Each buffer was traced forward to the pins that it feeds, and the buffers that
feed one another were taken as one tree (1,752 trees). The worst hold path
through the pins that a tree feeds names its start and end. The slack before
repair is that of the same path with every hold buffer taken out of the final
database, on placement estimates. The slack after repair is read with the
final extracted SPEF. With the buffers in place, the estimates read 8 to 11 ps
worse than extraction at FF on every group, so the slack before repair is
pessimistic by about as much.

Where the buffers sit
---------------------

Hold slack in ps, worst of each group. Start and end name the unit or the
port group, and ``/SI`` marks a scan input.

======================================  ========  ==============  ==============
start to end                            buffers   before          after
                                                  SS / FF         SS / FF
======================================  ========  ==============  ==============
``ref_`` inputs to stream entry         2,152     -56.1 / -48.6   80.3 / 23.2
``cur_`` inputs to stream entry         1,176     -53.0 / -46.8   81.4 / 23.5
``axil_`` inputs to register file       339       -57.4 / -44.2   95.4 / 26.9
``rc_`` inputs to rate-control          272       -64.2 / -50.0   79.6 / 29.5
``md_ready`` to result merger           9         -31.6 / -38.6   139.8 / 45.1
partition ``res_`` to result slices     771       76.6 / 33.4     169.9 / 75.3
result slice to result slice            418       41.7 / 8.0      86.1 / 31.8
strip units among themselves            366       42.2 / 5.6      75.7 / 30.4
result merger to ``md_`` outputs        80        89.3 / 40.9     105.3 / 46.7
partition ``fwd_`` to request path      30        109.3 / 36.1    224.7 / 104.7
scan inputs along the spine             25        19.1 / -1.4     45.1 / 19.0
rate-control to ``rc_ready``            1         104.1 / 46.6    122.0 / 54.6
======================================  ========  ==============  ==============

Of the 5,639 buffers, 4,082 lie on paths that missed the 10 ps hold margin
before repair, and all but 139 of those on paths from input ports. The other
1,557 lie on paths that met the margin without them: the result chain, the
strip's register file and rate-control decoder, and the ``md_`` outputs. The
median slack before repair of the result chain's buffered paths is +54 ps at
FF.

Ports
-----

Every input's delay counts from the clock arrival at the register nearest the
mean arrival, which is a result-slice register on column 0's tap. Hold compares
that pin's early arrival with the port register's late arrival, and no clock
reconvergence credit is given between the two, although both branches share
the trunk up to the register tree's west branch. At FF:

.. code-block:: text

   358.7 ^ g_result[0].u_result_slice.busy$_SDFFE_PP0P_/CLK    (reference pin, early)
     0.0   358.7 v input external delay
   407.7 ^ u_stream_entry.u_reference_buffer.spare_data[17]$_DFFE_PP_/CLK  (capture, late)
     8.0   415.7   clock uncertainty
     0.0   415.7   clock reconvergence pessimism
     6.1   421.7   library hold time

The derates on 412 ps of mean latency at FF put the two arrivals 49 ps apart,
and on 632 ps at SS, 69 ps. With the uncertainty and the flop's hold time a
port path at FF needs 63 ps of its own delay, and the repair adds its 10 ps
margin. The port's input buffer and one gate give about 32 ps. Each of the
1,106 port trees therefore took about 3.6 buffers (6.3 on the register port).
The registers' spread is no part of it: the port registers lie within 9.5 ps
of the mean at SS and 5.2 ps at FF in the sign-off run, against 45.5 ps
allowed.

The buffers also cost setup at SS, where a ``BUFx2`` is about 2.5 times as
slow as at FF. The worst input path, from ``ref_valid`` through the load
select of the reference stream's entry buffer to one of its data registers,
meets setup by 28.9 ps with four hold buffers (141 ps) in it.

Padding
-------

The layout tool's hold repair aims past the margin at ends that meet it
narrowly as well as at those that miss it. The 2,086 buffers of the last repair
after global routing were placed for 55 ends that fell short of the 10 ps
margin by up to 12.4 ps, and most went to the result chain and strip paths
around them. The padding costs setup where it lands on a long path. In a
scratch build of the flow as it stands, the worst register path at SS runs
from the stream entry to the rate-control decoder's ``word_data[72]`` and meets
setup by 20.6 ps, after eight hold buffers (210 ps) at its end, on a pin whose
hold slack before repair was at least +38 ps at FF.

With the repair limited to the ends that miss the margin, a scratch build from
the same netlist (commit 895df14) took 1,471 hold buffers fewer, hold still
met the margin (+10.6 ps at FF against +13.2), and the worst register path at
SS rose from 20.6 to 131.9 ps.

Candidates
----------

Each was judged against what it saves of the port buffers, which are the
only ones that the clock plan causes.

* **Port registers on an earlier branch.** The 839 registers behind the
  stream and link inputs were given their own tap on the strip's leg and left
  out of the balance. Their tree came out 26 ps later than the rest of the
  strip, not earlier, because they spread over the whole height of the strip,
  and the build took 4,101 hold buffers against 3,309. A lead can only be
  had by delaying every other group past them, which adds latency, and with it
  derate, to every port path. From the slack before repair, a lead of 23 ps at
  SS (15 ps at FF) would save about 1,200 port buffers and put the port
  registers about 18 ps ahead of the mean, within the 45.5 ps port-skew limit.
  It would cost the stream inputs the same 23 ps of setup, of which they have
  28.9 ps, and about 50 ps more latency on all other registers and the
  partitions' trees. Not taken.
* **Skew along the spine that follows the data.** The spine's 1,244 buffers
  (result chain, partition ``res_`` and ``fwd_``, scan hops) sit on paths that
  met the margin before repair, so skew has nothing there to win. The forward
  bus runs east and the result chain west through the same columns, so skew
  that helps one chain's hold costs the other's. Not taken.
* **Less latency at the top's registers.** The port paths lose about 10% of
  the mean latency. The top's registers are held back to the partitions'
  registers, 404 ps of partition pins plus 213 ps of insertion at SS. Clocking
  them 200 ps earlier would save about 20 ps at SS and 13 ps at FF on each
  port, and put 200 ps of skew on each of the partitions' ``fwd_`` and ``res_``
  pins, more than a thousand paths, against their 40% budgets. Not taken.

Decision
--------

The clock plan stays as it is. About 3,300 port buffers remain the price of
port budgets that count from the mean arrival with the full derate on the
reference pin's branch. Hold repair that pads only the ends that miss the
margin (a setting of the layout tool) would save about 1,500 buffers and
give the register paths about 110 ps more setup at SS, but it lowers the
sign-off hold at FF from +9.7 to +7.8 ps on a spine scan hop, and flat
timing reads shift-mode hold at FF 4 to 6 ps below the top alone. The
flow keeps the padding for the first release, since setup of every kind of
path is met with it.

=========================  =============  =============  =============
figure                     scratch        padding off    port tap
=========================  =============  =============  =============
hold buffers               4,780          3,309          4,101
cells                      22,833         20,484         21,321
hold SS / FF, final        27.3 / 13.2    22.5 / 10.6    25.5 / 12.4
setup FF, final            99.4           125.9          114.7
register paths setup SS    20.6           131.9          133.8
input paths setup SS       23.8           28.1           20.4
router violations          30             31             30
sign-off hold SS / FF      27.2 / 9.7     22.1 / 7.8
sign-off setup TT / FF     10.0 / 100.5   55.4 / 130.3
=========================  =============  =============  =============

The scratch builds used the netlist of the reference layout and the flow
scripts of commit 895df14, and were built to the final database at four
threads. The first column is the flow as it stands, the second the same with
padding off, the third padding off and the port tap. Setup at SS reads 0.0 ps
in the final report of all three, since the lockup latches borrow, and the
register and input rows are the worst paths without the latches. The sign-off
rows come from the command's slack check alone (``--only slack``, both modes,
SS, TT and FF), which passed on both builds. With padding off its worst hold
is a scan hop along the spine, ``g_fwd[2]`` to ``g_result[2]`` at +7.8 ps at
FF, 2.8 ps under the flow's own figure.

Not checked
-----------

Slack before repair rests on placement estimates of a database whose other
cells were placed around the buffers. The scratch builds ran no GDS, and the
sign-off command ran only its slack check, and not on the port-tap build. The
30 and 31 router violations are those at the partition pins in
``top-3.rst``. The partition's views were those of its routed layout of
commit 66d1502. A lead for the port registers was estimated, not built.
