Releases and their sign-off runs
================================

Release 1.0 ships the changed design at 1.06 GHz: the frozen top
``conv_engine`` with the changed partition ``strip_unit`` (half-to-even
rounding, taken as an ECO on the signed-off partition) in all four
placements. Release 1.1 carries the 1.2 GHz grade of the same function.
This record keeps the status of both releases as the README gave it at
release 1.1, with every figure and the runs behind it. The runs themselves
are recorded in runs/signoff-4.rst and runs/grade-1200.rst.

Release 1.0 (commit 55aceed)
----------------------------

The release rests on clean-3 (runs/signoff-4.rst). One ``make signoff
ECO_SIGNOFF_FLAGS=--release`` from a clean checkout of 60630ed, 1 hour
58 minutes on eight threads, rebuilt the frozen design to GDS, applied the
ECO and gave these verdicts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``strip_unit_eco`` (the changed partition)
     - SIGNOFF PASS as a release run, 29 checks, the frozen check and the
       ECO's goals among them
   * - ``conv_engine_eco`` (the frozen top with the changed partition's
       views)
     - SIGNOFF PASS as a release run, 30 checks
   * - Flat timing across both levels with the changed partition
     - met in both modes at the slow and fast corners
   * - Target scripts and hand-off views of the changed design
     - every own target script passed on the changed netlists, and the
       views were written with an SDC that stands alone
   * - ``strip_unit`` and ``conv_engine`` (the frozen design)
     - SIGNOFF PASS, with their views and every target script, as in
       clean-2

The clone had no lock folder beside it, so sign-off's lock check was not
applicable there, as in CI. We therefore made the release runs again as
rel-1 (``make release`` in the project's checkout, on a built design of the
same content). There the lock is compared, and both runs gave SIGNOFF PASS
(``strip_unit_eco`` with 30 checks, ``conv_engine_eco`` with 31), with the
lock passed and every figure as in clean-3.

The commits after 60630ed change documentation, run records, the changed
partition's picture and the output folders of ``make release``, which
``make signoff`` does not run (``git diff --stat 60630ed 55aceed``). A clean
checkout of 55aceed therefore builds and judges what clean-3 built and
judged. clean-4 confirmed it: the same command from a clean checkout of
55aceed beside the lock folder (1 hour 55 minutes) gave the same verdicts and
figures, with the lock compared in all four sign-off runs. It is recorded
in the commit after 55aceed. After the 1.2 GHz grade's script changes the
command ran once more, as clean-6, from a clean checkout of 492e555
(runs/grade-1200.rst). It ended with exit 0, the same four SIGNOFF PASS
verdicts and clean-3's figures. ``signoff/pending`` was empty. After the
1.2 GHz grade's recovery it ran again, as clean-8, from a clean checkout of
917c860 (runs/recovery-1200.rst), with the same verdicts and figures.

The figures below come from clean-3 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured (changed design)
     - Run
   * - Clock 1.06 GHz, partition, extracted
     - setup and hold >= 0
     - setup +37.1 ps (SS), hold +12.1 ps (FF), both modes
     - clean-3, strip_unit_eco
   * - Clock 1.06 GHz, top, extracted
     - setup and hold >= 0
     - setup +80.5 ps (SS), hold +8.7 ps (FF), both modes
     - clean-3, conv_engine_eco
   * - Flat timing across both levels, extracted
     - setup and hold >= 0
     - setup +37.1 ps, hold +10.8 ps, both modes, SS and FF, and +39.3 ps
       and +17.4 ps across partition pins
     - clean-3, ``make flat-timing-eco`` (runs/eco-rounding.rst)
   * - Cycles per tile
     - at most 256
     - 256.00
     - clean-3, bench ``test=workload`` of the changed design
   * - Late change, changed instances
     - at most 3%
     - 0.29% (110 added, 2 removed, 0 resized, of 38,515 signed off), 0
       moved
     - clean-3, strip_unit_eco
   * - Late change, frozen parts
     - outline, pins, pin order, clock tree and top unchanged
     - partition ports, pins, pin order, outline, placement and clock tree
       with 0 changes, top ports, netlist, clock tree and logic with 0
       changes and 0 cells added, removed or resized, abstract equal
     - clean-3, both ECO runs
   * - Partition cells
     - 26,000 planned
     - 34,459 synthesized (changed RTL), 38,623 placed
     - clean-3, strip_unit_eco
   * - Top cells (own logic)
     - 15,000 planned
     - 19,170 synthesized, 26,812 placed (2,328 hold delay cells)
     - clean-3, conv_engine_eco
   * - ``LANES``
     - 8 to 32
     - 16
     - runs/sizing.rst
   * - Partition utilization at floorplan
     - 54% of placeable rows
     - 53.9%
     - place-3 of strip_unit
   * - Partition outline
     - fixed at RTL freeze
     - die 153.576 x 125.280 um (goal met)
     - clean-3, strip_unit_eco
   * - Top outline
     - fixed at RTL freeze
     - die 424.440 x 265.680 um, 1.598:1 (goal met)
     - clean-3, conv_engine_eco
   * - SLVT share of cells
     - at most 28%
     - 2.87% partition, 4.33% top (routed)
     - clean-3, ``make targets-eco``
   * - Idle standard-cell power
     - at most 15% of full load
     - 4.79% (4.171 of 87.040 mW at TT, 99.69% of pins from gate-level
       simulation)
     - clean-3, ``make idle-power-eco``
   * - Static IR drop, partition
     - 1.0%
     - VDD 0.77%, VSS 0.65%, fed at the top's M7 landings
     - clean-3, strip_unit_eco
   * - Static IR drop, top
     - 2.0%
     - VDD 1.11%, VSS 1.00%, fed at the bumps, partitions loaded
     - clean-3, conv_engine_eco
   * - Static IR drop, both levels
     - 3% per rail
     - VDD 1.88%, VSS 1.65%
     - sum of the two rows above
   * - DRC, LVS, routing
     - sign-off
     - pass at both levels (antennas are not judged because the kit has no
       antenna rules)
     - clean-3, both ECO runs
   * - Scan shift, reset check
     - every chain, no unknown control output
     - 4 and 21 chains shift, and end to end through the partitions, with no
       unknown control output at either level
     - clean-3, ``make targets-eco``
   * - Hand-off SDC
     - stands alone
     - both levels and modes of both designs read back without the sign-off
       installation's procedures, 0 slacks differ
     - clean-3, ``make views-eco`` and ``make views``
   * - Channels between partitions
     - at most 12 um
     - 10.5 um
     - floorplan check

The frozen design (half-up rounding) keeps its own sign-off. clean-3
repeated clean-2's verdicts and figures (runs/signoff-4.rst): SIGNOFF PASS
for ``strip_unit`` and ``conv_engine``, setup +37.1 and +80.5 ps, hold +12.1
and +8.7 ps, flat timing +37.1 and +10.8 ps, idle power 4.79% (4.171 of
86.997 mW), and every target script passed.

The README's picture is conv_engine after route-8 (``make pictures``). It
shows the four partitions in blue with the west pair mirrored, the spine
with the eight weight macros and the AXI and APB logic at the north end.
The partition alone is in doc/images/strip_unit_routed.png (route-4 of
strip_unit). The changed partition is in doc/images/strip_unit_eco_routed.png
(clean-3's layout, ``make eco-picture``), with the 110 cells that the
rounding ECO added highlighted in the requantizer between the macro rows.
The top's layout is the same in the frozen and the changed design.

Release 1.1 and the 1.2 GHz grade (commit 6130aad)
--------------------------------------------------

The 1.2 GHz grade has the same function (half-to-even rounding) in the same
outlines, with the top's pins and pin order of release 1.0. It is
implemented anew at both levels from the same patched sources
(doc/integration.rst, The 1.2 GHz grade). ``make signoff-1200`` rebuilds it from a
clean checkout and judges it. In grade-5 (``make signoff-1200`` at commit
41f4b40, then ``signoff run ... --record`` of each level,
runs/grade-1200.rst) both levels gave SIGNOFF PASS, and flat timing and
every own target script passed on its netlists.

Release 1.1 is commit 6130aad. The same command with
``GRADE_SIGNOFF_FLAGS=--release`` from a clean checkout of it beside the
lock folder (rel-1.1, 65 minutes on eight threads) gave SIGNOFF PASS for
``strip_unit_1200`` and ``conv_engine_1200`` as release runs, with the lock
and the recorded figures compared. Every target script passed and the
hand-off views were written, all with grade-5's figures. Release 1.0 at
1.06 GHz stays the product that ships. The grade's layouts look like
1.0's. They are in doc/images/conv_engine_1200_routed.png and
doc/images/strip_unit_1200_routed.png (grade-5's layouts, drawn by ``make
doc/images/conv_engine_1200_routed.png`` and its partition's twin).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Grade, 833 ps (grade-5)
     - Release 1.0 (clean-3)
   * - Partition, extracted
     - setup and hold >= 0
     - SIGNOFF PASS, setup +11.3 ps (SS), hold +5.6 ps (FF)
     - +37.1 ps, +12.1 ps at 943 ps
   * - Top, extracted
     - setup and hold >= 0
     - SIGNOFF PASS, setup +8.8 ps (SS), hold +10.5 ps (FF)
     - +80.5 ps, +8.7 ps
   * - Flat timing across both levels
     - setup and hold >= 0
     - +21.7 ps, +10.5 ps, both modes, SS and FF, and +24.7 and +14.3 ps
       across partition pins (``make flat-timing-1200``)
     - +37.1 ps, +10.8 ps
   * - Cycles per tile
     - at most 256
     - 256 (the locked bench in both sign-off runs)
     - 256
   * - Top's outline, pins, pin order
     - those of 1.0
     - equal (``make abstract-check-1200``), and the partition's pins are
       also unmoved
     - n/a
   * - Top's clock skew
     - (even tree before hold repair)
     - 71.2 ps at sign-off, tree step 74.8 ps before balancing and 66.8 ps
       after
     - 91.1 ps
   * - Top's delay cells
     - none
     - 3,973 ``HB*`` cells, 3,612 of them from hold repair
     - 2,328 and 2,166
   * - SLVT share of cells
     - at most 28%
     - 9.19% partition, 7.34% top (``make targets-1200``)
     - 2.87%, 4.33%
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.51% (4.912 of 89.107 mW at TT, 99.69% of pins from gate-level
       simulation)
     - 4.79%
   * - Static IR drop, partition / top
     - 1.0% / 2.0%
     - VDD 0.87% / 1.28%, VSS 0.73% / 1.12%
     - 0.77% / 1.11%, 0.65% / 1.00%
   * - Static IR drop, both levels
     - 3% per rail
     - VDD 2.15%, VSS 1.85% (``make drop-sum-1200``)
     - 1.88%, 1.65%
   * - Scan shift, reset check
     - every chain, no unknown control output
     - 4 and 21 chains shift, and end to end through the partitions, with no
       unknown control output
     - the same
   * - Floorplan check, channels
     - at most 12 um
     - 0 missed at each level, 10.46 um
     - 10.5 um
   * - Hand-off views
     - GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
     - written (``make views-1200``), the four SDCs read back alone with 0
       slacks differing
     - the same
   * - Cells
     - 26,000 and 15,000 planned
     - 34,802 and 19,083 synthesized, 39,362 and 28,752 placed
     - 34,459 and 19,170 synthesized, 38,623 and 26,812 placed

The grade keeps about 10 ps of setup at each level, a tenth of release
1.0's margin. Its top needs 1,645 more delay cells than 1.0's, most of them
in front of the partner registers and the AXI master's registers
(runs/grade-1200.rst gives the cause). The starting report (the released
layouts at 833 ps), every layout run and the control without the balancing
round are in runs/grade-1200.rst. ``make grade-start``, ``make
signoff-1200`` and ``make early-1200`` (in CI) are the grade's targets.

Open items at release 1.1
-------------------------

None of the targets was open. These were not done or not checked:

- The changed top has no sign-off frozen check of its layout kinds
  (outline, pins, pin order, placement), because sign-off refuses a frozen
  start whose DEF equals the final layout ("frozen.start is the final
  layout itself"). The changed top's DEF is the signed-off DEF by
  construction. Sign-off checks ports, netlist, clock tree and logic
  against the signed-off netlist, and ``tools/eco.mk`` checks that the
  changed top's abstract equals the frozen top's.
- The release runs in clean-3 ran in a checkout without the lock folder
  beside it, where sign-off's lock check is not applicable. rel-1 repeated
  them with the lock compared, on a built design of the same content rather
  than from a clean checkout, and clean-4 then did so from a clean checkout
  of 55aceed.

Known weak points at release 1.1
--------------------------------

- Hold at the top's fast corner is 8.7 ps, from ``scan_in[16]`` into the
  first register of its chain. It is the thinnest margin of the design.
- Flat timing runs the router's timer with its term for gate inputs that
  switch together turned off, because sign-off's timer has no such term.
  With it on, the accumulator loop of a partition kept +10.2 ps instead of
  +65.2 ps.
- The grid study in runs/power-grid.rst used scratch runs of the static
  solver that are not in the repository. The sign-off figures can be
  rebuilt, those of the study cannot.
- The flow's own drop estimate reads the partition at 1.75% against
  sign-off's 0.77%, because the router's solver joins a macro's supply bars
  to the grid differently.
- Idle power counts no glitches (the gate-level run has no delays) and
  rests on one 4 us slice of the workload at the typical corner.
- Seven mutants survive, the same seven in the frozen and the changed
  design, each explained in doc/verification.rst (Surviving mutants). A
  mutant of the assertion-arming code would survive too, since no passing
  test can tell whether assertions are armed.
- The top's sign-off simulates the partitions from their RTL, since a
  block's netlist is not named for it. The partitions' netlists run inside
  the top's netlist only in our scan, reset and idle-power runs (the idle
  test to its end, the workload for a 4 us slice), not through the whole
  bench.
- The changed top's timing views are written again with the changed
  partition's views, and no check compares a block's Liberty with its
  layout. Flat timing times the same design from both levels' netlists and
  parasitics, without any of the views.
- The memories have no layout in the kit. Their cells are empty in the GDS,
  and power and drop rest on their Liberty power plus the specification's
  figures.
- The 1.2 GHz grade keeps about 10 ps of setup at each level (partition
  +11.3 ps, top +8.8 ps) and 5.6 ps of hold inside the partition at the fast
  corner (10.5 ps flat). Its top holds 3,973 delay cells against release
  1.0's 2,328. The grade's partition drives its outputs 10 to 13 ps faster
  at FF, which the partner registers pay for in hold cells, and the top's
  balancing round did not remove them (runs/grade-1200.rst).
- The grade's tree step evens the top's tree to an estimated 66.8 ps, not
  to the 25 ps it asks for. Sign-off reads 71.2 ps of clock skew, 8.5% of
  the grade's period.

Build times
-----------

``make ci`` took 20 minutes on this machine from a clean clone with an empty
HOME, beside a running sign-off. ``make signoff
ECO_SIGNOFF_FLAGS=--release`` took 1 hour 58 minutes in clean-3, and
``make signoff SIGNOFF_FLAGS=--record`` renews runs/signoff.csv.

Releases 1.0 to 1.2 as the README gave them at release 1.2
-----------------------------------------------------------

Releases 1.0 to 1.2 carry the input FIFO overflow on one-strip frames at
full memory rate and the stale output beat after a core reset shorter than
a clock period (runs/mend.rst). The README's results and status at release
1.2 (commit 917c860) follow as it gave them, in its own Markdown.

.. code-block:: markdown

   ## Results

   Release 1.0 ships the changed design (half-to-even rounding as a partition
   ECO). Setup is at SS and hold at FF in both modes, with extracted parasitics.

   | Target | Limit | Release 1.0 | Run |
   |---|---|---|---|
   | Timing, partition / top / flat | setup and hold >= 0 | setup +37.1 / +80.5 / +37.1 ps, hold +12.1 / +8.7 / +10.8 ps | clean-3 |
   | Cycles per tile | at most 256 | 256.00 (bench `test=workload`) | clean-3 |
   | Late change | at most 3% of instances, frozen parts unchanged | 0.29% (110 added, 2 removed of 38,515), 0 moved, 0 changes to outline, pins, placement, clock tree or top | clean-3 |
   | Lanes, cells of partition and top | 8 to 32 lanes, 26,000 and 15,000 cells planned | 16 lanes ([runs/sizing.rst](runs/sizing.rst)), 34,459 and 19,170 cells synthesized, 38,623 and 26,812 placed | clean-3 |
   | Partition utilization, channels | 54%, at most 12 um | 53.9%, 10.5 um | place-3, floorplan check |
   | Outlines | fixed at RTL freeze | partition 153.576 x 125.280 um, top 424.440 x 265.680 um (1.598:1) | clean-3 |
   | SLVT share of cells | at most 28% | 2.87% partition, 4.33% top | clean-3 |
   | Idle standard-cell power | at most 15% of full load | 4.79% (4.171 of 87.040 mW at TT) | clean-3 |
   | Static IR drop, partition / top / both | 1.0% / 2.0% / 3% per rail | VDD 0.77% / 1.11% / 1.88%, VSS 0.65% / 1.00% / 1.65% | clean-3 |
   | Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, no unknown control output | clean-3 |
   | DRC, LVS, routing, hand-off SDC | sign-off, SDC stands alone | pass at both levels (no antenna rules in the kit), SDC read back alone with 0 slacks differing | clean-3 |

   Release 1.2 carries the 1.2 GHz grade (833 ps) in the same outlines, pins and
   port budgets, recovered for power and area against release 1.1: clock gates
   inferred in the partition, hold repair that pads nothing that meets, and
   surplus hold cells taken out on the routed database
   ([runs/recovery-1200.rst](runs/recovery-1200.rst)).

   | Target | Limit | 1.2 GHz grade, release 1.2 | Release 1.1 |
   |---|---|---|---|
   | Partition, extracted | setup and hold >= 0 | setup +9.5 ps, hold +2.0 ps | +11.3, +5.6 ps |
   | Top, extracted | setup and hold >= 0 | setup +28.7 ps, hold +6.7 ps | +8.8, +10.5 ps |
   | Flat timing across both levels | setup and hold >= 0 | setup +14.2 ps, hold +6.8 ps | +21.7, +10.5 ps |
   | Cycles per tile | at most 256 | 256 | 256 |
   | Standard-cell power at full load (TT, bench at 833 ps) | 10% under 1.1 | 71.484 mW (-28.0%) | 99.250 mW |
   | The same with the bench at 943 ps | at most 80.2 mW | 64.349 mW (-27.8%) | 89.107 mW |
   | Idle standard-cell power | at most 15% of full load | 6.80% | 4.95% |
   | Hold-repair cells, partition / top | at most 950 / 1,200 | 802 / 1,095 | 1,894 / 3,612 |
   | Placed cells, partition / top | at most 1.1's | 29,858 / 26,110 | 39,362 / 28,752 |
   | Cell area, partition / top | at most 1.1's | 5,235 / 4,688 um2 | 5,815 / 4,858 um2 |
   | SLVT share of cells | at most 28% | 4.72% partition, 7.02% top | 9.19%, 7.34% |
   | Static IR drop, partition / top | 1.0% / 2.0% | VDD 0.87% / 1.17%, VSS 0.73% / 1.04% | 0.87% / 1.28% |
   | Static IR drop, both levels | 3% per rail | VDD 2.04%, VSS 1.78% | 2.15%, 1.85% |
   | Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, no unknown control output | the same |
   | Top's outline, pins, pin order | those of 1.0 | equal | equal |
   | Floorplan check | 0 missed | 1 missed: partition utilization 48.4% against the starting 54% | 0 missed |
   | Top's clock skew | even tree before hold repair | 73.3 ps | 71.2 ps |

   The partition's figures are those of rec-2 (a clean checkout of ce2b1da),
   the top's and the targets' those of rec-3 (7efa98a, on rec-2's partition).
   Release 1.2's runs (rel-1.2b, commit 917c860) passed with the lock and the
   record compared, and rec-4 gives the top's workload power with the
   partitions counted (491.6 mW).

   ## Status

   | Release | Commit | Design | Sign-off verdicts that stand | Run |
   |---|---|---|---|---|
   | 1.0 | 55aceed | changed design at 1.06 GHz, which ships | SIGNOFF PASS for `strip_unit_eco` and `conv_engine_eco` as release runs with the lock compared, flat timing and target scripts pass, and the frozen `strip_unit` and `conv_engine` pass too | clean-4, clean-6, clean-8 (917c860) |
   | 1.1 | 6130aad | 1.2 GHz grade | SIGNOFF PASS for `strip_unit_1200` and `conv_engine_1200` as release runs, with grade-5's figures | rel-1.1 |
   | 1.2 | 917c860 | 1.2 GHz grade, recovered for power and area | SIGNOFF PASS for `strip_unit_1200` and `conv_engine_1200` as release runs with the lock and record compared, flat timing and every target script but the partition's floorplan utilization pass | rec-2, rec-3, rec-4, rel-1.2b |

   Open in release 1.2, and listed in `signoff/pending` under a key of the
   project's own: the floorplan check misses the grade partition's utilization
   (48.4% against the starting 54%), because the gates took some 8,000
   multiplexers out of an outline that must not move, and only padding would
   meet it. Release 1.2 was first made on a machine that was shut down before
   its commits landed; its runs were made again here (rec-2, rec-3, rec-4, rel-1.2b).
   The changed top has no frozen
   check of outline, pins, pin order and placement, because sign-off refuses a
   frozen start equal to the final layout. The release runs of clean-3 had no lock
   to compare, so rel-1 and then clean-4 repeated them. The runs of both releases
   are in [runs/history.rst](runs/history.rst). Known weak points:

   - Hold at the top's fast corner is 8.7 ps, from `scan_in[16]` into the first register of its chain.
   - Flat timing runs without the router's term for inputs that switch together, as sign-off's timer has none. With it, the accumulator loop keeps +10.2 ps, not +65.2 ps.
   - The grid study in [runs/power-grid.rst](runs/power-grid.rst) used scratch solver runs that cannot be rebuilt, and the flow's own drop estimate reads the partition at 1.75% against sign-off's 0.77%.
   - Idle power counts no glitches and rests on one 4 us slice of the workload at TT.
   - Seven mutants survive (see [doc/verification.rst](doc/verification.rst)), and a mutant of the assertion-arming code would too.
   - The top's sign-off simulates the partitions from RTL, and no check compares a block's Liberty with its layout.
   - The memories have no layout in the kit. Their GDS cells are empty, and their power and drop rest on Liberty and the specification's figures.
   - The 1.2 GHz grade keeps 9.5 ps of setup and 2.0 ps of hold in the partition, the hold on the chains' heads, whose scan inputs meet it through SLVT buffers placed by a script on the routed database. The top's clock skew is 73.3 ps at sign-off (8.8% of the period), not the 25 ps that its balancing round aims for.
   - The grade top's routed ECO reads the weight macros' clock pins up to 14.6 ps earlier than sign-off, and covers 15 ps of that with 10 ps of extra hold uncertainty there and its 5 ps margin; the cause in the router's extraction was not found.
   - Hold-cell recovery treats a chain behind a port's inverter pair as internal and subtracts a cell's FF delay from the worst slack of both corners (review G4, G5); sign-off reads hold met at every corner, but the script is not changed.
   - The grade's top keeps the RTL's clock gates only: inferred gates there left 141 to 193 ps of estimated skew in the tree.
   - The floorplan check reads the placed layout only. Repair after placement leaves clock inverters (`CKINVDC`) in the pin channels of the routed tops (4 in the grade's, 7 in release 1.0's), and its chain trace does not follow them (see [doc/floorplan.rst](doc/floorplan.rst)).
