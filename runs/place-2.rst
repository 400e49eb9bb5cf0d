Second placement: partition at 1.5:1, top at 3:1
================================================

Both levels were taken again through floorplan, taps, power grid, scan,
placement and global route, on the RTL with the record-serializer,
SAD-column, merger and spine-slice changes (commit 5021df8, partition
50,956 cells, top 13,144 cells at synthesis), four threads.

Changes against the first placement
-----------------------------------

- The partition is 218.65 x 143.91 um (1.52:1). The five macro pairs keep
  their 3 um pin channels, and a 36.44 um logic column after the third pair
  puts four banks on each side of the shifter. The height follows the cell
  area at 55%, with 3% allowed for growth in placement.
- Timing repair had split each 128-bit SRAM write-data net into about 350
  buffered pieces whose buffers sat at the channel mouths. These nets are
  now kept whole. On a trial outline this alone took the overflow from
  1,346 to 111 tracks and the slack from -33 to +2 ps.
- The platform's thin cells are barred from repair as they are from
  synthesis, and the partition runs one setup repair before legalization.
- The top is 943.11 x 297.81 um (3.17:1) with a 40 um interface strip, a
  9.99 um spine and 9.50 um channels. A 20 um strip was only 24% full, but
  the stream entry's output queue and the first forward slice piled into
  the spine at its corner (577 tracks of overflow against 136 at 40 um on
  the same abstract). The fetch and result port registers are fenced at
  their pins.

Figures
-------

==================  ========  ========  ==================  ===================
level and stage     WNS (ps)  TNS (ps)  overflow            first placement
==================  ========  ========  ==================  ===================
me_part placement   +10.1     0                             -40.6 / -46.9
me_part route       -10.1     -35.6     227 in 211 gcells   154 tracks
me_top placement    +96.3     0                             -347.3 / -361.1
me_top route        +8.2      0         225 in 179 gcells   1,227 tracks
==================  ========  ========  ==================  ===================

Partition utilization after scan and placement is 54.84%, SLVT 3.8% of
cells, eight chains of 1,766 or 1,767 flops. The partition figures were made
again from a clean build folder at the same commit with the same result.

The overflow moves with the placement: over eight partition runs it lay
between 110 and 230 tracks, and over four top runs between 136 and 275.
The router reports free tracks on every over-full edge, and the tightest
spot is at 111% of the fillable capacity in the partition and 104% at the
top. In the partition it sits at the logic column, which all 1,024 bank
read-data bits reach either on M6 over the macros or through the column's
36 um bottom edge.

Worst paths
-----------

The partition's -10.1 ps after global route is a SAD-column sum,
``u_search_core.u_array.g_column[5].u_column.quad_sum[0]`` to ``low_sum[7]``:
an OR gate and a ripple of eight or nine full adders, about 600 ps, whose
last cell drives the register with a 385 ps slew. It varied from +20 to
-107 ps across placements before the added repair.

The partition's timing view gives ``res_last`` a clock-to-output of 626 ps
against 308 ps in the partition's own timing; it is to be looked at when the
views are written for the top.

Not run: clock tree, detailed route, IR drop, DRC and any whole sign-off
run. Detailed routing waits for a global route without overflow.
