Second whole sign-off of strip_unit
===================================

The partition's route 4 carries the reworked grid of runs/power-grid.rst
(M6 at 2.7 um, M5 at 1.08 um over the tile store) and the assertion change
of commit 5a5b3d0, which leaves the netlist as it was. Its configuration
now feeds the drop at the 2,025 VDD and 4,050 VSS points where the top's M7
lattice lands on the partition's M6 pins (``signoff/strip_unit.sources.toml``).

The first run of this layout passed every check and failed only on the
pending row of the old drop miss, which nothing failed under any more. With
the row removed, the run at build/signoff_strip_unit with ``--record`` gave::

   PASS  slack        36 of 36 items passed, 247 s
   PASS  clocks       10 of 10 items passed, 737 s
   PASS  drc          3 of 3 items passed, 1334 s
           note: 17252 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  gatesim      16 of 16 items passed, 1712 s
   PASS  ir           2 of 2 items passed, 2175 s
           note: static, with ideal supplies: VDD at the 2025 points of power.sources; VSS at the 4050 points of power.sources
   SIGNOFF PASS strip_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===============  ===============
Figure                                 Route 3 (run 1)  Route 4
=====================================  ===============  ===============
Setup slack, SS (ps)                   +43.6            +37.1
Hold slack, FF (ps)                    +6.5             +12.1
Static drop, VDD                       1.50% (miss)     0.73%, 0.77%
Static drop, VSS                       1.31% (miss)     0.65%
Feed of the drop                       every M6 pin     M7 landings
Power (mW)                             95.49            95.34
Clock insertion, SS (ps)               n/a              210
Clock skew, port skew (ps)             n/a              14.0, 6.1
Clock slew (ps)                        n/a              28.1
=====================================  ===============  ===============

After the top's VDD straps over the partitions were narrowed to 0.64 um
(runs/power-grid.rst), the partition's VDD feed points moved with them, and
a third run of the same layout with ``--record`` is the one whose figures
stand in runs/signoff.csv. It ended SIGNOFF PASS as well, with the drop at
0.77% (5.4 mV) on VDD and 0.65% on VSS and every other figure unchanged.

The drop is now at the tile-store register files' own metal (5.4 mV), and
the worst standard cell sees 3.6 mV (VDD) and 3.1 mV (VSS). Setup lost 6.5 ps with the
denser M6, which leaves fewer tracks for the routes on that layer.

As before, the DRC deck ran on a sample of the die's windows, antennas are
not judged (ASAP7 has no antenna rules), and the memories have no layout in
the kit, so power and drop rest on their Liberty power plus the
specification's figures.
