Power grids of both levels
==========================

The first whole sign-off runs fed each level over all of its supply pins,
which is sign-off's default: the partition over every M6 strap along its
whole length, the top over every M9 strap. The architecture feeds the
partition only where the top's M7 straps land on its M6 straps, and the top
only at its bumps. Both configurations now list those points, written by
``scripts/supply_sources.py`` from the routed layout, and both grids were
reworked until they met their shares under them.

How sign-off loads the grid decided the design. A register file of the tile
store draws 7.3 mW (5.8 mW from its Liberty at the workload's activity plus
the specification's 1.5 mW, which sign-off adds), about ten times the
figure we had assumed, and it reaches the grid through eleven M4 bars
0.096 um wide. At the top each partition draws its 95.5 mW at its own
centre line, on every one of its M6 supply straps, so that the M6 from
that line to the nearest M7 landing carried about 6 mA a strap. In the old
top grid the nearest VDD landing was 1.45 um away, which alone cost 12 of
the 17 mV that the top read.

We tried the grids in scratch runs of OpenROAD's static solver on the
routed layouts, with the grid rebuilt in the session and the loads, layer
resistances and feed points of sign-off's configuration. With only the
database loaded the scratch figure for the old partition grid equalled
sign-off's to the 0.01% (1.50% and 1.31%); with the Liberty files loaded as
well it read 2.14%, and the router's own solver read 3.92%, because it joins a
macro's bars to the grid differently. The flow's ``ir_estimate`` stage uses
the router's solver and reads high for that reason (1.75% for the final
partition, against sign-off's 0.77%). The scratch runs are not kept in the
repository, so their figures below cannot be rebuilt by make.

Partition, against its 1.0% share (VDD and VSS, scratch runs):

===============================================================  =======  =======
Grid and feed                                                     VDD      VSS
===============================================================  =======  =======
Old grid, fed over all M6 pins (as in the first sign-off)         1.50%    1.31%
Old grid, fed at landings every 10.8 um                           3.04%    2.50%
M5 and M6 at 1.08 um over the tile store, same landings           2.21%    1.89%
Old grid, landings on a lattice with a line over the tile store  1.70%    1.57%
Lattice, tile-store M5 at 1.08 um and M6 at 2.16 um (no pins)     1.13%    1.07%
Lattice, core M6 at 2.7 um, tile-store M5 at 1.08 um              0.73%    0.67%
Sign-off of the routed partition (route 4)                        0.73%    0.65%
Same, landings of the 0.64 um VDD strap (route 6 at the top)      0.77%    0.65%
===============================================================  =======  =======

The register files need both: landings right above them, and short M5 from
their bars to M6 supply pins. M6 straps of the tile store's own macro grid
did not help, because they are not supply pins and the top lands on none of
them. Doubling the core's M6 straps makes every strap a pin, at the cost of
14% of M6's tracks, which the partition does not miss (18.6% of M6 was
signal wire).

Top, against its 2.0% share, with each partition at 95.5 mW:

===============================================================  =======  =======
Grid and feed                                                     VDD      VSS
===============================================================  =======  =======
Old grid, fed over all M9 pins (as in the first sign-off)         2.47%    2.23%
Old grid, bumps, VDD and VSS on a checkerboard                    3.81%    2.85%
M7 lattice over the partitions, same bumps                        3.13%    1.94%
M8 and M9 at 2.0 um on a 5 um pitch (breaks the spacing rule)    1.99%    1.27%
Same, bumps of both rails in the same columns                     1.69%    1.27%
M8 and M9 at 2.0 um on a 6 um pitch                               1.88%    1.39%
M8 and M9 at 0.96 um on a 2.92 um pitch                           1.75%    1.32%
Same, VDD one 1.18 um strap on each lattice line, VSS beside it   1.05%    1.47%
===============================================================  =======  =======

The lattice's pitch (9.771 um) is the distance from the partition's centre
to the tile-store column divided by six, and it is centred on the
partition, so the mirrored west pair lands on the same points as the east
pair and one partition configuration serves all four. M8 and M9 may not be
wider than 2 um, and from 1 um on they need 1 um of spacing, so a mesh of
0.96 um straps 0.5 um apart gives the most metal. With VDD and VSS bumps on
a checkerboard, one rail's columns were 13.3 um from the partitions' centre
lines whatever the offset; in the same columns, rows alternating, both are
6.7 um away and each rail keeps its 40 um pitch. pdngen silently dropped the
VSS straps when they stood 0.096 um from the wide VDD strap, and placed them
at 0.336 um.

The first whole sign-off of the top (route 5) then failed DRC on the
1.184 um VDD straps alone: the deck allows M7 at most 0.64 um wide
(``M7.W.2``, 40 markers), a rule that the technology LEF does not state and
the router did not see. Route 6 makes the strap 0.64 um wide and leaves the
VSS straps where they were; the partition's VDD feed points move with it.

Not checked: current density (sign-off writes the currents but judges none,
and ASAP7's LEF has no limits).
