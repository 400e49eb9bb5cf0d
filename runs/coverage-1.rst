Coverage of both benches
========================

Line and branch coverage was measured with the sign-off command's coverage
check on commit 133e6a4, where both levels already passed the 90% bar. The
partition bench reached every point but one. The top bench missed the same
point and four branches of the partition's input buffer, which no top run
had filled. One top run was extended to reach them (commit 9923db0), and the
last point was left counted because it cannot be reached and no exclusion
can select it alone.

=========  ========  ===================  ===================  ==========================
level      commit    lines                branches             run
=========  ========  ===================  ===================  ==========================
me_part    133e6a4   99.815% (1079/1081)  99.769% (431/432)    ``--only coverage``
me_part    9923db0   99.815% (1079/1081)  99.769% (431/432)    ``--only bench,mutants,coverage``
me_top     133e6a4   99.222% (1402/1413)  99.132% (571/576)    ``--only coverage``
me_top     9923db0   99.858% (1411/1413)  99.826% (575/576)    ``--only bench,mutants,coverage``
=========  ========  ===================  ===================  ==========================

The top's report before the change::

  lines: 99.222 % (at least 90), 1402 of 1413 covered; not rtl/part/me_fwd_input.sv:60,
    rtl/part/me_fwd_input.sv:61, rtl/part/me_fwd_input.sv:62, rtl/part/me_fwd_input.sv:64 and 7 more
  branches: 99.132 % (at least 90), 571 of 576 covered; not rtl/part/me_fwd_input.sv:44 (cond_then),
    rtl/part/me_fwd_input.sv:60 (if), rtl/part/me_fwd_input.sv:64 (if), rtl/part/me_fwd_input.sv:68 (if) and 1 more

Partition input buffer at the top
---------------------------------

At the top every word reached a partition whose loader could take it at
once, so the two skid entries behind the pin register stayed empty. The
interface manual (section "Meeting requests") gives one case in which a word
waits there in normal operation: a bitmap write that reaches the partition
while it loads its bitmap copy waits at the head of the buffer until the 18
reads are done.

``test=bitmap_during_search`` now has partition 3 rewrite every bitmap word
that it holds, three times, with the references of each of its two CTUs.
Rate-control words have the lowest priority on the forward bus, so the
rewrites wait behind the references and the last of them arrive during the
copy. The rewrites keep each word's value, so the CTU's results do not depend
on which side of the copy they fall, and the expected results, still formed by
the reference model, are unchanged. The bench checks that the last rewrite
crosses the link after the loads have ended and before the CTU's last result
beat::

  bitmap_during_search: CTU 1 finished loading at cycle 4684, its 45 bitmap rewrites crossed the link by 4784
  bitmap_during_search: CTU 3 finished loading at cycle 7653, its 48 bitmap rewrites crossed the link by 7759

Partition 1 sends no rewrites. Its first CTU's rewrites would have queued
behind partition 3's command transfer and then behind partition 3's whole
window, and they reached the partition about 2,000 cycles after its copy in a
first attempt. Because the rewrites repeat values, a lost, repeated or
swapped rewrite is not seen in the results. A rewrite of CTU 1 taken as a
pixel word would be written among the loads of CTU 3, whose results are
checked.

Unreached point
---------------

=================================  =================================================  ===============
point                              why no input reaches it                            decision
=================================  =================================================  ===============
``me_search_sequencer.sv:299``,    The state register has eight codes and seven       counted, not
default arm of the state case      states. It is reset to idle and every transition   excluded
                                   names a state, so the eighth code never occurs.
=================================  =================================================  ===============

An exclusion matches a point by the text of its line, and line 374 of the
same module is also ``default: begin``. That arm selects predictor 0 of the
fine search and is reached in every CTU with a fine search. An exclusion by
that text would remove both arms, so none was added. Both levels therefore
miss this one branch and its two lines. No coverage exclusion is configured
at either level.

Mutants and times
-----------------

=========  ======================  ======================
level      all mutants             control logic
=========  ======================  ======================
me_part    28 of 30 (bar 26)       17 of 20 (bar 14)
me_top     27 of 30 (bar 26)       18 of 20 (bar 14)
=========  ======================  ======================

The partition's draw is the same as before. At the top one more mutant is
caught than the 26 recorded before.

The coverage check alone took 45 s at the partition and 108 s at the top. The
combined runs took 11 minutes at the partition (bench 150 s, coverage 159 s,
mutants 651 s) and 8.4 minutes at the top (bench 207 s, coverage 244 s,
mutants 500 s), on a machine with a load of about 13 of its 15 cores. The
extended run simulates the same 23 us (25,562 cycles) as before. The top's
total RTL simulation time was 29.5 s before the change and 36.4 s after it,
each from a bench run alone. The difference is load, since every run slowed by
a similar factor, and the extended run took 3.6 s against 3.1 to 4.1 s for the
old case files on the same build. The top's bench has a 40 s limit. The
four-state simulator passes all nine top runs.

Not run
-------

The gate-level runs (``gatesim``) were not repeated with the new case files.
The partition's four-state runs were not repeated, since its bench and cases
did not change.
