First synthesis and the lane count
==================================

The first synthesis of each level (slow corner, LVT with SLVT allowed,
registers kept) gave these counts. Buffers are those that synthesis adds
against its layout estimate.

==================  =======  =====  =======  =====================
Unit                Cells    Flops  Buffers  Note
==================  =======  =====  =======  =====================
input_transform     10,075   2,293  2,547    2,048 window flops
product_lanes       8,385    1,274  2,008    16 lanes
output_transform    8,113    1,622  2,068    requantizer included
line_buffer         5,697    1,430  1,675    input FIFO included
strip_sequencer     1,206    162    268
port registers      977      418    443
strip_unit          34,459   7,199  9,010    plan 26,000
axi_master          18,838   5,208  5,566    8-beat output FIFOs
group_sequencer     2,608    594    703
broadcast           2,052    760    752
conv_engine (own)   27,254   7,886  8,444    plan 15,000
==================  =======  =====  =======  =====================

The partition is 32% over its estimate and the top 82% over. Clock-gating
each output-FIFO entry, instead of an enable per flop, took the top to
19,182 cells in the second synthesis (ce71704), still 28% over. The
partition's excess is in the input transform, whose 4x4x16 window is kept
in flops, and in the buffers. No logic was added or cut to reach an
estimate.

``LANES`` stays at 16. Eight lanes would save about half of the product
lanes' 8,385 cells, bringing the partition near 30,000, but they take 512
cycles per tile, and the specification's goal is at most 256
(``bench_tile_cycles``). Thirty-two lanes would double the lanes and the
weight path for no gain in that goal. Only 16 is built, so the figures for
8 and 32 are estimates from the unit counts, not syntheses.
