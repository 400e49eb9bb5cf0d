Top ECO on the post-ECO abstract, and flat timing of the post-ECO hierarchy
===========================================================================

Run ``eco-2`` left the post-ECO top failing the sign-off routing check at
14 places along the partitions' edges: the top's ECO rerouted against the
first release's abstract of the partition, which its database still held,
while sign-off reads the post-ECO abstract. This record covers the cause
fix, and the flat timing of the post-ECO hierarchy, which the own checks
now run on both releases. The runs here are short ones in the working
folder, on four threads; the whole runs follow in ``make signoff``.

Abstract
--------

The top's ECO now reads the first release's top from its DEF into a
database that already holds the partition's post-ECO abstract, sets the
floorplan's supply connections again (a DEF holds none; the first try
stopped at the supply check with every cell's supply pin open), and
destroys the wires of every net that has a wire or via on the partition's
layers (M1 to M6) within 0.5 µm of a partition, so that the router lays
them again against the new edge shapes. On the databases of ``eco-2``
(first release of ``signoff-2``) that selected 2,328 nets, and the sign-off
command's ``routing`` and ``frozen`` checks (``--only``) passed, where they
had found 5 shorts on M3, 4 on M4 and 2 spacing faults on M4.

Flat timing after the ECO
-------------------------

On the first release of commit 56b293e (its inputs' hold guard, run
``hold-2``) the same ECO passed ``frozen``, ``electrical``, ``slack``
(hold +11.2 ps) and ``routing``. Flat timing of the post-ECO hierarchy,
on the sign-off runs' netlists and parasitics of both post-ECO levels,
then failed at SS:

.. code-block:: text

   setup at SS by kind: register to register 26.3 ps, from inputs -7.8 ps, to outputs 674.2 ps, lockup latch paths 0.0 ps
   FAIL flat_timing: setup -7.8 ps, hold 26.2 ps at SS, 0 nets without parasitics

The path runs from ``rc_valid`` (450 ps budget) through the rate-control
decoder's select to ``u_rc_decoder.u_message_buffer.spare_data[1]``, with
two hold buffers that the ECO's repair added (one after the select's
inverter, one at the register's input) beside four of the first release.
Flat timing counts the budget from the register nearest the mean arrival
of all registers, which lies at 727.9 ps at SS, against 655.4 ps for the
top's own registers in the top's flow: about 70 ps later. The top's own
run therefore saw the path with about 70 ps more slack, and neither its
sign-off nor the ECO's repair marked it.

Fix: the ECO's repair runs setup repair again after hold, as the top's
global-route stage does, and, while it repairs, adds a guard of 75 ps to
every input's maximum delay (``port_setup_guard`` in the constraints,
``eco_input_setup_guard`` in the top's setup). Sign-off reads the
constraints without it.

=====================================  ==============  ==============
figure                                 ECO before fix  ECO after fix
=====================================  ==============  ==============
cells swapped (x1 scan flops, x1       3,277           3,277
flops, x1 latches, SLVT)               (3,212, 5,      (3,212, 5,
                                       41, 19)         41, 19)
swapped cells moved                    2,016           2,016
unreplaced cells moved                 0 of 18,698     0 of 18,698
cells added by repair                  171             255
nets rerouted (at partition edges)     9,700 (2,345)   9,836 (2,345)
utilization                            10.97 to 11.18  10.97 to 11.21
sign-off slack, hold (``--only``)      +11.2 ps        +11.2 ps
flat, func SS, inputs setup            -7.8 ps         +22.7 ps
flat, func SS, register paths          +26.3 ps        +26.3 ps
flat, FF, hold (func and shift)        +10.2 ps        +10.2 ps
flat, shift SS and FF                  pass            pass
=====================================  ==============  ==============

The post-ECO partition is the same as in ``eco-2`` (13,770 cells swapped,
none of 43,342 unreplaced cells moved, 54.15% to 55.28%). Its sign-off
parasitics for the flat runs came from a run of the command cut short
after extraction; the whole runs in ``make signoff`` replace them.

Not run here: the post-ECO top's whole sign-off; the ECO after the fix had
``slack`` and ``electrical`` only, and its ``routing`` check rests on the
run before the fix, whose nets at the partitions' edges were the same.
