First placement and global route of both levels
===============================================

Both levels were taken through floorplan, taps, power grid, scan swap,
placement with chains stitched by location, and global route, at six
candidate columns (commit e37f817), four threads.

Partition
---------

The width is set by the five face-to-face macro pairs (182.25 um) and the
height by the cell area, so the outline came out 182.25 x 171.18 um, with a
logic strip of 87.18 um. Utilization after scan and placement is 54.49%.
Eight chains hold 1,758 or 1,759 flops each.

=================  ==========  =========  ==================
stage              WNS (ps)    TNS (ps)   overflow (tracks)
=================  ==========  =========  ==================
global placement   -40.6       -46.9
global route       -78.4       -172.9     154 in 128 gcells
=================  ==========  =========  ==================

Every failing path lies in the block-record serializer of the search core.
The worst runs from ``u_search_core.u_records.start_offset[0]`` to
``rec_dx[28]``: a short decode, four chained full adders and an OA332 gate,
912.9 ps against 909. The overflow sits where the SRAM read data leaves the
pin channels below the macros.

Top
---

With nearly square partitions the die came out 777 x 352 um (2.2:1 against
the planned 3:1). Worst slack after placement was -347.3 ps, on the
``ref_request[2]`` port register, which was placed far from its pin; an
earlier top run had -89 ps from ``md_ready`` into the 128 load enables of the
merger's output buffer. Global route overflowed 1,227 tracks in 824 gcells,
mostly in the west spine next to column 0.

What followed
-------------

- The vector sums of the record serializer are to be registered or
  precomputed, ``md_ready`` registered at its pin behind a skid buffer, and
  the top's port registers kept next to their pins.
- The partition outline is redrawn at about 1.5:1, with a logic column
  between the macro pairs near the centre, so that the top returns to about
  3:1.

Not run: clock tree, detailed route, IR drop, DRC and any whole sign-off run.
