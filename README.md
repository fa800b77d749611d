# Winograd convolution engine

A fused-convolution engine for a camera SoC's vision NPU. It runs groups of
one to three consecutive 3x3 INT8 layers, 16 channels in and 16 out, in the
Winograd domain with F(2x2,3x3), keeps every intermediate layer on chip and
writes only the last layer back to DRAM. The design targets ASAP7 at
1.06 GHz as two levels: a hardened partition `strip_unit`, placed four
times, and the top `conv_engine` with the weights, a 128-bit AXI4 master,
an APB register port and the group sequencer.

![conv_engine after placement](doc/images/conv_engine_placed.png)

*conv_engine after detailed placement (run place-1 of conv_engine): the four
partitions (blue), the spine with the eight weight macros, and the AXI and
APB logic at the north end.*

## Status

**Not signed off.** Both levels are placed on their designed floorplans at
943 ps with scan; clock trees, routing, GDS and the whole sign-off are still
open, and every open item stands in `signoff/pending`. Figures below come
from commit 60e7adb unless the table says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, placed (ideal clocks) | WNS >= 0 at 943 ps, SS | +24 ps, TNS 0 | place-3 of strip_unit |
| Clock, top, placed (ideal clocks) | WNS >= 0 at 943 ps, SS | +14 ps, TNS 0 | place-1 of conv_engine |
| Cycles per tile | at most 256 | 256.00 | bench `test=workload` |
| Partition cells | 26,000 planned | 34,218 | synth-1 of strip_unit |
| Top cells (own logic) | 15,000 planned | 19,182 | synth-2 of conv_engine |
| `LANES` | 8 to 32 | 16 | runs/sizing.rst |
| Partition utilization at floorplan | 54% of placeable rows | 53.9% (55.7% placed) | place-3 of strip_unit |
| Partition outline | fixed at RTL freeze | 153.6 x 125.3 um (not frozen) | place-3 of strip_unit |
| Top outline | about 1.6:1 | 424.4 x 265.7 um (1.598:1) | place-1 of conv_engine |
| SLVT share of cells | at most 28% | 2.8% partition, 4.2% top (placed) | scripts/slvt_share.py |
| Idle standard-cell power | at most 15% of full load | 2.6%, estimate without clock tree | scripts/idle_power.py |
| Static IR drop | 1.0% partition, 2.0% top | 1.05% and 1.69%, estimates | flow's IR estimate |
| Channels between partitions | at most 12 um | 10.5 um | floorplan check |
| Routing, hold, DRC, LVS, antennas | sign-off | not run yet | |
| Flat timing with parasitics | sign-off | not run on routed data yet | scripts/flat_timing.py |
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
