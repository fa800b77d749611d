Clean sign-off of the changed design and release 1.0
====================================================

Release 1.0 ships the changed design: the frozen top with the changed
partition (half-to-even rounding, runs/eco-rounding.rst) in all four
placements. It counts as signed off when one ``make signoff`` from a clean
checkout builds the frozen design, applies the ECO, and gives SIGNOFF PASS
for the changed partition and the changed top, flat timing met in both
modes at both corners, and every own target script passing on the changed
netlists, with the release runs of both changed configurations passing.

clean-3 (commit 60630ed)
------------------------

A fresh clone of main at 60630ed, with its own empty ``build/`` folder
under /var/cache, ran on eight threads::

   make signoff ECO_SIGNOFF_FLAGS=--release PNR_THREADS=8

``ECO_SIGNOFF_FLAGS=--release`` makes the two sign-off runs of the changed
design release runs, which compare their figures with runs/signoff.csv and
allow nothing open. The frozen design's runs had no flags, so they also
compared their figures with the record. The record was not renewed: every
recorded figure came out within its 2% (``PASS record``), and
runs/signoff.csv is the file of clean-2 and of the working-build runs of
the changed design (eco-2). Nothing was held by hand: synthesis, both
layouts, the ECO, four whole sign-off runs, flat timing, the hand-off views
of both designs and all target scripts ran from the one command, which
exited with 0 after 1 hour 58 minutes of wall time (``/usr/bin/time``).

The order of ``make signoff`` is: both levels to GDS, ``make eco``, the
changed design (``signoff-eco``, ``targets-eco``, ``views-eco``), then the
frozen design (``signoff-strip_unit``, ``signoff-conv_engine``, ``views``,
``targets``).

==========================================  ============  =======
Step                                        Ended (UTC)   Minutes
==========================================  ============  =======
Start                                       00:27
Both levels to GDS, the ECO                 00:33         6
``strip_unit_eco``, release run             00:54         21
``conv_engine_eco``, release run            01:09         15
Flat timing, target checks (changed)        01:15         6
Hand-off views of the changed design        01:29         14
``strip_unit``                              01:46         17
``conv_engine``                             02:02         15
Hand-off views, target checks (frozen)      02:25         23
==========================================  ============  =======

The times are those of the run folders' files.

The frozen partition's and top's DEF and netlists, and the changed
partition's DEF, netlist, abstract and timing views, have the same content
(SHA-1) as those of the working build of this session, made from the same
sources. The GDS files of the changed design differ only in the dates of
their library and structure records (every other record equal, read record
by record).

The changed design
~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS strip_unit_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps

Both are release runs (``"release": true`` in their report.json). "Not
applicable" is sign-off's own verdict: the clone has no lock folder beside
it (see below), the kit has no antenna rules, no view is rebuilt, the
partition holds no hardened block, and no fault is listed.

=====================================  ===============  ===============
Figure                                 strip_unit_eco   conv_engine_eco
=====================================  ===============  ===============
Setup slack, func, SS (ps)             +37.1            +80.5
Hold slack, FF (ps)                    +12.1            +8.7
Setup slack, shift, SS (ps)            +5,631.8         +642.4
Static drop, VDD                       0.77%            1.11%
Static drop, VSS                       0.65%            1.00%
Clock slew, typical (ps)               28.2             47.9
Port skew (ps)                         6.1              25.2
Clock skew (ps)                        14.0             91.1
Power, workload (mW)                   95.35            457.70
Cells placed                           38,623           26,812
Cells added, removed, resized, moved   110, 2, 0, 0     0, 0, 0, n/a
Changed instances (at most 3%)         0.29%            n/a
Frozen check                           7 of 7 items     4 of 4 items
DRC, LVS                               pass             pass
=====================================  ===============  ===============

The changed top's frozen check holds it to the signed-off top's netlist
(ports, netlist, clock tree, logic), because sign-off refuses a DEF start
that equals the final layout (runs/eco-rounding.rst). Flat timing, the
target checks on the changed netlists and the changed design's hand-off
views are in runs/eco-rounding.rst, doc/targets.rst and
doc/integration.rst::

   PASS: SLVT is 2.87% of the cells, limit 28%
   PASS: SLVT is 4.33% of the cells, limit 28%
   PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: no control output of strip_unit is unknown after reset
   PASS: no control output of conv_engine is unknown after reset
   PASS: idle standard-cell power is 4.79% of full load, limit 15%
   handoff: PASS build/strip_unit_eco/handoff/strip_unit.func.sdc
   handoff: PASS build/strip_unit_eco/handoff/strip_unit.shift.sdc
   handoff: PASS build/conv_engine_eco/handoff/conv_engine.func.sdc
   handoff: PASS build/conv_engine_eco/handoff/conv_engine.shift.sdc
   eco: the changed top's abstract equals the frozen top's

The frozen design
~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS strip_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff: PASS build/strip_unit/handoff/strip_unit.func.sdc
   handoff: PASS build/strip_unit/handoff/strip_unit.shift.sdc
   handoff: PASS build/conv_engine/handoff/conv_engine.func.sdc
   handoff: PASS build/conv_engine/handoff/conv_engine.shift.sdc
   PASS: SLVT is 2.87% of the cells, limit 28%
   PASS: SLVT is 4.33% of the cells, limit 28%
   PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: no control output of strip_unit is unknown after reset
   PASS: no control output of conv_engine is unknown after reset
   PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps
   PASS: idle standard-cell power is 4.79% of full load, limit 15%

Setup +37.1 and +80.5 ps, hold +12.1 and +8.7 ps at FF, drop 0.77/0.65% and
1.11/1.00%, power 95.34 and 457.66 mW, flat +37.1/+10.8 ps (+39.2/+17.4 ps
across partition pins) and idle power 4.171 of 86.997 mW (4.79%).

These are clean-2's figures (runs/signoff-3.rst) to the last digit given
there, and this time the idle step ran the gate-level measure. Both
designs' hand-off SDCs came out the same byte for byte, level by level and
mode by mode; the top's timing views differ between the designs, since the
changed top's are written with the changed partition's views. The clone's
tracked files were unchanged at the end (``git status`` empty: the pin
tables and supply-point files that the run writes came out as committed).

The lock and the release runs
-----------------------------

The clone stood where no lock folder lies beside it, so sign-off's lock
check was not applicable in clean-3, as in CI. The release runs that count for 1.0 were therefore made again where the
lock is compared: rel-1 is ``make release`` (commit 0977a61) in the
project's working checkout, whose built design has the same content as
clean-3's (the changed partition's DEF, netlist, abstract and timing views
and both levels' frozen DEF and netlists by SHA-1, the GDS files apart from
their dates). It took 35 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 142 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 88 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  frozen       4 of 4 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  bench        13 of 13 items passed, 99 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        42 of 42 items passed, 151 s
   PASS  corners      11 of 11 items passed, 151 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  macros       11 of 11 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  constrained  19 of 19 items passed, 333 s
   PASS  gatesim      18 of 18 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  sdc          23 of 23 items passed, 335 s
   PASS  power        4 of 4 items passed, 407 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  routing      5 of 5 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS conv_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports say ``"release": true``, the lock item reads ``0 of 2 locked
files are missing or changed``, and every figure is the one that clean-3
gave. The working checkout held uncommitted documentation during rel-1;
sign-off read none of it.

clean-4 (release 1.0, commit 55aceed)
-------------------------------------

To show that a clean checkout of the release reproduces the README's verdicts,
the same command ran once more on a fresh clone checked out at commit 55aceed (release 1.0),
this time beside the lock folder, with ``build/`` a link to an empty folder
under /var/cache::

   make signoff ECO_SIGNOFF_FLAGS=--release PNR_THREADS=8

It exited with 0 after 1 hour 55 minutes. Every sign-off run compared the
lock (``PASS lock`` four times)::

   eco: 110 cells added, 12 spares taken, 2 cells removed, 202 nets routed again
   eco: abstract outline and 449 pins as signed off
   SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps
   PASS: SLVT is 2.87% of the cells, limit 28%
   PASS: SLVT is 4.33% of the cells, limit 28%
   PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
   PASS: no control output of strip_unit is unknown after reset
   PASS: no control output of conv_engine is unknown after reset
   PASS: idle standard-cell power is 4.79% of full load, limit 15%
   eco: the changed top's abstract equals the frozen top's
   handoff: PASS build/strip_unit_eco/handoff/strip_unit.func.sdc
   handoff: PASS build/strip_unit_eco/handoff/strip_unit.shift.sdc
   handoff: PASS build/conv_engine_eco/handoff/conv_engine.func.sdc
   handoff: PASS build/conv_engine_eco/handoff/conv_engine.shift.sdc
   SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

followed by the frozen design's hand-off SDCs and target checks, all
passing. The changed design's release runs both say ``"release": true``,
and every figure equals clean-3's: setup +37.1 and +80.5 ps, hold +12.1 and
+8.7 ps, drop 0.77% and 1.11% on VDD, power 95.35 and 457.70 mW. Both levels'
DEF, the changed partition's DEF, netlist and three timing views have the
same content (SHA-1) as clean-3's, and the clone's tracked files were
unchanged at the end.
