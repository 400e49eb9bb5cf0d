============================
Ruapehu-ME integration notes
============================

Ruapehu-ME is handed to the encoder as two hardened levels. ``me_top`` is
the block that the encoder places. It holds eight instances of ``me_part``
(``u_part0`` to ``u_part7``) in two rows of four on a horizontal spine, and
the shared logic in a strip at the west end. Each level comes in two releases,
and each release gives every level a GDS, a LEF abstract, Liberty at the
SS, TT and FF corners, a netlist, a SPEF and constraints for each mode.

The search, the behaviour at the ports and the timing budgets are given in
the Ruapehu-ME specification and the Ruapehu-ME interface manual. These
notes give what the integrator needs to place, connect, power and time the
block. A figure that comes from a run names that run. Run records are kept
in ``runs/``, with the run table in ``runs/runs.csv`` and the sign-off
figures in ``runs/signoff.csv``.

Releases
========

The first release is built and signed off on the ASAP7 kit as it stands.
The post-ECO release takes the kit update (specification, Kit update) by an
ECO on the frozen routed databases of the first release. The partition is
taken first, and the top follows on the partition's post-ECO views.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - First release
     - Post-ECO release
   * - Cells
     - x1 flops, latches and clock gates and SLVT inverted AND-OR cells
       wherever synthesis and repair chose them. The partition holds
       13,705 x1 scan flops and 65 SLVT cells of the banned class, the top
       3,212 x1 scan flops, 5 x1 flops, 41 x1 latches and 19 SLVT cells
       (run ``signoff-3``).
     - Each such cell is swapped for its x2 twin, one site wider, or for
       the same cell in LVT. Repair may add buffers and resize swapped
       cells, and removes no cell.
   * - Clock gates and lockup latches
     - ``ICGx2`` and ``DLLx2``, instantiated by name, which repair may size:
       the top's final layout holds 41 ``DLLx1`` among its 72 lockup
       latches (run ``signoff-3``)
     - The same cells, each ``DLLx1`` swapped to ``DLLx2``
   * - Parasitics
     - The kit's extraction rules
     - M1 to M4 capacitance per unit length 10% higher, in the layer RC of
       the layout and in the extraction rules
   * - Placement
     - As routed
     - At least 90% of the unreplaced standard cells keep their places.
       A swapped flop with no free site beside it moves.
   * - Ports, pins and pin order, outline, macros, logic, clock tree
     - As routed
     - Kept, which the post-ECO sign-off configuration checks against the
       first release
   * - Partition utilization outside the macros
     - 54.15% after routing (run ``signoff-3``)
     - 55.28% after the ECO (run ``signoff-3``), against 56%
   * - Build
     - ``make layout-part``, ``make layout-top``
     - ``make eco-part``, ``make eco-top``. The top's ECO reads the first
       release's top from its DEF with the partition's post-ECO abstract,
       and routes again every net that has a wire on the partition's
       layers within 0.5 µm of a partition (run ``eco-3``)

Release 1.1 is a third release of both levels, built on the updated kit
from synthesis on with a smaller partition (see Release 1.1). Releases 1.0
and its ECO are built as before and stay available. Release 1.2 adds a
revision register and spare cells to release 1.1, and a metal-only ECO on
it adds a flag to the result header (see Release 1.2). Release 1.3 is a
1.2 GHz speed grade of release 1.2 after that ECO, in its place on the
chip (see Release 1.3).

Because ports, pins, outline and logic are kept, the post-ECO views replace
those of the first release in place. Only the swapped cells, the placement
and routing around them, the parasitics and the timing differ.
``make kit-update`` writes the update as applied under
``build/kit_update``: the banned cells, the layout's barred cells, the
layer RC and the extraction rules.

Release 1.1
-----------

Release 1.1 has the function, ports, clocks, modes, port budgets and cycle
counts of release 1.0 (specification, Release 1.1). Its partition carries
one vector per record in the cost unit and takes clock gates from
synthesis in place of most register enables. It is built on the updated
kit from synthesis on, so it holds no banned cell and needs no ECO. Its
views replace the post-ECO views, and these are what differ:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0 after the ECO
     - Release 1.1
   * - Partition outline
     - 218.65 x 146.34 µm
     - 212.49 x 141.48 µm, 1.50:1. The logic column is 30.24 µm wide, on a
       0.432 µm grid, in place of one macro pair.
   * - Die
     - 943.11 x 302.67 µm (285,447 µm²)
     - 918.38 x 292.95 µm (269,040 µm², 3.13:1). Channels 9.46 µm, spine
       9.99 µm.
   * - Partition pins
     - South edge, from 2 µm in bit order on M5
     - The same places for every signal pin but the scan pins, which sit
       over each eighth of the narrower width. The M6 supply pins follow
       the new height.
   * - Top pins
     - West strip and north and south edges
     - The same order and layers. Pins on the north edge and along the
       strip move with the lower die, by up to 9.7 µm in y.
   * - Partition abstract
     - Real shapes within 1 µm of the edge, every used layer closed beyond
     - Written the same way. The top's core grid keeps 0.5 µm from the
       partitions (run ``hold-3``).
   * - Cells
     - 57,125 in the partition, 22,230 in the top (run ``signoff-3``)
     - 47,176 in the partition, 13,122 of them flops and 656 clock gates
       (run ``signoff-4``)
   * - Power of a partition on the workload
     - 127.4 mW, 32.5 mW of it logic
     - 120.2 mW, 25.3 mW of it logic, and 0.93% drop (run ``signoff-4``)
   * - Partition timing
     - Setup +26.5 ps at SS, hold +10.2 ps at FF
     - Setup +20.3 ps at SS, hold +9.7 ps at FF (run ``signoff-4``)
   * - Top hold repair
     - Pads ends that already meet the margin
     - Repairs only ends that miss it, 1,873 buffers fewer (run ``hold-3``)
   * - Build
     - ``make eco-part``, ``make eco-top``
     - ``make release11``, from a copy of the sources in
       ``build/release11-source`` into ``build/release11``

The partition's clock tree passes 656 gates and is about 70 ps deeper at
FF than release 1.0's, and the views carry that in their arcs. The
top's clock plan balances its registers to the partitions' registers by
the views, as before.

Release 1.2
-----------

Release 1.2 adds a read-only ``REVISION`` register and spare cells to
release 1.1 in its base layers, and proves them with one functional change
made as a metal-only ECO (specification, Release 1.2). The base has the
function, ports, clocks, modes, port budgets and cycle counts of release
1.1. The ECO marks the last CTU of each band in the result header and
sets the metal revision to 1. These are what differ:

.. list-table::
   :header-rows: 1
   :widths: 19 23 29 29

   * - Item
     - Release 1.1
     - Release 1.2 base
     - Release 1.2 after the metal ECO
   * - CTU command bit 15 and result header bit 18
     - Bit 15 is ignored and bit 18 is 0
     - As release 1.1
     - Bit 18 marks the last CTU of a band, as rate control marks it in
       bit 15 (interface manual, Rate-control link and Results)
   * - ``REVISION`` at 0x044
     - Unmapped, reads 0
     - 0x0001_0200
     - 0x0001_0201
   * - Partition outline
     - 212.49 x 141.48 µm
     - 213.35 x 142.56 µm, 1.50:1, with a 31.10 µm logic column
     - The base's
   * - Die
     - 918.38 x 292.95 µm (269,040 µm², 3.13:1)
     - 921.83 x 295.11 µm (272,042 µm², 3.12:1) in the same arrangement.
       Channels 9.46 µm, spine 9.99 µm (specification, Die).
     - The base's
   * - Partition pins
     - Scan pins over each eighth of the width
     - Chain n's scan pins over the n-th eighth of the bus pins' span, on
       tracks between bus pins and at least 0.3 µm from any M5 strap.
       Every other signal pin in release 1.1's place.
     - The base's
   * - Top pins
     - West strip and north and south edges
     - The same order and layers, placed by the same rules on the new die
     - The base's
   * - Spare cells
     - None
     - 90 clusters in the partition (180 spare flops, 186.3 µm²) and 34
       in the top's west strip and spine (68 spare flops, 70.4 µm²), run
       ``signoff-5`` (see Spare cells)
     - The base's. The partition's part of the ECO takes three spare
       flops and ten spare gates, and the top's takes four spare gates of
       one cluster for command-word bit 9 (run ``signoff-6``).
   * - Top repair
     - A hold guard band of 15 ps at the inputs
     - Guard bands of hold at the inputs and outputs and of setup at the
       stream and rate-control inputs, and a last hold repair at 20 ps
       (specification, Release 1.2, Port guard bands of the top)
     - None after the ECO stage
   * - GDS
     - Release 1.1's layout
     - The base layers carry the spare cells and the revision ties
     - Differs from the base's in metal and via layers only. Every cell,
       fill included, stands where it stood.
   * - Partition abstract
     - Written as described under Partition abstract
     - Written the same way, on the new outline
     - The base's, unchanged
   * - Timing views, netlists and SPEF
     - Release 1.1's
     - The base's
     - Written again at both levels after the ECO, the top's with the
       post-ECO partition's views
   * - Build
     - ``make release11``
     - ``make release12/TARGET``, from a copy of the sources in
       ``build/release12-source`` into ``build/release12``
     - ``make release12-eco/TARGET``, from a second copy with the RTL
       patch of ``eco/release-1.2`` applied, in
       ``build/release12-eco-source`` into ``build/release12-eco``

Releases 1.0 and 1.1 and the base of release 1.2 ignore CTU command bit
15, and release 1.2 after its ECO and release 1.3 carry it to header bit
18, so rate control can set it for every release. Software tells the base
from the post-ECO release by ``REVISION``, which reads 0 in releases 1.0
and 1.1. Because ports, pins, outlines and abstract are kept, the
post-ECO views of both levels replace those of the base in place. Only
the wiring, the netlist's connections, the parasitics and the timing
differ.

Release 1.3
-----------

Release 1.3 is the block closed at 1.2 GHz in release 1.2's place on the
chip (specification, Release 1.3). Its function is release 1.2's after the
metal ECO. It drops into the place of either release 1.2 level without a
change to the floorplan, the bumps or the routing to the block. These are
what differ from release 1.2 after its ECO:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.2 after the metal ECO
     - Release 1.3
   * - ``clk`` at SS
     - 909 ps (1.1 GHz)
     - 833 ps (1.2 GHz)
   * - ``clk_reg``
     - 1,818 ps (550 MHz)
     - 1,666 ps (600 MHz), still ``clk`` divided by two
   * - Port budgets
     - The requirements' absolute figures: 320 ps on the streams, 450 ps
       on rate control, 410 ps on the results and ``reg_phase``, 910 ps
       on the register port
     - The same absolute figures, so every core-clock port path keeps
       76 ps less inside the block and the register port 152 ps less
   * - CTU command bit 15 and result header bit 18
     - Bit 18 marks the last CTU of a band, through the ECO's spare cells
     - The same function, in the base layers
   * - ``REVISION`` at 0x044
     - 0x0001_0201
     - 0x0001_0300
   * - Outline, die, pins and bumps
     - 213.35 x 142.56 µm partition, 921.83 x 295.11 µm die
     - Release 1.2's. Both levels' abstracts are compared with release
       1.2's after layout (outline and every pin shape), and every spare
       cell stands where release 1.2 has it.
   * - Spare cells
     - The ECO takes 13 spares in each partition and 4 in the top
     - All free again, in release 1.2's grid
   * - Power on the benches' workload at TT, and static drop
     - 120.0 mW a partition and 972.3 mW in all; drop 0.99% in a
       partition and 1.47% in the top grid on VDD
     - 135.1 mW a partition and 1,094.4 mW in all; drop 1.07% in a
       partition, over its 1.0% share, and 1.68% in the top grid on VDD
       (run ``signoff-7``)
   * - Clock plan
     - The top's taps balanced on the tree stage's estimate, routed
       means 26 ps apart at SS; guard bands of up to 90 ps in the top's
       repair
     - The top's taps, the register port's gate and each column of
       partitions balanced on the routed layout to one mean, within 10 ps
       at SS and FF as the project's clock report measures; input guard
       bands of 5 ps setup and 6 ps hold
   * - Build
     - ``make release12`` and ``make release12-eco/TARGET``
     - ``make release13/TARGET``, from a copy of release 1.2's patched
       sources with ``release-1.3/`` over them in
       ``build/release13-source``, into ``build/release13``; views in
       ``build/release13/me_part/views`` and
       ``build/release13/me_top/views``

Software tells release 1.3 from release 1.2 by ``REVISION``. The views of
both levels are written from release 1.3's constraints at 833 ps.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - File (LEVEL is ``me_part`` or ``me_top``)
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The final layout with the kit's standard cells. The top's GDS holds
       the partition's GDS of the same release.
   * - LEF abstract
     - ``LEVEL.lef``
     - Outline, signal and supply pins, and obstructions
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model at each corner, with the level's parasitics
   * - Netlist
     - ``LEVEL.v``
     - The final netlist, scan chains included
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics of the final layout
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The level's constraints in the functional and the shift mode

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Release
     - ``me_part``
     - ``me_top``
     - Targets
   * - First
     - ``build/me_part/views``
     - ``build/me_top/views``
     - ``views-part``, ``views-top``
   * - Post-ECO
     - ``build/eco/me_part/views``
     - ``build/eco/me_top/views``
     - ``eco-views-part``, ``eco-views-top``

``make layout-part`` and ``make layout-top`` build the views with the
layout. The corners are those of the ASAP7 libraries: SS (0.63 V, 100 C),
TT (0.7 V) and FF (0.77 V, 0 C). Post-ECO views are extracted with the
updated rules.

GDS
---

Both levels are streamed from their final DEF. The kit has no layout for
the fakeram macros, so each SRAM is an empty cell in both GDS files.

Liberty
-------

Each corner's view is written in a session with that corner alone loaded,
because with several corners loaded every view takes the slow corner's
clock-to-output. The top's view of a corner is written with the partition's
view of the same corner. The views are written from constraints without
a driving cell on the inputs, because the clock port's driver would
otherwise be counted into every arc (about 25 ps). The clock pin has ideal
slew in the view, so the reader's clock slew and loads apply.

Two properties of the views must be applied when they are read (run
``views-1``):

- The arcs are stored without on-chip variation. A late arc is the level's
  late arrival divided by 1.05, and an early arc its early arrival divided
  by 0.95. The reader's 5% derates put the variation back once.
- The load axis of an output's table is the whole capacitance on its
  driver, and the wire inside the level is given as the output pin's
  capacitance. The reader adds it to the load outside. For ``fwd_ref_request``
  the wire is 10.97 fF, and read at the outside 4 fF alone its arc looks
  31 ps fast at SS.

Read this way, every clock-to-output arc of the partition's views agreed
with the partition's own timing within 0.5 ps at SS and FF (run
``views-1``).

Netlist and SPEF
----------------

The top's netlist instantiates ``me_part`` eight times, and the partition's
netlist defines it. Timing across the hierarchy reads both netlists, links
``me_top``, reads the top's SPEF and then the partition's SPEF once for
each instance with ``-path u_partN``. ``make flat-timing`` does this on the
netlists and parasitics of the sign-off runs, in both modes at SS and FF,
and ``make signoff`` runs it on both releases.
ASAP7 has one set of extraction rules, so one SPEF serves every corner.

SDC
---

Each SDC is a copy of the level's constraints for one mode. Times are in
ps and loads in fF. The files source the sign-off command's SDC helper for
``at_mean_arrival``, which sets each port budget against the mean clock
arrival at the level's registers, through a reference pin once the clock
tree is built. A tool without that helper must give the budgets the same
reference.

Five Tcl variables change what the files set, and release 1.2's top reads
three more. The flow sets them only for its steps. With none of them set, the functional SDC holds
``scan_en`` and ``scan_in`` at 0, drives every input by
``BUFx2_ASAP7_75t_R``, gives every input a minimum delay of 0 and its
budget as the maximum, and counts the budgets from the clock itself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Set
   * - ``port_hold_guard``
     - To a time in ps, which the top's inputs take as a negative minimum
       delay while the top's flow and ECO repair hold (15 ps): flat timing
       of the hierarchy counts the budgets from the mean arrival of all
       registers, which lies earlier at FF than that of the top's own
       registers (run ``hold-2``)
   * - ``port_setup_guard``
     - To a time in ps, which the top's ECO adds to every input's maximum
       delay while it repairs (75 ps), since that mean lies about 70 ps
       later at SS (run ``eco-3``). In release 1.2 the top's clock-tree
       and global-route stages add it to the ``ref_`` and ``cur_``
       inputs alone (75 ps).
   * - ``rate_control_setup_guard``
     - Release 1.2. To a time in ps, which the top's clock-tree and
       global-route stages add to the ``rc_`` inputs' maximum delays
       (20 ps)
   * - ``port_output_hold_guard``
     - Release 1.2. To a time in ps, which the top's ``ref_``, ``cur_``,
       ``rc_`` and ``md_`` outputs and ``reg_phase`` take as a negative
       minimum delay while the same stages repair hold (15 ps)
   * - ``register_output_hold_guard``
     - Release 1.2. The same for the ``axil_`` outputs (90 ps), whose
       flops take ``clk`` straight through the divider's gate in shift
       mode (specification, Release 1.2, Port guard bands of the top)
   * - ``clock_tree_built``
     - To 1: the budgets take their reference pin from the built tree
   * - ``views_without_driver``
     - To 1: no driving cell on the inputs, as for the Liberty views
   * - ``scan_enable_free``
     - To 1: the scan enable and chain inputs are left free in the functional
       mode, with a budget, so that the layout repairs shift-mode hold

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - Port on the west edge of ``me_top``, and the ``clk`` pin of each
       partition
     - 909 ps (1.1 GHz), 833 ps (1.2 GHz) in release 1.3
     - 10 ns (100 MHz)
   * - ``clk_reg``
     - Generated inside ``me_top`` on the output of the divider's
       ``ICGx2``, with ``-edges {1 2 5}``
     - 1,818 ps, 1,666 ps in release 1.3, rising on every other rising
       edge of ``clk``
     - Not defined, since the register domain shifts on every ``clk``
       pulse

``clk_reg`` is synchronous and in phase with ``clk``, and no clock
crossing is asynchronous. Its phase leaves the block on ``reg_phase``,
so the AXI4-Lite master runs on ``clk`` and acts only at the core edges
that are register-clock edges (interface manual, Register clock phase).
While both resets are asserted, ``clk_reg`` runs at the ``clk`` rate.

Insertion
---------

The top's clock tree is built from a trunk. A feed runs from the ``clk``
port along the spine to a root, from which one balanced tree reaches the eight
partitions' clock pins and another the taps of the top's registers. A
delay chain at the root of the register tree holds the top's registers
back by the partitions' insertion delay, so that the registers of both
levels see ``clk`` at about the same time (run ``top-1``).

At SS the tree of the first release's top reaches the partitions' clock
pins 418.3 ps after the ``clk`` port, and its register taps 622.5 to
631.8 ps after it, before routing (run ``signoff-2``, the clock-tree
stage's log). The partition puts its registers about 210 ps after its
clock pin.

The sign-off run measures the mean arrival at each level's registers
(run ``signoff-2``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Mean clock arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk`` in ``me_top``, from its ``clk`` port
     - 663 ps
     - 517 ps
     - 434 ps
   * - ``clk_reg`` in ``me_top``, from its ``clk`` port
     - 666 ps
     - 518 ps
     - 434 ps
   * - ``clk`` in ``me_part``, from its ``clk`` pin
     - 210 ps
     - 157 ps
     - 127 ps

Port budgets count from this mean arrival, not from the clock port. An
outside register clocked at the same time as the block's registers has
the budget given below, and its skew to them adds to that budget or takes
from it. The spread of the port registers around the mean is given under
Sign-off status, against the 45.5 ps allowed.

Ports and budgets
=================

The ports of both levels, with their widths, clocks and behaviour, are
given in the interface manual (Ports of me_top, Ports of me_part,
Handshakes and requests). The budgets and their reasons are given in the
specification (Modes and timing, Partition port budgets).

A budget is the delay outside the level in the functional mode, counted
from the mean ``clk`` arrival at the level's registers, and for the
AXI4-Lite port from that of ``clk_reg``. Minimum outside delays are zero.
In the shift mode every port has 3 ns (30% of 10 ns), except the top's two
asynchronous resets, which keep their bound, and ``scan_en``, which is
held at 1.

.. list-table::
   :header-rows: 1
   :widths: 27 25 20 17 11

   * - Interface
     - Edge
     - Budget outside
     - Driver
     - Load
   * - ``me_top`` reference stream (``ref_``)
     - South, within 40 µm of the west corner
     - 320 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` current-CTU stream (``cur_``)
     - South, within 40 µm of the west corner
     - 320 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` rate-control link (``rc_``)
     - West
     - 450 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` results (``md_``)
     - North, within 40 µm of the west corner
     - 410 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` register port (``axil_``)
     - West
     - 910 ps against ``clk_reg``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` register clock phase (``reg_phase``)
     - West
     - 410 ps out
     -
     - 4 fF
   * - ``me_top`` resets (``rst_n``, ``axil_aresetn``)
     - West
     - Asynchronous, at most 909 ps, no hold check
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``me_top`` scan (``scan_``)
     - West
     - ``scan_en`` and ``scan_in`` held at 0, ``scan_out`` not timed
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_top`` clock (``clk``)
     - West
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``me_part`` forward port (``fwd_``), result port (``res_``) and
       ``rst_n``
     - Spine-facing edge
     - 364 ps in and out (40% of the period)
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``me_part`` scan (``scan_``)
     - Spine-facing edge
     - ``scan_en`` and ``scan_in`` held at 0, ``scan_out`` 364 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

Apart from the clock, the resets and the scan ports, every input goes
first into a flop and every output leaves from one. The exceptions are
``md_ready`` and ``res_ready``, which have no pin register, and
``axil_bresp`` and ``axil_rresp``, which are tied to 0. No combinational
path runs from an input to an output. The AXI4-Lite port has no
``axil_awprot`` or ``axil_arprot``.

The top's stream and result pins sit on M5 and M7, and its west pins on
M4 and M6. The partition's pins are on M5 along its spine-facing edge,
24 nm wide and 84 nm deep, with the forward and result buses in bit order
from the west end.

Resets
======

``rst_n`` resets the core domain and ``axil_aresetn`` the register domain
(specification, Resets). Both are active low and asynchronous at
``me_top``. Each enters only two-flop synchronizers of plain flops, so a
reset asserts two (at most three) cycles after its input falls and
releases two (at most three) cycles after it rises. No flop in the block
has an asynchronous reset pin. The partition's ``rst_n`` is synchronous and
comes from the top, registered once per spine column, so a partition in
column k enters and leaves reset k + 2 cycles after the top's core domain.
What the outputs do during and after each reset is given in the interface
manual (Resets at the ports).

``clk`` must run throughout a reset. Minimum lengths:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Reset
     - ``clk`` cycles
     - ``clk_reg`` cycles
   * - ``rst_n`` alone
     - 8
     - 4
   * - ``axil_aresetn`` alone
     - 8
     - 4
   * - Both together (power-up)
     - 8
     - 8, since ``clk_reg`` then runs at the ``clk`` rate
   * - ``rst_n`` at ``me_part``, synchronous
     - 7, which the top delivers from 8 at its pin
     - Not used

Scan
====

All flops but the reset synchronizers and the spare flops of release 1.2
are scan flops. The block has eight
chains, shifted in the ``shift`` mode with ``scan_en`` at 1 and ``clk`` at
100 MHz. ``scan_en`` also drives the test enable of every clock gate,
the divider's included, so every register shifts on every ``clk`` pulse.

Chain n enters at ``scan_in[n]`` and passes chain n of ``u_part0`` to
``u_part7`` in turn, each behind a lockup latch. It leaves ``u_part7``
through one more lockup latch, passes its share of the top's own flops
and ends at ``scan_out[n]``. The partition order and the latches are part
of the top's RTL (specification, Scan).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of a top chain
     - Cells
   * - Partition chain, in each of the eight partitions
     - 1,766 or 1,767 flops
   * - Top's own flops
     - 465 or 466 flops
   * - Lockup latches (``DLLx2``)
     - 9
   * - Whole chain
     - 14,593 to 14,602 flops

The lengths are those of run ``scan-1``. A full load takes about 146 µs at
100 MHz. The scan flops (``SDFH``) chain through QN, so a chain may invert
its data. ``make scan-flush-top`` traces every chain of the final netlist,
writes its length and whether it inverts to
``build/netsim/me_top/chains.txt``, and flushes it in simulation.

Floorplan and layers
====================

The die is 943.11 x 302.67 µm (run ``top-2``). The west strip is 40 µm
wide, and the partitions, 218.65 x 146.34 µm each, stand in four spine
columns at a pitch of 228.15 µm. Column k holds ``u_part<2k>`` in the upper
row (R0) and ``u_part<2k+1>`` in the lower row, which is mirrored about the
x axis (MX), so that every partition's pin edge faces the spine. The rows
stand at y = 0.037 and 156.247 µm, which leaves a 9.87 µm spine, and the
channels between columns are 9.50 µm.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Level
     - Signals
     - Clock
     - Supplies
   * - ``me_part``
     - M2 to M6, pins on M5
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``me_top``
     - M2 to M7, and only M7 over the partitions
     - M4 to M7
     - M1 and M2 rails, M5 and M6 straps where its cells stand, M7 straps
       over the partitions, M8 and M9 straps over the whole die, pins on
       M9

The specification allows the partition M1 to M6 and the top M1 to M7 for
signals, with M8 and M9 for power. M1 carries only the cells' pins and
the rails.

Partition abstract
------------------

The abstract keeps the partition's real shapes within 1 µm of its
boundary and closes M1 to M6 beyond. M7 and the layers above are free, and
the top crosses the partitions on M7 and lays its M7, M8 and M9 grid over
them. It has 285 signal pins and the two supply pins.

The partition's database holds a routing obstruction on M6, 0.2 µm deep
along the whole pin edge, so the partition's M6 starts at least that far inside
(448 nm at the nearest, run ``pins-1``). The obstruction is left out of the
abstract, because the abstract writer would close the pins under it. The
top enters each pin by a straight M5 wire or by a via from an M6 track
about 57 nm inside the edge, and the top's rows are placed for that
depth. With this abstract the top routed with no router violation and no
LVS short at the pins (run ``pins-1``). The top's abstract is written in
the same way.

Spare cells
===========

Both levels of release 1.2 hold spare cells, so that a later fix of
function or timing can be made in metal and via layers alone. Their
count, mix and placement rules are given in the specification (Release
1.2, Spare cells), with the clusters that each level holds.

A cluster is 17 cells in one row, in index order from west to east.
Each cell is named ``spare_<cluster>_<kind>_<index>``:

.. list-table::
   :header-rows: 1
   :widths: 30 24 28 18

   * - Instance
     - Cell (``_ASAP7_75t_R``)
     - Inputs
     - Output
   * - ``spare_<n>_dffhqn_0``, ``_1``
     - ``DFFHQNx2``
     - ``D`` tied, ``CLK`` on ``clk``
     - ``QN`` open
   * - ``spare_<n>_nand2_2``, ``_3``
     - ``NAND2x1``
     - ``A``, ``B`` tied
     - ``Y`` open
   * - ``spare_<n>_nor2_4``, ``_5``
     - ``NOR2x1``
     - ``A``, ``B`` tied
     - ``Y`` open
   * - ``spare_<n>_aoi21_6``
     - ``AOI21x1``
     - ``A1``, ``A2``, ``B`` tied
     - ``Y`` open
   * - ``spare_<n>_oai21_7``
     - ``OAI21x1``
     - ``A1``, ``A2``, ``B`` tied
     - ``Y`` open
   * - ``spare_<n>_aoi22_8``
     - ``AOI22x1``
     - ``A1``, ``A2``, ``B1``, ``B2`` tied
     - ``Y`` open
   * - ``spare_<n>_oai22_9``
     - ``OAI22x1``
     - ``A1``, ``A2``, ``B1``, ``B2`` tied
     - ``Y`` open
   * - ``spare_<n>_xor2_10``
     - ``XOR2x1``
     - ``A``, ``B`` tied
     - ``Y`` open
   * - ``spare_<n>_inv_11``, ``_12``
     - ``INVx2``
     - ``A`` tied
     - ``Y`` open
   * - ``spare_<n>_buf_13``, ``_14``
     - ``BUFx4``
     - ``A`` tied
     - ``Y`` open
   * - ``spare_<n>_tiehi_15``
     - ``TIEHIx1``
     -
     - ``H`` open
   * - ``spare_<n>_tielo_16``
     - ``TIELOx1``
     -
     - ``L`` drives ``spare_<n>_tie``

A tied input is on the cluster's net ``spare_<n>_tie``. In the partition
the clusters are numbered first over the logic strip and then over the
logic column, and in the top first over the west strip and then over
the spine. In each region they run grid column by grid column from west
to east, and in each grid column from south to north. The databases of
each release give every cell's place.

To use spare cells, an ECO takes spares near the logic that it changes,
because every new connection is routed in metal alone. The ECO stage of
the flow picks, for each new cell, the free spare of its kind nearest to
the cell that it serves. A spare is free when every input, a flop's clock
pin aside, is on its cluster's tie net and its output has no load, so a
spare that an earlier ECO took is not picked again. Tie cells are left out
of the pick. The ECO moves the inputs that the function needs from the tie
net to the function's nets and connects the output to the loads. Inputs
that the function does not need stay on the tie net as a constant 0, and
a constant 1 is wired from the cluster's ``TIEHIx1`` by the ECO's own
script. Gates, ties and tie nets carry a dont-touch attribute,
which keeps repair away from them. An ECO lifts it on the cells and nets
that it rewires, because the layout database refuses to connect or
disconnect a pin of a dont-touch cell or net. The flops need care in three
ways:

- A spare flop gives QN only, so its state reaches the loads inverted
  unless an inverter or an inverting gate restores it.
- It has no reset pin. A flop that must be reset takes the reset through
  a gate on its D input.
- It is not a scan flop and stays out of the chains, so scan neither
  loads nor observes it. Its clock pin is already a sink of the level's
  clock tree, so it needs no clock work.

Only the touched nets are then routed again. No cell is added, removed or
moved, and repair may use spare buffers and rerouting alone. A used spare
keeps its name, so a spare's connections, not its name, show whether it
is free. The metal ECO of release 1.2 takes three spare flops and ten
spare gates in the partition, and in the top four spare gates of one
cluster (``spare_12_nand2_2``, ``spare_12_nor2_4``, ``spare_12_nor2_5``
and ``spare_12_inv_11``), which form
``next = before | (terms & message[15])`` on
``u_rc_decoder.word_data[9]``. The terms are the two load terms that the
and-or cell of word bit 8 holds beside message bit 14 (specification,
Release 1.2, Metal-only ECO). The stage gives a spare buffer to any
register end of the top whose hold at FF its own timing reads under 15 ps
after its first route, and in run ``signoff-6`` it read none. The ECO
record of that run lists every spare taken.

Each later ECO also raises the metal revision by rewiring bits between
the tie pairs of ``REVISION`` (specification, Release 1.2, Revision
register). Going from metal revision 1 to 2, for example, moves bit 0 back
to its low tie and bit 1 to its high tie.

Power
=====

Both levels have one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical.
The partition's supply pins are its M6 straps, 27 of each supply, 0.288 µm
wide, 5.4 µm apart for each supply and running its whole width. The top
joins them to its M7 straps by 28-cut via arrays. The top's supply pins
are its M9 straps, 1.6 µm wide, one of each rail every 5.432 µm.

The top is fed at bumps on M9 (specification, Power grid and IR drop). It
has 400 bump sites with 16 µm pads, 200 on each rail. The bumps of each
rail stand every 38.02 µm in x and y, a sixth of the column pitch, so the
lattice repeats with the partitions. Bump columns 19.01 µm apart alternate
between VDD and VSS, and the rails are staggered by 19.01 µm in y. The
top's floorplan stage writes the sites to ``build/me_top/floorplan/bumps.txt``,
one line per bump with its rail, the x and y of the pad centre in µm and
the number of its rail's straps under the pad. It writes the nine feed
points of each bump, in the form of the sign-off configuration's power
sources, to ``sources.toml`` beside it. The drop below was analysed with
each bump as an ideal supply at those points, so it holds only for bumps
at these sites.

Static drop is limited to 3% per rail, shared as 1.0% inside a partition
and 2.0% in the top grid, at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Partition power on the bench workload
     - 127.4 mW, of which 94.9 mW is the SRAMs': 34.9 mW from their
       Liberty models and the 60 mW that the analysis adds for them
     - ``signoff-2``
   * - Whole block
     - 1.03 W, 1.47 A on each rail
     - ``signoff-2``
   * - Partition drop, VDD and VSS
     - 0.73% and 0.71%
     - ``signoff-2``
   * - Top grid drop, VDD and VSS
     - 1.51% and 1.09%
     - ``signoff-2``

Sign-off status
===============

One ``make signoff`` from a clean checkout of commit 455037b (run
``signoff-3``) rebuilt both releases and ran the sign-off command whole on
all four configurations. Every configuration gave SIGNOFF
PASS, and every project check passed on both releases, flat timing of the
whole hierarchy included; the README declares release 1.0 at that
commit.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``me_part``
     - ``me_top``
     - post-ECO ``me_part``
     - post-ECO ``me_top``
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - Setup, worst corner
     - +34.2 ps (SS)
     - 0.0 ps, with the lockup latches borrowing
     - +26.5 ps (SS)
     - 0.0 ps, lockup latches borrowing
   * - Hold, worst corner
     - +9.3 ps (FF)
     - +11.2 ps (FF)
     - +10.2 ps (FF)
     - +11.2 ps (FF)
   * - Port register skew at SS
     - 5.5 ps
     - 13.0 ps, against 45.5 ps
     - 6.7 ps
     - 15.6 ps, against 45.5 ps
   * - Clock slew at TT
     - 30.5 ps
     - 26.8 ps, against 60 ps
     - 33.0 ps
     - 40.7 ps, against 60 ps

Release 1.1 was built and run whole from a clean checkout of commit
0134519 (run ``signoff-4``): SIGNOFF PASS on its partition (28 checks;
setup +20.3 ps at SS, hold +9.7 ps at FF, drop 0.93%) and on its top (29
checks; hold +12.2 ps at FF, drop 1.63%), with flat timing of the whole
hierarchy passing in both modes at SS and FF (worst hold +3.9 ps, shift
mode at FF).

Release 1.2 is signed off from one ``make signoff`` of a clean checkout
(run ``signoff-6``): SIGNOFF PASS on the base partition (28 checks), the
base top (29), the post-ECO partition (29) and the post-ECO top (30). The
post-ECO levels add, remove, move and resize no cell and keep the base
layers, pins and outline (frozen check). Flat timing of the whole
hierarchy passes in both modes at SS and FF on the base (worst hold
+9.0 ps at FF) and on the post-ECO release (the same).

The post-ECO configurations keep the original limits, read the updated
extraction rules and compare each level with the first release in a
frozen table (ports, logic, clock tree, placement, pins, pin order and
outline), which excuses only the swapped cells that legalization moved and
the swapped clock gates.

Estimates and what is not checked
=================================

These figures are estimates:

- Timing through an SRAM rests on the fakeram's typical-only model,
  derated by 10% early and late at SS and FF. This concerns the
  partition's internal slack. The partition's port arcs begin or end at its pin
  registers, so its views carry no SRAM path.
- The SRAMs' power is the fakeram models' own power plus a stated figure
  for each macro that the analysis adds (6 mW for a 256x128, 4 mW for a
  256x64, 2 mW for a 256x32, 60 mW a partition), not a measurement, so the
  partition's power and both levels' drop rest on it.
- The top's timing, power and drop rest on the partition's abstract and
  Liberty views. Sign-off times the top by those views as given, not flat.
  Paths across the partition boundary are covered by flat timing of the
  hierarchy.
- Cycle counts and throughput are measured at six candidate columns and
  scaled to eight (specification, Cycle budget).

These were not checked:

- The views' input setup and hold arcs, ``scan_out`` arcs and TT view
  against the partition's timing, and any arc of the top's views.
- The SRAMs' layout, which the GDS files do not contain. The kit has no
  LVS deck, so sign-off LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device.
- The post-ECO views' arcs against the post-ECO layouts.
