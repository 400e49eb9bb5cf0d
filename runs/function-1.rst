Benches and mutants at six columns
==================================

The test target was run on a clean clone of commit 5021df8, as continuous
integration runs it, in about ten minutes on this machine.

============================  ==========================================
check                         result
============================  ==========================================
partition bench, nine runs    pass; ``FIGURE ctu_cycles 42161``
top bench, nine runs          pass; ``FIGURE ctus_per_second 359873``
partition mutants             28 of 30 caught, 17 of 20 in control logic
top mutants                   26 of 30 caught, 18 of 20 in control logic
four-state simulator          all eighteen runs pass
placed partition netlist      proved equal to the RTL
early sign-off runs           partition (placed DEF) and top (netlist):
                              lock, sdc, constrained and exceptions pass
============================  ==========================================

The partition's draw first caught 23 of 30 (eight columns, commit
e37f817's RTL) and then 25 of 30. Three survivors were answered with better
tests. The bench now times every search against the schedule that the
specification gives (the model supplies each CTU's fine-search cycles, and
the time from the CTU's last word to the next current-CTU request must equal
it plus one latency, the same for every CTU of a run), which catches a
sequencer that runs a one-offset group as a two-offset group. A CTU whose
winning 8x8 candidate sits in a lower-offset column and is rejected only by
copy column 13 of the bitmap catches a dropped lower-offset rejection, and
two coarse searches that start an odd number of cycles apart catch a
serializer that starts a coarse record at the wrong column.

Two survivors of the whole draw are left, and no test can reach them: a
redundant condition in the quarter-pixel former, whose stored last-row
total is never read again, and bit 20 of an 8x8 block's cost in the
tracker, which no 8x8 cost reaches (at most 16,320 + 11,776 + 65,535).

At the top, the draw is kept to the top's own logic (``[[mutants.keep]]``
on ``me_part``), because the partition is hardened and its mutants are
judged by its own bench. Over the whole hierarchy the top's short workload
caught 19 of 30, with most survivors inside the partitions.

The top bench's workload is 16 CTUs, two a partition, with early
termination on and whole-window loads included, so its throughput figure
is not a sustained worst case; ``test=held_partition`` checks that the other
partitions keep their pace while one runs long fine searches.
