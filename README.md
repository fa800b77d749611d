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
doc/images/strip_unit_routed.png (route-4 of strip_unit).*

## Status

**Signed off at commit 1797151.** One `make signoff` from a clean checkout
of 1797151 (clean-2 in runs/signoff-3.rst, 2 hours 1 minute on eight threads)
rebuilt both levels to GDS and ended both whole sign-off runs with SIGNOFF
PASS, in both modes at every corner: `strip_unit` (its route 4, rebuilt bit
for bit) and `conv_engine` (route 8). The same run wrote the hand-off views
of both levels and ran the project's own target scripts, which all passed
(its idle-power step still ran the RTL-based estimate; the gate-level measure of 19f1b14 then ran on the same checkout and layouts and gives the figure below). `signoff/pending` is empty. The figures below come from
that run unless the row names another.

The late change (half-to-even rounding, an ECO on the signed-off partition)
is specified, modelled and tested, and its layout stage runs from make
(`make eco`), but it is **not signed off**: the changed partition and the frozen top with the changed partition's views each passed a whole sign-off (SIGNOFF PASS, `strip_unit_eco` and `conv_engine_eco`) and flat timing with the changed partition passed, but in the working build of 19f1b14, not yet from a clean `make signoff` (runs/eco-rounding.rst). Release 1.0 has not
been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock 1.06 GHz, partition, extracted | setup and hold >= 0 | setup +37.1 ps (SS), hold +12.1 ps (FF), both modes | clean-2, strip_unit |
| Clock 1.06 GHz, top, extracted | setup and hold >= 0 | setup +80.5 ps (SS), hold +8.7 ps (FF), both modes | clean-2, conv_engine |
| Flat timing across both levels, extracted | setup and hold >= 0 | setup +37.1 ps, hold +10.8 ps, both modes, SS and FF; +39.2 ps and +17.4 ps across partition pins | clean-2, `make flat-timing` (runs/flat-3.rst) |
| Cycles per tile | at most 256 | 256.00 | bench `test=workload` |
| Partition cells | 26,000 planned | 34,206 synthesized, 38,515 placed | clean-2, strip_unit |
| Top cells (own logic) | 15,000 planned | 19,170 synthesized, 26,812 placed (2,328 hold delay cells) | clean-2, conv_engine (runs/top-scan-order.rst) |
| `LANES` | 8 to 32 | 16 | runs/sizing.rst |
| Partition utilization at floorplan | 54% of placeable rows | 53.9% | place-3 of strip_unit |
| Partition outline | fixed at RTL freeze | die 153.576 x 125.280 um (goal met) | clean-2, strip_unit |
| Top outline | fixed at RTL freeze | die 424.440 x 265.680 um, 1.598:1 (goal met) | clean-2, conv_engine |
| SLVT share of cells | at most 28% | 2.87% partition, 4.33% top (routed) | clean-2, `scripts/slvt_share.py` |
| Idle standard-cell power | at most 15% of full load | 4.79% (4.17 of 87.00 mW at TT, 99.68% of pins from gate-level simulation) | clean-2 layouts, `make idle-power` of 19f1b14 (runs/idle-power.rst) |
| Static IR drop, partition | 1.0% | VDD 0.77%, VSS 0.65%, fed at the top's M7 landings | clean-2, strip_unit |
| Static IR drop, top | 2.0% | VDD 1.11%, VSS 1.00%, fed at the bumps, partitions loaded | clean-2, conv_engine |
| Static IR drop, both levels | 3% per rail | VDD 1.88%, VSS 1.65% | sum of the two rows above |
| DRC, LVS, routing | sign-off | pass at both levels (antennas not judged: the kit has no antenna rules) | clean-2 |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, and end to end through the partitions; no unknown control output at either level | clean-2, `scripts/scan_shift.py`, `scripts/reset_xcheck.py` |
| Hand-off SDC | stands alone | both levels and modes read back without the sign-off installation's procedures, 0 slacks differ | clean-2, `make views` |
| Channels between partitions | at most 12 um | 10.5 um | floorplan check |
| Late change (rounding ECO) | at most 3% of instances, frozen outline, pins and top | 110 added, 2 removed, 0 resized or moved (0.29% by sign-off's count), outline, pins and clock tree unchanged; SIGNOFF PASS at both levels, flat +37.1/+10.8 ps, not from a clean run | eco-1 and eco-2, working build of 19f1b14 (runs/eco-rounding.rst) |

### Open items

- The rounding ECO: `make signoff` now applies the ECO and signs off the changed partition, the changed top and flat timing after the frozen design, but that part has not yet run from a clean checkout; the project's own target scripts have not run on the changed netlists; the changed top has no `[frozen]` table, because sign-off refuses a frozen start equal to the final layout.
- Release 1.0 (`signoff run --release`, tag) waits for a clean `make signoff` that includes the ECO.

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
- Seven mutants survive in the frozen design, each explained in
  doc/verification.rst; a mutant of the assertion-arming code would survive
  too, since no passing test can tell whether assertions are armed.
- The memories have no layout in the kit: their cells are empty in the GDS,
  and power and drop rest on their Liberty power plus the specification's
  figures.

## Test

    make ci

runs what CI runs (`.ci/run` calls it): the bench, design and lock checks of
`signoff` at both levels, the partition's flow through placement, the
equivalence of its placed netlist with the RTL, the floorplan check, and
`signoff run --early` on both levels. `make signoff` rebuilds both levels
to GDS, runs the whole sign-off of each (the partition first), writes both
levels' hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and a
stand-alone SDC per mode, under `build/<level>/`) and runs the project's own
target checks (SLVT share, scan shift, the four-state reset check, flat
timing, idle power). It then applies the late change (`make eco`, from the
patches in `eco/` and `tools/eco.mk`), signs off the changed partition and
the frozen top with the changed partition's views, and times both levels
flat again. It runs outside CI. The frozen design's part took two hours on
this machine (clean-2); the late change's sign-off runs took 32 and 32
minutes in the working build, and that part has not yet run from a clean
checkout. `make signoff SIGNOFF_FLAGS=--record` also renews
runs/signoff.csv, `make eco-ci` runs the changed design's bench, coverage
and mutants, and `make pictures` draws the two layout pictures.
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
