# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of
one to three consecutive 3x3 INT8 layers, 16 channels in and 16 out, in the
Winograd domain with F(2x2,3x3), keeps every intermediate layer on chip and
writes only the last layer back to DRAM. The design targets ASAP7 at
1.06 GHz as two levels: a hardened partition `strip_unit`, placed four
times, and the top `conv_engine` with the weights, a 128-bit AXI4 master,
an APB register port and the group sequencer.

![conv_engine, routed](doc/images/conv_engine_routed.png)

*conv_engine routed (route-8 of conv_engine, `make pictures`): the four
partitions (blue, the west pair mirrored), the spine with the eight weight
macros, the AXI and APB logic at the north end. The partition alone is in
doc/images/strip_unit_routed.png (route-4 of strip_unit), and the changed
partition, with the 110 cells that the rounding ECO added highlighted in the
requantizer between the macro rows, in doc/images/strip_unit_eco_routed.png
(clean-3's layout, `make eco-picture`). The top's layout is the same in the
frozen and the changed design.*

## Status

**Release 1.0 is commit 55aceed.** It ships the changed design: the frozen
top `conv_engine` with the changed partition `strip_unit` (half-to-even
rounding, taken as an ECO on the signed-off partition) in all four
placements. One `make signoff ECO_SIGNOFF_FLAGS=--release` from a clean
checkout of 60630ed (clean-3 in runs/signoff-4.rst, 1 hour 58 minutes on eight
threads) rebuilt the frozen design to GDS, applied the ECO and gave:

- `strip_unit_eco` (the changed partition): SIGNOFF PASS as a release run,
  29 checks, the frozen check and the ECO's goals among them;
- `conv_engine_eco` (the frozen top with the changed partition's views):
  SIGNOFF PASS as a release run, 30 checks;
- flat timing across both levels with the changed partition met in both
  modes at the slow and fast corners;
- every own target script passed on the changed netlists, and the changed
  design's hand-off views were written, their SDC standing alone;
- then the frozen design again: SIGNOFF PASS for `strip_unit` and
  `conv_engine`, their views and every target script, as in clean-2.

The clone had no lock folder beside it, so sign-off's lock check was not
applicable there, as in CI. The release runs were therefore made again as
rel-1 (`make release` in the project's checkout on a built design of the
same content, runs/signoff-4.rst), where the lock is compared: SIGNOFF PASS
for `strip_unit_eco` (30 checks) and `conv_engine_eco` (31 checks), lock
passed, every figure as in clean-3. Commits after 60630ed change
documentation, run records, the changed partition's picture and the output
folders of `make release`, which `make signoff` does not run
(`git diff --stat 60630ed 55aceed`), so a clean checkout of 55aceed builds and
judges what clean-3 built and judged. It did: clean-4, the same command
from a clean checkout of 55aceed beside the lock folder (1 hour 55 minutes),
gave the same verdicts and figures with the lock compared in all four
sign-off runs (runs/signoff-4.rst; recorded in the commit after 55aceed).
After the 1.2 GHz grade's script changes the same command ran once more
from a clean checkout of 492e555 (clean-6, runs/grade-1200.rst): exit 0,
the same four SIGNOFF PASS verdicts and clean-3's figures.
`signoff/pending` is empty. The figures below come
from clean-3 unless the row names another run.

| Target | Limit | Measured (changed design) | Run |
|---|---|---|---|
| Clock 1.06 GHz, partition, extracted | setup and hold >= 0 | setup +37.1 ps (SS), hold +12.1 ps (FF), both modes | clean-3, strip_unit_eco |
| Clock 1.06 GHz, top, extracted | setup and hold >= 0 | setup +80.5 ps (SS), hold +8.7 ps (FF), both modes | clean-3, conv_engine_eco |
| Flat timing across both levels, extracted | setup and hold >= 0 | setup +37.1 ps, hold +10.8 ps, both modes, SS and FF; +39.3 ps and +17.4 ps across partition pins | clean-3, `make flat-timing-eco` (runs/eco-rounding.rst) |
| Cycles per tile | at most 256 | 256.00 | clean-3, bench `test=workload` of the changed design |
| Late change: changed instances | at most 3% | 0.29% (110 added, 2 removed, 0 resized, of 38,515 signed off); 0 moved | clean-3, strip_unit_eco |
| Late change: frozen parts | outline, pins, pin order, clock tree and top unchanged | partition: ports, pins, pin order, outline, placement, clock tree 0 changes; top: ports, netlist, clock tree, logic 0 changes, 0 cells added, removed or resized, abstract equal | clean-3, both ECO runs |
| Partition cells | 26,000 planned | 34,459 synthesized (changed RTL), 38,623 placed | clean-3, strip_unit_eco |
| Top cells (own logic) | 15,000 planned | 19,170 synthesized, 26,812 placed (2,328 hold delay cells) | clean-3, conv_engine_eco |
| `LANES` | 8 to 32 | 16 | runs/sizing.rst |
| Partition utilization at floorplan | 54% of placeable rows | 53.9% | place-3 of strip_unit |
| Partition outline | fixed at RTL freeze | die 153.576 x 125.280 um (goal met) | clean-3, strip_unit_eco |
| Top outline | fixed at RTL freeze | die 424.440 x 265.680 um, 1.598:1 (goal met) | clean-3, conv_engine_eco |
| SLVT share of cells | at most 28% | 2.87% partition, 4.33% top (routed) | clean-3, `make targets-eco` |
| Idle standard-cell power | at most 15% of full load | 4.79% (4.171 of 87.040 mW at TT, 99.69% of pins from gate-level simulation) | clean-3, `make idle-power-eco` |
| Static IR drop, partition | 1.0% | VDD 0.77%, VSS 0.65%, fed at the top's M7 landings | clean-3, strip_unit_eco |
| Static IR drop, top | 2.0% | VDD 1.11%, VSS 1.00%, fed at the bumps, partitions loaded | clean-3, conv_engine_eco |
| Static IR drop, both levels | 3% per rail | VDD 1.88%, VSS 1.65% | sum of the two rows above |
| DRC, LVS, routing | sign-off | pass at both levels (antennas not judged: the kit has no antenna rules) | clean-3, both ECO runs |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, and end to end through the partitions; no unknown control output at either level | clean-3, `make targets-eco` |
| Hand-off SDC | stands alone | both levels and modes of both designs read back without the sign-off installation's procedures, 0 slacks differ | clean-3, `make views-eco` and `make views` |
| Channels between partitions | at most 12 um | 10.5 um | floorplan check |

The frozen design (half-up rounding) keeps its own sign-off: clean-3
repeated clean-2's verdicts and figures (runs/signoff-4.rst): SIGNOFF PASS
for `strip_unit` and `conv_engine`, setup +37.1 and +80.5 ps, hold +12.1 and
+8.7 ps, flat +37.1/+10.8 ps, idle power 4.79% (4.171 of 86.997 mW), every
target script passed.

### 1.2 GHz grade

A 1.2 GHz grade of the same function (half-to-even rounding) in the same
outlines, with the top's pins and pin order of release 1.0, implemented
anew at both levels from the same patched sources (doc/integration.rst,
The 1.2 GHz grade). `make signoff-1200` rebuilds it from a clean checkout
and judges it. In grade-5 (`make signoff-1200` at commit 41f4b40, then
`signoff run ... --record` of each level, runs/grade-1200.rst) both
levels gave **SIGNOFF PASS**, and flat timing and every own target script
passed on its netlists. **Release 1.1 is commit 6130aad**: the same
command with `GRADE_SIGNOFF_FLAGS=--release` from a clean checkout of it
beside the lock folder (rel-1.1, 65 minutes on eight threads) gave SIGNOFF
PASS for `strip_unit_1200` and `conv_engine_1200` as release runs with
the lock and the recorded figures compared, every target script passing
and the hand-off views written, all with grade-5's figures. 1.06 GHz
(release 1.0) stays the product that ships. The grade's layouts look like
1.0's: doc/images/conv_engine_1200_routed.png and
doc/images/strip_unit_1200_routed.png (grade-5's layouts, drawn by
`make doc/images/conv_engine_1200_routed.png` and its partition's twin).

| Target | Limit | Grade, 833 ps (grade-5) | Release 1.0 (clean-3) |
|---|---|---|---|
| Partition, extracted | setup and hold >= 0 | SIGNOFF PASS; setup +11.3 ps (SS), hold +5.6 ps (FF) | +37.1 ps, +12.1 ps at 943 ps |
| Top, extracted | setup and hold >= 0 | SIGNOFF PASS; setup +8.8 ps (SS), hold +10.5 ps (FF) | +80.5 ps, +8.7 ps |
| Flat timing across both levels | setup and hold >= 0 | +21.7 ps, +10.5 ps, both modes, SS and FF; +24.7 and +14.3 ps across partition pins (`make flat-timing-1200`) | +37.1 ps, +10.8 ps |
| Cycles per tile | at most 256 | 256 (the locked bench in both sign-off runs) | 256 |
| Top's outline, pins, pin order | those of 1.0 | equal (`make abstract-check-1200`); the partition's pins also unmoved | n/a |
| Top's clock skew | (even tree before hold repair) | 71.2 ps at sign-off; tree step 74.8 ps before balancing, 66.8 ps after | 91.1 ps |
| Top's delay cells | none | 3,973 `HB*` cells, 3,612 of them from hold repair | 2,328 and 2,166 |
| SLVT share of cells | at most 28% | 9.19% partition, 7.34% top (`make targets-1200`) | 2.87%, 4.33% |
| Idle standard-cell power | at most 15% of full load | 5.51% (4.912 of 89.107 mW at TT, 99.69% of pins from gate-level simulation) | 4.79% |
| Static IR drop, partition / top | 1.0% / 2.0% | VDD 0.87% / 1.28%, VSS 0.73% / 1.12% | 0.77% / 1.11%, 0.65% / 1.00% |
| Static IR drop, both levels | 3% per rail | VDD 2.15%, VSS 1.85% (`make drop-sum-1200`) | 1.88%, 1.65% |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, and end to end through the partitions; no unknown control output | the same |
| Floorplan check, channels | at most 12 um | 0 missed at each level; 10.46 um | 10.5 um |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode | written (`make views-1200`); the four SDCs read back alone, 0 slacks differ | the same |
| Cells | 26,000 and 15,000 planned | 34,802 and 19,083 synthesized, 39,362 and 28,752 placed | 34,459 and 19,170; 38,623 and 26,812 |

The grade keeps about 10 ps of setup at each level, a tenth of release
1.0's margin, and its top needs 1,645 more delay cells than 1.0's, most of
them in front of the partner registers and the AXI master's registers
(runs/grade-1200.rst gives the cause). The starting report (the released
layouts at 833 ps), every layout run and the control without the
balancing round are in runs/grade-1200.rst. `make grade-start`,
`make signoff-1200` and `make early-1200` (in CI) are the grade's targets.

### Open items

None of the targets is open. What was not done or not checked:

- The changed top has no sign-off frozen check of its layout kinds
  (outline, pins, pin order, placement), because sign-off refuses a frozen
  start whose DEF equals the final layout ("frozen.start is the final
  layout itself"). The changed top's DEF is the signed-off DEF by
  construction; sign-off checks ports, netlist, clock tree and logic against
  the signed-off netlist, and `tools/eco.mk` checks that the changed top's
  abstract equals the frozen top's.
- The release runs in clean-3 ran in a checkout without the lock folder
  beside it, where sign-off's lock check is not applicable; rel-1 repeated
  them with the lock compared, on a built design of the same content rather
  than from a clean checkout.

### Known weak points

- Hold at the top's fast corner is 8.7 ps, from `scan_in[16]` into the
  first register of its chain, the thinnest margin of the design.
- Flat timing runs the router's timer with its term for gate inputs that
  switch together turned off, because sign-off's timer has no such term.
  With it on, the accumulator loop of a partition kept +10.2 ps instead of
  +65.2 ps.
- The grid study in runs/power-grid.rst used scratch runs of the static
  solver that are not in the repository; the sign-off figures above can be
  rebuilt, those of the study cannot.
- The flow's own drop estimate reads the partition at 1.75% against
  sign-off's 0.77%, because the router's solver joins a macro's supply bars
  to the grid differently.
- Idle power counts no glitches (the gate-level run has no delays) and
  rests on one 4 us slice of the workload at the typical corner.
- Seven mutants survive, the same seven in the frozen and the changed
  design, each explained in doc/verification.rst; a mutant of the
  assertion-arming code would survive too, since no passing test can tell
  whether assertions are armed.
- The top's sign-off simulates the partitions from their RTL, since a
  block's netlist is not named for it. The partitions' netlists run inside
  the top's netlist only in our scan, reset and idle-power runs (the idle
  test to its end, the workload for a 4 us slice), not through the whole
  bench.
- The changed top's timing views are written again with the changed
  partition's views, and no check compares a block's Liberty with its
  layout. Flat timing times the same design from both levels' netlists and
  parasitics, without any of the views.
- The memories have no layout in the kit: their cells are empty in the GDS,
  and power and drop rest on their Liberty power plus the specification's
  figures.
- The 1.2 GHz grade keeps about 10 ps of setup at each level (partition
  +11.3 ps, top +8.8 ps) and 5.6 ps of hold inside the partition at the
  fast corner (10.5 ps flat). Its top holds 3,973 delay cells against
  release 1.0's 2,328: the grade's partition drives its outputs 10 to 13 ps
  faster at FF, which the partner registers pay in hold cells, and the
  top's balancing round did not remove them (runs/grade-1200.rst).
- The grade's tree step evens the top's tree to an estimated 66.8 ps, not
  to the 25 ps it asks for; sign-off reads 71.2 ps of clock skew, 8.5% of
  the grade's period.

## Test

    make ci

runs what CI runs (`.ci/run` calls it): the bench, design and lock checks of
`signoff` at both levels, the changed design's bench, coverage and mutants
at both levels with the patched model's checks, the partition's flow through
placement, the equivalence of its placed netlist with the RTL, the floorplan
check, and `signoff run --early` on both levels. It took 20 minutes on this
machine from a clean clone with an empty HOME, beside a running sign-off.

`make signoff` runs outside CI. It rebuilds both levels of the frozen
design to GDS and applies the late change to the signed-off partition
(`make eco`, from the patches in `eco/` and `tools/eco.mk`). It then judges
the changed design, which is what ships: the whole sign-off of the changed
partition and of the frozen top with the changed partition's views, flat
timing across both, the project's own target checks on the changed netlists
(SLVT share, scan shift, the four-state reset check, idle power) and the
changed design's hand-off views (`make views-eco`: GDS, LEF, Liberty per
corner, netlist, SPEF per corner and a stand-alone SDC per mode, under
`build/<level>_eco/`). Last it judges the frozen design as before: both
levels' whole sign-off, their views (`make views`, under `build/<level>/`)
and their target checks. `make signoff ECO_SIGNOFF_FLAGS=--release` makes
the changed design's two runs release runs, as in clean-3, which took
1 hour 58 minutes on this machine; `make release` runs those two alone on a
built design. `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv, and `make pictures` draws the two layout pictures.
doc/integration.rst tells chip integration how to place, power, clock and
time the block.

## Required tools

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD (pictures), Python 3 with NumPy, and the four tools that
tools/README.rst names with their versions and the steps they run. The PDK
is ASAP7 from the OpenROAD flow's platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, integration notes and pin tables, floorplan, design review, targets |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/models/` | simulation models of the macros and kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (`python3 -m model.make_cases --out tests/cases`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS, hand-off views, pictures |
| `tools/` | tool-specific make includes and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own target checks, hand-off SDC and pin tables, the ECO's cone and frozen-parts scripts |
| `eco/` | the late change as patches to a copy of the sources, and its make include |
| `runs/` | the table of runs and a record of each |
