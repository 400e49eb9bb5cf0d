========================
Ruapehu-ME specification
========================

Ruapehu-ME is the integer motion search engine of a cloud-gaming HEVC
encoder. Eight identical search partitions (``me_part``, instances
``u_part0`` to ``u_part7``) each code one CTU row of an eight-row
wavefront, one 64x64 luma CTU at a time. The top level (``me_top``) holds
the logic that the partitions share: stream entry and the forward bus, the
rate-control decoder, lambda, the result chain, the AXI4-Lite register
file, clocking, resets and scan. The partition is hardened once and placed
eight times. The block is built in ASAP7 for a core clock of 1.1 GHz at
the slow corner, and release 1.3 for 1.2 GHz.

For each CTU a partition searches at quarter resolution over ±88 by ±24
pixels, then at full resolution over ±8 around its three best coarse
candidates, and reports the best vector and cost of each of the 85 blocks
of the CTU quadtree. The cost of a candidate adds a lambda-weighted vector
rate and a penalty near the intra-refresh column to its SAD. A candidate
whose block, with the filter margin, reaches reference that has not been
refreshed is rejected.

The partition has six candidate columns, and figures are given at six
unless stated. Cell counts, areas and cycle counts are measured by
synthesis and the testbenches. Outline, die, density and power figures
are marked (estimate) until a layout run gives them, and the run that
gave a measured layout figure is named with it. Run records are kept in
``runs/``. SRAM timing rests on a typical-only macro model, so slacks on
SRAM paths are estimates too.

Names
=====

These names are fixed. The locked sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``me_part`` (instances ``u_part0`` to ``u_part7``), ``me_top``
   * - Clocks
     - ``clk`` (core, 1.1 GHz and 1.2 GHz in release 1.3, a port),
       ``clk_reg`` (register clock, 550 MHz and 600 MHz in release 1.3,
       generated inside ``me_top``)
   * - Modes
     - ``func``, ``shift`` (scan shift, ``clk`` at 100 MHz)
   * - Resets
     - ``rst_n`` (core domain), ``axil_aresetn`` (register domain), both
       active low
   * - Top port prefixes
     - ``ref_``, ``cur_``, ``rc_``, ``md_``, ``axil_``, ``scan_``, and
       ``reg_phase``
   * - Partition port prefixes
     - ``fwd_``, ``res_``, ``scan_``, and ``clk``, ``rst_n``
   * - Sizing parameter
     - ``CANDIDATE_COLUMNS`` (written C below) in package ``me_pkg``,
       set to 6, read by the RTL and the testbenches and never
       overridden. The requirements allow 6 to 12.

Search
======

Picture and window geometry
---------------------------

Pixels are 8-bit luma. CTU column n covers picture x from 64n to 64n + 63,
and band b covers picture y from 64b to 64b + 63. Partition p codes the
bands b = p, p + 8, p + 16 and so on. A column is 16 pixels wide, and
picture column X covers picture x from 16X to 16X + 15. Positions outside
the picture hold the nearest edge pixel. The fetch unit supplies them so
padded, and the partition never clamps a pixel coordinate.

The reference window of CTU (n, b) is 256 pixels wide and 128 rows high:

- window x (0 to 255) is picture x = 64n - 96 + x
- window row w (0 to 127) is picture y = 64b - 32 + w

The CTU itself lies at window x 96 to 159 and rows 32 to 95. This covers
the coarse range, the ±8 refinement around it, and nothing more. Window
column L (0 to 15) holds picture column X = 4n - 6 + L, which can lie
outside the picture. Its physical column is P = X mod 16 (true modulo).
The window slides right by 64 pixels per CTU. Window columns 0 to 3 of CTU
n retire, and window columns 12 to 15 of CTU n + 1 are written into the
same physical columns, because X + 16 has the same P.

A quarter pixel is the rounded mean of a 4x4 pixel group,
``(sum + 8) >> 4``. The quarter window is 64 x 32 quarter pixels, of which
quarter rows 2 to 29 are stored, since the coarse search reads no others.
The current CTU is a 16x16 block at quarter resolution.

Coarse search
-------------

Coarse candidates step by four pixels: qdx from -22 to +22 and qdy from -6
to +6 (585 candidates), with full-pel vector (dx, dy) = (4 qdx, 4 qdy).
With Qref indexed by quarter window row and column, and Qcur by quarter
block row and column:

.. code-block:: text

   qSAD(qdx, qdy) = sum over r, c in 0..15 of
                    | Qref[8 + qdy + r][24 + qdx + c] - Qcur[r][c] |

   coarse cost = 16 * qSAD + rate(dx, dy) + penalty of the 64x64 block at (dx, dy)

A candidate that fails the 64x64 rejection rule is rejected. The coarse
order is qdy from -6 to +6 (outer) and qdx from -22 to +22 (inner).

The single-port quarter SRAM gives eight quarter pixels a cycle and sets
the coarse schedule. For each qdy and each block row r, ten reads (the
eight reference words of quarter row 8 + qdy + r and the two current words
of row r) fill row registers, and the columns evaluate the 45 horizontal
offsets from those registers, C at a time, while the next row is read.
That takes ceil(45 / C) passes, at most ten for any C from 5 up, so the
coarse search takes 13 x 16 x 10 = 2,080 cycles at every column count.

Predictors
----------

The predictors are the non-rejected coarse candidates with the three
lowest coarse costs. A tie goes to the earlier candidate in coarse order.
With fewer than three non-rejected candidates there are fewer predictors.
With none, no fine search runs, every block is reported invalid, and the
CTU is reported with no valid vector.

The fine searches run in ascending order of the predictor dx. Equal dx
goes to the lower coarse cost first, then to the earlier coarse order.
This order decides which of two equal costs from different predictors is
kept.

Fine search and candidate packing
---------------------------------

For predictor (pdx, pdy) the fine search evaluates the 289 candidates
dx = pdx - 8 to pdx + 8 and dy = pdy - 8 to pdy + 8 on the whole 64x64
block, numbered in raster order, i = 17 (dy - pdy + 8) + (dx - pdx + 8).
Group g holds candidates i = C g to C g + C - 1, and column j holds
candidate C g + j, so a predictor has ceil(289 / C) groups. Columns past
candidate 288 in the last group are empty and never valid.

The groups are packed across vertical offsets. A group whose first and
last candidates lie on different rows of the square spans two offsets, and
column j is then on the upper offset when (C g mod 17) + j < 17, else on
the lower offset, with dy one larger. At six columns, 14 of the 49 groups
of a predictor span two offsets. Without this packing each of the 17
offsets would need three groups of six, 51 in all, and the fine search
would take 39,168 cycles instead of 37,800. The gain grows with the
column count (28,584 instead of 39,168 at eight).

The reference rows are read once for a group: window rows 32 + dy_up + t,
with dy_up the upper offset and t = 0 to 63 for a one-offset group or
t = 0 to 64 for a two-offset group. Each row is read as four 16-pixel
segments, one per cycle, so a group takes 256 or 260 cycles. Upper columns
use read row t as block row t. Lower columns use read row t as block row
t - 1 and take the current word from a four-entry delay line, one row late.

For segment s of row t the sequencer forms

.. code-block:: text

   base = 96 + pdx - 8 + (C g mod 17) - 17 + 16 s

which is the window x of the group's first candidate minus 17. It reads
window columns floor(base / 16) to floor(base / 16) + 3, four consecutive
columns in four different banks. A column below 0 or above 15 wraps
physically and carries pixels that no candidate uses. The bank alignment
shifter rotates the 64 pixels by base mod 16 into a window Wn[0 .. C + 31],
and column j takes Wn[j + 17 .. j + 32] on the upper offset or
Wn[j .. j + 15] on the lower offset.

The 16 differences of column j for segment s of block row r belong to two
8x8 blocks, block column 2s and 2s + 1 of block row r div 8. The adder tree
therefore gives two 8-pixel sums a cycle, and each column keeps eight 8x8
accumulators for its current band of eight rows. After each band the 8x8
sums are merged to 16x16, 32x32 and 64x64 sums.

Blocks and costs
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Block index
     - Size S
     - Offset (bx, by) in the CTU
   * - 0
     - 64
     - (0, 0)
   * - 1 + i, i = 0 to 3
     - 32
     - (32 (i mod 2), 32 (i div 2))
   * - 5 + i, i = 0 to 15
     - 16
     - (16 (i mod 4), 16 (i div 4))
   * - 21 + i, i = 0 to 63
     - 8
     - (8 (i mod 8), 8 (i div 8))

The cost of a block at candidate (dx, dy) is

.. code-block:: text

   cost     = SAD + rate(dx, dy) + penalty(dx)
   rate     = (lambda16 * (se_bits(dx - mvp_x) + se_bits(dy - mvp_y))) >> 4
   se_bits(v) = 2 * floor(log2(k + 1)) + 1,  k = 2v - 1 for v > 0, k = -2v for v <= 0
   lambda16 = T[QP mod 6] << (QP div 6),  T = {16, 18, 20, 23, 25, 29}

The predicted vector mvp is the 64x64 result vector of the previous CTU
that this partition processed, if that CTU had a valid 64x64 result and the
current CTU is not first in its band. Otherwise, and after a reset, mvp is
(0, 0).

lambda16 is lambda in sixteenths. The top forms it from the CTU's QP as the
table-based method forms exponentials (Table-based exponential and
hyperbolic functions, section II, Preview of hybrid model algorithm). The
quotient QP div 6 is a shift, and the remainder indexes a six-entry table
with T[r] = round(16 x 2^(r/6)). A QP above 51 is taken as 51, so lambda16
is at most 5,888.

The refresh penalty uses the refresh column R and width W of the CTU (in
columns) and the penalty distance D (in pixels). In window x, with signed
arithmetic of at least 14 bits, the penalty zone is

.. code-block:: text

   zone_lo = 16 R - D - (64 n - 96)
   zone_hi = 16 (R + W) + D - (64 n - 96)

and the penalty is the penalty cost if [96 + bx + dx, 96 + bx + dx + S)
overlaps [zone_lo, zone_hi), else 0.

A candidate is rejected for a block when the block plus the four-pixel
filter margin, window x 96 + bx + dx - 4 to 96 + bx + dx + S + 3 and
window rows 32 + by + dy - 4 to 32 + by + dy + S + 3 (inclusive), touches
any unclean bit of the bitmap copy. Window x maps to copy column
k = (x + 16) div 16 and window row w to stripe s = (w + 8) div 8, both 0 to
17. The copy (18 columns by 18 stripes) is loaded at CTU start, copy
column k from bitmap address clamp(4n - 7 + k, 0, picture width - 1).

The picture width is the one in the ``PICTURE`` register, which holds a
single width for every partition and so sets the bitmap clamp of every
partition. Streams of different widths can be coded at once only when
``PICTURE`` holds the widest width and rate control writes, for each
narrower stream of width W, bitmap words W to W + 6 of the partitions
that code it with the stripes of word W - 1. Otherwise they cannot. These
words give the copy the replicated edge that a clamp at W would give. The
last CTU of a stream W columns wide is n = W / 4 - 1, and its copy reads
words 4n - 7 to 4n + 10, which is W - 11 to W + 6. Where W is not a
multiple of four, the last CTU is n = ceil(W / 4) - 1 and the words to be
written run from W to 4n + 10. This rule holds in releases 1.0 to 1.3.
The last-in-band flag of release 1.2 after its metal ECO and of release
1.3 comes from rate control and does not depend on ``PICTURE`` (see
Release 1.2).

The SAD of a 64x64 block is at most 1,044,480, the rate at most 11,776
(se_bits sums to at most 32 over the search range) and the penalty cost at
most 65,535, so a cost fits 21 bits.

Best candidate and results
--------------------------

For each block the best candidate is the first one with a strictly lower
cost in evaluation order: predictor order, then group, then column. A
rejected candidate never updates a result. A block result is valid if any
non-rejected candidate of the block completed. Where predictor squares
overlap, a candidate evaluated twice cannot change the result. A CTU in
which no block result is valid is reported with no valid vector.

Early termination
-----------------

Early termination applies only when it is enabled for the CTU and a best
64x64 result exists. best64 is the lowest 64x64 cost over all fine groups
of the CTU that ended before the current group started. It is cleared at
CTU start.

After band b (b = 0 to 5) of a group has been accumulated in every column,
the sequencer compares each non-empty column's partial 64x64 SAD (the sum
of bands 0 to b) with best64. In a two-offset group the lower columns
finish each band one row later, and the decision waits for them. If every
partial SAD exceeds best64, the group stops after band b + 1, which is in
flight. Bands 0 to b + 1 produce their 8x8 results and the 16x16 and
32x32 results whose bands are all done. The 64x64 result of that group is
not produced. A decision after band 6 has no effect, since the group ends
with band 7. A stopped group takes 32 (b + 2) cycles, plus 4 for a
two-offset group, and the next group starts after it.

A stopped group could not have improved the 64x64 result, because a
partial SAD never exceeds the final cost. Its smaller blocks in later bands
are not evaluated, so the results can differ from a search without early
termination. The rule is exact all the same, and the reference model
repeats it, because the timing limits given under Partition units and
pipeline make best64 at each decision independent of pipeline timing.

Memories
========

Every SRAM has one port and sits behind a wrapper module. A partition
holds eleven.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Macro
     - Count
     - Contents and address
     - Word
   * - ``fakeram_256x128``
     - 8
     - Reference window. Bank P mod 8, address (P div 8) x 128 + w, for
       physical column P and window row w.
     - 16 pixels of one row, pixel k in bits [8k+7:8k]
   * - ``fakeram_256x128``
     - 1
     - Current CTU. Address row x 4 + s, for row 0 to 63 and segment s
       (pixels 16s to 16s + 15 of the row).
     - 16 pixels
   * - ``fakeram_256x64``
     - 1
     - Quarter window in words 0 to 223: quarter row q (2 to 29) at
       (q - 2) x 8 + (X mod 16) div 2, for the word covering columns X
       (even) and X + 1. Quarter current block in words 224 to 255: row r,
       half h (quarter columns 8h to 8h + 7) at 224 + 2r + h.
     - 8 quarter pixels, pixel k in bits [8k+7:8k]
   * - ``fakeram7_256x32``
     - 1
     - Clean-area bitmap of the band. Address X (picture column, 0 to 239
       for 4K). Bit s (0 to 17) is the stripe of picture rows
       64b - 40 + 8s to 64b - 33 + 8s. A 1 is clean (refreshed).
     - 18 stripe bits, bits 31:18 written 0 and never read

The bitmap covers the window plus the filter margin on every side. A stripe
outside the picture is written by rate control with the value of the
nearest stripe inside it, and the partition clamps columns to the width
in ``PICTURE``, because the reference is padded by replicating its edge.

During a search the search core owns the read ports of the banks, the
current CTU and the quarter SRAM. The window loader writes those three only
while no search runs, so a write never meets a search read. The bitmap is
read only for its 18-word copy at CTU start. A bitmap write can be taken
at any other time. One that reaches the head of the input buffer while the
copy is being loaded waits there until the 18 reads are done.

Partition units and pipeline
============================

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Unit
     - Modules
     - Function
   * - Forward input and window loader
     - ``me_fwd_input``, ``me_window_loader``, ``me_quarter_former``
     - Takes ``fwd_`` words into a two-entry skid buffer, writes the banks,
       the current CTU, the quarter SRAM and the bitmap, and forms the
       quarter refill and quarter current block from the incoming words.
   * - CTU control
     - ``me_ctu_control``
     - Holds the CTU command, drives the three requests, and sequences
       load, bitmap copy, search and results.
   * - Address sequencer
     - ``me_search_sequencer``
     - Walks the coarse and fine candidates, issues SRAM read addresses
       and applies early termination.
   * - Bank alignment shifter
     - ``me_bank_shifter``
     - Selects four of the eight banks (512 bits), rotates to the first
       candidate minus 17, and gives each column one of two 16-pixel
       slices.
   * - SAD array
     - ``me_sad_array``, ``me_sad_column``, ``me_block_records``
     - C columns of 16 absolute differences, a 16-to-4-to-2 adder tree,
       eight 8x8 accumulators per column, merging to 16x16, 32x32 and
       64x64, and the delay line for lower-offset columns.
   * - Cost unit
     - ``me_cost_unit``
     - Adds rate and penalty, rejects by the bitmap copy, and takes the
       minimum over live, non-rejected columns (lowest column on a tie) in
       pipelined stages.
   * - Best-candidate tracker
     - ``me_best_tracker``
     - Keeps the best vector and cost of each of the 85 blocks and the
       three coarse predictors.
   * - Result output
     - ``me_result_output``
     - Reads the tracker's table and sends the 44 result beats of a CTU
       on ``res_``, one every two cycles.

The fine-search datapath is a fixed pipeline from the registered bank
address to the accumulated SAD:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Cycle
     - Stage
     - Work
   * - 0
     - A
     - Bank address register
   * - 1
     - SRAM
     - The macro registers the address and reads
   * - 2
     - R
     - Four-of-eight bank select, registered
   * - 3, 4
     - S1, S2
     - Alignment rotate and column slices
   * - 5
     - D
     - Absolute differences
   * - 6, 7
     - T1, T2
     - Adder tree, 16 to 4 and 4 to 2
   * - 8
     - C
     - Accumulate the 8x8 sums

The accumulated SAD is registered eight cycles after the bank address,
inside the nine that early termination allows. No register may be added
between A and C. The running-best compare and select in the tracker is a
one-cycle loop, so the minimum over the columns is taken in pipelined
stages before it and nothing else sits in the loop.

Three limits keep early termination exact. The 64x64 record of a group
leaves the SAD array within 12 cycles of the group's last accumulation.
The tracker makes best64 reflect a 64x64 record within 12 cycles of it.
The sequencer takes no decision for a group earlier than 36 cycles after
that group started. best64 at each decision then covers exactly the groups
that ended before the current group started.

A partition handles each CTU in this order:

#. ``fwd_cmd_request`` and ``fwd_cur_request`` rise (after reset, or when
   the previous fine search has issued its last bank read).
   ``fwd_cmd_request`` does not rise if a command already waits.
#. The CTU command arrives, after any bitmap writes of its transfer.
#. ``fwd_ref_request`` rises once the command is held and no search runs.
   It asks for a refill (512 words), or the whole window (2,048 words)
   when the command is first in band.
#. Current and reference words arrive in any interleaving.
#. Once all 256 current words and all reference words are written, and
   the previous CTU's block records have left the cost unit and the
   tracker, the bitmap copy is loaded (18 reads) and the coarse search
   runs.
#. The tracker gives the predictors and the fine searches run. A fine
   search starts only once the previous CTU's results have all been sent.
#. When the last fine bank read is issued, the first step repeats for the
   next CTU while this CTU's results drain and are sent.

Top units
=========

The top's interface logic sits in a strip at the west end of the die: the
stream entry, the rate-control decoder, lambda, the AXI4-Lite register
file, the status counters, the result merger, the clock divider and the
reset synchronizers.

One 128-bit forward bus runs east along the spine through registered
valid/ready slices, one per spine column, so one every column pitch. Each
slice is a two-entry queue whose ready is a flop, and the partitions'
readies and valids enter only its control flops. The stream entry
puts two registers in front of the first slice, the port's own skid
buffer and the entry register. Each slice drives its output register to
the two partitions of its column and to the next slice, and only the
tagged partition sees ``valid``. The bus carries reference words (each
256-bit ``ref_`` beat becomes two, low half first and back to back),
current words, CTU commands and bitmap words, each with a 2-bit kind and a
3-bit partition tag. When several are waiting, current words go first,
then reference words, then rate-control words.

The rate-control decoder takes the three message types of the 32-bit link
(CTU command, refresh update, bitmap write). It holds one refresh column
and width per partition, because two 4K60 streams use about 97% of the
capacity and partitions can then be coding different pictures at once, and
puts them into every later CTU command of that partition until the next
update for it. It completes each CTU command with lambda and with the
values that the configuration registers hold in the cycle in which it
decodes the command. The command word register holds this copy, and the
partition keeps it with the command, so no separate shadow registers are
needed and a later register write changes no CTU already commanded.

Results return west on one 128-bit chain with a slice at each spine
column. The chain moves one whole CTU (44 beats) at a time. Each slice
arbitrates round-robin per CTU between its two partitions and the stream
from the east, and carries the 3-bit partition number with the beats. A
slice is a single register that takes a new beat only once the last one
has left, so it passes one beat every two cycles. The partitions' result
outputs send at the same rate, and a CTU takes 88 cycles on the chain.
Eight partitions at about 42,000 cycles per CTU keep the chain busy for
about 2% of the time. The merger at the west end writes the partition
number into the header beat and puts the results on ``md_`` through one
output register, which sends a beat at most every other cycle.

The request bits of the partitions in spine column k pass one register in
each column from k down to 0 and then a port register. They reach
``ref_request``, ``cur_request`` and ``rc_request`` k + 2 cycles after the
partition's own request flop changes, and no wire between two of these
registers is longer than a column pitch.

The AXI4-Lite register file runs on ``clk_reg``. It holds the
configuration (enable, early-termination enable, penalty distance and
cost, picture width) and reads the status counters, which live in the core
domain. The register map and the port behaviour are given in the
Ruapehu-ME interface manual.

Cycle budget
============

The worst case of a CTU has three disjoint predictors and no early
termination. At six columns a predictor has 49 groups, 14 of them on two
offsets:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Current CTU load, 256 forward-bus words after the previous search
     - 256
   * - Refill, 512 forward-bus words after the CTU command
     - 512
   * - Bitmap copy
     - 18
   * - Coarse search, 13 offsets x 16 rows x 10 reads
     - 2,080
   * - Fine search, 3 x (35 x 256 + 14 x 260)
     - 37,800
   * - Stage changes, pipeline fill and drain (estimate)
     - about 200
   * - Total, against 46,667 (35,000 x 8 / 6)
     - about 40,866

The refill is requested only after the CTU command, and the command only
after the last fine-search bank read of the previous CTU. A refill
therefore never overlaps a search, and its 512 cycles are always counted.
The first CTU of a band loads the whole window (2,048 words) instead of
the refill and takes about 42,400 cycles.

The partition bench's workload run (``test=workload``) measures each CTU
from the last result beat of the one before it, or from the first command
for the first CTU, to its own last result beat. Its longest CTU takes
42,161 cycles at six columns (run ``columns``), which is 31,621 cycles
scaled to eight columns, against the limit of 35,000. The run has three
CTUs, the first of them first in its band, with early termination off.

The budget assumes that the fetch unit and rate control answer each
request at once. The forward bus is shared, but each partition uses about
790 of its words per CTU, about 15% of the bus for all eight together
(estimate), and the wait for other partitions' words is counted in the
top's throughput. Eight partitions at 40,866 cycles carry about 215,000
CTUs per second, or 287,000 scaled to eight columns, against the 251,000
required (8 x 1.1 GHz / 35,000). The top bench's workload run carries 16
CTUs, two per partition, in 48,911 cycles, which gives 359,873 CTUs per
second, or 479,831 scaled to eight columns. Its CTUs are not all worst
cases, so the figure shows that the shared streams and the result chain
do not hold the partitions back rather than the worst-case rate.

The cycle limit scales with the column count. The load, copy and coarse
search do not shrink with it:

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 20 18

   * - C
     - Groups (two-offset)
     - CTU cycles
     - First in band
     - Limit, 35,000 x 8 / C
     - First in band scaled to 8
   * - 6
     - 49 (14)
     - 40,866
     - 42,402
     - 46,667
     - 31,802
   * - 8
     - 37 (14)
     - 31,650
     - 33,186
     - 35,000
     - 33,186
   * - 10
     - 29 (15)
     - 25,518
     - 27,054
     - 28,000
     - 33,818
   * - 11
     - 27 (15)
     - 23,982
     - 25,518
     - 25,455
     - 35,087
   * - 12
     - 25 (15)
     - 22,446
     - 23,982
     - 23,333
     - 35,973

At 11 and 12 columns the first CTU of a band exceeds the scaled limit,
by about 90 and 970 cycles once scaled to eight columns, so only 6 to 10
columns meet the cycle limit. The figures are for one partition whose
requests are answered at once. When all eight partitions load together,
each waits for the others' words on the forward bus, and only six columns
then keep the required throughput. The first synthesis put the partition at
about twice the planned 26,000 cells at every count (see Sizes), and
``CANDIDATE_COLUMNS`` was set to 6, the count nearest the plan.

Clocks
======

``clk`` is the core clock, 909 ps (1.1 GHz), a port, and 833 ps
(1.2 GHz) in release 1.3. ``clk_reg`` is ``clk`` through an integrated
clock gate (``ICGx2``, inside the clock-gate wrapper) whose enable flop
toggles every core cycle. It is a pulse every other core cycle,
synchronous and in phase with ``clk``, defined on the gate output as a
generated clock with ``-edges {1 2 5}`` (period 1,818 ps, 1,666 ps in
release 1.3). Paths between the two are ordinary synchronous paths. No
asynchronous crossing exists besides the two reset inputs.

A flop copy of the divider enable leaves the block on ``reg_phase``, high
in each core cycle that begins at a ``clk_reg`` edge. The AXI4-Lite
master runs on ``clk`` and uses it to act only on the core edges that are
register-clock edges, as the interface manual describes.

While both resets are asserted, the divider holds its gate open, so
``clk_reg`` equals ``clk`` and every register-domain flop takes its
synchronous reset at power-up. In shift mode ``scan_en`` drives the gate's
test enable, so the register domain shifts on every ``clk`` pulse.

Resets
======

Each reset input goes only into two-flop synchronizers of plain flops
without reset pins. The synchronizer outputs drive every synchronous reset
and the divider hold, for assertion as well as release, so a reset
asserts two (at most three) cycles after its input falls and releases two
(at most three) cycles after it rises. No flop in the block has an
asynchronous reset pin. No ASAP7 scan flop has one, and the only flop
that has (``DFFASRHQNx1``) comes in x1 alone and is banned by the kit
update. Control flops have synchronous active-low resets, and datapath
flops may have none.

``rst_n`` has a synchronizer on ``clk``, whose output is the core reset.
It is registered along the spine, one register per column, and column k's
copy resets that column's forward and result slices and its two
partitions, whose ``rst_n`` is synchronous and registered again at the
pin. A partition in spine column k therefore enters and leaves reset
k + 2 cycles after the top's core domain. The interface manual gives the
resulting latencies at the ports.

``axil_aresetn`` has a synchronizer on ``clk`` for the divider hold and
one on ``clk_reg`` for the register domain. The divider is held while both synchronized resets are
asserted. The first stage of the ``clk_reg`` synchronizer takes
``axil_aresetn`` forced low by the divider hold, so the register domain
stays in reset while the hold lasts and leaves it two ``clk_reg`` edges
after division starts.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Resets
     - Leaves unchanged
   * - ``rst_n`` alone
     - Partitions, stream entry, forward bus and result chain, rate-control
       decoder with its held refresh columns, merger, status counters.
       Readies, requests and ``md_valid`` are low.
     - Configuration registers, the AXI4-Lite port and ``clk_reg``, which
       keeps dividing. SRAM contents are not cleared.
   * - ``axil_aresetn`` alone
     - Configuration registers to their reset values, AXI4-Lite
       handshakes. The core takes the reset configuration at its next CTU
       command. Because enable resets to 0, ``rc_ready`` stays low until
       software sets enable again.
     - The core domain, which finishes its CTUs, streams and results
       without a break. Status counters. ``clk_reg`` keeps dividing.
   * - Both
     - Everything above. ``clk_reg`` runs at the ``clk`` rate while both
       synchronized resets are asserted.
     - SRAM contents

``clk`` must run throughout a reset. Minimum lengths:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Reset
     - ``clk`` cycles
     - ``clk_reg`` cycles
     - Covers
   * - ``rst_n`` at ``me_top``
     - 8
     - 4
     - Synchronizer and divider hold (below)
   * - ``axil_aresetn`` at ``me_top``
     - 8
     - 4
     - Register-domain synchronizer
   * - Both together (power-up)
     - 8
     - 8 (hold runs ``clk_reg`` at ``clk``)
     - Hold, then register-domain synchronizer
   * - ``rst_n`` at ``me_part`` (synchronous)
     - 7
     - not used
     - What the top delivers from 8 cycles at its pin

The lengths are set by the power-up case. Both inputs fall together with
the divider enable undefined. After at most three ``clk`` edges both
``clk`` synchronizers are low and the divider is held. From the next edge
``clk_reg`` pulses on every ``clk`` edge. Two ``clk_reg`` edges carry the
reset through the register-domain synchronizer, and a third resets the
register flops, seven edges in all. Eight cycles leave one in hand.

A register reset alone has a dividing ``clk_reg``. Of its four
``clk_reg`` cycles, one may be lost to sampling, two pass the synchronizer
and one resets the register flops. A core reset alone asserts at the
synchronizer output within three cycles. The registered copies that carry
it to the partitions delay it but do not shorten it, so every core flop
sees the reset for as many cycles as the input, less at most one lost to
sampling. Every control flop clears in one cycle of reset, and the stream
and result handshakes hold no state beyond their registers and two-entry
skid buffers, so the seven cycles that reach each partition clear them
with margin.

Modes and timing
================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Clocks and settings
   * - ``func``
     - ``clk`` 909 ps, ``clk_reg`` 1,818 ps generated, ``scan_en`` 0
   * - ``shift``
     - ``clk`` 10 ns (100 MHz), ``scan_en`` 1, ``clk_reg`` follows ``clk``
       through the test enable and is not defined as a clock

Timing is closed at ASAP7 SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with
extracted parasitics, in both modes. Uncertainty is 30 ps for setup and
8 ps for hold at both corners. OCV is 5% early and late on cells and nets
and 10% on the fakeram macros, which have only a typical view.

Port budgets count from the mean clock arrival at the block's registers,
and from that of ``clk_reg`` for the AXI4-Lite port. Minimum external
delays are zero. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded
with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ports (``func``)
     - Budget outside
     - Reason
   * - ``ref_``, ``cur_``
     - 320 ps in and out
     - The fetch unit abuts
   * - ``rc_``
     - 450 ps
     - Rate control
   * - ``md_``
     - 410 ps
     - Mode decision
   * - ``axil_``
     - 910 ps against ``clk_reg``
     - Register port
   * - ``reg_phase``
     - 410 ps out
     - Register clock phase for the AXI4-Lite master
   * - ``me_part`` ``fwd_``, ``res_``, ``rst_n``
     - 364 ps (40% of the period)
     - Spine timing, derived under Floorplan
   * - Every port in ``shift``
     - 3 ns (30% of 10 ns)
     - Scan shift

The two reset inputs are bounded by a maximum delay of one core period and
are not timed for hold, since they enter only synchronizers. In ``func``
the scan inputs are held at 0, and the top's ``scan_out`` is not timed.

Every input goes to a flop at the pin, and every output leaves from one,
except the readies of the two result streams and the constant responses
``axil_bresp`` and ``axil_rresp``. ``md_ready`` at the top and
``res_ready`` at the partition have no pin register. ``md_ready`` enters
only the flop of ``md_valid`` and the flag that marks a beat as taken,
each through one gate, and must reach them in 469 ps (909 - 410 - 30).
``res_ready`` enters the load enables of the partition's output register,
which has the result output's beat register behind it, and the ready that
this stage gives upstream is a flop. Its fan-out of about 130 flops makes
its path a buffer tree and a mux, which must fit in 515 ps. No path leads
from either pin to another port or further upstream.

Floorplan
=========

Partition
---------

The partition outline is drawn from the area measured at the first
synthesis and the growth measured after routing, to 218.65 x 146.34 µm
(1.49:1, run ``route-1``). The outlines of the first placement
(182.25 x 171.18 µm, run ``place-1``) and of the second
(218.65 x 143.91 µm, run ``place-2``) are superseded. These are release
1.0's figures. Release 1.1 sets the width of the logic column by the rule
given under Release 1.1, and release 1.2 applies that rule with its spare
cells counted (see Release 1.2).

The ten macro columns stand along the edge away from the spine: eight
window banks, the current CTU, and the quarter window over the bitmap,
each column 84 µm high. They form five face-to-face pairs. The fakeram
signal pins are all on one long edge on M4, so one macro of each pair is
mirrored and the pair shares one pin channel of about 3 µm. A logic column
36.44 µm wide splits the pairs after the third, so that two bank pairs
stand on either side of it, and the pair of the current CTU and the
quarter window over the bitmap stands at the west end, the bitmap two M4
pitches below the quarter window, because the quarter window's lowest
read-data pin lies 48 nm above its lower edge and an abutting macro would
break the M4 spacing there. Elsewhere the backs of neighbouring pairs
abut. The read-data pins are at the low end of each
macro edge, facing a logic strip of 62.34 µm that runs the whole width
between the macros and the spine-facing edge. The shifter, which takes
512 bits from four banks and feeds every SAD column, sits below the logic
column at the centre, and the loader, SAD array, cost unit and tracker
fill the strip and the column around it.

Pins leave the macros on M4 and run over their own macro on M5 and M6,
which the fakeram leaves free. All partition ports are on the
spine-facing edge, and in the redrawn outline the forward and result
buses leave in bit order from the west end of that edge, where the
top's slices of a spine column gather.
The partition routes signals on M1 to M6.

Top
---

The die is 943.11 x 302.67 µm (3.12:1, run ``top-2``), with two rows of four
partitions on a horizontal spine. Spine column k (0 to 3, west to east)
holds partition 2k in the upper row and partition 2k + 1 in the lower row,
which is mirrored about the x axis so that every partition's pin edge
faces the spine. A west strip of 40 µm holds the interface logic and its
pins. At 20 µm the strip was only 24% full, but the stream entry's output
queue and the first forward slice piled into the spine at its corner, and
global route overflowed 577 tracks there against 136 at 40 µm. The fetch stream pins sit on the south edge at the west end, the
result pins on the north edge at the west end, and the AXI4-Lite,
rate-control, ``reg_phase``, clock, reset and scan pins on the west edge.
The spine is 9.72 µm high (whole rows) and the channels between columns
9.46 µm wide (column origins on the M5 pitch), under the 10 µm allowed.
The channels hold no rows, so the top's own cells stand in the strip and
the spine. The top routes signals on M1 to M7, and wires cross the
partitions only on M7.

With the first, nearly square partitions the die was 777 x 352 µm (2.2:1,
run ``place-1``).

Derivation of sizes
-------------------

Macro columns and width
~~~~~~~~~~~~~~~~~~~~~~~

A ``fakeram_256x128`` is 16.72 x 84 µm. The ``fakeram_256x64``
(16.72 x 42 µm) over the ``fakeram7_256x32`` (8.36 x 42 µm) makes a column
of the same height. Five pairs of two columns and a 3 µm pin channel are
5 x (2 x 16.72 + 3) = 182.2 µm wide (182.25 µm on the site grid). The
macros cover 13,694 µm².

Pin channel
~~~~~~~~~~~

Each macro edge carries 267 signal pins. No signal runs along the channel,
because every pin steps up from M4 to M5 and M6 next to its own macro edge
and then runs over that macro toward the strip. Over a 16.72 µm macro, M5
gives about 348 tracks (0.048 µm pitch), less those under the power
straps, for its 267 pins. The channel only needs room for the escapes and
vias of the two facing edges, about 1.5 µm each.

Outline, strip and column
~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell area after scan insertion and placement must stay at most
56% of the area not covered by macros in both releases. The cells of the
first synthesis take 8,392 µm² (run ``columns``), and 9,408 µm² once
every flop is swapped for its scan twin. The clock tree, hold buffers,
port buffers and repair add about 6% by the end of routing (9,986 µm²,
run ``route-1``). The kit-update ECO then grows each x1 flop by one
site, about 2% of the cell area (see Kit update), and repairs for the 10%
higher M1 to M4 capacitance. The outline is sized for 55% after routing
with x2 flops, which puts the first release, built with x1 flops, near
54%:

.. code-block:: text

   area outside macros  = (9,408 x 1.06 + about 63) / 0.55  = about 18,250 µm2
   partition area       = 18,250 + 13,694                   = about 31,950 µm2
   width at 1.5:1       = sqrt(1.5 x 31,950)                = about 219 µm
   height               = 31,950 / 219                      = about 146 µm
   logic column         = 219 - 182.25                      = about 36 µm
   logic strip          = 146 - 84                          = about 62 µm

The floorplan script makes the column a whole number of macro pairs wide
(one pair, 36.44 µm), so that the M5 straps east of it stay out of the
pin channels, and the height a whole number of rows. Release 1.1's
floorplan puts the column on a 0.432 µm grid instead (see Release 1.1).
On the frozen outline the strip is 218.65 x 62.30 = 13,622 µm² and the
column 36.44 x 84.0 = 3,061 µm². They hold all the cells, because the pin
channels, the space beside the bitmap and the rows under the macros take
none, so cells sit at 60.9% of the placeable area in the first release,
62.1% after the kit-update swaps and 63.0% at the 56% limit. After routing
the first release's utilization is 54.17% (run ``release-1``).

Release 1.1 sizes its outline by the same rule with its own figures. Its
cells take 8,338 µm² once the flops carry scan, and the clock tree, hold
and port buffers and repair added 6.8% by the end of routing in the
study's combined layout (run ``study-1``), so the growth is taken as 7%.
No ECO follows, so 55% after routing is the aim:

.. code-block:: text

   area outside macros  = (8,338 x 1.07 + about 60) / 0.55   = about 16,330 µm2
   partition area       = 16,330 + 13,694                    = about 30,020 µm2
   width at 1.5:1       = sqrt(1.5 x 30,020)                 = about 212.2 µm
   logic column         = 212.2 - 182.25, on a 0.432 µm grid = 30.24 µm
   height               = 30,020 / 212.49, in whole rows     = 141.48 µm

The outline is 212.49 x 141.48 µm (1.50:1) with a 57.48 µm strip. Its
routed utilization is 54.40% (run ``signoff-4``), under the 56% limit. With
the column kept at one macro pair, the same area would have given a
partition of 218.65 x 137.3 µm (1.59:1) and a die of about 3.3:1.

Release 1.2 adds the area of its spare cells to the cell area in the same
rule (see Release 1.2, Partition outline).

Die
~~~

Four partition columns at a pitch of 228.15 µm (218.65 µm and a 9.50 µm
channel) span 3 x 228.15 + 218.65 = 903.1 µm, and the 40 µm west strip
brings this to 943.11 µm. Two rows and the spine, a whole number of rows
of at least 9.9 µm, give 302.67 µm, which makes the die 3.12:1 (run
``top-2``). The rows stand at y = 0.037 and 156.247 µm, so that the top's M4 and M6
tracks cross the partitions' M5 pins as deep as a via still fits, which
leaves a 9.87 µm spine. The partitions are about 1.5:1
because a 3:1 die of two rows of four needs that shape once the spine is a
channel of at most 10 µm.

Release 1.1 keeps the arrangement. Its columns stand at a pitch of
221.95 µm (212.49 µm and a 9.46 µm channel), so the die is
3 x 221.95 + 212.49 + 40.03 = 918.38 µm wide and 292.95 µm high, 3.13:1
and 269,040 µm² (run ``hold-3``), with a 9.99 µm spine.

Release 1.2 keeps the arrangement on its partition of 213.354 x 142.56 µm.
Its columns stand at a pitch of 222.816 µm (4,642 M5 pitches, with a
9.462 µm channel) east of a 40.032 µm strip, so the die is
3 x 222.816 + 213.354 + 40.032 = 921.834 µm wide and
2 x 142.56 + 9.99 = 295.11 µm high, 3.12:1 and 272,042 µm². The top's
floorplan of run ``signoff-5`` prints it as:

.. code-block:: text

   die 921.83 x 295.11 um, partitions 213.35 x 142.56 um, channels 9.46 um, spine 9.99 um

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine carries the forward bus, the result chain, the request bits, the
core reset copies, ``scan_en`` and the scan chains. Each chain runs from
the west strip through all eight partitions and back, so it crosses every
cut twice. Each column's forward slice, result slice and request registers
are placed in the spine.

The routing demand is measured on the top's placement by the spine-demand
check (run ``place-2``). At each cut it counts the signal nets with pins on
both sides, against the horizontal tracks of the spine that no supply wire
covers, 567 in all on M2, M4 and M6 in 9.99 µm.

.. list-table:: Spine routing demand per cut (run ``place-2``)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Cut
     - x (µm)
     - Signals
     - Free tracks
     - Use
   * - West edge of the spine
     - 40.0
     - 326
     - 567
     - 57%
   * - Column 0 taps
     - 143.7
     - 321
     - 567
     - 57%
   * - Column 0 to column 1
     - 263.4
     - 320
     - 567
     - 56%
   * - Column 1 taps
     - 371.8
     - 317
     - 567
     - 56%
   * - Column 1 to column 2
     - 491.6
     - 313
     - 567
     - 55%
   * - Column 2 taps
     - 600.0
     - 309
     - 567
     - 54%
   * - Column 2 to column 3
     - 719.7
     - 300
     - 567
     - 53%
   * - Column 3 taps
     - 828.1
     - 17
     - 567
     - 3%

The plan counted about 270 signals of the two buses against about 640
tracks in 10 µm. That count left out the tracks under the M2 rails and
the M6 straps, and the local wiring of the top's own cells in the spine,
so the spine is about 57% full rather than about 45%. After the router's
25% derating about 425 tracks are usable, so the bus signals and each
slice's local wiring are what overflows at global route (225 tracks in run
``place-2``, spread over the slice positions). A spine of 5 µm would be
over full, so the spine takes the whole width that channels are allowed.
The first placement (run ``place-1``, 9.72 µm spine, 551 free tracks)
gave 317 to 335 signals per cut.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition budgets 40% of the period outside its ports, 364 ps, and
keeps 545 ps (515 ps after setup uncertainty) for its own side. Its side
is short. Every input but ``res_ready`` goes straight to its pin flop,
every output leaves from a flop at the pin, and ``res_ready`` reaches only
the load enables of the result output register (see Modes and timing).

The 364 ps outside belong to the top. The last spine slice launches from
a flop whose clock-to-output takes about 60 ps at SS (estimate), which
leaves about 300 ps for about 200 µm of wire and a buffer to the
partition's pin register. That distance covers the farthest pin of either
partition of the column. The same holds in the other direction, from the
partition's ``res_`` and request flops to the chain slice and the request
register of the column, and for the column's copy of the core reset. Skew
between a partition's clock tree and the top's is not part of the budget
and is checked by flat timing of the whole hierarchy, in both modes at SS
and FF, for both releases. Flat timing counts the top's port budgets from
the mean clock arrival over all registers, partitions' included, which
lies about 15 ps earlier at FF and about 70 ps later at SS than that of the
top's own registers. The top's repair therefore keeps a hold guard band of
15 ps at its inputs, and the top's ECO a setup guard band of 75 ps, while
sign-off keeps the budgets as stated. Release 1.2 sets its own guard bands
(see Release 1.2, Port guard bands of the top).

Power grid and IR drop
======================

The partition grid has M1 and M2 rails and M5 and M6 straps. Every SRAM
pin runs over its own macro on M5, so no M5 strap stands in a pin
channel. Two straps of each supply stand over each macro, and the logic
column has one more of each at its middle and one near each edge, where
its rows end at macro backs. The M5 straps cross the fakeram's M4 supply
stripes. The M6 straps, 5.4 µm apart for each supply, are the partition's
supply pins. With one M5 strap of each supply over each macro and M6
straps 10.8 µm apart, sign-off read 2.29% of drop at the clock buffers in
the logic column's corners, most of it along the rails between M5 straps
(run ``route-1``). The top grid has its own rails and M5 and M6 straps where
its cells stand, M7 straps that reach the partitions' M6 straps, and M8
and M9 straps over the whole die. It is fed at bumps on M9, each rail
every 38.02 µm in x and y. The top grid is derived below.

Static IR drop is limited to 3% per rail. A partition is fed through the
top grid, so the two drops add, and the limit is shared as 1.0% inside a
partition (7 mV at the typical 0.7 V) and 2.0% in the top grid (14 mV).
The top grid gets the larger share because it carries the current of all
eight partitions and its own cells from the bumps, while inside a
partition the current comes down from the M6 straps over short M5 and
rail segments. The sign-off IR analysis runs at the typical corner, where
the supply is 0.7 V.

The analysis adds these figures to the cell power from the workload
activity:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Macro
     - mW each
     - Per partition
     - mW per partition
     - mW for the die
   * - ``fakeram_256x128``
     - 6
     - 9
     - 54
     - 432
   * - ``fakeram_256x64``
     - 4
     - 1
     - 4
     - 32
   * - ``fakeram7_256x32``
     - 2
     - 1
     - 2
     - 16
   * - Total
     -
     - 11
     - 60
     - 480

The macros alone draw about 86 mA per partition and 690 mA for the die at
0.7 V. With the cell power of the workload, each partition draws 127.3 mW
in its own sign-off run and the top's cells 11 mW, 1.03 W for the die, or
1.47 A on each rail (5.2 µA per µm² of die).

SLVT cells are at most 35% of the cells at each level.

Top grid
--------

The top grid is fed at bumps on M9 and must bring the current of the
eight partitions and of its own cells to within 14 mV of the bumps.

A bump of each rail every *p* in x and y carries 5.2 µA/µm² × *p*². From
a pad of radius *a* into a mesh of *R*\ :sub:`s` ohms a square, the
current spreads over a cell of radius *b* = *p*/√π with a drop of about
*I R*\ :sub:`s`/2π × (ln(*b*/*a*) − ½). M9 is 0.4 Ω a square in sign-off
and at most 2 µm wide, so each rail has a 1.6 µm M9 strap every 5.43 µm
and a 1.6 µm M8 strap every 5.4 µm, which gives each rail about
1.36 Ω a square in either direction. With *a* = 8 µm (a 16 µm pad):

=========================  ==========  ==========
bump pitch of each rail    80 µm       38.02 µm
=========================  ==========  ==========
current per bump           33 mA       7.4 mA
spreading in M9 and M8     8.8 mV      0.8 mV
=========================  ==========  ==========

The analysis does not draw a partition's current over its area. It draws
it where each of its M6 pin straps has a shape centre: the middle of the
218.6 µm strap and the 32 nm piece at either end. Each partition's
182 mA therefore enters the top grid along three lines 146 µm long, and the
bumps next to them carry two to three times the average. At 80 µm these
bumps alone would take the share, and the pitch is made a sixth of the
column pitch (228.14 µm), 38.02 µm, so that the lattice repeats with the
partitions.

Bump columns are 19.01 µm apart and alternate between VDD and VSS. In a
column the bumps are 38.02 µm apart, and the two rails are staggered by
half that, so that bumps of opposite rails are at least 26.9 µm apart.
Every partition's centre lies midway between a VDD and a VSS column, and
a column of each rail stands 4.75 µm inside one edge of every partition.
Sixteen rows are centred on the die. The two outer columns are moved in
so that their pads stay inside the die. That gives 400 bumps, 200 on each
rail. Each bump feeds the grid at nine points, on the three straps of its
rail under the pad, at the pad's centre and 6.4 µm either side. The
floorplan writes the sites to ``bumps.txt`` and the feed points, in the
form of the sign-off configuration's power sources, to ``sources.toml``.

========  ========  ==================  ===============================  ==========================
layer     width     each rail every     placed                           vias to the layer below
========  ========  ==================  ===============================  ==========================
M9        1.6 µm    5.432 µm            VDD straps under VDD columns,    196 cuts, 0.03 Ω
                                        VSS straps under VSS columns
M8        1.6 µm    5.4 µm              0.885 µm from the pin straps     147 cuts, 0.06 Ω
                                        of both partition rows
M7        0.544 µm  21.6 µm             and a pair over the west end,    28 cuts, 0.29 Ω
                                        centre and east end of each
                                        partition
M5        0.12 µm   10.8 µm             and a pair at the strip's east   2 cuts, 5.9 Ω
                                        edge
========  ========  ==================  ===============================  ==========================

The M9 pitch is two sevenths of the column step, so that a VDD strap lies
under the middle of every VDD column and a VSS strap under every VSS
column, with 1.12 µm between straps of opposite rails. The M8 straps
follow the partitions' pin pitch. The two rows' pins are 1.77 µm out of
step, so the straps lie midway, and the current from each pin strap rises
less than 0.9 µm along M7 between the two via arrays. The vias from M6 to
M7 are 7 by 4 arrays at a 78 nm pitch.

Each M6 pin strap is 0.288 µm wide (1.32 Ω/µm) and carries 6.7 mA of its
partition's current, about 3 mA at each of the three places where the
analysis draws it. With M7 straps 21.6 µm apart at no particular offset,
the nearest one stood up to 7.5 µm from those places, 10 Ω of pin strap
and 34 mV. With an M7 strap over each place, at most 1.3 µm away, and a
28-cut array, a place is about 2 Ω from M7. The partitions' pins then see
no more drop than the top's own worst cells on VDD, and 0.4 mV more on VSS
(run ``ir-1``):

====================================  ========  ========
drop at the typical corner            VDD       VSS
====================================  ========  ========
worst partition pin                   6.9 mV    7.6 mV
worst top cell                        11.8 mV   7.2 mV
worst, as a share of 0.7 V            1.69%     1.08%
====================================  ========  ========

The released layout of the top reads 1.51% on VDD and 1.09% on VSS in its
whole sign-off run (run ``signoff-2``), and the partition 0.73% and
0.71%, so the rails drop 2.24% and 1.79% in all against 3%.

Scan
====

All flops except the reset synchronizers and the spare flops of release 1.2
are scan flops (``SDFH``, which chain through QN). Clock gates take
``scan_en`` on their test enable. In release 1.1 that includes the gates
added by synthesis, whose test enables the layout connects (see Release
1.1). A partition has eight chains, stitched by placement.

Top chain n enters at ``scan_in[n]`` and runs through chain n of
``u_part0`` to ``u_part7`` in turn, each behind a lockup latch. It leaves
``u_part7`` through one more lockup latch, runs through its share of the
top's own flops and ends at ``scan_out[n]``. The order of the partitions
and the nine latches of each chain are part of the top's RTL
(``me_scan_lockup``, one ``DLLx2`` a chain, which repair may size down),
so the partitions' scan inputs are the same in the RTL and in
the layout. Placement stitches only the top's own flops, by location,
between the last latch and ``scan_out[n]``, and ``scan_out`` is the only
port that stitching rewires.

.. list-table:: Lockup latches of chain n
   :header-rows: 1
   :widths: 30 35 35

   * - Latch
     - Clock
     - Placed
   * - ``u_scan_lockup_partP.g_chain[n]``, ahead of ``u_partP``
     - the partition tree's tap of P's spine column
     - in the spine at ``u_partP``'s clock pin
   * - ``u_scan_lockup_top.g_chain[n]``, behind ``u_part7``
     - the top's register tree
     - beside the first own flop of chain n

Every latch is open while ``clk`` is low. A latch ahead of a partition
opens half a cycle after that partition's clock pin. The partition's
registers are clocked the insertion delay (about 200 ps) after the pin, so
they have taken the previous bit before the latch passes the next one. The
latch behind ``u_part7`` stands at the far end of the wire back from
``u_part7``, up to about 900 µm long, so that this wire lies ahead of the
latch, where the path has a whole cycle, and only a short hop to the flop
follows it in the half cycle. It also adds no load to the partition tap of
column 3.

A partition chain holds 1,766 or 1,767 flops, and each top chain 465 or
466 of the top's own flops (run ``scan-1``), so a top chain holds about
14,600 flops and a full load takes about 146 µs at 100 MHz. These counts
are release 1.0's. A scan shift simulation flushes every chain at both
levels.

Kit update
==========

The first release is built and signed off on the kit as it stands before
the update. Synthesis and layout repair are barred only from the cells
that the platform or the design itself rules out:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cells
     - Reason
   * - ``*x1p*``, ``*xp*``
     - the platform's thin cells
   * - ``DFFHQx4``
     - no scan twin, so the scan swap can't take it
   * - ``SDF*``, in synthesis only
     - scan flops come only from the scan swap
   * - ``DFFASRHQN*``
     - no flop may have a reset pin

The scan swap keeps each flop's drive, so a ``DFFHQNx1`` becomes an
``SDFHx1``. The first release therefore holds x1 flops and SLVT inverted
AND-OR cells wherever synthesis and repair chose them. The clock-gate and
lockup-latch wrappers instantiate ``ICGx2`` and ``DLLx2`` by name, and
repair has sized some of the lockup latches down to ``DLLx1``.

The update lands after the first signed-off database. A build-time script
writes what it changes under the build folder, and nothing of the kit is
committed:

- every x1 flop, latch and clock gate in all Vts is banned
  (``DFF*x1``, ``SDF*x1``, ``DHLx1``, ``DLLx1``, ``ICGx1``,
  ``DFFASRHQNx1``), and so is every SLVT cell whose Liberty function is an
  inverted AND-OR or OR-AND of three or more inputs, selected by reading
  the function (the AOI and OAI cells, ``A2O1A1I``, ``A2O1A1O1I``,
  ``O2A1O1I`` and ``MAJI``)
- M1 to M4 capacitance per unit length is 10% higher, in the placement and
  routing RC and in the extraction rules of sign-off

A cell is selected by function where it has one output and that output is
the complement of a sum of products or a product of sums, on two levels,
of three or more inputs. A plain NAND or NOR (one level) is not selected,
and neither is the full adder, whose carry output has the function of
``MAJI`` but whose sum output is no AND-OR. The first release's partition
holds 226 SLVT ``FAx1`` and two SLVT ``NAND3x1``, which stay. Swapping the
adders to LVT as well would keep their footprint and cost no measurable
setup slack, should the adder's carry be counted as an inverted AND-OR.

The ECO on each frozen routed database swaps each banned cell for an
allowed equivalent of the same function, legalizes with every other cell
locked, reroutes the touched nets, and repairs timing at SS and FF under
the higher capacitance. Macros, outlines and pins stay where they are,
and at least 90% of the unreplaced standard cells keep their locations.
The post-ECO design signs off against the original limits in its own
configuration with a frozen table. The partition is taken first, and the
top follows on the partition's post-ECO views. Release 1.1 is built on the
updated kit from synthesis on and needs no ECO (see Release 1.1).

The location rule counts the placed standard cells of the frozen database
other than fillers and taps. A cell whose master the ECO changes is
replaced, a cell that the ECO's repair removes counts as moved, and cells
that the ECO adds are not counted. A grown flop that has no free site
beside it leaves its place. With every other cell locked that concerns
about 1,900 of the 13,581 flops of the first release, moved 2.5 µm at
the median and about 21 µm at most, and their nets are timed after the
reroute like every other. An x2 flop has other pin shapes than its x1,
so every net on a swapped flop is rerouted, about 27,000 of the
partition's 61,600 nets, and the ECO runs a detailed route of the whole
block from the kept guides and a full extraction. Its frozen table
therefore keeps the logic, ports, pins, macros and outline, and keeps
placement except for the swapped cells.

Each swap of an x1 flop to its x2 grows the cell by one site (0.054 µm),
or 0.0146 µm² at the 0.27 µm row height. The first release holds these
cells of the banned classes (run ``signoff-2``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - ``me_part``
     - ``me_top``
   * - ``SDFHx1`` (RVT, LVT, SLVT)
     - 13,705 (13,229, 408, 68)
     - 3,386 (3,375, 5, 6)
   * - ``DFFHQNx1`` (reset synchronizers)
     - 0
     - 5
   * - ``DLLx1`` (lockup latches sized down by repair)
     - 0
     - 40
   * - SLVT ``AOI21``, ``AOI211``, ``AOI22``, ``OAI21``, ``OAI22``
     - 65
     - 36
   * - ``ICGx1``, ``DHLx1``, other x1 flops
     - 0
     - 0

A banned SLVT cell becomes the same cell in LVT, which has the same
footprint. The partition's utilization outside the macros is 54.15% after
routing (run ``signoff-2``), and the swaps of 13,705 flops add 200 /
18,303 = 1.09 points, which gives 55.24% before the ECO's repair. That
leaves about 139 µm² (0.76 point) under the 56% limit for the repair,
against 440 µm² of setup and hold repair cells in the first release (run
``release-1``, design review finding 24). A timing
estimate on the first release's routed netlist, with the swaps made in
place and every layer's capacitance 10% higher, keeps setup at +41 ps at
SS and hold at +11.6 ps at FF (design review, finding 24), so the repair
is expected to need little of that room.

Release 1.1
===========

Release 1.1 of the partition recovers area and power without changing
what the partition does. It has the function, ports, clocks, modes, port
budgets, cycle counts and testbenches of release 1.0, which is the first
release together with its kit-update ECO. Two changes make it:

- the cost unit and the records unit carry one vector per record instead
  of one per column
- synthesis puts clock gates in place of the recirculating multiplexers
  of register enables

Release 1.1 is built on the updated kit from synthesis on. Synthesis and
each repair in the layout are barred from the cells that the update bans
(see Kit update), and the layer RC of placement and routing and the
extraction rules of sign-off carry the 10% higher M1 to M4 capacitance.
Release 1.1 therefore needs no ECO. The partition outline is drawn by a
finer rule, and the top is built again on the new partition. Release 1.0
keeps its RTL, scripts and sign-off configurations and is built as before.
Release 1.1 is built from a copy of the sources in which its own files
replace those of release 1.0, in a build folder of its own.

Vectors in the cost and records units
-------------------------------------

In release 1.0 the records unit registered the vector of each column, and
the cost unit carried all of them through its four stages and
its minimum tree. In release 1.1 the vectors of a record follow from the
vector of column 0 and the column number, so only column 0's vector and
one flag per column travel. The start offset of a fine group is
start = C g mod 17, and a fine column wraps to the lower offset when
start + j is 17 or more.

.. list-table:: Vector of column j from column 0's
   :header-rows: 1
   :widths: 40 30 30

   * - Record and column
     - dx
     - dy
   * - Coarse, any column
     - dx\ :sub:`0` + 4j
     - dy\ :sub:`0`
   * - Fine, column on the upper offset
     - dx\ :sub:`0` + j
     - dy\ :sub:`0`
   * - Fine, column on the lower offset
     - dx\ :sub:`0` + j - 17
     - dy\ :sub:`0` + 1

At each record the records unit registers column 0's vector
(``record_dx``, ``record_dy``), a wrap flag per column (``record_wrap``)
and the live flags. For a fine record column 0's vector is (pdx - 8 +
start, dy of the upper offset). For coarse pass p it is (4 (C p - 22), 4
qdy), with no column wrapped. ``rec_dx[j]`` and ``rec_dy[j]`` are formed
from these by combinational logic, and are 0 for a column that is not
live. The ports of both units are those of release 1.0.

Of the vectors, the cost unit reads only ``rec_dx[0]`` and ``rec_dy[0]``,
and it forms a lower flag for each column, which is 1 where ``rec_dy[j]``
differs from ``rec_dy[0]``. Stage 1 registers column 0's window x, its x
difference from the predicted vector in both signs, and the y code lengths
of dy\ :sub:`0` and dy\ :sub:`0` + 1. Stage 2 forms each column's window
x, x code length and rejection from these and the column's step, and takes
the y code length that the lower flag selects. Stages 1 to 4 carry one
vector and the flags of each column.

The minimum tree carries in each node the cost, the ok flag, the lower
flag and the number of the winning column. At six columns it has six nodes
on three levels. Where the level below has an odd number of entries, the
last one passes on alone. Column 0's vector rides beside the tree. After
the root, for winning column n, ``fine_dx`` is dx\ :sub:`0` + n, less 17 if
the lower flag is set, and ``fine_dy`` is dy\ :sub:`0` plus the lower
flag. The lowest column still wins a tie.

The coarse queue holds one record and a full flag, in place of two entries
and a count. The penalty floor, zone_lo - S, is registered in stage 1 for
the record's own block size, in place of four floors for the four sizes
registered each cycle. Both forms read ``zone_low`` in the same cycle,
so the penalty is unchanged. The latency from ``rec_valid`` to
``fine_valid`` and to ``coarse_valid`` is that of release 1.0.

The new forms rely on three relations, which hold for any input that the
partition can produce and at each column count from 6 to 12:

.. list-table:: Relations of the vector forms
   :header-rows: 1
   :widths: 34 48 18

   * - Relation
     - Reason
     - Checked by
   * - Column 0 of every record is live.
     - A fine start offset is 0 to 16, so column 0 never wraps. Column 0 of
       coarse pass p is candidate C p, at most C (PASSES - 1), which is
       below 45.
     - Record-shape assertion
   * - In a live column j the vector is column 0's plus the step of the
       table above, in integers.
     - The records unit forms the vectors so. Coarse dx lies within ±88 and
       fine dx within ±96, so an 8-bit vector never wraps.
     - Record-shape assertion
   * - The coarse queue is never overrun. A coarse record reaches stage 4 no
       earlier than the cycle in which the last candidate of the held one
       leaves.
     - Coarse records of a row are exactly C cycles apart, and the queue
       sends one candidate a cycle. A row's burst lasts
       3 + (PASSES - 1) C cycles (45 at six columns, at most 47), and rows
       start at least 160 cycles apart. Fine records never use the queue.
     - Queue assertion

Both assertions are immediate assertions in the cost unit, checked while
the partition is out of reset. The record-shape assertion runs on each
valid record. It requires column 0 to be live, the dy of each live column
to equal column 0's or, in a fine record only, to exceed it by 1, and the
dx of each live column to equal column 0's dx plus the column's step, with
the lower offset taken where dy differs. The queue assertion runs in each
cycle and requires that no coarse record enters a full queue unless the
held one leaves in the same cycle. A failed assertion fails the testbench
run. Synthesis ignores both.

Clock gates added by synthesis
------------------------------

Release 1.0's synthesis adds no clock gate. The partition's only gates are
the tracker's 85, and most register enables are recirculating
multiplexers. In release 1.1 synthesis puts clock gates in place of
register enables, where it finds that they pay. It uses
``ICGx2_ASAP7_75t_R``, the cell of the clock-gate wrapper, for the gates
that it adds, and keeps the gates that the RTL instantiates as written.
The partition's synthesis of release 1.1 holds 656 gates, of which 85 are
the tracker's and 571 added by synthesis.

A gate added by synthesis takes the place of a register enable, so its
registers take the RTL's value in each cycle and the testbenches see no
difference. Synthesis ties the test enable of each gate that it adds low.
The layout connects it to ``scan_en`` in the scan step after the
floorplan, in the same pass that swaps the flops for their scan twins.
That pass moves each clock gate whose test enable is not on the net of
``scan_en`` onto that net, at both levels.

.. list-table:: Test enables of the clock gates
   :header-rows: 1
   :widths: 40 15 45

   * - Gates
     - Count
     - Test enable
   * - Tracker, one per table entry
     - 85
     - ``scan_en``, in the RTL
   * - Added by synthesis
     - 571
     - tied low by synthesis, connected to ``scan_en`` by the layout's
       scan step

Resets
------

The partition's only reset is ``rst_n``, registered at its pin, and all its
registers are on ``clk``. The register reset (``axil_aresetn``)
and the divider hold do not reach the partition.

.. list-table:: Reset at gated registers
   :header-rows: 1
   :widths: 30 70

   * - Gates
     - Under ``rst_n``
   * - Added by synthesis
     - A register with a synchronous reset takes it at the same edge as
       in release 1.0, because its gate is open in each cycle in which the
       reset would change it. A register without a reset holds.

A gate added by synthesis opens on its register enable, which is built
from registers and inputs as in release 1.0. In a four-state simulation
its enable, and with it its gated clock, is unknown only while those
registers are, that is before the first edge at which the reset is
asserted. Every control flop still clears in one cycle of reset, so the
minimum reset lengths given under Resets are unchanged.

Scan shift
----------

A clock gate passes each clock edge while its test enable is high, and
once the layout's scan step has run, the test enable of each gate in the
partition is ``scan_en``. In shift mode ``scan_en`` is 1, so all gates are
open and each gated flop shifts on each ``clk`` pulse like a flop on the
free clock. The shift constraints set ``scan_en`` to 1, which keeps the
gated branches clocked in timing. In ``func`` mode sign-off holds
``scan_en`` at 0, and the gates follow their enables. During the layout
the functional constraints leave ``scan_en`` and the scan inputs free, so
that the shift paths are timed at the core clock and get hold repair.
Gated flops are stitched into the chains with the others, and the scan
shift simulation flushes each chain as for release 1.0.

Hold at gated clocks
--------------------

A gated register takes its clock through a gate, which stands in the
clock tree between the root and the register. The partition's clock tree
step, which release 1.1 shares with release 1.0, builds one tree on
``clk`` from the port, through the gates, to all register and SRAM
clock pins, with sinks clustered under their drivers. The tree builder
always balances the branches behind gates against the free branches, with
the delay through each gate counted. The tree's skew between registers,
with a reserve for routing, is bounded at 30 ps, and gates are not copied.
A gate's own clock pin stands higher in the tree than the registers behind
it, so it is clocked up to about 120 ps before the registers that launch
its enable. Each enable is therefore timed as a clock-gating setup and
hold check at the gate, in ``func`` mode at SS and FF, and sign-off's slack
check includes these checks. The deepest enables come from the cost unit
through about 15 cells.

After the tree is built the constraints are read again, because the port
budgets count from the mean clock arrival, and the clocks become
propagated. Setup is then repaired, and hold is repaired at SS and FF
with a margin of 10 ps over the 8 ps hold uncertainty, before detailed
placement. Paths from free branches into gated ones, from gated branches
into free ones and within gated branches are timed as any other path, with
no exception. Sign-off times hold at SS and
FF with extracted parasitics and 5% OCV in both modes, as for release 1.0.

Loops and cycle budget
----------------------

The early-termination loop is unchanged. The accumulated SAD is registered
eight cycles after the bank address, in cycle 8 of the nine allowed,
because release 1.1 leaves the search core as it was.
The three limits that keep early termination exact still hold, because the
cost unit's latency and the tracker are those of release 1.0.

The running-best compare and select in the tracker is still a one-cycle
loop, closed in the cycle of the compare. The add that forms ``fine_dx``
and ``fine_dy`` from the winning column's number lies after the root
register of the minimum tree and before the tracker's compare register,
outside the loop.

The cycle budget is that of release 1.0. The longest CTU of the partition
bench's workload run (``FIGURE ctu_cycles``) takes 42,161 cycles in both
releases.

Partition outline
-----------------

Release 1.0's floorplan makes the logic column a whole number of macro
pairs wide. A smaller cell area can then shorten only the strip, which
stretches the partition and the die. Release 1.1's floorplan takes the
width from the aspect ratio (1.5) and the area, and gives the logic column
what the five macro pairs leave of that width, rounded to a multiple of
0.432 µm, the least common multiple of the site width and the M4 and M5
pitches. The core width is then rounded up to whole sites, and the height
comes from the area at the target utilization, in whole rows, as in
release 1.0. A column narrower than 14 µm, too narrow for tapped rows,
stops the floorplan. Because the column is no longer a whole number of
pairs wide, the M5 straps over the macros are placed from each pair's own
origin, and the column's middle straps from its own centre. The outline,
die and utilization figures under Floorplan and Sizes are those of release
1.0.

Release 1.2
===========

Release 1.2 puts into the base layers what a later fix needs: a read-only
revision register at the top and spare cells at both levels. A change of
function or timing then costs new metal and via masks only, and software
can tell one metal revision from another. The base of release 1.2 has the
function, ports, clocks, modes, port budgets, cycle counts and partition
RTL of release 1.1, with the register added at an address that earlier
releases leave unmapped. It is built on the updated kit from synthesis on,
as release 1.1 is, from a copy of release 1.1's sources with release
1.2's own files over them, in a build folder of its own. Releases 1.0 and
1.1 keep their RTL, scripts and sign-off configurations.

One functional change, made as a metal-only ECO on the routed databases
of the base, proves the spare cells and the register. It marks the last
CTU of each band in the result header and sets the metal revision to 1.

Revision register
-----------------

``REVISION`` holds the major and minor numbers of the release and its
metal revision. Its address and fields are given in the interface manual
(Register map). The major and minor numbers are constants of the read
logic. Each of the eight metal-revision bits comes from a pair of tie
cells of its own, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``
(module ``me_revision_bit``). The bit's net is wired to the low tie for 0
and to the high tie for 1, so a metal edit changes the bit and no cell.
Both ties carry a dont-touch attribute in the RTL, so that synthesis keeps
the unused one, and the floorplan sets it again to keep repair away from
them.

The floorplan places the eight pairs before the spare cells, each pair
side by side in one row, in the middle of the top's west strip where
the register file's read logic gathers. Bits 0 to 3 stand in four
neighbouring rows from the middle of the strip's height upward, about
1 µm west of its centre line, and bits 4 to 7 in the same rows about 1 µm
east of it.

.. list-table:: Revision tie cells
   :header-rows: 1
   :widths: 50 50

   * - Instance
     - Cell
   * - ``u_axil_regs.g_revision[b].u_bit.u_high``
     - ``TIEHIx1_ASAP7_75t_R``, output ``H``
   * - ``u_axil_regs.g_revision[b].u_bit.u_low``
     - ``TIELOx1_ASAP7_75t_R``, output ``L``

Spare cells
-----------

Spare cells stand in clusters of one mix. A cluster holds 17 RVT cells
side by side in one row, 7.67 µm wide and 2.07 µm² in all:

.. list-table:: Spare cluster, west to east
   :header-rows: 1
   :widths: 12 30 58

   * - Index
     - Cell (``_ASAP7_75t_R``)
     - Use
   * - 0, 1
     - ``DFFHQNx2``
     - New state. x2 is the smallest flop that the updated kit allows.
   * - 2, 3
     - ``NAND2x1``
     - Two-input functions
   * - 4, 5
     - ``NOR2x1``
     - Two-input functions
   * - 6
     - ``AOI21x1``
     - AND-OR of three inputs, inverted
   * - 7
     - ``OAI21x1``
     - OR-AND of three inputs, inverted
   * - 8
     - ``AOI22x1``
     - A two-input multiplexer or a load enable, inverted
   * - 9
     - ``OAI22x1``
     - OR-AND of four inputs, inverted
   * - 10
     - ``XOR2x1``
     - Comparisons, parity and a controlled inversion
   * - 11, 12
     - ``INVx2``
     - Polarity, since the flops give QN only
   * - 13, 14
     - ``BUFx4``
     - Slew, long wires and hold repair
   * - 15
     - ``TIEHIx1``
     - A constant 1, otherwise unconnected
   * - 16
     - ``TIELOx1``
     - A constant 0, which holds every input of the cluster

The flops hold new state, which gates alone cannot give, and the
partition's part of the metal-only ECO below takes three of them. The
gates together form any small function.

Each level asks for the larger of two counts of clusters: enough for 2%
of its standard-cell area after layout, and enough for its minimum number
of spare flops. The cell area after layout is estimated at the floorplan as
the cell area of the netlist with its flops counted as scan flops, times
one plus the level's growth allowance. The top's allowance is larger,
because layout adds about a fifth to the top's netlist in buffers and the
clock tree.

.. list-table:: Spare cells by level
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Growth allowance
     - Spare flops, at least
     - Regions
   * - ``me_part``
     - 7%
     - 64
     - Logic strip and logic column
   * - ``me_top``
     - 20%
     - 32
     - West strip and spine

The floorplan places the clusters after the scan swap and before global
placement. The count is divided among the level's regions by area, at
least one cluster to a region. Each region then gets a regular grid. Its
square pitch is the square root of the region's area over its share. The
grid has round(height / square pitch) rows, at least one, so a region
lower than that pitch gets a single row, and as many columns as it takes
to hold the share. The grid can therefore hold more clusters than the
share, and a level more than it asked for. A cluster stands at each grid
point, in the row nearest to the point that has a free run whose centre
lies within half the smaller of the grid's two pitches of the point in x.
A grid point without such a run stops the floorplan. Clusters are fixed
(placement status ``FIRM``), so placement and legalization leave them in
place, and they count in utilization as any other standard cell.

The release 1.2 floorplans of run ``signoff-5`` print the clusters placed
and the pitch of each region's grid, first for the partition (logic strip,
then logic column) and then for the top (west strip, then spine):

.. code-block:: text

   spares: 90 clusters of 17 cells, 180 flops, 186.3 um2, grid pitch 11.9 x 14.6 and 10.4 x 14.0 um
   spares: 34 clusters of 17 cells, 68 flops, 70.4 um2, grid pitch 20.0 x 26.8 and 73.5 x 9.8 um

The top's west strip holds a grid of 2 by 11 clusters. The spine, 9.8 µm
high between the partition rows, holds one row of 12, so a cluster there
stands within 4.9 µm of its grid point in x. The top's minimum of 32
spare flops takes 16 clusters, so the area rule sets its count.

Every input of a cluster, the flops' D inputs included, is tied to the
cluster's own ``TIELOx1`` by the net ``spare_<cluster>_tie``. Outputs are
left open, and the ``TIEHIx1`` is free. The flops' clock pins are on the
core clock net (``clk``) of their level, so the clock tree takes them as
sinks and a flop that an ECO uses is already balanced. The spare flops are
not scan flops. They are placed after the scan swap, so they stay out of
the chains. The gates, the ties and each tie net carry a dont-touch
attribute, which keeps repair from sizing or removing them. The flops are
left without it, because the clock tree builder refuses a dont-touch sink.

A spare cell is named ``spare_<cluster>_<kind>_<index>``, where the
cluster is numbered from 0, the kind is the cell name in lower case
without its drive, and the index is the cell's place in the cluster
(``spare_12_nand2_2``, for example). Clusters are numbered region by
region in the order of the table above, in each region grid column by
grid column from west to east, and in each grid column from south to
north.

Partition outline
-----------------

The partition outline of release 1.2 is derived by release 1.1's rule
(see Derivation of sizes) for 55% after routing, with the spare area added
to the cell area. The release 1.2 floorplan reads 8,338 µm² of cells once
the flops carry scan, as in release 1.1, and asks for 180 µm² of spare
cells:

.. code-block:: text

   spare area          = 2% of 8,338 x 1.07, in whole clusters  = 87 x 2.07 µm2
   area outside macros = (8,338 x 1.07 + 180 + about 70) / 0.55 = about 16,680 µm2
   partition area      = 16,680 + 13,694                        = about 30,370 µm2
   width at 1.5:1      = sqrt(1.5 x 30,370)                     = about 213.4 µm
   logic column        = 213.4 - 182.25, on a 0.432 µm grid     = 31.10 µm
   height              = 30,370 / 213.35, in whole rows         = 142.56 µm

The 64 spare flops that the partition needs at least take 32 clusters, so
the area rule sets the count. The outline is 213.35 x 142.56 µm (1.50:1),
with a 58.56 µm logic strip and a 31.10 µm logic column, 0.86 µm wider and
four rows higher than release 1.1's. The strip's share is 72 clusters, on
a grid of 18 by 4 (11.9 x 14.6 µm), and the column's share of 15 is
rounded up to a grid of 3 by 6 (10.4 x 14.0 µm). The release 1.2
floorplan therefore places 90 clusters (see Spare cells).

Partition pins and grid
-----------------------

The partition's signal pins stand where release 1.1 puts them, except the
scan pins. Chain n's two scan pins sit over the n-th eighth of the span of
the bus pins (from the edge's first signal pin at the west end to its
last, the scan pins aside), rather than over the n-th eighth of the whole
width. They stand on
tracks between bus pins, and each is at least 0.3 µm from any M5 strap.
In the first release 1.2 floorplan, which placed them by release 1.1's
rule, a scan output stood 64 nm from a strap and the abstract merged the
two into one shape. Scan pins east of the buses stood apart from the
buses' merged edge shapes. The top's router read M5 spacing faults and M4
shorts at such pins in every upper partition.

The logic column has a VDD strap on M5 at its width less 3.4 µm from its
west edge, besides the straps of release 1.1. Without it the clock
buffers at the column's north-east corner saw 1.07% of drop at sign-off,
against the partition's 1.0% share.

Port guard bands of the top
---------------------------

Sign-off keeps the port budgets as stated, but the top's clock-tree and
global-route stages repair against guard bands at the ports. Flat timing
of the hierarchy counts the port budgets from the mean clock arrival of
all registers, which the partitions' registers set, and not from that of
the top's own registers. In shift mode the register port's flops take
``clk`` straight through the divider's gate, about 80 ps before the
partitions' registers, so the register port's outputs get the widest band.

.. list-table:: Guard bands in the top's repair (run ``guard-1``)
   :header-rows: 1
   :widths: 55 45

   * - Ports
     - Guard band
   * - Every input
     - 15 ps of hold, as in releases 1.0 and 1.1
   * - ``ref_`` and ``cur_`` inputs
     - 75 ps of setup
   * - ``rc_`` inputs
     - 20 ps of setup
   * - ``ref_``, ``cur_``, ``rc_`` and ``md_`` outputs, ``reg_phase``
     - 15 ps of hold
   * - ``axil_`` outputs
     - 90 ps of hold

The global-route stage repairs setup again after its hold repair, as in
release 1.1, and then repairs hold once more with a margin of 20 ps.

Register taps of the top
------------------------

The top's register tree has a tap for each column of partitions and one
for the strip (integration notes, Insertion). The tree stage balances the
taps by their mean arrival at SS on its own wire estimate, not pin by pin,
so two flops on different taps can be clocked tens of picoseconds apart.
In release 1.2 every module of the top whose clock pins east of the strip
span no more than one tap pitch (222.8 µm) takes the column tap nearest to
their mean position. Wider modules (the request path's last column, the
reset controller and ``u_result_slice3``) and the pins west of the strip's
edge take the nearest tap pin by pin. With the nearest tap pin by pin for
every module, a result slice's flops fell on two taps 71 ps apart at FF,
and its paths from ``out_valid`` to ``out_data`` held 0.3 ps short in flat
timing. Three slices still span two taps, and the thinnest hold ends of
the top run between ``g_fwd[2]`` and ``g_result[2]``, which overlap but
take different taps (run ``tap-1``).

Metal-only ECO
--------------

The ECO changes only metal and via layers of the base's routed databases.
Its RTL change is a patch applied to a copy of the release 1.2 sources,
which adds the last-in-band flag to the rate-control decoder and the
partition and sets the metal revision to 1. The synthesized netlist of
that copy is the reference against which each post-ECO level is proved
equivalent.

A scripted stage on each level's routed base database maps the change
onto spare cells and rewires their pins. For each new cell it takes the
free spare of that kind nearest to the cell that it serves:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Change
   * - ``me_top``
     - The net of metal-revision bit 0 moves from its low tie to its high
       tie. Four spare gates of one cluster, a NAND2, two NOR2 and an
       inverter (run ``signoff-6``), form
       ``next = before | (terms & message[15])`` at the D input of
       ``u_rc_decoder.word_data[9]``. Here ``before`` is the bit's next
       value in the base, and the terms are the two load terms that the
       and-or cell of word bit 8 holds beside message bit 14, so
       command-word bit 9 takes bit 15 of a CTU command as bit 8 takes
       bit 14. After the first route the stage reads hold on extracted
       parasitics, and a free spare buffer goes ahead of each register
       end whose hold at FF is under 15 ps and whose setup at SS has
       100 ps to spare. On the base of run ``signoff-6`` the stage's own
       timing read no end under 15 ps, so none was taken. Sign-off reads
       two ends of that base at +13.1 and +14.8 ps (run ``tap-1``).
   * - ``me_part``
     - Three spare flops hold the pending, active and header copies of the
       flag. Ten spare gates form their loads and drive bit 18 of the
       result header (run ``signoff-6``).

Only the nets that the stage touches are routed again. No cell is added,
removed or moved, fill included, so the base layers stay as they are.
Repair after the stage may use spare buffers and rerouting, and nothing
else. Ports, pins and outlines stay at both levels. The partition is taken
first, its abstract stays the base's, and the top's ECO reads the
post-ECO partition's timing views. A change that the spare cells cannot
carry, or whose timing they cannot meet, is recorded with its path and
cause and is not moved into the base layers.

Last CTU of a band
------------------

In the wavefront each CTU row is a substream, which the entropy coder
closes at its last CTU. After the metal-only ECO the partition marks that
CTU in its result header, and mode decision passes the mark on. Rate
control sets the mark, as it sets the first-in-band mark, because it knows
the width of each stream's picture. ``PICTURE`` holds one width for every
partition, and a flag formed from it would be wrong for one of two streams
of different widths. With a 3840-pixel stream (240 columns) and a
2560-pixel one (160 columns), a width of 160 would mark CTU column 39 of
the wider stream's 60, and a width of 240 would never mark the narrower
stream's last CTU. Streams of different widths share the bitmap clamp by
the rule given under Blocks and costs, and the flag adds no condition to
that rule.

.. list-table:: Last-in-band flag
   :header-rows: 1
   :widths: 40 25 35

   * - Where
     - Release 1.2 base
     - After the metal-only ECO
   * - CTU command on ``rc_``, bit 15
     - Ignored
     - Last in band
   * - Command word on the forward bus, bit 9
     - 0
     - CTU command bit 15
   * - Result header (beat 0), bit 18
     - 0
     - Last-in-band flag of the CTU's own command

The partition keeps the flag in three registers. The pending copy loads
when the command word is taken. The active copy loads at CTU start, with
the CTU's column and first-in-band flag. The header copy loads when the
result output takes the CTU's header fields, and sets header bit 18. The
command of the next CTU can arrive before the header is formed, when rate
control answers the request at once, and it changes only the pending copy.
A band of one CTU has both flags set. The top passes the header up the
result chain unchanged and writes only the partition number in bits
[127:125], so the flag reaches ``md_`` as the partition sent it.

Release 1.3
===========

Release 1.3 is a speed grade of the block at 1.2 GHz that drops into the
place of release 1.2 on the chip. It keeps release 1.2's partition
outline, die, pin positions and bumps, so that the chip's floorplan and
its routing to the block do not change. Its RTL is release 1.2's with the
metal ECO's change taken in: command bit 15 is carried in bit 9 of the
command word and sets bit 18 of the result header of the CTU's column (see
Last CTU of a band). ``REVISION`` reads major 1, minor 3 and metal
revision 0 from the same tie-cell pairs, and the spare cells of release
1.2 stay in the same grid, all free. It is built on the updated kit from a
copy of release 1.2's patched sources with release 1.3's own files over
them, in a build folder of its own. Releases 1.0 to 1.2 keep their RTL,
scripts and sign-off configurations.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Release 1.2
     - Release 1.3
   * - ``clk`` at SS
     - 909 ps
     - 833 ps
   * - ``clk_reg`` (``clk`` divided by two)
     - 1,818 ps
     - 1,666 ps
   * - scan shift
     - 10 ns
     - 10 ns

The uncertainty (30 ps setup, 8 ps hold) and the derates are those of
release 1.0. The top's port budgets stay the requirements' absolute
figures (320 ps on the streams, 450 ps on rate control, 410 ps on the
results and ``reg_phase``, 910 ps on the register port), since the units
outside do not become faster with this block. Each core-clock port path
keeps 76 ps less inside the block, and the register port 152 ps less
(726 ps of its 1,666 ps). The partition's own port budgets stay 40% of the
period, 333 ps outside its ports, so it keeps 500 ps (470 ps after setup
uncertainty) for its own side (see Partition port budgets). Of the 333 ps
outside, the spine slice's clock-to-output takes about 60 ps at SS, which
leaves about 270 ps for the wire and buffer to the partition's pin
register. ``md_ready`` keeps 393 ps inside the top and ``res_ready`` 470 ps
inside the partition.

The cycle limits are unchanged: at most 35,000 cycles per CTU at eight
columns, the early-termination loop within nine cycles, and the
running-best compare and select in one cycle. The cycle counts of release
1.2 stand, so eight partitions carry at least 274,400 CTUs per second at
833 ps. The top bench's workload run carries 392,707 CTUs per second at
six columns, 523,609 scaled to eight.

Timing at 833 ps
----------------

Release 1.2's layouts timed at 833 ps (run ``speed-1``) missed in three
partition classes (the SAD column sums by up to 29.1 ps, the cost unit by
22.8 ps, the sequencer's fan-out into the columns by 13.5 ps), all of them
deep adder logic in RVT, and at the top's rate-control inputs by up to
39.3 ps (``md_ready`` by 0.8 ps). Flat timing also read the stream inputs
short, and the rate-control inputs by up to 62.0 ps. The SRAM reads and
inputs, the shifter's fan-out, the tracker's compare and select loop and
its lookup, the spine slices, the request path and the register port
passed. No report line calls for an RTL change. The
partition's misses are closed by the layout's repair at 833 ps, which
takes SLVT cells where the paths are short (4.6% of the cells, against 7%
in release 1.1 and the 35% allowed), and the top's by its clock plan
below. The early-termination loop still registers the accumulated SAD
eight cycles after the bank address. The simulator runs of release 1.3's
partition bench measure it on every fine search and fail beyond nine.

Partition floorplan and grid
----------------------------

The floorplan takes release 1.2's outline (213.354 x 142.560 µm), logic
column (31.104 µm) and 90 spare clusters as given, rather than from the
cell area, which synthesis at 833 ps raises by 1.1%. The macros, pins,
channels and spare grid then fall where release 1.2 has them.

Each of the 128 write-data drivers (``INVx13``, one to a bit of the
windows' write data across all nine 256x128 SRAMs) keeps 12 sites free on
either side at legalization. Left to the placer, 32 of them stood in a box
of 14 by 8 µm, and the partition's drop at 1.2 GHz read 1.49% against its
1.0% share (run ``ir-2``). The logic column also gets a VDD strap on M5 at
15.0 µm from its west edge, between the pair pattern's straps at 9.36 and
20.72 µm, where the drivers at the column's north end gather. With both,
the drop was 0.90% on one layout (run ``ir-2``) and 1.07% on VDD on the
layout of run ``release13-1``, whose spare clusters stand in release 1.2's
grid: there the worst cells are the strip's clock leaf buffers and the
SRAM inputs' hold buffers at the mouth of the first pair's pin channel,
where release 1.2 read 0.99%. That share is not met yet.

Top pins
--------

The top's floorplan places every signal pin on the layer and with the
shape that it has in release 1.2's abstract, read from the table that the
project's abstract comparison writes of it. The pin placer, run again on
release 1.3's netlist, moved 679 of the 710 signal pins, by up to 50 µm.
Both levels' abstracts are compared with release 1.2's after layout:
outline and every pin shape, supplies included.

Top clock plan
--------------

The top's register taps, the register port's gate and the columns of
partitions are balanced to one mean arrival on the routed layout, the
mean over every register of the hierarchy, within 10 ps at SS and FF in
both modes. A stage after detailed routing (``flow/me_top/balance.tcl``)
extracts the routed database, measures each group's mean at SS and FF
(the partitions' registers as their clock pins' arrival and the mean
arrival behind the pin that the partition's views stage measures, at the
25 ps slew that the top's tree gives the pin), and adds or takes out
delay cells of two kinds
(``BUFx2_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_SL``) ahead of each group's
tap and sets the Vt of the tap's buffer and of the first buffer behind it.
The two kinds scale differently from FF to SS, so a group can be brought
near the mean at both corners. It routes the changed nets again and
repeats, then repairs setup and hold on the extracted parasitics. The
project's clock report measures the groups flat on the sign-off command's
parasitics and fails beyond 10 ps.

The balance stage, the top's final stage and the partition's final stage,
whose parasitics make the partition's timing views, extract with the
open tool in a session of its own, with each cut's resistance set from
the platform's via values, as sign-off extracts. The layout tool's own
extraction put the clock at the partitions' pins 65 ps earlier at SS than
sign-off did (run ``top-4``).

Each spine slice is clocked from one tap, the column tap nearest its
flops' mean position, those west of the strip's edge included. Each
request stage is fenced in two rows of the spine at the west end of the
column that it stands in, stage i a step of 8 µm east of stage i - 1 of the
same column, so that the wire from one stage to the next, one column west,
is shorter than the column pitch (222.8 µm). The request stages are
clocked from the tap of that column.

The inputs keep small guard bands in the repair, measured on the balanced
layout (run ``top-4``): 5 ps added to their maximum delays and 6 ps to
their hold. The outputs and the register port keep none. The balance
stage repairs hold with the margin of the tree stage, 10 ps.


Sizes
=====

The partition was synthesized at the slow corner with RVT and LVT cells at
three column counts (run ``columns``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - C
     - Cells
     - Flops
     - Standard-cell area (µm²)
   * - 6
     - 51,445
     - 14,070
     - 8,392
   * - 8
     - 60,602
     - 15,930
     - 9,827
   * - 12
     - 78,580
     - 19,964
     - 12,668

At every count the partition is about twice the planned 26,000 cells, so
the count was set to six, the nearest to the plan. At eight columns the
search core takes about 38,400 cells, of which each SAD column about
3,000 and the shifter about 17%, the cost unit about 9,900, the 85-entry
tracker about 7,000 and the loader about 2,600.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Level
     - Cells
     - SRAMs
   * - ``me_part``
     - 50,810, of which 14,131 flops (planned about 26,000)
     - 11
   * - ``me_top`` own logic
     - 12,839, of which 3,731 flops (planned about 16,000)
     - 0
   * - Whole block
     - about 419,000 (planned about 224,000)
     - 88

The counts are those of the first release's synthesis (run
``release-1``), with x1 flops allowed. Layout adds the clock tree, hold
and port buffers and repair, and the routed partition holds 57,100 cells
besides taps and fillers.

The whole block misses the requirements' size of about 224,000 cells,
because the partition does.

Release 1.1 synthesizes on the updated kit to these counts (run
``study-1``):

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Level
     - Cells
     - SRAMs
   * - ``me_part``
     - 42,922, of which 13,122 flops and 656 clock gates
     - 11
   * - ``me_top`` own logic
     - 13,084, of which 3,731 flops
     - 0
   * - Whole block
     - about 356,000
     - 88

Against release 1.0's RTL on the same flow the partition has 1,009 flops
fewer (the cost unit's vectors) and 7,984 cells fewer, most of them the
enables' multiplexers that the clock gates replace. Its routed
standard-cell area is 8,845 µm² against 9,948 µm² (11.1% less, run
``signoff-4``). The block
is still about 1.6 times the requirements' size, and what limits it is the
partition's storage: 13,122 flops, of which the SAD array holds 4,282 and
the tracker 3,550, all needed by the function at six columns.

The partition RTL of release 1.2 is that of release 1.1. Its top adds the
revision register, whose sixteen tie cells are kept, and both levels take
spare cells at the floorplan (see Release 1.2). The counts above leave the
spare cells out.

Verification
============

A bit-exact reference model implements the rules of this specification.
The testbenches are written from this specification and the interface
manual by an engineer other than the author of the RTL. The partition
bench checks every result beat against the model and prints
``FIGURE ctu_cycles`` (the longest CTU of its workload run) and
``FIGURE candidate_columns``. The top bench runs all eight partitions on a
sustained wavefront workload and prints ``FIGURE ctus_per_second`` and
``FIGURE candidate_columns``. Both run in Verilator and in the four-state
simulator. Their workload figures are given under Cycle budget.

The project's own layout checks cover utilization, channel widths, pin
sides, macro orientation, routing layers, Vt mix, scan chains and the
spine routing demand, and run on every placed database. The scan shift
flush, the four-state reset check of the netlists and flat timing of the
whole hierarchy run on the final netlists of both releases, and the ECO's
own checks (no banned cell, the location rule, utilization) on the
post-ECO databases. Release 1.1 runs the same checks on its own final
netlists and layouts, with a count of banned cells at both levels in
place of the ECO's checks. The runs that cover each review finding are listed in
the design review record.
