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

**Release 1.0 is the tag `v1.0`.** It ships the changed design: the frozen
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
(`git diff --stat 60630ed v1.0`), so a clean checkout of the tag builds and
judges what clean-3 built and judged. It did: clean-4, the same command
from a clean checkout of `v1.0` beside the lock folder (1 hour 55 minutes),
gave the same verdicts and figures with the lock compared in all four
sign-off runs (runs/signoff-4.rst; recorded in the commit after the tag).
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

### 1.2 GHz grade (open)

Release 1.0 is commit 55aceed (the tag `v1.0`, which a clone of main does
not carry). A 1.2 GHz grade of the same function in the same outlines is
under way and is **not signed off**; release 1.1 has not been made. At
commit 226b701 both levels of the grade reach GDS with the flow's final
timing met at 833 ps (partition +13.1 ps setup, +4.9 ps hold; top +16.5 ps
and +11.4 ps; grade-4), but no whole sign-off, flat timing, target check or
hand-off view of the grade has run, and the top's tree keeps 66.8 ps of
skew with 3,612 hold delay cells. The starting report (the released
layouts at 833 ps), the runs and what is left are in runs/grade-1200.rst.
`make grade-start`, `make signoff-1200` and `make early-1200` (in CI) are
the grade's targets; only the last has been seen to pass from a clean
checkout.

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
