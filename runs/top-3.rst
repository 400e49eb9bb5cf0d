Top: scan-input repeaters, shift-mode hold and the pin edges
============================================================

The top was rebuilt from floorplan to GDS in a scratch build on the
partition's routed views, four threads, and judged by the router's count and
by sign-off slack and electrical. The faults came from the whole sign-off run
at ac432d1: slew at two scan-chain pins, shift-mode hold at one scan input,
and 31 router faults at the partition pins. All figures rest on the
partition's abstract and timing views and are estimates until both levels
are signed off together.

Scan inputs
-----------

Sign-off read these lines at ac432d1:

.. code-block:: text

   scan_in_7_repeater_3/A   0.320000  0.516794  -0.196794 (VIOLATED)
   u_request_path.g_column[2].stage[0][3]$_SDFF_PP0_/SI  0.327 ns (at most 0.32)
   scan_in[0] -> u_stream_entry.u_reference_buffer.spare_data[17]$_DFFE_PP_/SI
                                           -0.0048 slack (VIOLATED)   shift, SS

Both slew pins lie on scan-input repeater chains. The placement script took
a partition whose lower edge lies above the die's bottom edge as a member of
the upper row. Since the lower row was raised by 37 nm for pin access, every
partition counted as upper, and the spine came out at y = 0.02 um. The
repeaters meant for the spine were put under the lower row, and legalization
moved them to the nearest free rows. For ``scan_in[7]`` the repeater meant
for x = 170 um landed in the strip at x = 38 um, which left 283 um of wire to
the next one. The same happened to ``scan_in[6]``, whose last net drives the
``g_column[2]`` flop. The repeaters are held from repair until the route
stage ends, so nothing mended the slew. The rows are now told apart by the
die's middle, and the repeaters stand in the spine at y = 150 to 151 um.

Shift-mode hold is never repaired, because the scan inputs are constant under
case analysis in the functional mode. The chains that start in the strip had
only the wire of their two repeaters for delay, and ``scan_in[0]`` missed by
7.6 ps at FF. Each scan input now has a
chain of delay buffers (``BUFx2_ASAP7_75t_L``) after its port repeater. These
are held from repair with the repeaters. Four gave +4.1 ps at FF on
``scan_in[5]``. With six, no scan input is among the five worst hold paths
of either mode, and the worst shift-mode hold is a register path in the
spine.

Pin edges
---------

The 31 router faults lie at ``res_data[0]``, ``res_data[15]`` and
``res_data[26]`` of every partition, in both rows, and the router's count
never falls below 24 in its iterations. Each entry into these M5 pins meets
the abstract:

* a via from M6 lands 57 nm inside the edge, and its enclosure reaches the M6
  obstruction that starts 64 nm inside (shorts on M6),
* a via from M4 reaches the M4 obstruction that starts 48 nm inside (shorts
  and spacing on M4),
* a straight M5 wire into the pin is reported for spacing against the
  partition, 24 to 56 nm beside the pin over its whole depth.

Two changes from the top's side were tried on the same routed database:

=====================================================================  ==========
change                                                                 violations
=====================================================================  ==========
none                                                                   30
M4 and M6 blocked 0.25 um outside and over every pin whose M6          47
obstruction lies within 0.1 um of the edge (67 a partition)
wires allowed off the tracks                                           30
=====================================================================  ==========

The router took its vias into the blocked areas anyway, so the blockages only
added shorts. The abstract holds no M5 shape beside these pins apart from the
merged obstruction over the first micron of the edge, which also covers the
pins, so what the M5 spacing is measured against could not be found. No entry
from the top's side is clean at these pins. They need room in the partition,
either pins away from the shallow M4 and M6 obstructions or those
obstructions set back from the edge, and the partition's abstract is frozen
for now.

Figures
-------

Sign-off slack and electrical (``--only slack,electrical``) in ps, and the
router's count. The first column is the whole sign-off run at ac432d1, the
others the scratch build at e807883 (four delay buffers) and ae6e897 (six).
Hold is the worst path of each mode and corner.

=========================  ============  ==================  =================
item                       ac432d1       four delay buffers  six delay buffers
=========================  ============  ==================  =================
worst slew, func SS        516.8 (fail)  247.9               240.9
hold, shift SS             -4.8          +28.4               +26.7
hold, shift FF             -7.6          +4.1                +12.6
hold, func SS              +22.9         +28.4               +26.7
hold, func FF              +10.7         +11.1               +12.6
setup, func SS             0.0           0.0                 0.0
router violations          31            30                  31
=========================  ============  ==================  =================

Setup at SS is the borrowing latches' 0.0 ps, as before. The placed and the
final layout pass the top's own checks (channels, pins, macros, layers, Vt,
scan, spine demand and outline).

Not run or not met
------------------

The router faults at the three pins per partition are left. Only slack and
electrical were run on the scratch build. No DRC, LVS, IR, clock or whole
sign-off run of the top was made.
