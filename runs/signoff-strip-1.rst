Whole sign-off of strip_unit
============================

The routed partition (route-3) went through two whole sign-off runs. The
first (so_strip) stopped at a clock-gate entry that matched nothing and at
open items that no longer failed; the second, at its configured folder
build/signoff_strip_unit and with ``--record``, is the one whose figures
stand in runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 1462 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1460 s
           note: 16737 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  gatesim      16 of 16 items passed, 1858 s
   OPEN  ir           0 of 2 items passed, 2527 s
           fail drop/VDD: 1.5006 % (at most 1), 10.5 mV at u_tile_store.g_macro[2].u_regfile.u_macro (18.16, 71.184)
           fail drop/VSS: 1.3123 % (at most 1), 9.19 mV at u_tile_store.g_macro[1].u_regfile.u_macro (18.16, 53.616)
   figures: setup_slack_ns=0.043644 hold_slack_ns=0.0065 power_mw=95.486 cell_area_um2=5751 die_area_um2=19240

Every check passes but the static drop. Setup has 43.6 ps at SS and hold
6.5 ps at FF, with extracted parasitics and 5% OCV. The drop peaks inside
the tile-store register files, which stand in a column in the west band,
and is fed over the partition's 23 M6 supply pins. It is 50% over the
partition's 1.0% share, and the flow's own estimate (1.05%) had found the
same point. The cause is not yet isolated: the register files' supply pins
may reach the M5 and M6 straps through too few vias, or the column may fall
between straps. The next run of the grid must look at the current map
around that column before changing the strap pitch.

The ``[[timing.offset]]`` entry for the root clock gate was dropped: the
clock check does not count a clock gate among the port registers, and
clocks passes without it. ``record`` failed only on its own open row,
which has since been removed.

The DRC deck ran on 42 of the die's 208 windows, as sign-off samples them.
Antennas are not judged, because ASAP7 has no antenna rules. The memories
have no layout in the kit, so their cells are empty in the GDS and the
power of their contents is Liberty's alone; power and drop are estimates
for that reason.
