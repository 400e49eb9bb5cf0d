Trial of the kit-update ECO on the partition
============================================

The ECO scripts (``flow/eco.mk``, ``flow/eco/eco.tcl``) were tried on the
partition's routed database of commit 4539892, the first layout of the
first release, before its M6 keep-out along the pin edge (``pins-1``). It
is a trial of the scripts, not the ECO of the release: that runs on the
first release's signed-off database.

The build-time update (``make kit-update``) bans 69 masters, 45 of them
SLVT cells selected by function, and raises the capacitance of every M1 to
M4 table of the layer RC and of the extraction rules by 10%. The ECO took
about two minutes with the GDS, and detailed routing ended with no
violation.

=====================================  ==========================
figure                                 trial
=====================================  ==========================
``SDFHx1`` swapped to ``SDFHx2``       13,581 (RVT 13,218, LVT 270,
                                       SLVT 93)
SLVT cells swapped to LVT              57 (``AOI21x1`` 24, ``OAI21x1``
                                       16, ``OAI22x1`` 16,
                                       ``AOI211x1`` 1)
swapped cells moved by legalization    9,003, at most 7.2 µm
unreplaced cells moved                 0 of 43,462 (100% kept)
cells added, removed                   11 hold buffers, none
nets rerouted                          27,260 (28,930 by sign-off's
                                       frozen check)
utilization                            54.17% before, 55.27% after
=====================================  ==========================

Slack in ps, from the flow's reports and from the sign-off command's slack
check on the ECO's output (both modes, SS, TT and FF):

=============  ============  ==============  ==========  ===========
corner, check  first         first release,  after ECO,  after ECO,
               release       updated rules   flow        sign-off
=============  ============  ==============  ==========  ===========
SS setup       +40.6         +36.0           +38.9       +42.2
SS hold        +25.7         +25.7           +25.6       +26.3
FF setup       +279.6        +277.2          +271.6      +334.7
FF hold        +9.6          +10.0           +10.7       +11.0
=============  ============  ==============  ==========  ===========

The higher capacitance cost 4.6 ps of setup at SS on the first release's
layout. The x2 flops gave most of it back, since the worst paths start at
flops that drive 5 to 8 fF, where ``SDFHx2`` is the faster.

The own checks passed on the trial's output: no banned cell in the
netlist or the DEF, the location rule (100% of unreplaced cells kept), and
utilization. The sign-off command, on a scratch copy of
``signoff/me_part_eco.toml`` with the build paths changed, passed frozen,
slack, electrical, placement, grid, routing, parasitics, corners,
structure, equiv, LVS, macros, clocks (skew 15 ps, clock slew 33 ps) and
DRC.

Not checked
-----------

Lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings,
power, IR, sdc, constrained, exceptions and the level check were not run on
the trial. The ECO of the top ran only on an old top database with no
banned cell, which says nothing about the real one. The router's recovery
from DRT-1231 never triggered, and no clock gate was swapped, so that path
and its frozen ``except`` entries are untried.
