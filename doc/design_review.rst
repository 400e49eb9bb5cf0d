========================
Ruapehu-ME design review
========================

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported each fault with its failing case. Findings
1 to 13 come from that review. Findings 14 to 18 were found by a second
reading of the plan, and finding 19 by the first synthesis. The plan was
fixed for findings 1 to 19, and no requirement was eased. Findings 20 to
25 come from a review of the plan change that builds the first release on
the kit as it stands, by a reader given only the requirements and the
changed sections, and the plan was fixed for each of them. Findings 26 to
30 come from a review of the plan for release 1.1, and findings 31 and 32
from a review of the changed specification sections of release 1.1.

Bench runs are named by their test argument (``test=...``) on the
partition bench or the top bench. Synthesis and layout runs are named as
in the run table in ``runs/``, which keeps their records. A layout run or
check marked planned has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Shifter for groups spanning two vertical offsets
     - Group 2 of a predictor holds (dy -8, dx +8) and then (dy -7, dx -8
       to -2). Rotating to the first candidate gives column 1 the pixels of
       dx +9 instead of dx -8. 14 of 37 groups and 56 of 289 candidates per
       predictor are wrong.
     - Serious
     - Rotate to the first candidate minus 17 over a 40-pixel window, and
       let each column choose offset j + 17 (upper) or j (lower).
     - Partition ``test=group_shapes``, ``test=workload``
   * - 2
     - Register clock phase not visible at the boundary
     - The divider phase is set at reset release, so an outside 550 MHz
       master is in the wrong phase after about half of all power-ups. An
       input launched 909 ps late with 910 ps outside arrives at 1,819 ps,
       after the 1,818 ps capture edge. A master sampling at core edges
       counts one ``axil_awready`` as two handshakes.
     - Serious
     - ``reg_phase`` output, registered on ``clk``, budgeted 410 ps. The
       master runs on ``clk`` and acts only at ``clk_reg`` edges.
     - Top ``test=axil``, ``test=reset_phase``. Sign-off timing of the
       ``reg_phase`` and ``axil_`` ports in the top's whole run ``signoff-2``
       (slack and port-budget checks of both modes at SS, TT and FF),
       and again in run ``signoff-3``, both releases.
   * - 3
     - One refresh column for all partitions
     - Two 4K60 streams use 97% of the capacity, so partitions code two
       pictures at once. An update for the second picture moves the penalty
       zone of partitions still on the first (column 1,280 becomes 2,560).
     - Serious
     - The refresh update names its partition and is taken at that
       partition's next CTU command.
     - Top ``test=workload`` (two pictures with different refresh
       columns), partition ``test=refresh_penalty``
   * - 4
     - Bitmap misses the filter margin at the vertical limits
     - At dy = +32 the block and margin cover window rows 60 to 131, and at
       dy = -32 rows -4 to 67, but 32 four-row stripes cover rows 0 to 127.
       68 of 289 candidates of a predictor at dy = ±24 cannot be decided.
     - Serious
     - Eight-row stripes over picture rows 64b - 40 to 64b + 103 (18 bits).
       Positions outside the picture take the nearest column or stripe
       inside it.
     - Partition ``test=edges``
   * - 5
     - Adder tree joins two 8x8 blocks
     - A column's 16 differences belong to two 8x8 blocks, so a 16-to-1
       tree gives only 16x8 sums, and 64 of the 85 results cannot be
       formed.
     - Serious
     - Tree 16 to 4 to 2, two 8-pixel sums a cycle, eight 8x8 accumulators
       per column per band.
     - Partition ``test=workload`` (all 85 results of every CTU against
       the model)
   * - 6
     - The only asynchronous-reset flop is banned
     - ``DFFASRHQNx1`` exists only at x1, so synchronizers built from it
       cannot be swapped, and the post-ECO design keeps banned cells.
     - Serious
     - Synchronizers of plain flops and no flop with a reset pin anywhere.
       Assertion is synchronized too (finding 15).
     - Post-ECO banned-cell count on both levels: no banned cell in the
       netlist or the DEF of either post-ECO level, and the top's five x1
       reset-synchronizer flops swapped to x2 (runs ``eco-2``, ``eco-3``
       and the whole run ``signoff-3``). Top ``test=reset_core``,
       ``test=reset_both``.
   * - 7
     - Register clock while both resets are asserted
     - With the gate held closed, the register flops, which all have
       synchronous resets, get no edge and stay unknown through the
       power-up reset. Held open and released on the same edge, the first
       register cycle lasts 909 ps but is timed at 1,818 ps.
     - Serious
     - Hold the gate open while both resets are asserted, reset every
       register flop, and feed the hold into the register-domain
       synchronizer, which releases two ``clk_reg`` edges after division
       starts.
     - Top ``test=reset_both``, ``test=reset_phase``. The top bench's
       check that no control output is unknown after reset, also run in
       the four-state simulator. Four-state simulation of the netlist
       (planned).
   * - 8
     - Ban list by name misses cells
     - ``A2O1A1O1Ixp25_ASAP7_75t_SL``, an inverted AND-OR of five inputs,
       escapes the pattern ``A2O1A1I*``, and ``MAJIxp5`` is undecided.
     - Minor
     - Select the banned SLVT cells by Liberty function (inverted AND-OR
       or OR-AND of three or more inputs).
     - The banned list is selected by Liberty function (69 cells, among
       them ``A2O1A1O1Ixp25_ASAP7_75t_SL`` and ``MAJIxp5_ASAP7_75t_SL``),
       its reader fails on a malformed Liberty, and the post-ECO
       banned-cell count is 0 at both levels (runs ``eco-2`` and
       ``signoff-3``).
   * - 9
     - Spine wider than a channel, and its routing
     - 4 x 197 + 30 = 818 µm wide and 270 µm high leaves a 42 µm spine,
       over the 10 µm limit. With a 10 µm spine, two separate streams and
       the results need more than the roughly 400 usable tracks.
     - Serious
     - Spine at most 10 µm, partitions about 1.5:1 (182 x 123 µm), one
       forward bus and one result chain, interface logic in a west strip,
       routing demand per spine cut.
     - Channel-width check of the top floorplan: spine 9.72 µm, channels
       9.46 µm (run ``place-1``). Spine routing demand per cut, 58 to 61%
       of 551 free tracks (run ``place-1``). Global route of the top
       without overflow in the spine failed in run ``place-1`` (1,227
       tracks, mostly in the west spine next to column 0). On the redrawn
       die of run ``place-2`` (spine 9.99 µm, channels 9.50 µm, 53 to 57%
       of 567 free tracks per cut) it overflowed 225 tracks at the slice
       positions. With less router reserve on the layers that hold no pins
       (run ``top-1``), and on the die of run ``top-2`` (spine 9.87 µm, at
       most 345 signals on 562 free tracks per cut), global route leaves
       one track over, and detailed routing leaves no fault in the spine.
       The 31 faults that remained at three partition pins per column
       (run ``top-2``) went with the partition's M6 keep-out along its pin
       edge (run ``pins-1``), and the top's whole run ``signoff-2`` passes
       the routing check with no violation and the spine-demand check at
       most 335 signals on 562 free tracks per cut, as does the top of
       both releases in run ``signoff-3``.
   * - 10
     - Logic strip far denser than 56%
     - Ten macro columns with side channels leave a 30 µm strip, where the
       cells sit at 83% (89% with halos) while the partition reads 56%.
     - Serious
     - Face-to-face macro pairs sharing a 3 µm pin channel, pins run over
       their own macro on M5 and M6, a 39 µm strip at about 69%.
     - Partition global route without overflow failed in run ``place-1``
       (154 tracks at the mouths of the pin channels, on an outline of
       182.25 x 171.18 µm), and overflowed 227 tracks at the logic column
       in run ``place-2`` (218.65 x 143.91 µm). On the outline of run
       ``route-1`` (218.65 x 146.34 µm, 54.90% after routing) global
       route exceeds the router's 25% reserve by 320 tracks, every such
       edge with free tracks left, and detailed routing of the strip and
       the column ends with no violation, which sign-off's routing check
       confirms in the partition's whole runs ``signoff-2`` and
       ``signoff-3`` (54.15% after routing, DRC and routing clean).
   * - 11
     - Kit-update ECO raises utilization in a frozen outline
     - Each x1 sequential cell grows by one site. 6,400 to 10,000 flops add
       94 to 146 µm² and take a 56% partition to 57.1 to 57.7%.
     - Serious
     - Size the outline from the cell area after the ECO, so both releases
       are at most 56%. The first release holds x1 flops (54.17% in run
       ``release-1``), and the swaps take it to 55.25% (finding 24).
     - Utilization check, 54.49% in run ``place-1`` and 54.84% on the
       redrawn outline in run ``place-2``. 54.15% in the first release
       (run ``signoff-2``) and 55.28% after the ECO, whose partition
       signs off (run ``eco-2``). The same figures, and SIGNOFF PASS of the
       post-ECO partition, in the whole run ``signoff-3`` of both
       releases.
   * - 12
     - Address-to-SAD latency counted short
     - The fakeram registers its own address, so the accumulated SAD lands
       eight cycles after the address register, not seven.
     - Minor
     - The stage table shows the SRAM cycle. Eight of the nine cycles are
       used, and no register may be added.
     - Partition ``test=early_termination``
   * - 13
     - Head-of-line blocking on the shared streams
     - A partition whose retiring columns are still being read can stall a
       refill for up to a whole fine search, and every other partition's
       beats wait behind it.
     - Serious
     - ``ref_request[7:0]`` and ``cur_request[7:0]`` outputs. The fetch
       unit sends a partition's beats only when it has asked for them.
     - Top ``test=held_partition``, ``test=backpressure``
   * - 14
     - Bitmap words and CTU commands have no request. Found by a second
       reading of the plan.
     - An early command or bitmap word can corrupt a running search, or
       wait at a busy partition and hang the forward bus.
     - Serious
     - Fixed in the plan. A rate-control request per partition
       (``rc_request`` at the top, ``fwd_cmd_request`` at the partition),
       raised when the previous CTU's search has ended.
     - Partition ``test=writes_during_search``, top
       ``test=bitmap_during_search``
   * - 15
     - Asynchronous assertion into synchronous-reset flops. Found by a
       second reading of the plan.
     - A reset asserted through a gate reaches synchronous-reset flops at
       any point in the cycle. Paths from them into the domain that keeps
       running, and the divider hold, can capture a partial or metastable
       value.
     - Serious
     - Fixed in the plan. Every synchronous reset and the divider hold are
       driven only from synchronizer outputs, for assertion and release.
       The minimum reset lengths cover the synchronizers.
     - Partition ``test=reset``. Top ``test=reset_core``,
       ``test=reset_register``, ``test=reset_both``, ``test=reset_phase``.
   * - 16
     - Request bits have no defined end. Found by a second reading of the
       plan.
     - A sender that sees a request bit still high after a transfer can
       take it as a second request and send the same refill twice.
     - Serious
     - Fixed in the plan. Each rising edge asks for exactly one transfer,
       the partition lowers the bit at the first word, and the sender acts
       on rising edges only.
     - Partition ``test=backpressure``, top ``test=backpressure``
   * - 17
     - Refill overlapped with the search. Found by a second reading of the
       plan.
     - A bank is read in every fine-search cycle, so an overlapped refill
       waits for write slots and can block the shared bus for thousands of
       cycles.
     - Serious
     - Fixed in the plan. ``ref_request`` rises only after the CTU command,
       which comes after the last fine-search bank read. The refill never
       overlaps a search, and its 512 cycles are always counted (about
       31,650 cycles at eight columns, 40,866 at six).
     - Partition ``test=workload`` (``FIGURE ctu_cycles``, 42,161 cycles
       at six columns, 31,621 scaled to eight), top
       ``test=held_partition``
   * - 18
     - Refill size at the end of a row. Found by a second reading of the
       plan.
     - At the end of a CTU row the partition asks for a quarter refill
       while the fetch unit owes a whole window for the next band.
     - Serious
     - Fixed in the plan. The reference request rises only after the next
       CTU command, whose first-in-band flag tells the partition and the
       fetch unit whether 512 or 2,048 words follow.
     - Partition ``test=edges``, top ``test=workload``
   * - 19
     - Partition about twice the planned size. Found by the first
       synthesis.
     - At six, eight and twelve columns the partition synthesizes to
       51,445, 60,602 and 78,580 cells (14,070, 15,930 and 19,964 flops,
       8,392, 9,827 and 12,668 µm² of cells, slow corner, RVT and LVT),
       against the planned 26,000 cells. No count fits the planned
       182 x 123 µm at 56%. With the width set by the five macro pairs the
       outline grows to 182.25 x 171.18 µm, nearly square, and the die to
       777 x 352 µm, 2.2:1 against the required 3:1.
     - Serious
     - Six candidate columns, the count nearest the planned size, with the
       cycle limit scaled to 46,667. The outline is redrawn from the
       measured area at about 1.5:1, with a logic column between the
       macro pairs near the centre, so that the die returns to about 3:1.
       The requirements' size of about 26,000 cells per partition is not
       met.
     - Run ``columns``. Partition ``test=workload``, top
       ``test=workload``. Utilization, channel and aspect of the redrawn
       outline and die in run ``place-2``: 54.84%, 9.50 µm channels, die
       3.17:1.
   * - 20
     - Selection by function also matches the full adder's carry
     - The carry output of ``FAx1_ASAP7_75t_SL`` has the Liberty function
       ``(!A * !B) + (!A * !CI) + (!B * !CI)``, the same as
       ``MAJIxp5_ASAP7_75t_SL``, which is banned. The routed partition of
       run ``release-1`` holds 226 such adders besides the 57 SLVT AOI and
       OAI cells of the table, and two SLVT ``NAND3x1``, an inverted AND of
       three inputs on one level.
     - Minor
     - The Kit update section states the rule in full. A cell is banned
       only where every output is an inverted AND-OR or OR-AND of three or
       more inputs on two levels, so the adders and plain NAND and NOR
       cells stay, and their counts are given. Swapping the adders to LVT
       as well keeps the footprint and costs no measurable setup slack, so
       it remains the way out if the customer counts the carry as an AOI.
     - Post-ECO banned-cell count, selected by function, with the adders
       listed as kept (planned)
   * - 21
     - About one flop in five cannot grow in place
     - In run ``release-1``, 3,337 of the 13,581 ``SDFHx1`` have no filler
       site on either side. 2,568 of them lie in 1,918 gaps between other
       cells that hold fewer filler sites than flops (2,348 sites short),
       for example ``u_best_tracker.best64_cost[10]`` at (81.702, 12.960)
       between ``rebuffer4439`` and ``rebuffer945``. With every other cell
       locked, 1,918 flops must leave their gap, by 2.5 µm at the median
       and up to about 21 µm. The 90% rule is then met by construction and
       its check cannot fail on the swap. If neighbours are pushed instead,
       about 2,800 of the 43,462 unreplaced cells other than taps move, and
       93.6% stay.
     - Minor
     - The Kit update section says that a grown flop may leave its place,
       bounds the move, and has the moved flops' clock and data nets timed
       after the reroute. The location check is shown to fail on a DEF
       with more than 10% of the unreplaced cells moved.
     - ECO run of the partition and its location check (planned)
   * - 22
     - The 90% rule does not say which cells it counts
     - Fillers are 226,039 of the 285,305 placed instances of run
       ``release-1``. If they count as standard cells and the ECO removes
       and re-inserts fill, 16.8% of the unreplaced instances keep their
       place and the rule fails. Whether taps count, and whether a cell
       resized by the timing repair is replaced, is not stated either.
     - Minor
     - The Kit update section defines the count (placed standard cells
       without fill and taps, a cell is replaced where its master changes,
       added buffers are not counted), so that the specification and the
       location check count the same cells.
     - ECO location check (planned)
   * - 23
     - The flop swap touches almost half the nets
     - ``SDFHx2`` has its ``QN`` pin one site further right and other
       ``CLK`` and ``D`` shapes than ``SDFHx1``, so every net on a swapped
       flop is rerouted, 27,062 of the 61,582 nets of run ``release-1``
       (13,581 each on ``SI`` and ``QN``, 10,458 on ``D``, 613 on ``SE``
       and 560 on ``CLK``). A ``[frozen]`` table that keeps placement or
       any routing layer then fails, and the reroute is close to a whole
       detailed route.
     - Minor
     - The ECO's sign-off configuration freezes only logic, ports, pins,
       pin order and outline, and the ECO is planned with a whole detailed
       route and a full extraction.
     - ECO run of the partition and its sign-off (planned)
   * - 24
     - Room left for the ECO's repair not budgeted
     - Run ``release-1`` holds 13,581 x1 scan flops, so the swaps add
       198 µm² and take the partition from 54.17% to 55.25%. That leaves
       136.5 µm² (0.75 point) under 56% for the repair, against 440 µm² of
       setup and hold repair cells in the first release. The fix of finding
       11 still says that the ECO adds no area.
     - Minor
     - The Kit update section gives the room left for the repair, and
       finding 11 is covered by the post-ECO utilization. A timing estimate
       with the swaps made and every capacitance 10% higher leaves setup
       and hold positive at SS and FF (see below), so the repair should
       need little of the room.
     - Utilization check and sign-off timing of the post-ECO release
       (planned)
   * - 25
     - Region areas of the outline derivation do not add up
     - The strip (12,960 µm²), column (2,860 µm²), pin channels
       (1,260 µm²) and bitmap side (351 µm²) sum to 17,431 µm², 872 µm²
       short of the 18,303 µm² outside the macros. On the frozen outline
       the strip is 218.65 x 62.30 = 13,622 µm² and the column 36.44 x
       84.0 = 3,061 µm². The pin channels, the bitmap side and four rows
       under the macros hold no cells at all, so cells sit at 60.9% of the
       placeable area now, 62.1% after the swaps and 63.0% at the 56%
       limit. The section also quotes 54.90% from run ``route-1`` beside
       54.17% from run ``release-1``.
     - Minor
     - The section quotes the frozen outline's region areas, the measured
       local density and the utilization of run ``release-1``.
     - Utilization of run ``release-1``. Density map of the post-ECO
       release (planned).

The review also checked these and found them sound: the window and
quarter-window geometry and memory maps, the cycle budget at 6, 8 and 12
columns as the plan then stood, the 4K rate, the ``clk_reg`` definition, the lambda method, the
shadow configuration, SRAM timing at SS with derates, the port and
partition-boundary budgets, the one-cycle compare loop, cell and SRAM
totals, and scan chain lengths. Static IR drop and skew between the
partitions and the top were not worked through. They are covered by the
sign-off IR analysis at each level and by flat timing of the whole
hierarchy, neither of which has been run yet.

The review of the plan change found these sound: the counts of 13,581
x1 scan flops and 57 SLVT AOI and OAI cells, the one-site growth of every
banned sequential cell, the equal footprints of the LVT cells, the figures
of 198 µm², 54.17% and about 55.3%, the outline arithmetic, and the SLVT
share (4.6% of cells, 4.5% after the swaps). At SS, ``SDFHx2`` has 2% less
``CLK`` and 6% less ``D`` capacitance than ``SDFHx1``, so the swap leaves
clock loading and skew as they are. Its clock-to-output delay is longer
below about 4 fF (12.9 ps on a falling RVT output at 1 fF) and shorter
above, and the worst paths start at flops with 5 to 8 fF. A static timing
estimate on the routed netlist and parasitics of run ``release-1``, with
the swaps made in place and without the reroute, gives the figures below.
Higher capacitance is applied to every layer, which bounds the M1 to M4
change because those layers carry 56% of the wire.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Netlist
     - Setup at SS (ps)
     - Same, capacitance +10%
     - Hold at FF (ps)
     - Same, capacitance +10%
   * - Run ``release-1``
     - 40.8
     - 36.1
     - 10.2
     - 10.4
   * - x1 flops swapped to x2
     - 52.6
     - 48.9
     - 11.7
     - 11.6
   * - SLVT AOI and OAI cells also swapped to LVT
     - 44.4
     - 41.1
     - 11.7
     - 11.6

Hold at SS stays at 25.4 ps or more. The top's banned cells and
utilization, and the ECO run itself, were not worked through.

The fix of finding 17 counts the whole refill in every CTU. The first CTU
of a band then exceeds the limit scaled to the column count at 11 and 12
columns, so the column count is chosen within 6 to 10 (Ruapehu-ME
specification, section Cycle budget). The first synthesis set it to six
(finding 19).

Review of the release 1.1 plan
==============================

One reader, given the requirements, the plan and release 1.0's records,
worked cases through the plan's section on release 1.1. The plan was
corrected for each finding, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Baseline on the old kit
     - Release 1.0's 50,810 cells allow x1 flops. The kit update alone
       added 200 µm² and 0.8 mW to the partition, and a new outline and
       fresh placement move the figures again, so a change that saves
       nothing reads as a saving.
     - Serious
     - The baseline is release 1.0's RTL taken through release 1.1's
       flow, recorded at synthesis, placement, clock tree and route, and
       every figure is compared at the same stage.
     - Run ``study-1``, baseline
   * - 27
     - Decision on the wrong quantities
     - 95.0 of the partition's 127.4 mW is macro power, so a tenth of the
       total is 39% of the logic's 32 mW. Removing all 6,975 ``AO32x1``
       cells saves 13.7% of the cell count but 8% of the area.
     - Serious
     - Decide on routed standard-cell area and on logic power (total less
       macro power), a tenth of either.
     - Run ``study-1``, routed area and logic power against the baseline
   * - 28
     - Candidates ranked before the clock tree
     - Layout added 12% cells in release 1.0, and clock-gating changes act
       on the clock network (14,131 clock pins, about 3.6 mW), which ideal
       clocks hide.
     - Serious
     - Judge candidates at the clock-tree stage with propagated clocks
       and the workload's activity, and build the combination through
       routing before deciding.
     - Run ``study-1``
   * - 29
     - Release 1.0 no longer rebuilt
     - With release 1.1's RTL in place of release 1.0's, the ECO
       configuration would start from a release 1.1 database, swap nothing
       and sign off under release 1.0's name.
     - Serious
     - Release 1.0's RTL, scripts and configurations stay. Release 1.1 is
       built in a copy with its own build folder and configurations.
     - ``make signoff`` runs the three releases. Release 1.0's inputs are
       unchanged since its commit (run ``signoff-4``).
   * - 30
     - Outline sized with no growth
     - Release 1.0's area grew 6% from placement to route, and a 3%
       allowance gave 56.43%. With the width fixed by the macro pairs, a
       tenth less area makes the partition 1.60:1 and the die 3.32:1.
     - Serious
     - Size for 55% after routing with release 1.1's measured growth,
       check 56% on the final layout, keep the die about 3:1 and change
       the arrangement if it would not.
     - Own utilization and outline checks on release 1.1's final layout
       (run ``signoff-4``)

Review of release 1.1
=====================

One reader, given the requirements, the plan and the changed sections of
the specification (Release 1.1 and the sections that it points from),
worked concrete cases through them and checked them against release 1.1's
RTL, synthesis script, layout scripts and constraints. The changed sections then still held the
pipeline clock gates of the study, which release 1.1 did not take. Layout
figures below come from the study's combined layout, which holds all three
of the study's changes (42,953 cells, 13,122 flops, 676 clock gates), timed in
OpenSTA at SS on its extracted parasitics with the functional
constraints. They are estimates until release 1.1's own sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - Clock skew at the gates misstated, and the enable timing of the
       gates not budgeted
     - Section Hold at gated clocks bounds the tree's skew at 30 ps. The
       clock of a gate arrives well ahead of the registers that launch its
       enable: ``clockgate$_513/CLK`` at 133.1 ps against 255.2 ps at
       ``u_window_loader.u_quarter_former.sum_current``, a setup skew of
       141.3 ps. Enables of gates added by synthesis come from deep logic.
       That of ``clockgate$_425`` leaves ``u_cost_unit.coarse_cost[1]``
       and passes 15 cells (635 ps), and the gate's setup is 56.6 ps
       (93.7 ps at ``clockgate$_11``). The section says nothing of these
       paths.
     - Minor
     - State that the 30 ps bound holds between registers only, that a
       gate's clock is up to about 120 ps early, and that each enable is
       a clock-gating check in sign-off's slack in ``func`` mode. On the
       study's layout the worst enable has +142.8 ps, the pipeline gates
       +391.3 ps and ``res_ready`` into ``clockgate$_15`` +257.5 ps.
     - Specification fixed (Release 1.1, Hold at gated clocks). Release
       1.1 sign-off slack at SS and FF with its gating checks, run
       ``signoff-4``
   * - 32
     - Gates that never close pass every check
     - An enable stuck at 1, such as ``stage_valid[4]`` tied high or a
       synthesis gate that keeps its enable open, behaves as release 1.0
       does, as the section on pipeline clock gates then noted. All nine partition
       bench tests, equivalence to the same RTL and sign-off then pass,
       while the 1,868 bits behind the 20 pipeline gates toggle in every
       cycle and the change saves nothing.
     - Minor
     - Name the run that shows the gates closing. With the workload's
       activity at the clock-tree stage, each of the 20 pipeline gates'
       clocks must toggle in at most 8 of 10 cycles of the coarse search
       and not at all between searches, and the logic power is compared
       with the baseline's.
     - Run ``study-1``: with the workload's activity at the clock-tree
       stage, sequential power falls from 17.59 to 12.26 mW with the
       synthesis gates, which therefore close. The pipeline gates were
       open in 95.3% of the workload's cycles, saved nothing and are not
       in release 1.1.

Checked and found sound. The cycle count is unchanged. No register is
added between the bank address and the accumulated SAD, the cost unit
keeps four stages and three tree levels at six columns, and the partition
bench on release 1.1's RTL prints ``ctu_cycles`` 42,161, as release 1.0
does. The bank address is registered in cycle 0, and ``slots``,
``rotated``, ``aligned``, ``difference``, ``quad_sum``, the T2 sums and
the accumulators follow in cycles 2 to 8, so eight of the nine cycles are
used. The add that forms ``fine_dx`` and ``fine_dy`` reads the root
registers and feeds the tracker's ``compare_dx`` and ``compare_dy``
registers, outside the loop from ``decided_cost`` through the compare back
to ``decided_cost``. Each pipeline gate's enable is an OR of two pipe
flops. In the synthesized netlist 105 gates have ``scan_en`` on their
test enable and 571 have a tie cell, and after the scan step all 676 are
on ``scan_en`` in the floorplan database. The top's only gate, the
divider's, is on ``scan_en`` in its RTL. Gated registers take their clock
at about 254 ps against 245 ps for free ones, and hold on the study's
layout is +10.0 ps at FF after the clock tree and +6.4 ps after routing
(+19.9 ps at SS). Gating hold at SS is +103.4 ps or more. Both pipes and
both accumulate flags clear at the first edge of the registered reset, and
a gated stage is read only in the cycle after it captured, so no held
value is used after a reset in mid-search. The enables of the RTL gates
are known from that edge. Column 0 is live in every record. A fine group
starts at 0 to 16, and the last group at six columns starts at
288 mod 17 = 16 with one live candidate, while coarse pass 7 starts at
candidate 42. Vectors stay within ±96 in x and ±32 in y, so 8 bits never
wrap. A dead column carries a vector of 0 and may have its lower flag set,
but it is never valid, so it cannot win the tree or leave the queue. Coarse
records arrive exactly C cycles apart, so a push meets the pop of the held
record in the same cycle. A burst lasts at most 47 cycles, and bursts are
160 cycles apart. With every candidate rejected the root is not valid and
no ``fine_valid`` is raised. A reset between records clears every valid
flag and the queue. The cost unit's assertions are live in the sign-off
bench build, because this Verilator checks immediate assertions without
``--assert`` (a small test stopped on a failing one). The netlist bench
and equivalence of release 1.1 were not run. They would show that a
register with a synchronous reset still takes it behind a gate added by
synthesis. No four-state run of release 1.1's netlist was made, and
gating hold was not timed at FF.

Review of the release 1.2 plan
==============================

One reader, given the requirements, the plan and the design as built,
worked cases through the plan's section on release 1.2 (spare cells,
revision register, metal-only ECO). The plan was corrected for each
finding, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Last-in-band flag formed from the one ``PICTURE`` width
     - Partitions can code different pictures at once. With a 3840-wide
       stream (W 240) and a 2560-wide one (W 160), W = 160 flags the wider
       stream's CTU 39 of 60 and every later one, and W = 240 never flags
       the narrower stream's last CTU. The same single width already sets
       the bitmap clamp.
     - Serious
     - Rate control marks the last CTU in bit 15 of the CTU command. The
       top carries it in command-word bit 9, and the partition passes it
       to header bit 18. The single-width rule of the bitmap clamp is
       stated in the specification and interface manual.
     - Release 1.2 bench runs ``test=last_in_band`` of both levels (a top
       case with a 20-column and an 8-column stream under a ``PICTURE`` of
       16), on the post-ECO copies (run ``signoff-5``)
   * - 34
     - ``make signoff`` of every release too long to run
     - Release 1.0 and its ECO took 3 h 28 min (run ``signoff-3``),
       release 1.1 1 h 33 min (run ``signoff-4``), and release 1.2's base
       and ECO add about 3 h, about 8 h in one run.
     - Serious
     - ``make signoff`` runs the current release, release 1.2's base and
       ECO at both levels. Releases 1.0 and 1.1 keep the targets
       ``release10`` and ``release11`` and their recorded runs.
     - Run ``signoff-6``, release 1.2's ``make signoff`` from a clean
       checkout (4 h 8 min)
   * - 35
     - Flag read when the header is formed
     - The partition's width and command registers load on each command's
       arrival, about 11 cycles after ``search_done`` when rate control
       answers at once, while the header is formed about 13 cycles after
       it, so a late read takes the next CTU's value.
     - Minor
     - The flag is taken with the CTU's column at CTU start and held to
       the header.
     - Partition run ``test=last_in_band`` (commands sent as soon as
       asked for), which fails at CTU 0 on an RTL that takes the flag
       from the pending command
   * - 36
     - ``REVISION`` at 0x00C fails the locked top bench
     - The locked top bench reads 0x00C (and 0x01C, 0x040, 0x100, 0xFFC) as
       unmapped, reading 0 at reset and after a write of all ones.
     - Minor
     - ``REVISION`` at 0x044, so the base passes the locked benches.
       Release 1.2's own bench copies check the register.
     - Locked top bench on the base, and top run ``test=revision`` of
       both copies (run ``signoff-5``)

Review of release 1.2
=====================

One reader, given the requirements, the plan and the changed sections of
the specification, interface manual and integration notes, worked
concrete cases through them and checked them against release 1.2's RTL,
ECO patch, layout and ECO scripts and sign-off configurations, and against
the floorplan logs, ECO records and post-ECO logic checks then built. No
simulation, layout or sign-off was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - Single-width limit stated more strongly than the RTL imposes
     - A 3840 stream (W 240) and a 2560 stream (W 160) with ``PICTURE`` at
       240. The narrower stream's last CTU (n = 39) copies bitmap words 149
       to 166, none clamped. If rate control writes words 160 to 166 of
       that partition with word 159's stripes, the copy is exactly the one
       that a width of 160 would give.
     - Minor
     - State the rule: ``PICTURE`` holds the widest width, and rate
       control writes the words past a narrower picture's edge with the
       edge's stripes. Otherwise streams of different widths cannot be
       coded at once.
     - Specification (Blocks and costs) and interface manual
   * - 38
     - Spare grid rule and the top's figures
     - The top's spine is one row high. Its share of 12 clusters gives a
       grid of 12 by 1 at 73.5 x 9.8 µm, and the search for a free run
       reaches half the smaller pitch (4.9 µm), not half the pitch in x.
       No document gave the top's 34 clusters.
     - Minor
     - State the reach and the single-row case, and give the top's
       figures beside the partition's.
     - Specification (Release 1.2, Spare cells), own spare check on both
       levels (run ``signoff-5``)
   * - 39
     - The top's part of the ECO called a rewire
     - The top's ECO record takes four spare gates of one cluster for
       command-word bit 9, so a count of free spares from the documents
       is four too many.
     - Minor
     - Say that the top takes four spare gates.
     - Specification and integration notes, ECO record of run
       ``signoff-5``
   * - 40
     - The ECO's pool holds spares already taken
     - A second metal ECO that needs a flop near ``pending_first`` would
       get the spare flop that the first one used for ``pending_last`` and
       move its D input without a message. Only equivalence would show it.
     - Minor
     - The ECO stage takes only free spares: every input on the cluster's
       tie net (a flop's clock aside) and no load on the output. Ties are
       never taken from the pool.
     - ``flow/lib/metal_eco.tcl`` of release 1.2, and the post-ECO spare
       check, which counts free spare flops
   * - 41
     - Release 1.2 die not stated
     - The documents gave only "the same arrangement" for the die, which
       the top's floorplan prints as 921.83 x 295.11 µm.
     - Minor
     - Derive the die in the specification and add it to the integration
       notes.
     - Top outline check and sign-off's die figure (run ``signoff-5``)
   * - 42
     - A cited run without a record
     - The outline section cited run ``signoff-5``, which had no record.
     - Minor
     - The record is written with the run.
     - ``runs/signoff-5.rst``

The reader also worked these cases and found them sound. A spare flop
holds 0 from its first clock edge, through reset and scan shift, and
nothing reads it, so neither the scan flush nor the four-state reset check
can see it. The flag registers have no reset in the RTL or in the spare
flops, and their unknown value can reach only ``res_data[18]`` in the
header state, a data bit. ``REVISION`` is a constant at word 0x11, clear of
the per-partition counters. With rate control answering at once, a command
for CTU n + 1 changes only the pending copy before CTU n's header is
formed. A band of one CTU sets header bits 16 and 18 together. After a
core reset the next header needs a new command, CTU start and result
start, which rewrite all three copies. The partition's ECO added, removed,
moved and resized no cell and kept the seven frozen items, and equivalence
proved every register of the patched netlist against the spare flops on
the ungated clock with their hold multiplexers on the clock gates'
enables.


Review of the top's register taps
=================================

One reader, given the requirements, the specification's sections on
clocks, the floorplan and release 1.2, the integration notes' insertion
section, the run records ``guard-1`` and ``tap-1`` and the top's tree
stage, worked cases through the change of release 1.2 that gives a
module's flops one column tap (specification, Release 1.2, Register taps
of the top). The reader traced every clock pin of the signed-off top
(run ``signoff-6``) to its tap and read sign-off's per-pin arrivals and
slacks. No layout or sign-off was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Spine slices still on two taps
     - ``u_result_slice3`` spans 248.8 µm, over the 222.8 µm limit, so its
       ``out_valid`` is on column 3's tap and four flops that it enables
       on column 2's. ``g_result[0]`` has 55 flops west of the strip's
       edge on the strip's tap and 81 on column 0's. ``g_fwd[1]`` has
       ``in_ready`` on the strip's tap. The specification said that each
       slice was clocked from one tap.
     - Minor
     - The specification states which slices span two taps. Giving each
       slice the tap of the column that it serves, with a stop in the tree
       stage on a slice over two taps, is not made in release 1.2 (open).
     - Run ``tap-1``; sign-off hold of the three slices (+13.1 ps or more
       at FF, run ``signoff-6``)
   * - 44
     - Overlapping slices on different taps hold the top's thinnest ends
     - ``g_fwd[2]`` (mean x 405.1 µm) goes to column 1's tap and
       ``g_result[2]`` (mean 483.6 µm) to column 2's, though they overlap
       in x, and the scan chains pass between them. The four thinnest
       hold ends at FF (+13.1, +14.8, +17.0, +18.4 ps) cross from column
       2's tap to column 1's. The metal ECO's timing reads them at least
       8 ps higher, so its 15 ps margin does not pick them.
     - Minor
     - The run record and the specification give sign-off's figures
       beside the ECO's. One tap for overlapping slices, and an ECO hold
       selection that agrees with sign-off, are not made in release 1.2
       (open).
     - Run ``tap-1``; post-ECO top hold (run ``signoff-6``)
   * - 45
     - Tap balance quoted from the estimate
     - The record gave the tree stage's estimate (630.9 to 638.1 ps at
       SS). On the routed layout the taps' mean arrivals lie 26.0 ps apart
       at SS and 12.4 ps at FF, column 1's tap the latest at both.
     - Minor
     - The record gives the routed means of each tap at SS and FF, and the
       specification says that the stage balances on its estimate.
     - Run ``tap-1``
   * - 46
     - Cause of the input setup loss
     - The record put the 14.7 ps loss of input setup at SS on the slices
       that moved to column 1's tap. The worst input path ends on a flop of
       the strip's tap that did not move, and its launch reference sits
       behind a delay cell of the partitions' tree (65.1 ps).
     - Minor
     - The record names the path and says that the cause of the
       difference is not shown, since the earlier worst path was not
       kept.
     - Run ``tap-1``
   * - 47
     - Records cited before they existed
     - The record and the documents cited run ``signoff-6`` and gave the
       metal ECO's four spare buffers of run ``signoff-5``.
     - Minor
     - The record of ``signoff-6`` and the run table's row are written
       with the run, and the documents give its figures.
     - ``runs/signoff-6.rst``
   * - 48
     - Request path longer than a column pitch between registers
     - The top units allow no wire between two request-path registers
       longer than a column pitch. Column 3's ``stage[0][5]`` stands at
       x 714.1 µm and ``stage[1][5]`` at 253.5 µm, 460.6 µm apart, and five
       ``rc_request`` port registers about 200 µm from their pins. Timing
       passes (``rc_request`` output setup +174 ps at SS). The tree change
       did not cause it.
     - Minor
     - None in release 1.2. Placing the stages by column, or stating the
       rule as a timing limit, is open.
     - Sign-off slack of the ``rc_request`` ports (run ``signoff-6``)

The reader also worked these cases and found them sound. The lockup
latches stay on the partitions' taps, and those behind ``u_part7`` that
sit east of the strip keep the nearest tap. Hold in shift mode equals that
of the functional mode at the top (+13.1 ps at FF). Every setup path
between two taps has at least +161 ps at SS. The record's slacks, the
4,419 hold buffers, 21,915 cells and 3,285 µm² match the build.

Review of the release 1.3 plan
==============================

One reader, given the requirements and the plan, worked cases through the
plan's section on release 1.3 (a 1.2 GHz speed grade in release 1.2's
outlines). The plan was corrected for each finding that holds, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - ``reg_phase`` read as a core flop under ``rst_n``
     - With ``rst_n`` low and ``axil_aresetn`` high the register port keeps
       working. A phase held at its reset value would leave the master
       without register-clock edges, and a write handshake could be seen
       at a non-register edge and lost.
     - Serious as read, not in the design
     - None in the design. ``reg_phase`` is the divider's own state, set
       by the divider's hold and cleared by no reset, and is high while
       both resets hold the gate open. The plan's clock section says so.
     - Locked top bench runs ``test=reset_core`` and ``test=reset_phase``
       (accesses during and in the first cycle after a core reset), run at
       833 ps in release 1.3's bench and simulator runs
   * - 50
     - Top drop at 1.2 GHz
     - The bumps stay where they are while the top's current rises about
       9% with added leakage. Near the top's 2.0% share the sum of both
       levels would pass 3%.
     - Serious as read
     - The top's analysis is run again at release 1.3's power, with the
       eight partitions' current, inside 2.0% with the bumps in place: 1.68%
       on VDD and 1.18% on VSS. The partition's run goes first, and the
       own ``top-power`` check fails a top run that counts no partition
       power.
     - Release 1.3 sign-off IR check at both levels, the own IR split and
       ``top-power`` (runs ``power-1`` and ``signoff-7``)
   * - 51
     - No area budget for timing fixes in a kept outline
     - From 54.5% to 56% the cell area can grow about 2.7%, which a few
       hundred pipeline bits or one round of upsizing use, while SLVT
       costs no area. The early-termination loop takes eight of its nine
       cycles.
     - Minor
     - SLVT first, within the leakage that the drop and the hold repair
       carry. At most one stage in the early-termination loop, shown by a
       check. Release 1.3 adds no register: its partition closes with SLVT
       at 4.6% of the cells and utilization at 53.63%.
     - Own utilization and Vt checks; the loop check of the partition's
       simulator runs (eight cycles, fails beyond nine); runs ``speed-1``
       and ``ir-2``
   * - 52
     - Register port loss understated
     - Timed on ``clk_reg``, whose period falls from 1,818 to 1,666 ps,
       the inside budget falls from 878 to 726 ps, a loss of 152 ps.
     - Minor
     - The register port's paths are read with the 152 ps loss.
     - Run ``speed-1`` (+308.9 ps at SS on release 1.2's layout);
       release 1.3 sign-off port budgets
   * - 53
     - Throughput figure rounded low
     - 273,900 (251,000 x 909 / 833) is below eight partitions at 35,000
       cycles of 833 ps, 274,400.
     - Minor
     - Locked goal of 274,400 CTUs per second at eight columns.
     - Top bench ``test=workload`` at 833 ps in release 1.3's sign-off
   * - 54
     - The folded-in ECO change and the new ``REVISION`` tested by nothing
     - The locked cases never set command bit 15 nor read 0x044, and
       release 1.2's copies expect minor number 2.
     - Minor
     - Copies of release 1.2's post-ECO benches run on release 1.3 and
       expect ``REVISION`` 1.3.0.
     - Release 1.3 bench runs ``test=last_in_band``,
       ``test=reset_last_in_band`` and ``test=revision`` of both levels,
       with their mutants and coverage, in continuous integration

Review of release 1.3
=====================

One reader, given the requirements, the plan, the specification's section
on release 1.3 and the run records ``speed-1``, ``ir-2`` and ``top-4``,
worked cases on release 1.3's layout i (run ``top-4``): a path of each
class at 833 ps from the sign-off command's reports and the reader's own
timing runs, the register port in shift mode, the early-termination loop
through the RTL and the check, the taps' balance at both corners from the
clock report, and the request path's registers on the final DEF. No layout
or sign-off was run for the review, and DRC, LVS, power, the top's drop,
the TT corner, the scan flush and the reset check were not read.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 24 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - Flat timing fails on the top's inputs
     - Flat setup at SS -4.7 ps (``rc_valid`` to ``spare_data[31]``), 18
       input ends failing, against +8.6 ps in the top's own sign-off. The
       strip, which holds every input's capture register, stood 9.3 ps
       before the mean.
     - Serious
     - The balance stage takes the partitions' registers' mean arrival
       behind their pin as the partition's views session measures it at
       the pin's slew, in place of the views' insertion delay, which lay
       6 ps before the mean at SS.
     - Flat timing and the clock report on layout n (run ``release13-1``)
   * - 56
     - The top's signal pins moved
     - 679 of 710 signal pins of layout i's top differ from release 1.2's
       (``ref_data``, ``cur_data`` up to 29.2 µm, ``rst_n`` 50.1 µm and
       from M4 to M6). The pin placer ran again on release 1.3's netlist.
     - Serious
     - Every signal pin is drawn with the layer and rectangle of release
       1.2's abstract. The placer's rounding of 69 nm pins to 70 nm is
       avoided by drawing the rectangle itself.
     - ``abstract-pins`` at both levels (all 712 and 287 pins, layout n)
   * - 57
     - Figures rest on layouts without a record
     - Run ``top-4`` recorded layouts a to g, and layout g failed the
       10 ps rule and hold. The specification's figures came from a later
       layout with no record and inputs of no commit.
     - Serious
     - Layouts i and n added to ``top-4``; the figures of release 1.3
       come from run ``release13-1`` on layout n, built from commits.
     - ``runs/top-4.rst``, ``runs/release13-1.rst``
   * - 58
     - The partition's spare grid is not release 1.2's
     - Layout i placed 96 clusters, 5 rows by 15 in the strip, against
       release 1.2's 90 in 4 rows by 18. The floorplan asked for release
       1.2's placed count, which the grid rounds up.
     - Minor
     - The floorplan asks for 87 clusters, as release 1.2 did, and every
       spare cell of both levels is checked against release 1.2's places.
     - ``spare-places`` at both levels (1,530 and 578 cells, layout n)
   * - 59
     - The 24 ps hold margin rests on a cause that is gone
     - The 16 ps difference came from the layout tool's extraction; with
       the open tool's, the stage's figures equal sign-off's.
     - Minor
     - The balance stage repairs hold at 10 ps again.
     - Run ``release13-1``
   * - 60
     - The balance stage described from an older flow
     - The specification named the views' insertion delay.
     - Minor
     - The specification names the measured mean behind the pin.
     - Specification, Release 1.3, Top clock plan
   * - 61
     - The loop check has a blind spot, and its failing run is not kept
     - The check samples the sequencer's bank enables and accumulate
       strobes at the search core, so a register added between the
       sequencer and the columns with their enables delayed to match would
       still read eight cycles. Its ten-cycle failure was shown on a
       throwaway copy only.
     - Minor
     - Not made: sampling each column's accumulator load and keeping a
       two-stage bad input as a make target are open.
     - Simulator runs of release 1.3's partition bench (eight cycles)
   * - 62
     - The top's drop at 1.2 GHz not run
     - No power or IR run of the top existed for any layout of release
       1.3.
     - Minor
     - The top's sign-off and the IR split run on layout n, with the
       partition's run first, so that the top's power holds the eight
       partitions (1,094.4 mW).
     - Runs ``power-1`` and ``signoff-7``; ``top-power``
   * - 63
     - Two classes of run ``speed-1`` mislabelled
     - "SRAM read +121.2 ps" was an SRAM input path, and "tracker loop
       +4.5 ps" the lookup into the compare.
     - Minor
     - The classes are named as the paths are, in the record and the
       specification.
     - ``runs/speed-1.rst``
   * - 64
     - Flat timing's "to outputs" figure is wrong
     - The script picks the worst output path from the first 2,000
       register paths of each group, and reports 485.7 ps (a register
       port output) where ``rc_ready`` has +89.4 ps. The verdict reads
       every path and is not affected.
     - Minor
     - Not made: the script is shared by releases 1.0 to 1.2, whose inputs
       stay as they are (open).
     - Flat timing's verdict
   * - 65
     - Derived budgets not restated at 833 ps
     - The partition's inside budget, the wire allowance and the
       ``md_ready`` and ``res_ready`` figures were given for 909 ps.
     - Minor
     - Restated in the specification: 500 ps (470 ps) inside, about
       270 ps for wire, 393 ps and 470 ps.
     - Specification, Release 1.3, Clocks and budgets
   * - 66
     - Small figure and comment errors
     - The throughput was 392,707 CTUs per second (523,609 scaled), and
       the constraints' comments still explained release 1.2's guard
       bands.
     - Minor
     - Corrected.
     - Specification; ``release-1.3/constraints/me_top.func.sdc``

The reader also worked these cases and found them sound on layout i: the
partition's classes pass at 833 ps (SAD column sums +19.8 ps, cost unit
+27.0 ps, sequencer into the columns +60.8 ps, SRAM read +342.3 ps,
shifter fan-out +92.9 ps, compare and select loop +111.2 ps); the spine,
request path, outputs and register port pass in the top's own and flat
timing; the register port's gate sits within 4.6 ps of the mean in shift
mode and its hold passes at FF; the early-termination loop takes eight
cycles and the check fails a ten-cycle loop; the request path's longest
hop is 218.6 µm against the 222.8 µm pitch; the cuts' resistances equal
sign-off's.
