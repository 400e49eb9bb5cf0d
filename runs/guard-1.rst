Release 1.2 top: port guard bands against flat timing
=====================================================

Release 1.2's top was laid out on the base partition (213.35 x 142.56 µm,
scan pins over the buses' span) with release 1.1's settings, and then
again with one change at a time to the guard bands that its repair uses at
the ports. Each layout came from the same synthesized netlist on four
threads. The sign-off command ran its slack, electrical and routing checks
on each (``--only slack,electrical,routing``), and flat timing of the
hierarchy read that run with the partition's whole run
(``build/signoff/me_part_release12``). Release 1.1's flat hold of
``axil_arready`` in shift mode at FF was +3.9 ps, held by nothing in the
flow.

Flat timing counts every port budget from the mean clock arrival of all
registers, which the partitions' registers set. At SS that mean lies later
than the top's own, so the inputs lose setup, and at FF the outputs and
inputs lose hold. The register port's flops sit behind the divider's gate,
which in shift mode passes ``clk`` straight through, so they are clocked
about 80 ps before the partitions' registers (427 ps against a partition
flop at 505 ps in the worst path below).

Runs
----

Slacks in ps. "Own" is the top's own sign-off, "flat" the check of the
hierarchy. The guards are those of the top's repair at the clock-tree and
global-route stages, in ps: input hold, input setup, output hold and the
register port's output hold.

=======  ===================  ==========================================  =====================================
variant  guards               own sign-off                                flat timing
=======  ===================  ==========================================  =====================================
a        15, 0, 0, 0          setup -18.5 at SS (the flow's final         not run
                              report, ``cur_valid`` behind four hold
                              buffers)
b        0, 0, 0, 0           pass                                        SS inputs -3.1 (``ref_valid``), FF
                                                                          hold +1.4 (``reg_phase``), shift FF
                                                                          +2.1 (``axil_arready``)
c        0, 75, 15, 30        slew of one pin in shift 337.8 against 320  SS inputs +32.6, FF hold +3.3, shift
                                                                          FF +0.1 (``axil_arready``)
d        0, 75, 15, 90        hold -0.6 at FF (``rc_data[5]``)            SS inputs +47.6, FF hold +6.5, shift
                                                                          FF -8.0 (``rc_data[5]``)
e        15, 75, 15, 90       hold -2.6 at FF in shift (``rc_valid``)     FF hold -8.9, shift FF -6.0
f        15, 75 streams only  pass                                        SS inputs -3.9 (``rc_data[29]``), FF
                                                                          hold +9.9 in both modes
g        f, 20 rate control   hold -2.9 at FF (result slice)              SS pass, FF hold -3.2
h        g, last hold pass    pass, hold +0.3 at FF (result slice)        SS pass, FF hold -0.3 in both modes
         at 20
=======  ===================  ==========================================  =====================================

In c the output guards were written with the sign of the inputs' guard. A
positive minimum output delay makes hold easier, so they changed nothing,
and c's figures are those of no output guard. From d on they have the right
sign.

Cause and fix
-------------

The input hold guard of the earlier releases is still needed: without it
(d) the rate-control inputs held -8.0 ps flat in shift mode. A setup guard
on every input (e) then left the global-route stage's hold repair unable
to pad those same inputs, since it keeps setup, so the setup guard goes on
the stream inputs (75 ps, whose valid signals fan out to whole buffers)
and a smaller one on rate control (20 ps). The outputs keep 15 ps more
hold in the repair, and the register port's outputs 90 ps, which covers
the 80 ps by which their flops run ahead in shift mode. With these,
``axil_arready`` is no longer among the thin paths.

What is left is a result slice of the top. The flops of
``g_result[1].u_result_slice`` hang on the taps of two columns, whose
arrivals at FF differ by 71 ps (``out_valid`` clocked at 398 ps,
``out_data[51]`` at 469 ps), and its paths from ``out_valid`` to
``out_data`` (data and scan input) are the thinnest of the top. The second
setup repair of the global-route stage took one of them from +9.3 to
-2.9 ps, so a last hold repair follows it (g to h), and it aims at 20 ps
because detailed routing took another 10 ps from that path against the
global-route estimate. The base then passes its own sign-off with +0.3 ps
there, and flat timing reads -0.3 ps on ``out_data[80]``, whose own
hold is +9.2 ps: flat timing reads that path 9.5 ps worse than the top
alone.

::

   Startpoint: g_result[1].u_result_slice.out_valid$_SDFFE_PP0P_
   Endpoint: g_result[1].u_result_slice.out_data[51]$_DFFE_PP_
   0.3980 ^ g_result[1].u_result_slice.out_valid$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
   0.4689 ^ g_result[1].u_result_slice.out_data[51]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   0.0003   slack (MET)

The metal ECO mends it: after its first route it reads hold on extracted
parasitics and gives each register end under 15 ps at FF, with at least
100 ps of setup at SS, a free spare buffer (``out_data[80]``,
``out_data[51]``, ``out_data[119]`` and one request-path stage, four
buffers). The post-ECO top's own hold at FF is then +16.1 ps in the ECO's
report. The figures of both releases' sign-off runs and flat timing are in
``runs/signoff-5.rst``.

Not done: the tree's assignment of a slice's flops to two column taps was
not changed, because the base was already being signed off. The base's
flat hold at FF stays 0.3 ps short.
