# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of one
to three 3x3 INT8 layers, 16 channels in and 16 out, in the Winograd domain
with F(2x2,3x3), and keeps every intermediate layer on chip. It is built in
ASAP7 at 1.06 GHz as a partition `strip_unit`, placed four times, and a top
`conv_engine` with the weights, a 128-bit AXI4 master and an APB port.

![conv_engine routed, route-8](doc/images/conv_engine_routed.png)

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

## Test and build

    make ci

runs what CI runs (`.ci/run` calls it) in about 20 minutes: the bench, design,
lock and early checks of both levels, the changed design's bench, coverage and
mutants, and the partition's placement with its equivalence and floorplan check.

| Command, outside CI | Does |
|---|---|
| `make signoff` | builds the frozen design to GDS, applies the late change (`make eco`) and judges the changed, then the frozen design, with flat timing, target checks and hand-off views (`make views`, `make views-eco`) |
| `make signoff ECO_SIGNOFF_FLAGS=--release`, `make release` | the same with the changed design's runs as release runs, or those two runs alone on a built design (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff-1200`, `make grade-start` | the 1.2 GHz grade built and judged (`GRADE_SIGNOFF_FLAGS=--release` for release runs), and the released layouts timed at 833 ps |
| `make breakdown-1200`, `make hold-cells-1200` | where the grade's power, cells and hold-repair cells go, by kind, unit and cause (`BREAKDOWN_FROM`, `HOLD_CELLS_BUILD` name another build) |

## Required tools

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD for pictures (`make pictures`, `make eco-picture`), Python 3 with
NumPy and the four tools that [tools/README.rst](tools/README.rst) names with
their versions and steps. The PDK is ASAP7 from the OpenROAD flow's platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, [integration notes](doc/integration.rst), floorplan, design review, targets, [pictures](doc/images) |
| `rtl/`, `sim/models/`, `tb/`, `model/`, `tests/cases/` | RTL of both levels, macro and cell models, testbench, reference model, bench cases (`python3 -m model.make_cases --out tests/cases`) |
| `constraints/`, `flow/`, `tools/` | SDC per level and mode, layout stages, tool-specific includes and scripts |
| `signoff/`, `scripts/`, `eco/`, `runs/` | sign-off configurations, own target checks, the late change, runs |
