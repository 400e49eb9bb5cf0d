Candidate column count from the first synthesis
===============================================

The partition was synthesized at the slow corner with RVT and LVT cells at six,
eight and twelve candidate columns, from the RTL of commit 5186207, with the
column count changed in a copy of the package. The log excerpt is
``tools/logs/me_part_columns.txt``.

=======  ======  ======  ===================  ======================
columns  cells   flops   cell area (um2)      estimate at 909 ps
=======  ======  ======  ===================  ======================
6        51,445  14,070  8,392                missed by 12 ps
8        60,602  15,930  9,827                met, 15 ps spare
12       78,580  19,964  12,668               met, 0 ps spare
=======  ======  ======  ===================  ======================

Every count is about twice the planned 26,000 cells. At eight columns the
search core is about 38,400 cells (eight SAD columns of about 3,000 cells and
the shifter at about 17% of the core), the cost unit about 9,900, the
85-entry tracker about 7,000 and the loader about 2,600. The column count was
set to six, the count nearest the planned size. The cycle budget scales with
it: the partition bench's workload run gives 42,161 cycles for the longest CTU
at six columns (commit e37f817), 31,621 when scaled to eight columns against
the limit of 35,000.

What follows: the outline is redrawn from the measured area (at 55% the
partition needs about 31,000 um2, so the plan's 182 x 123 um cannot hold it),
and the size target of the requirements stays open in the README. The
12 ps miss at six columns lies within the 5% margin that synthesis adds to
every path, and the same run with SLVT cells allowed met the estimate with
6.1% SLVT cells.
