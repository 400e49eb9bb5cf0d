Input hold margin for flat timing of the hierarchy
==================================================

The whole runs of ``signoff-2`` passed the top's own sign-off with hold at
+8.7 ps (shift, FF), while flat timing of the whole hierarchy missed hold
at FF by 0.8 ps (func) and 2.8 ps (shift) on three paths from
``ref_valid``, ``ref_data[61]`` and ``cur_data[8]`` to the stream entry's
registers. Reading the worst path again with the sign-off run's netlists
and parasitics gave the same figure:

.. code-block:: text

   Startpoint: ref_valid (input port clocked by clk)
   Endpoint: u_stream_entry.u_reference_buffer.out_data[217]$_DFFE_PP_
    1.2  399.2 ^ u_part4/u_best_tracker.g_entry[17].stored_cost[11]$_DFF_P_/CLK
    0.0  399.2 ^ input external delay
   ...
    1.9  472.7 ^ u_stream_entry.u_reference_buffer.out_data[217]$_DFFE_PP_/CLK
          -0.8   slack (VIOLATED)

The port budgets count from the register whose arrival lies nearest the
mean over the design's registers. In flat timing those are mostly the
partitions' (399 ps at FF, a partition's flop), while the top's own
sign-off sees the partitions as views and takes the top's registers alone,
about 15 ps later at FF. An input path therefore keeps about 12 ps less
hold slack flat than in the top's run.

Fix
---

The top's flow repairs hold at its inputs with a guard band: while the
tree and global-route stages repair, the constraints set each input's
minimum delay to minus the guard (``port_hold_guard`` in the constraints,
``input_hold_guard`` in the top's setup). Sign-off, the views and the later
stages read the constraints without it. Since the extra hold buffers can
sit after the gate where a short data path and a long control path meet
(``ref_valid`` through the entry buffer's select, 5 buffers ahead of
``out_data[63]``), setup repair runs once more after the global-route
stage's hold repair. The top's ECO keeps the same guard while it repairs.

Runs
----

Each variant laid the top out from the same synthesized netlist on the
partition of ``signoff-2``, on four threads, with the guard and the second
setup repair set from the environment. Flow figures are from the final
stage's extraction. A first set of four variants ran against a stale
partition build in the working folder and was discarded.

=========  =======  ==============  ===============  ============  ========
variant    guard    setup again     SS setup (TNS)   FF hold       router
                    after hold                                     markers
=========  =======  ==============  ===============  ============  ========
z          0 ps     no              0.0 (0.0)        +11.0         0
a          10 ps    no              -30.5 (-239.7)   +11.9         0
b          10 ps    yes             -31.0 (-244.2)   +12.1         0
e          15 ps    no              -9.3 (-23.8)     +11.2         0
c          15 ps    yes             0.0 (0.0)        +11.2         0
f          20 ps    yes             0.0 (0.0)        +10.0         0
=========  =======  ==============  ===============  ============  ========

Variant z reproduces the layout of ``signoff-2``. The outcome is not
monotonic in the guard: a and b lose 30 ps of setup on the rate-control
decoder's and the stream entry's registers that end long ``rc_valid`` and
``ref_valid`` paths, where hold buffers landed after the select gate. The
choice rests on the measured variant, not on a trend.

Variant c then had the sign-off command's ``slack`` and ``electrical``
checks (``--only``): both pass, setup 0.0 ns with the lockup latches
borrowing, hold +11.2 ps. Flat timing of the hierarchy with that run's
netlist and parasitics and the partition's from ``signoff-2``:

===========  =====================================  ==============
mode, corner  setup by kind                          hold
===========  =====================================  ==============
func, FF     inputs +195.0, latches +88.5            +9.3 (inside
                                                     the partitions)
shift, FF    inputs +872.8                           +9.3
func, SS     registers +33.7, inputs +17.0,          +25.6
             latches 0.0 (borrowing)
shift, SS    inputs +832.6                           +25.6
===========  =====================================  ==============

All four pass; the worst hold is now inside the partitions, as in their
own runs. The inputs' setup margin at SS fell from +25.9 to +17.0 ps.
Flat timing on the flow's own extraction did not reproduce the miss of
``signoff-2`` (it read +9.3 ps on the unchanged layout), so the flat check
is judged on the sign-off runs' parasitics only.

The flow's defaults are those of variant c (guard 15 ps, setup repair
again after hold).
