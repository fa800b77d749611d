Placement of strip_unit
=======================

The partition was taken through floorplan, power grid, scan replacement,
global placement, stitching and detailed placement three times before the
layout met 943 ps with ideal clocks.

In the first run the requantizer's region lay against the east edge, beside
the line buffers. The multiplier path from the output transform crossed the
band and missed by 104 ps, 165 ps of it wire against 28 ps for a straight
run. The region moved to the west mouth of the band between the macro rows,
which the output transform faces, and the path met.

In the second run repair buffers that legalization pushed out of the
macros' pin channels, up to 40 um, cost 99 ps. Repair-made buffers placed in
a channel now join the channel's group, and a second repair follows
legalization.

============================  ========  ========  ========
Figure                        Run 1     Run 2     Run 3
============================  ========  ========  ========
WNS (ps)                      -104      -99       +24
TNS (ps)                      n/a       n/a       0
Hold (ps, no repair yet)      n/a       n/a       -5.6
Utilization of placeable rows n/a       n/a       55.7%
============================  ========  ========  ========

Run 3 passed the floorplan check and ``signoff run --early`` (lock,
placement and taps, sdc, constrained, exceptions). The placed and stitched
netlist is equivalent to the RTL with ``scan_en`` at 0. Its worst path is
the product register of a lane (``product_q[16]``, +18 to +24 ps across
runs). The estimate of the static drop is 1.05%, against the partition's
1.0% share, at a point inside a tile-store macro that the analysis connects
only in part. Not yet run: clock tree, hold repair, routing.
