Top clock plan at 833 ps
========================

Release 1.3's top must bring its register taps, the register port's clock
gate and the partitions' registers to one mean arrival on the routed
layout, within 10 ps at SS and FF in both modes, so that the port budgets
mean the same in the top's own timing and in flat timing of the
hierarchy. The project's clock report (``scripts/clock_balance.tcl``)
measures each group's mean flat, from the sign-off command's netlists and
parasitics, against the mean over all registers. The layouts below were
built on release 1.3's first partition (run ``ir-2``, first row) unless
named, and read by the sign-off command's ``slack`` and ``clocks`` checks,
flat timing and the clock report.

Release 1.2's layout at 833 ps (run ``speed-1``) had the strip's tap
20.1 ps, column 0's 12.9 ps and the gate 17.6 ps early at SS. In release 1.2
the tree stage balances the taps on its own wire estimate, and the guard
bands made up the rest.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - layout
     - change
     - clock report, worst group
     - sign-off and flat timing
   * - a
     - guard bands removed; slices on one tap; tap balance at the
       global-route stage on its estimate
     - column 1 -57.9 ps at SS, -42.6 ps at FF
     - hold -9.0 ps at FF on ``rc_data`` (17 ends)
   * - b
     - balance moved after detailed routing, on extracted parasitics, with
       one kind of delay cell
     - columns 1 and 3 -18 ps at FF (stage's own figures)
     - not run
   * - c
     - two kinds of delay cell and the tap buffer's Vt, three rounds
     - column 2 +12.1 ps at SS; FF within 7.5 ps
     - both pass; hold +5.7 ps
   * - d
     - later rounds one change a group; the tree's first buffer's Vt
     - **within 8.5 ps at SS and 5.1 ps at FF**
     - slack passes (hold +4.8 ps); flat -2.0 ps setup at SS and -1.0 ps
       hold at FF on inputs
   * - e
     - request stages fenced by column; input guard bands of 5 ps setup
       and 6 ps hold
     - column 3 +18.3 ps at SS (stage's own figure +11.1 ps)
     - hold -3.8 ps at FF, a scan path from ``g_fwd[2]`` to ``g_result[2]``
   * - f
     - release 1.3's partition with the drop fixed (run ``ir-2``); cuts'
       resistance in the layout tool's extraction; hold margin 20 ps in
       the balance stage's repair
     - not run
     - setup -0.6 ps at SS on ``rc_data[1]`` behind seven hold buffers
   * - g
     - hold margin 10 ps in the balance stage's repair
     - column 1 +11.2 ps at SS, column 2 -12.5 ps at FF; partitions'
       columns 19 ps apart
     - setup passes; hold -6.2 ps at FF on slice scan paths (11 ends)
   * - i
     - extraction by the open tool in the balance and final stages and in
       the partition's final stage; hold margin 24 ps on register paths
     - within 9.3 ps at SS (the strip) and 5.0 ps at FF
     - slack passes; flat -4.7 ps setup at SS on inputs
   * - n
     - the partition's mean arrival behind its pin measured in its views
       session; hold margin back to 10 ps; pins and spares at release
       1.2's places (run ``release13-1``)
     - see ``runs/release13-1.rst``
     - see ``runs/release13-1.rst``

Causes
------

The global-route estimate reads the column taps' trees about 40 ps later
than extraction does, so layout a took delay out where none was to spare.
Balancing on extracted parasitics after detailed routing (a stage of its
own, ``flow/me_top/balance.tcl``) removes that error. Each round measures
every group at SS and FF, tries one more delay cell of each kind ahead of
the group's tap and the other Vts of the tap buffer and of the first
buffer behind it, picks the changes that bring the group nearest the mean
at both corners, and routes the changed nets again. Delay cells scale by
1.6 to 1.9 from FF to SS with their kind and Vt, while the partitions'
insertion, with more wire in it, scales by about 1.5. One kind of cell
can therefore set a group right at one corner only, and two kinds and the
Vt of the tap's buffers are needed to place it at both.

Layout e's own figure for column 3 was 7 ps better than the clock report's.
Sign-off extracts with the kit's via resistance (17.2 ohm a cut from V1 to
V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm above), which the
technology LEF does not carry. Setting the cuts' resistance before the
layout tool's extraction (layouts f and g) was not enough: on layout g
the layout tool's extraction still put the clock at the partitions' pins
65 ps earlier at SS than sign-off's did (411.6 against 477.1 ps at
``u_part0``, midway 439.5 against 508.5 ps), and the groups that the stage
had balanced within 10 ps read up to 19 ps apart in the clock report. The
open tool's extraction with the same via values gives sign-off's figures
(477.2 ps). The balance stage, the top's final stage and the partition's
final stage, whose parasitics make its timing views, now extract with the
open tool in a session of their own.

Between two column taps, the slices' scan paths held 16 ps lower at
sign-off than in the stage's repair on layout g, which the layout tool's
extraction explains. Layout i repaired hold with a margin of 24 ps on
register paths; with the open tool's extraction the stage's figures equal
sign-off's, and layout n repairs hold with the usual 10 ps.

Layout i also showed that the views' insertion delay misplaces the
partitions: its middle lay 6 ps before the partitions' registers' mean
at SS, so the strip, balanced to it, stood 9.3 ps early in flat timing and
its inputs missed setup by 4.7 ps. The partition's views session now
measures the mean arrival of its registers behind its clock pin at the
25 ps slew that the top's tree gives it (237.7 ps at SS, 145.0 ps at FF),
which equals flat timing's, and the balance stage takes that.

The top's hold buffers numbered 4,419 in release 1.2 and 5,000 in layout
n; the partition's 1,302 and 1,721.

Guard bands
-----------

The inputs keep guard bands measured on layout d: sign-off's mean arrival
of the top counts the lockup latches, which the layout tool's leaves out,
and read the inputs' hold 5.3 ps lower at FF than the flow did, and flat
timing read them 2.0 ps short of setup at SS. The repair therefore adds
5 ps to the inputs' maximum delays and 6 ps to their hold. The outputs
and the register port keep none. Release 1.2 had 15 ps of hold on every
input, 75 ps of setup on the streams and 20 ps on rate control, 15 ps of
hold on the outputs and 90 ps on the register port's outputs.
