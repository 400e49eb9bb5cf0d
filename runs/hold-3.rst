Release 1.1 top: hold padding, input guard bands and the grid at the partitions
===============================================================================

Release 1.1's top is rebuilt on the smaller partition (212.49 x 141.48 µm),
whose clock tree now passes 656 gates. Two settings of release 1.0's top
were decided again, with figures: the hold repair that pads ends which
already meet the margin (``runs/hold-1.rst``), and the input guard bands of
15 ps (hold) and 75 ps (setup) measured on release 1.0's trees
(``runs/hold-2.rst``, ``runs/eco-3.rst``). The 75 ps setup guard belongs to
the ECO's repair, and release 1.1 has no ECO, so only the hold guard was in
question.

Runs
----

Each variant laid the top out from one synthesized netlist on release
1.1's partition views, on four threads, with ``HOLD_PADDING`` and
``INPUT_HOLD_GUARD`` set from the environment (``make release11/layout-top
TOP_BUILD=...``). The sign-off command ran its slack and electrical checks
on each (``--only slack,electrical``, routing too on d), and flat timing of
the hierarchy read those runs with the partition's run of the same checks.

=======  =======  ==========  ============  ======  ===========  ============  ==============  =================  ==================  ======
variant  padding  hold guard  hold buffers  cells   top hold FF  top setup FF  flat SS inputs  flat FF hold func  flat FF hold shift  router
=======  =======  ==========  ============  ======  ===========  ============  ==============  =================  ==================  ======
a        on       15          5,742         23,634  +11.5        +58.3         +24.5           +10.3              -5.5                144
b        off      15          3,869         21,761  +11.4        +81.9         +20.6           +10.3              +1.1                160
c        off      0           3,015         21,109  +0.8         +77.1         +26.0           +0.8               +0.8                155
d        off      15          3,424         21,209  +10.7        +80.5         +11.0           +10.3              +5.3                0
=======  =======  ==========  ============  ======  ===========  ============  ==============  =================  ==================  ======

Slacks in ps. Cells and buffers are those of the final database, taps and
fillers left out. Setup at SS reads 0.0 ps in every run, since the lockup
latches borrow. The worst register path at SS, without the latches, is
+14.3 ps with padding and +48.4 ps without.

Padding
-------

With padding the repair put 5,742 hold buffers into the top, 1,873 more
than without, for no hold that sign-off or flat timing needs: the top's
own hold at FF is the same (+11.5 against +11.4 ps). It cost 34 ps of
register setup at SS and 24 ps at FF. Release 1.1 repairs hold only at ends
that miss the margin (``HOLD_PADDING`` 0, the default).

The worst flat hold of every variant is the register port's
``axil_arready`` in shift mode at FF. In shift mode ``clk_reg`` is ``clk``
through the divider's open gate, so ``read_ready`` is clocked at 396 ps,
while flat timing counts the output's budget from the mean arrival of all
registers, now a partition flop at 472 ps. The partition's tree is about
70 ps deeper than release 1.0's, since it passes the clock gates. The path
therefore needs about 63 ps, and the layouts give it 57 to 69 ps (the
variants place that output's buffer differently). The top's own sign-off
reads the same path at +10.7 ps.

Input guard
-----------

Without the guard (c) the top's hold at FF falls to +0.8 ps on the
rate-control request register, and one remapped gate breaks the slew limit
(337 ps against 320 ps). With 15 ps (b, d) flat hold at FF is +10.3 ps in
func mode. The guard stays at 15 ps. The inputs' flat setup at SS is
+11.0 to +26.0 ps with no setup guard, so none is set.

Router at the partitions
------------------------

Variants a to c left 144 to 160 router violations, all along the lower
row's pin edge (y = 141.58 µm): the core grid's M5 straps, cut at the
partition's edge, ended 29 nm from the partition's own shapes on the
lower row, where the rows' grid put them (0.63 µm in release 1.0). The
grid of the partitions now keeps a halo of 0.5 µm, which stops the core's
straps short of every partition. Variant d is b with that change: no router
violation, and the sign-off routing check passes.

Decision
--------

Release 1.1's top is variant d: no padding, a 15 ps input hold guard, no
setup guard, the grid's halo at the partitions. Its own hold at FF is
+10.7 ps and its worst flat hold +5.3 ps (shift, FF).

Not checked
-----------

Only slack, electrical and (on d) routing were run on the variants, and no
DRC, LVS, IR or power. The shift-mode output hold of the register port
varies by several ps between layouts of the same settings, and no guard in
the flow covers it, since the flow repairs in func mode only.
