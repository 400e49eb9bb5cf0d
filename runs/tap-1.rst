Release 1.2 top: column taps by module
======================================

The release 1.2 base held 0.3 ps of hold at FF in its own sign-off and
-0.3 ps in flat timing of the hierarchy (run ``signoff-5``), on the paths
from ``out_valid`` to ``out_data`` of ``g_result[1].u_result_slice``. The
top's tree hung each clock pin east of the strip on the column tap nearest
to it, and the flops of that slice, placed from x = 143 to 354 µm, fell on
both sides of the midpoint between the taps of columns 0 and 1 (93.9 and
316.7 µm). The taps are balanced by their mean arrival, not pin by pin, so
``out_valid`` was clocked at 398 ps and ``out_data[51]`` at 469 ps at FF.

A listing of the clock-tree database found the same split in 13 modules:
every forward and result slice of the spine, the request path's columns,
the reset controller and the top-level flops.

Fix
---

The tree stage now gives every module whose clock pins east of the strip
span no more than one tap pitch (222.8 µm) the column tap nearest to their
mean x. Wider modules keep the nearest tap pin by pin: the request path's
column 3, the reset controller and ``u_result_slice3`` (248.8 µm). Pins
west of the strip's edge still take the strip's tap. The pins per tap
moved as follows:

=========  ======  =====
tap        before  after
=========  ======  =====
column 0   204     90
column 1   636     745
column 2   395     418
column 3   161     143
strip      2,290   2,290
=========  ======  =====

The tree stage balances the taps at SS on its own wire estimate, where
their mean arrivals lie between 630.9 and 638.1 ps (628.8 to 643.8 ps
before). On the routed layout the mean arrivals over each tap's flops, from
the per-pin arrival tables of sign-off run ``signoff-6``, are further
apart:

=========  =====  =======  =======
tap        pins   SS (ps)  FF (ps)
=========  =====  =======  =======
strip      2,290  651.3    427.4
column 0   90     658.5    423.3
column 1   745    677.3    435.7
column 2   418    675.0    432.2
column 3   143    674.1    427.5
=========  =====  =======  =======

Column 1's tap, now the largest, is the latest at both corners, 26.0 ps
after the strip's at SS and 12.4 ps at FF.

Result
------

The base top was laid out again from the same placement, and the sign-off
command ran its slack and electrical checks on it (``--only
slack,electrical``), with flat timing of the hierarchy on that run and the
partition's run of ``signoff-5``. Slacks in ps:

=============================  ===========  ==========
figure                         signoff-5    tap-1
=============================  ===========  ==========
own sign-off, setup            0.0          0.0
own sign-off, hold at FF       +0.3         +13.1
own sign-off, hold at SS       +31.1        +15.3
flat, hold at FF (func)        -0.3         +9.0
flat, hold at FF (shift)       -0.3         +9.9
flat, hold at SS               +21.9        +15.4
flat, inputs' setup at SS      +28.7        +14.0
flat, lockup latch setup, FF   +98.9        +68.4
cells after routing            23,199       21,915
standard-cell area             3,410 µm²    3,285 µm²
=============================  ===========  ==========

The cell counts and areas are those of the full sign-off run
``signoff-6``, whose clean build gave this layout again (the same final
DEF). The slices' flops no longer sit tens of picoseconds apart, so the
top's hold repair places 4,419 hold buffers in place of 5,647 (instances
named ``hold*`` in the two runs' netlists). Setup reads 0.0 ps overall at SS at both levels' own sign-off
because the lockup latches borrow. The electrical check passes. The metal ECO on the
new base reads every register end of the top above its 15 ps hold margin
at FF in its own timing, so it takes no spare buffer: four spare gates for
command-word bit 9 and the revision's tie swap, 11 nets routed again (21
before).

Sign-off reads less. The top's four thinnest hold ends at FF now run from
``g_fwd[3]`` and ``g_result[2]`` on column 2's tap to ``g_fwd[2]`` on
column 1's (+13.1, +14.8, +17.0 and +18.4 ps). ``g_fwd[2]`` and
``g_result[2]`` overlap in x and went to different taps, and the scan
chains pass between them. The ECO's timing reads those ends at least 8 ps
higher than sign-off, so its 15 ps margin does not pick them.

The inputs lose 14.7 ps of setup at SS in flat timing. The worst input
path at SS is ``rc_data[4]`` to a flop of the rate-control decoder on the
strip's tap, which the change did not move, through seven hold buffers.
Its launch reference is a partition register behind the delay cell
``clock_delay_part_east_0_0``, which the tree stage's balance of the
partitions against the registers inserted in this build. The worst input
path of ``signoff-5`` was not kept, so the cause of the difference is not
shown. The top's hold at SS falls from +31.1 to +15.3 ps on the cross-tap
paths above. Both keep their limits with room. The figures of the full
sign-off of this layout are in ``runs/signoff-6.rst``.

Not done
--------

Three spine slices still hang on two taps: ``u_result_slice3`` (132 pins
on column 3's tap, four on column 2's, since it is wider than a pitch),
``g_result[0]`` (81 on column 0's tap, 55 west of the strip's edge on the
strip's) and ``g_fwd[1]`` (``in_ready`` on the strip's tap). Giving each
slice the tap of the column that it serves, with its strip pins, would
put the overlapping ``g_fwd[2]`` and ``g_result[2]`` on one tap as well.
That change, a check in the tree stage that stops on a slice spread over
two taps, and a hold selection in the ECO stage that agrees with sign-off
were not made in release 1.2, which was signed off on this layout.
