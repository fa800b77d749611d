# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of one
to three 3x3 INT8 layers, 16 channels in and 16 out, in the Winograd domain
with F(2x2,3x3), and keeps every intermediate layer on chip. It is built in
ASAP7 at 1.06 GHz as a partition `strip_unit`, placed four times, and a top
`conv_engine` with the weights, a 128-bit AXI4 master and an APB port.

![conv_engine routed, mend-1](doc/images/conv_engine_routed.png)

## Results

Release 1.3 carries two mends in both configurations: the partitions' input
FIFO can no longer overflow when memory answers at full rate on a one-strip
frame, and a core reset shorter than a clock period no longer leaves a beat
of the aborted group in the output path ([runs/mend.rst](runs/mend.rst)).
Every layout was built again from the mended sources. Setup is at SS and
hold at FF in both modes, with extracted parasitics.

The 1.06 GHz design ships as before with half-to-even rounding taken as a
partition ECO (the changed design). Its figures are those of mend-1 (commit
60d2c90, layouts and frozen design) and mend-3 (commit 33193b8, the changed
design on mend-1's layouts).

| Target | Limit | 1.06 GHz, changed design | Run |
|---|---|---|---|
| Timing, partition / top / flat | setup and hold >= 0 | setup +44.1 / +59.5 / +32.9 ps, hold +10.9 / +10.8 / +10.8 ps | mend-3 |
| Cycles per tile | at most 256 | 256 (bench `test=workload`) | mend-3 |
| Late change | at most 3% of instances, frozen parts unchanged | 0.29% (110 added, 2 removed), 0 moved, 0 changes to outline, pins, placement, clock tree or top | mend-3 |
| Lanes, cells of partition and top | 8 to 32 lanes, 26,000 and 15,000 cells planned | 16 lanes, 34,388 and 19,440 cells synthesized, 38,104 and 27,976 placed | mend-3 |
| Partition utilization, channels | 54%, at most 12 um | partition 53.8% of placeable rows, floorplan check 0 missed (its placement is byte for byte mend-1's); top's floorplan check 0 missed, channel 10.46 um, partner registers within 22.5 um | ci-1.3, fp-1.3 |
| Outlines | fixed at RTL freeze | partition 153.576 x 125.280 um, top 424.440 x 265.680 um | mend-3 |
| SLVT share of cells | at most 28% | 7.37% partition, 4.61% top | mend-3 |
| Idle standard-cell power | at most 15% of full load | 4.99% (4.378 of 87.750 mW at TT) | mend-3 |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.77% / 1.19% | mend-3 |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, no unknown control output | mend-3 |
| DRC, LVS, routing, hand-off SDC | sign-off, SDC stands alone | pass at both levels (no antenna rules in the kit), SDC read back alone with 0 slacks differing | mend-1, mend-3 |

The 1.2 GHz grade (833 ps) keeps the 1.06 GHz configuration's outlines, pins
and port budgets. Its partition's figures are those of mend-2 (commit 548a494), and
its top's, the flat timing's and the targets' those of mend-4 (commit
978643f, on mend-2's partition).

| Target | Limit | 1.2 GHz grade, release 1.3 | Run |
|---|---|---|---|
| Partition, extracted | setup and hold >= 0 | setup +4.3 ps, hold +6.9 ps | mend-2 |
| Top, extracted | setup and hold >= 0 | setup +37.4 ps, hold +6.8 ps | mend-4 |
| Flat timing across both levels | setup and hold >= 0 | setup +23.8 ps, hold +1.6 ps | mend-4 |
| Cycles per tile | at most 256 | 256 | mend-4 |
| Standard-cell power at full load (TT, bench at 833 ps) | 10% under 1.1's 99.250 mW | 72.173 mW (-27.3%) | mend-4 |
| The same with the bench at 943 ps | at most 80.2 mW | 64.815 mW | mend-4 |
| Idle standard-cell power | at most 15% of full load | 6.74% | mend-4 |
| Hold-repair cells, partition / top | at most 950 / 1,200 | 870 / 967 | mend-4 |
| Placed cells, partition / top | at most 1.1's 39,362 / 28,752 | 30,045 / 25,822 | mend-2, mend-4 |
| Cell area, partition / top | at most 1.1's 5,815 / 4,858 um2 | 5,244 / 4,689 um2 | mend-2, mend-4 |
| SLVT share of cells | at most 28% | 4.66% partition, 6.65% top | mend-4 |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.87% / 1.48% (worst rail) | mend-2, mend-4 |
| Static IR drop, both levels | 3% per rail | VDD 2.08%, VSS 2.22% | mend-4 |
| Scan shift, reset check | every chain, no unknown control output | 4 and 21 chains shift, no unknown control output | mend-4 |
| Top's outline, pins, pin order | those of the 1.06 GHz top | equal | mend-4 |
| Floorplan check | 0 missed | 1 missed: partition utilization 48.5% against the starting 54%; the top's check passes | mend-4 |
| Top's clock skew | even tree before hold repair | 55.7 ps | mend-4 |

## Status

| Release | Design commit | Design | Sign-off verdicts that stand | Release runs, and the commit each covered |
|---|---|---|---|---|
| 1.0 | 55aceed | changed design at 1.06 GHz, with both defects | SIGNOFF PASS for `strip_unit_eco` and `conv_engine_eco` as release runs | clean-4 (55aceed), clean-6 (492e555), clean-8 (917c860) |
| 1.1 | 6130aad | 1.2 GHz grade, with both defects | SIGNOFF PASS for `strip_unit_1200` and `conv_engine_1200` as release runs | rel-1.1 (6130aad) |
| 1.2 | 917c860 | 1.2 GHz grade recovered for power and area, with both defects | SIGNOFF PASS for both grade configurations as release runs | rel-1.2b (917c860, the partition's run at c8faca9) |
| 1.3 | 978643f | both configurations with the input FIFO and short-reset mends | SIGNOFF PASS for `strip_unit_eco`, `conv_engine_eco`, `strip_unit_1200` and `conv_engine_1200`, as `--record` runs (mend-1 to mend-4) and as release runs with the lock and the record compared, with the same figures; flat timing of both passes. The frozen `strip_unit` and `conv_engine` pass too (frz-1.3, the top with its record renewed; again with the record compared in sr-2, sr-4, tb-5 and tb-6) | rel-1.3a and rel-1.3b (b9b787f); sr-2 (71050f7) and sr-3 (2ee141b); tb-3 and tb-4 (71fe809, the bench with its `start_reset` run and the fault in every top configuration) |

The figures above are those of the mend runs named in the tables. The
release runs at 71fe809 (tb-3, tb-4 in
[runs/start-reset.rst](runs/start-reset.rst)) and the frozen levels' whole
sign-off at the same commit (tb-5, tb-6) gave the same figures, with the
bench's eleven runs (twelve in the changed design's copy) on the RTL and on
the synthesized and final netlists, and its fault caught at every top. CI's
command passed on a clean clone of 71fe809 (tb-2). Commits after 71fe809
change only documents and run records.

Open in release 1.3:

- The floorplan check misses the grade partition's utilization (48.5% against the starting 54%), listed in `signoff/pending` under a key of the project's own: the inferred gates took some 8,000 multiplexers out of an outline that must not move, and only padding would meet it.
- The changed top has no frozen check of outline, pins, pin order and placement, because sign-off refuses a frozen start equal to the final layout.

The runs of earlier releases, and the README's results and status at
release 1.2, are in [runs/history.rst](runs/history.rst). Known weak points:

- Hold at the 1.06 GHz top's fast corner is 10.8 ps, from the input `s_apb_pwdata[15]` into the APB registers; at the grade top's it is 6.8 ps, on a scan link between two entries of the AXI master's output FIFOs.
- Flat timing runs without the router's term for inputs that switch together, as sign-off's timer has none.
- The grid study in [runs/power-grid.rst](runs/power-grid.rst) used scratch solver runs that cannot be rebuilt, and the flow's own drop estimate read the partition at 1.75% on an earlier release's placement against sign-off's 0.77%; it was not run on release 1.3.
- Idle power counts no glitches and rests on one 4 us slice of the workload at TT.
- Mutants survive as listed in [doc/verification.rst](doc/verification.rst), among them one that loads the input row gap as 0, which no run can tell from 16; a mutant of the assertion-arming code would survive too.
- The `short_resets` bench run finds the window of a tile's output beats by a fixed sweep of cycles after an AW handshake, and `start_reset` tries five reset widths at nine fixed delays after a `START` and two `pclk` periods. The simulation has no delays, so a reset pulse too short for the flops' minimum pulse width, or reset skew, is not modelled.
- The top's sign-off simulates the partitions from RTL, and no check compares a block's Liberty with its layout.
- The memories have no layout in the kit. Their GDS cells are empty, and their power and drop rest on Liberty and the specification's figures.
- The 1.2 GHz grade keeps 4.3 ps of setup and 6.9 ps of hold in the partition, and flat timing keeps 1.6 ps of hold on the AXI read data into the top at FF. The top's clock skew is 55.7 ps at sign-off (6.7% of the period), not the 25 ps that its balancing round aims for.
- The grade top's routed ECO read the weight macros' clock pins up to 14.6 ps earlier than sign-off on release 1.2's layout (runs/recovery-1200.rst; not measured again on release 1.3's), and covers that with 10 ps of extra hold uncertainty there and its 5 ps margin; the cause in the router's extraction was not found. Its AXI outputs get 60 ps of extra setup in the same stage, because flat timing counts their budgets from an earlier mean clock arrival than the top alone sees.
- Hold-cell recovery treats a chain behind a port's inverter pair as internal and subtracts a cell's FF delay from the worst slack of both corners (review G4, G5); sign-off reads hold met at every corner, but the script is not changed.
- The grade's top keeps the RTL's clock gates only: inferred gates there left 141 to 193 ps of estimated skew in the tree (runs/recovery-1200.rst, before the mends).
- The floorplan check reads the placed layout only, and its chain trace does not follow clock inverters (`CKINVDC`) that repair after placement leaves in the pin channels (see [doc/floorplan.rst](doc/floorplan.rst)).

## Test and build

    make ci

runs what CI runs (`.ci/run` calls it) in about 20 to 30 minutes: the bench,
coverage, mutants, faults, design, lock and early checks of both levels, the
same bench checks on the changed design, and the partition's placement with
its equivalence and floorplan check.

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
