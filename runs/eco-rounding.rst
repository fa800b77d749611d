Rounding ECO on strip_unit (half to even)
=========================================

The algorithm owners changed the requantizer's rounding from half up to half
to even after the partition was signed off. ``eco/rounding_rtl.patch`` keeps
the half-up sum and, on a tie, clears bit 0 of ``result``. A tie leaves no
fraction after the sum, and its half-up quotient is odd exactly when the
even one lies below it. Only the D input of
``u_output_transform.u_requantizer.result[0]`` should change. The frozen RTL
and flow stay as they are, and ``make eco`` (``tools/eco.mk``) takes the
change into the signed-off database.

How the change was found and placed
-----------------------------------

The patched copy was synthesized with the frozen script and settings. This
time the high-effort synthesis kept its other build, so most of the netlist
differs in structure from the frozen one, and a structural comparison would
say little. The equivalence checker compared the two netlists register by
register instead::

   eco compare: 15553 points compared, 1 register(s) differ: u_output_transform.u_requantizer.result[0]$_DFF_P_

The D cone of that register in the new netlist has 231 cells over 56
register outputs. ``scripts/eco_cone.py`` simulates the cone and the routed
netlist on the same random words and cuts the cone wherever the routed
design already carries a net of the same function. The words are built at
densities of ones from 1/128 to 127/128, so that the tie's run of zero bits
does occur. It found 16 such nets, among them the inverted shift bits, the
old decode of the shift and the select that all seven result bits share.
98 new cells remain, most of them the fraction mask and the tie detection.

``flow/rounding_eco.tcl`` then works on ``build/strip_unit/final.odb``:

* The 98 cells go in, ``result[0]/D`` moves to the new cone, and the two old
  gates that then drive nothing are removed (``_3768_``, AO332, and
  ``_3679_``, OAI22).
* Each old net that takes more than one new load gets one buffer for them
  (24 buffers), so that the paths of ``result[1]`` to ``result[6]`` see a
  single new load.
* The new cells are legalized in the requantizer's region with every other
  cell locked. Only they are then repaired for setup, with every old cell
  and net dont_touch meanwhile. Repair spent the slack above its 60 ps
  margin on RVT cells (121 swaps).
* A spare takes a new cell of its function where the register keeps 60 ps
  and the spare's own output slew stays below 120 ps. 12 of 19 tries were
  kept: four BUFx2, four AO21x1, three INVx1 and one OA21x2. The NOR2xp33
  spares were refused for their slew (240 and 250 ps), and so was a NAND2xp5,
  for setup.
* The touched nets lose their wires and are routed again after an
  incremental global route. The old fillers go back wherever no new cell
  landed, and the remaining gaps get ``ECO_FILLER_*`` cells.

The 110 added cells lie between x 76.6 and 83.5 um and y 66.7 and 72.4 um,
in the north-east corner of the requantizer region (65.6 to 86.4 um by 52.0
to 73.3 um), next to the spare area east of it.

Before and after
----------------

Layout figures are from the router's timer on extracted wires, read back
from SPEF as the finish stage does. Sign-off figures come from the
partition's whole sign-off run and from ``signoff run --only`` on the
changed layout (frozen, equiv, rtl, structure, placement, routing, grid,
macros, slack, electrical, clocks, parasitics, corners, goals, lvs, drc, all
passed). Flat timing is ``scripts/flat_timing.py`` with the same top
database and parasitics in both columns: the top in ``build/conv_engine``
during these runs, built with the scan re-stitch of commit d1d7ee9.

==========================================  ==============  ===============
Figure                                      Signed off      After the ECO
==========================================  ==============  ===============
Worst setup slack, layout, SS (ps)          +31.93          +31.93
Worst hold slack, layout, FF (ps)           +12.58          +12.58
``result[0]/D`` setup, layout, SS (ps)      +209.0          +56.2
``result[0]/D`` hold, layout, FF (ps)       +49.8           +69.1
Setup slack, sign-off (ps)                  +37.1           +37.1
Hold slack, sign-off (ps)                   +12.1           +12.1
Flat setup slack, func, SS (ps)             +37.1           +36.8
Flat hold slack, func, FF (ps)              +8.4            +8.4
DRC deck violations (stock markers)         0 (17,252)      0 (17,252)
Router markers, opens, shorts               0               0
Cells added, removed, resized, moved        n/a             110, 2, 0, 0
Spares taken into use                       n/a             12
Changed instances (sign-off's goal)         n/a             0.29% (limit 3%)
Nets routed again (sign-off's count)        n/a             241
Partition view area (um2)                   11,555.7        11,566.1
==========================================  ==============  ===============

The path to ``result[0]`` now starts at ``shift_rounded_q[3]`` and runs
through the new fraction mask and tie detection::

   15   11.32   92.98  149.17  378.45 v u_output_transform.u_requantizer.shift_rounded_q[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
   ...
    1    0.92   24.76   41.07 ... ^ u_output_transform.u_requantizer.eco_cell3590/Y (AO32x1_ASAP7_75t_R)
                                 56.16   slack (MET)

Flat setup lost 0.3 ps on ``scan_out[0]``. Its arrival is unchanged, but
its output delay counts from a register clock inside ``u_strip2``, which
arrives 0.3 ps later after the reroute.

``scripts/eco_frozen_check.py`` compares the changed DEF with the signed-off
one in the make rule, and fails on a moved cell, on any change of outline,
rows, pins, pin order, supply wiring or the 287 clock nets, or on more than
3% of changed instances. It also counts the 12 spares and the register as
changed, so its own figure is a little higher::

   FIGURE eco_signed_off_instances 38527
   FIGURE eco_changed_instances 125
   FIGURE eco_changed_percent 0.324

Sign-off's frozen check passed ports, pins, pin order, outline, placement and
clock tree, with the two removed gates as its only exceptions. The new
abstract's pin section and outline equal the signed-off abstract's line for
line (449 pins).

The changed netlist is equal to the patched RTL. The equivalence checker
proved ``build/strip_unit_eco/final.v`` equal to it (``make eco-equiv``).
Sign-off's equiv proved all 7,196 registers against the new
synthesized netlist, and its rtl check passed with 332 of 22,742 points on
random cycles. The signed-off run had 330, and the two more are
``u_strip_sequencer.height_mod_ring_q[2]`` and ``[3]``, which the ECO does
not touch.

The first try
-------------

The first try took the whole cone of 231 cells, tied it straight to the
register outputs and gave spares to the cells with the most slack at
placement, without checking again. It routed clean, but ``result[0]`` missed
by 433 ps and ``result[1]`` to ``result[6]`` by 101 to 119 ps::

   23   18.26  282.92  213.09  443.72 ^ u_output_transform.u_requantizer.shift_rounded_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    7   11.17  394.23  290.55 1038.99 v spare_NOR2xp33_4/Y (NOR2xp33_ASAP7_75t_R)
                               -433.10   slack (VIOLATED)

The new loads had nearly tripled the load on the shift registers, which
every result bit reads, and two NOR2xp33 spares in series drove fan-outs of
three and seven. Reusing the routed nets, one buffer on each old net, the
repair of the new cells alone and a timing check after each spare cured
both.

Checks of the stage
-------------------

Each check of the stage was seen to fail once on a bad input. The frozen
check failed on a copy of the changed DEF with ``result[1]`` moved by one
site, and on the real one with the limit set to 0.1%. The pin comparison of
the abstracts failed on a copy with one pin moved by 10 nm, and the changed
top's abstract comparison (``make views-eco``) failed against a copy of the
frozen top's abstract with the ``clk`` pin moved by 1 nm (``eco: the changed
top's abstract differs from the frozen top's``). The netlist
comparison failed when given the frozen netlist twice, and the cone script failed when told to expect ``result[1]``.
The layout script's own stop on markers, wiring faults or negative slack
was never reached.

Runtimes on this machine, four threads, from an empty ECO folder: synthesis
27 s, netlist comparison 18 s, cone 14 s, layout session with the frozen
check 45 s, GDS 12 s, the three partition views 23 s, the top's GDS merge
32 s, equivalence with the RTL 17 s, about 3 minutes in all. The sign-off
run with ``--only`` took 21 minutes.

Whole sign-off of the changed partition
---------------------------------------

In the working build of commit 19f1b14, where the frozen partition is the
route 4 that the clean run clean-2 signed off (same DEF), ``make eco`` made
the changed partition and ``signoff run signoff/strip_unit_eco.toml
--record`` judged it whole::

   PASS  frozen       7 of 7 items passed, 303 s
   PASS  gatesim      18 of 18 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1893 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS strip_unit_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
Sign-off figure                        strip_unit       strip_unit_eco
=====================================  ===============  ===============
Setup slack, func, SS (ps)             +37.1            +37.1
Hold slack, FF (ps)                    +12.1            +12.1
Static drop, VDD / VSS                 0.77% / 0.65%    0.77% / 0.65%
Power, workload (mW)                   95.34            95.35
Standard cells, placed                 38,515           38,623
Cells added, removed, resized, moved   n/a              110, 2, 0, 0
Changed instances (goal, at most 3%)   n/a              0.29%
Frozen ports, pins, order, outline,    n/a              0 changes each
placement, clock tree
Lines and branches covered             100%, 100%       100%, 100%
=====================================  ===============  ===============

The bench of this run is the changed design's, with the rounding case
(runs/eco-rounding-bench.rst), and its gate simulation ran on the ECO
netlist.

Whole sign-off of the changed top
---------------------------------

Then ``signoff run signoff/conv_engine_eco.toml --record`` judged the
frozen top (route 8, the DEF that clean-2 signed off) with the changed
partition's GDS, abstract and timing views, and with the changed
partition's own run for its power::

   PASS  gatesim      18 of 18 items passed, 539 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 572 s
   PASS  ir           2 of 2 items passed, 1720 s
   SIGNOFF PASS conv_engine_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the frozen top's in clean-2 within rounding: setup
+80.5 ps, hold +8.7 ps at FF, drop 1.11% (VDD) and 1.00% (VSS), port skew
25.2 ps, clock slew 47.9 ps, power 457.70 mW against 457.66 mW. The top has
no ``[frozen]`` table (see below).

Flat timing with the changed partition
--------------------------------------

``scripts/flat_timing.py`` with the timer-model hook, on the top's route 8
(the netlist and SPEF of clean-2's top sign-off) and the changed
partition's netlist and SPEF from the run above (``build/targets/flat_eco``;
``make flat-timing-eco`` runs the same on the changed top's own sign-off
outputs)::

   mode   corner     setup      hold  boundary setup  boundary hold
   func   slow        37.1      16.7            39.3           54.2
   func   fast       224.0      10.8           224.0           17.4
   shift  slow       642.3      16.7          5566.3           54.2
   shift  fast       804.6      10.8          5751.0           17.4
   PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps

Against the frozen partition (clean-2) the figures move by at most 0.1 ps,
except two fast-corner setup figures that other paths now set (214.7 to
224.0 ps in ``func``, and 5,741.7 to 5,751.0 ps across the partition pins
in ``shift``), both higher.

From a clean make signoff (clean-3)
-----------------------------------

``make signoff ECO_SIGNOFF_FLAGS=--release`` from a fresh clone of commit
60630ed (runs/signoff-4.rst) built both levels from the frozen sources,
applied the ECO and judged the changed design before the frozen one. The
ECO stage gave the same result as in the working build, and its layout is
the same: the changed partition's DEF, netlist, abstract and timing views
have the same content (SHA-1) as those of the working build above::

   eco: 110 cells added, 12 spares taken, 2 cells removed, 202 nets routed again
   FIGURE eco_signed_off_instances 38527
   FIGURE eco_changed_instances 125
   FIGURE eco_changed_percent 0.324
   eco: abstract outline and 449 pins as signed off
   Verdict: EQUIVALENT (exit 0)

Both ECO configurations then ran as release runs against runs/signoff.csv::

   PASS  frozen       7 of 7 items passed, 191 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS strip_unit_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 62 s
   SIGNOFF PASS conv_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The changed top now holds a ``[frozen]`` table. Sign-off still refuses a
DEF start whose content is the final layout's (``frozen.start is the final
layout itself``, seen again in this session with the frozen top's DEF as
start), and it cannot read the router's database as a start (``incompatible
database schema revision 0.139 > 0.129``). A netlist start serves the
first four kinds, so the table holds the changed top to the signed-off
top's ``final.v`` in ports, netlist, clock tree and logic (0 changes each),
with goals of 0 cells added, removed and resized. The layout kinds rest on
the copy of the signed-off DEF and on the abstract comparison that
``make views-eco`` makes (``eco: the changed top's abstract equals the
frozen top's``).

The flat timing of ``make flat-timing-eco``, on the two release runs'
netlists and extracted parasitics, gave the table above to the tenth of a
picosecond. The target scripts on the changed netlists (``make
targets-eco``)::

   PASS: SLVT is 2.87% of the cells, limit 28%
   PASS: SLVT is 4.33% of the cells, limit 28%
   PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: no control output of strip_unit is unknown after reset
   PASS: no control output of conv_engine is unknown after reset
   PASS: idle standard-cell power is 4.79% of full load, limit 15%

Idle power is 4.171 of 87.040 mW (99.69% of pins annotated), against
4.171 of 86.997 mW for the frozen design. ``make views-eco`` wrote the
changed design's views and both levels' stand-alone SDCs, each read back
with 0 slacks different (doc/integration.rst).

What failed, and what was not checked
-------------------------------------

* The first trial ran on copies of the inputs in a scratch folder, with the
  patched sources made by hand with ``patch -p1``; the make rules then gave
  the same figures in the working build of commit d4d013c, and clean-3 ran
  them from a clean checkout.
* At the top, the first trial judged the re-merged GDS, slack, parasitics
  and macros with ``--only`` (pass), and electrical and clocks failed, on
  the slew of ``hold11353`` into a weight-store macro (321.3 ps, limit 320)
  and on port skew at an AXI FIFO register (64.9 ps, limit 47.2). Those
  were the top's own misses on its route 7, which the frozen top's own
  clean sign-off found as well (runs/top-scan-order.rst). On route 8 with
  the changed partition's views both pass.
* The changed top's outline, pins, pin order and placement are not judged
  by sign-off's frozen check (see clean-3 above); they rest on the DEF
  being a copy of the signed-off one and on the abstract comparison.
* The release runs of clean-3 ran in a checkout with no lock folder beside
  it, where sign-off's lock check is not applicable (runs/signoff-4.rst says
  where the lock was compared).
* The changed top's timing views are written again from the frozen top's
  database with the changed partition's views; no sign-off check compares a
  block's Liberty with its layout.
