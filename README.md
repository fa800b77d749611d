# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of
one to three consecutive 3x3 INT8 layers, 16 channels in and 16 out, in the
Winograd domain with F(2x2,3x3), keeps every intermediate layer on chip and
writes only the last layer back to DRAM. The design targets ASAP7 at
1.06 GHz as two levels: a hardened partition `strip_unit`, placed four
times, and the top `conv_engine` with the weights, a 128-bit AXI4 master,
an APB register port and the group sequencer.

![conv_engine, routed](doc/images/conv_engine_routed.png)

*conv_engine routed (run route-3 of conv_engine): the four partitions
(blue, the west pair mirrored), the spine with the eight weight macros, the
AXI and APB logic at the north end. The partition alone is in
doc/images/strip_unit_routed.png.*

## Status

**Not signed off.** Both levels are routed to GDS and have had a whole
sign-off run. Every check passes at the partition but the static drop; the
top also misses its static drop once the partitions' power is loaded, and
its gate-level runs fail from one random start on a partition assertion.
Every miss stands in `signoff/pending`. The RTL and the
outlines are frozen at commit e2f928a. Figures come from the runs named in
the table (runs/README.rst), made on the flow of commit 8fe2995 and the
frozen RTL. The routed databases were built stage by stage; `make signoff`
has not yet been run end to end from a clean checkout, and the top's own
LEF and Liberty views are not built yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock 1.06 GHz, partition, SS, extracted | setup and hold >= 0 | setup +43.6 ps, hold +6.5 ps | route-3 of strip_unit, whole sign-off |
| Clock 1.06 GHz, top, SS, extracted | setup and hold >= 0 | setup +8.7 ps, hold +4.4 ps, both modes | route-3 of conv_engine, whole sign-off |
| Flat timing across both levels, extracted | setup and hold >= 0 | setup +21.5 ps, hold +4.4 ps, both modes, SS and FF | runs/flat-1.rst |
| Cycles per tile | at most 256 | 256.00 | bench `test=workload` |
| Partition cells | 26,000 planned | 34,218 synthesized, 38,797 routed | synth-1, route-3 of strip_unit |
| Top cells (own logic) | 15,000 planned | 19,182 synthesized, 48,446 routed (about 9,000 hold buffers) | synth-2, route-3 of conv_engine |
| `LANES` | 8 to 32 | 16 | runs/sizing.rst |
| Partition utilization at floorplan | 54% of placeable rows | 53.9% | place-3 of strip_unit |
| Partition outline | fixed at RTL freeze | die 153.576 x 125.280 um | frozen at e2f928a |
| Top outline | about 1.6:1 | die 424.440 x 265.680 um (1.598:1) | frozen at e2f928a |
| SLVT share of cells | at most 28% | 3.6% partition, 9.8% top (routed) | scripts/slvt_share.py |
| Idle standard-cell power | at most 15% of full load | 3.5% (estimate: 5.7% of pins from simulation) | scripts/idle_power.py on the routed netlists |
| Static IR drop, partition | 1.0% | VDD 1.50%, VSS 1.31% (miss) | route-3 of strip_unit, whole sign-off |
| Static IR drop, top | 2.0% | VDD 2.47%, VSS 2.23% with the partitions' load (miss) | route-3 of conv_engine, whole sign-off |
| DRC, LVS, routing | sign-off | pass at both levels (antennas not judged: the kit has no antenna rules) | whole sign-off of both levels |
| Channels between partitions | at most 12 um | 10.5 um | floorplan check |
| Late change (rounding ECO) | at most 3% of instances | not started | |

## Test

    make ci

runs what CI runs (`.ci/run` calls it): the bench, design and lock checks of
`signoff` at both levels, the partition's flow through placement, the
equivalence of its placed netlist with the RTL, the floorplan check, and
`signoff run --early` on both levels. `make signoff` rebuilds both levels
and runs the whole sign-off; it runs outside CI.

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
| `flow/` | floorplan, power grid, scan and placement stages |
| `tools/` | tool-specific make includes and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own target checks |
| `runs/` | the table of runs and a record of each |
