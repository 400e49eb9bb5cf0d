Partition timing views against the partition's own timing
==========================================================

An earlier reading of the trial netlist gave ``res_last`` 626 ps from clock
to output in the partition's timing view, against 308 ps inside the
partition. The final views were checked against the partition's own timing to
see whether the view writer distorts the outputs that the top's result chain
and requests depend on.

The views are those of the routed partition of commit 66d1502, the layout of
the partition's whole sign-off run, written by ``flow/me_part/views.tcl`` one
corner a session. The partition's own timing was read from the same final
database and SPEF, with the views' constraints (``views_without_driver`` set,
so the clock port has no driver and ideal slew, and 4 fF on every output),
with ``report_checks`` and ``find_timing_paths`` to each output at SS and at
FF. The arrival at the output port is the time from the clock pin to the
output, clock tree included, as the view's ``rising_edge`` arcs count it.

How a view is read
------------------

Two properties of the view have to be applied before its tables can be
compared with the partition's reports.

* The arcs are stored without on-chip variation. The view holds a late and
  an early arc for each output, the partition's late arrival divided by 1.05
  and its early arrival divided by 0.95. The top's own 5% derates
  apply to the view's arcs as to any cell, which puts the variation back once.
* The load axis of an output's table is the total capacitance on the driver,
  the wire inside the partition included. The wire is given as the output
  pin's ``capacitance``, so the top adds it to its own load. For
  ``fwd_ref_request`` the output buffer stands about 80 um from its pin
  (10.97 fF of wire), and the table's first load index is that 10.97 fF.
  Read at the external 4 fF alone, this arc looks 31 ps faster than the
  partition at SS.

Figures
-------

Arrival at the output in ps, worst edge, clock slew 0 and 4 fF outside, as
the partition reports it and as the view gives it. The view's figure is its
arc at the pin's own capacitance plus 4 fF, times 1.05 (late) or 0.95
(early).

===================== ============= ============= ============= =============
output                SS late       SS early      FF late       FF early
===================== ============= ============= ============= =============
``res_last``          452.1 / 452.5 367.3 / 367.3 237.0 / 237.1 202.8 / 202.8
``res_valid``         416.4 / 416.7 342.9 / 342.9 222.5 / 222.6 190.1 / 190.1
``res_data[0]``       403.4 / 403.9 325.3 / 325.3 218.7 / 218.8 183.6 / 183.6
``res_data[40]``      394.2 / 394.6 321.4 / 321.4 213.8 / 213.9 181.3 / 181.3
``res_data[127]``     395.8 / 396.2 325.2 / 325.1 213.5 / 213.6 182.2 / 182.2
``fwd_ref_request``   461.3 / 460.9 379.8 / 379.4 247.9 / 247.8 212.3 / 212.1
===================== ============= ============= ============= =============

Every arc agrees within 0.5 ps at both corners. The TT view gives
``res_last`` 313.5 ps late and 262.7 ps early after derating, between the
two. The top's final database, with its extracted SPEF, times the same arcs
with the real clock slew and load at each partition pin, for example at SS:

.. code-block:: text

   35.7    3.0  397.7 ^ u_part0/clk (me_part)
    1.8   22.0  453.5  851.2 ^ u_part0/res_last (me_part)
   52.6    3.9  413.8 ^ u_part5/clk (me_part)
    2.4   25.7  458.5  872.3 ^ u_part5/res_last (me_part)

That is 453.5 and 458.5 ps for the 452.1 ps that the partition gives at
ideal clock slew, the difference being the 36 and 53 ps slew of the top's
clock at these pins.

Diagnosis
---------

The views are sound at SS and FF, and ``flow/me_part/views.tcl`` is left as it
is. Of the late 452 ps of ``res_last`` at SS, 224 ps is the partition's clock
tree to the launching register and 228 ps is the register's clock to output
and the output's inverter and buffer. A figure of about 300 ps inside the
partition would be a register-to-pin time, which leaves the tree out, and a
view arc of 626 ps at SS needs some 60 fF on the output, against the 4 fF of
the constraints. The trial netlist and its views no longer exist, so the
earlier figures could not be reproduced, and the cause given here is an
explanation, not a measurement.

Not checked
-----------

Only clock-to-output arcs were compared. The views' setup and hold
constraints at the inputs, the ``scan_out`` arcs and the TT view against the
partition's own TT timing were not, and neither were the views of any later
partition layout.
