# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of
one to three consecutive 3x3 INT8 layers, 16 channels in and 16 out, in the
Winograd domain with F(2x2,3x3), keeps every intermediate layer on chip and
writes only the last layer back to DRAM. The design targets ASAP7 at
1.06 GHz as two levels: a hardened partition `strip_unit`, placed four
times, and the top `conv_engine` with the weights, a 128-bit AXI4 master,
an APB register port and the group sequencer.

![conv_engine, routed](doc/images/conv_engine_routed.png)

*conv_engine routed (route-6 of conv_engine, `make pictures`): the four
partitions (blue, the west pair mirrored), the spine with the eight weight
macros, the AXI and APB logic at the north end. The partition alone is in
doc/images/strip_unit_routed.png (route-4 of strip_unit).*

## Status

**Signed off.** Both levels end their whole sign-off run with SIGNOFF PASS,
in both modes at every corner: `strip_unit` on its route 4 and
`conv_engine` on its route 6, with each partition loaded at the top with its
own run's power and the static drop fed where the architecture feeds it
(the top's M7 landings for the partition, the bumps for the top).
`signoff/pending` is empty. The project's own target checks pass on the
final netlists. The late rounding change (ECO) has not started.

Figures come from the runs named in the table (runs/README.rst), on the flow
of commit b5be3d9 and the RTL frozen at e2f928a, whose only later change
(5a5b3d0) is in the assertions' arming and leaves the netlists unchanged.
`make views` from a clean checkout of b5be3d9 rebuilt both levels to GDS,
abstracts, timing views, netlists and SPEF in 12 minutes on eight threads,
with DEF, netlists, SPEF, LEF and Liberty identical to those that were
signed off and GDS equal by KLayout's `strmcmp` (rebuild-2). The sign-off
and target steps of `make signoff` ran on those layouts in the working
build, not again from that checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock 1.06 GHz, partition, SS, extracted | setup and hold >= 0 | setup +37.1 ps, hold +12.1 ps | route-4 of strip_unit, whole sign-off |
| Clock 1.06 GHz, top, SS, extracted | setup and hold >= 0 | setup +65.3 ps, hold +5.0 ps, both modes | route-6 of conv_engine, whole sign-off |
| Flat timing across both levels, extracted | setup and hold >= 0 | setup +10.2 ps, hold +7.3 ps, both modes, SS and FF | runs/flat-2.rst |
| Cycles per tile | at most 256 | 256.00 | bench `test=workload` |
| Partition cells | 26,000 planned | 34,218 synthesized, 38,527 routed | synth-1, route-4 of strip_unit |
| Top cells (own logic) | 15,000 planned | 19,182 synthesized, 33,160 routed (about 6,400 hold delay cells) | synth-2, route-6 of conv_engine |
| `LANES` | 8 to 32 | 16 | runs/sizing.rst |
| Partition utilization at floorplan | 54% of placeable rows | 53.9% | place-3 of strip_unit |
| Partition outline | fixed at RTL freeze | die 153.576 x 125.280 um | frozen at e2f928a |
| Top outline | about 1.6:1 | die 424.440 x 265.680 um (1.598:1) | frozen at e2f928a |
| SLVT share of cells | at most 28% | 2.9% partition, 3.6% top (routed) | scripts/slvt_share.py on route-4 and route-6 |
| Idle standard-cell power | at most 15% of full load | 3.56% (estimate: 5.9% of pins from simulation) | scripts/idle_power.py on the routed netlists |
| Static IR drop, partition | 1.0% | VDD 0.77%, VSS 0.65%, fed at the top's M7 landings | route-4 of strip_unit, whole sign-off |
| Static IR drop, top | 2.0% | VDD 1.27%, VSS 1.13%, fed at the bumps, partitions loaded | route-6 of conv_engine, whole sign-off |
| Static IR drop, both levels | 3% per rail | VDD 2.04%, VSS 1.78% | sum of the two rows above |
| DRC, LVS, routing | sign-off | pass at both levels (antennas not judged: the kit has no antenna rules) | whole sign-off of both levels |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift; no unknown output at either level | scripts/scan_shift.py, scripts/reset_xcheck.py on the routed netlists |
| Channels between partitions | at most 12 um | 10.5 um | floorplan check |
| Late change (rounding ECO) | at most 3% of instances | not started | |

### Known weak points

- Hold at the top's fast corner is 5.0 ps, on the AXI AW skid buffer's
  input path, and flat timing keeps 10.2 ps of setup on a partition's
  accumulator loop (37.1 ps in the partition alone, not yet traced).
- The grid study in runs/power-grid.rst used scratch runs of the static
  solver that are not in the repository; the sign-off figures above can be
  rebuilt, those of the study cannot.
- The flow's own drop estimate reads the partition at 1.75% against
  sign-off's 0.77%, because the place-and-route tool's solver joins a
  macro's supply bars to the grid differently.
- Idle power is an estimate, and seven mutants survive, each explained in
  doc/verification.rst.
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
levels' hand-off views and runs the project's own target checks (SLVT share,
scan shift, the four-state reset check, flat timing, idle power); it runs
outside CI and takes about two hours on this machine. `make pictures` draws
the two layout pictures.

## Required tools

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD (pictures), Python 3 with NumPy, and the four tools that
tools/README.rst names with their versions and the steps they run. The PDK
is ASAP7 from the OpenROAD flow's platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, floorplan, design review, targets |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/models/` | simulation models of the macros and kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (`python3 -m model.make_cases --out tests/cases`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS, hand-off views, pictures |
| `tools/` | tool-specific make includes and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own target checks |
| `runs/` | the table of runs and a record of each |
