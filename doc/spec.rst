Winograd convolution engine: design specification
==================================================

The engine runs groups of one to three consecutive 3x3 INT8 convolution
layers, 16 input and 16 output channels each, in the Winograd domain with
F(2x2,3x3). It sits in a camera SoC beside the ISP, reads a frame from DRAM
over a 128-bit AXI4 master, keeps every intermediate layer on chip and writes
only the last layer of a group back to DRAM. Software programs it through an
APB register port (doc/interface.rst).

The design has two levels. ``strip_unit`` is a hardened partition that is
placed four times (``u_strip0`` to ``u_strip3``). ``conv_engine`` is the top.
It holds the transformed weights, the AXI master, the APB port and the group
sequencer. The four partitions run the same layer, band and tile in lockstep,
each on its own 64-column strip of the frame.

The references are FPGA Transformer Acceleration: From Model Optimization to
Hardware Implementation (section on INT8 quantization, for the symmetric
per-channel scale with zero point 0 and the fused operator chain), and ViTA: A
Vision Transformer Inference Accelerator for Edge Applications (section III-B,
for the double-buffered weight store that hides the external fetch).

Arithmetic
----------

Pixels and weights are signed INT8. A pixel holds 16 channels and is stored
everywhere (DRAM, line buffers, ``in_data``, ``out_data``) as 128 bits with
channel ``c`` in bits ``8c+7:8c``.

An output tile is 2x2 pixels of one layer, all 16 output channels. Its input
is a 4x4 window ``d`` of all 16 input channels, taken from rows ``r-1`` to
``r+2`` and columns ``x-1`` to ``x+2`` when the tile's top-left output pixel
is ``(r, x)``. Position ``p = 4i + j`` names row ``i`` and column ``j`` of a
4x4 array.

====================  ========================================================
Step                  Definition
====================  ========================================================
Input transform       ``V = Bt d B`` per channel, ``Bt = [[1,0,-1,0],[0,1,1,0],[0,-1,1,0],[0,1,0,-1]]``.
                      ``V`` is 10 bits signed, -512 to 510.
Weights               ``U[k][c][p]``, INT8, transformed and quantized offline
                      (``G g Gt`` rounded by the compiler, not by the engine).
Products              ``M[k][p] = sum over c of U[k][c][p] * V[c][p]``; each
                      product is 18 bits, each sum is kept in 32 bits.
Output transform      ``Y = At M A``, ``At = [[1,1,1,0],[0,1,-1,-1]]``;
                      ``Y[0][0]`` is pixel ``(r, x)``, ``Y[0][1]`` is ``(r, x+1)``,
                      ``Y[1][0]`` is ``(r+1, x)`` and ``Y[1][1]`` is ``(r+1, x+1)``.
Bias                  ``a = Y + bias[k]``, exact (``|Y| < 2^24``, bias 32 bits).
Scale                 ``s = a * scale[k]``, exact, ``scale`` unsigned 16 bits.
Round                 ``q = s / 2^n`` rounded to the nearest integer for shift
                      ``n`` of 1 to 63, a tie going to the even integer
                      (see Rounding below), ``q = s`` for ``n = 0``.
ReLU and saturate     ``out = min(max(q, 0), 127)``.
====================  ========================================================

ReLU is applied at every layer, so every stored activation after the first
layer lies in 0 to 127. The rounding is kept in the module ``requantizer``
alone.

Rounding
~~~~~~~~

The rounding of the late change is half to even. For ``n`` of 1 to 63 let
``k`` be the integer with ``k 2^n <= s < (k + 1) 2^n``. Then ``q`` is ``k``
or ``k + 1``, whichever times ``2^n`` lies nearer to ``s``. If
``s = k 2^n + 2^(n-1)`` exactly (a tie), ``q`` is whichever of ``k`` and
``k + 1`` is even. The rule acts on the signed scaled value, before ReLU and
saturation, so a negative tie goes to the even integer too and ReLU then
gives 0. A value one LSB of ``s`` above or below a tie is not a tie and
rounds to the nearer integer.

The frozen design, the RTL in ``rtl/`` without the late change, rounds half
up, ``q = floor((s + 2^(n-1)) / 2^n)``. This rule is replaced by the late
change: the signed-off databases of release 1.3, in both configurations,
implement the RTL of commit 978643f (unchanged since 60d2c90) with the late
change applied, and round half to even. The two rules give a different
``q`` at every tie with ``k`` even, where half up gives ``k + 1``, and the
same ``q`` for every other ``s``. After ReLU and saturation the output differs only for
``k`` even and ``0 <= k <= 126``.

=======  ==  =========  ===============  ============  ===================
``s``    n   ``s/2^n``  ``q`` frozen     ``q`` new     ``out`` frozen, new
=======  ==  =========  ===============  ============  ===================
10       2   2.5        3                2             3, 2
14       2   3.5        4                4             4, 4
9        2   2.25       2                2             2, 2
11       2   2.75       3                3             3, 3
1        1   0.5        1                0             1, 0
506      2   126.5      127              126           127, 126
510      2   127.5      128              128           127, 127
-2       2   -0.5       0                0             0, 0
-6       2   -1.5       -1               -2            0, 0
-10      2   -2.5       -2               -2            0, 0
2^46     47  0.5        1                0             1, 0
=======  ==  =========  ===============  ============  ===================

The last row is the largest shift at which a tie can occur, with ``a = 2^31``
and ``scale = 2^15``. The hardware finds a tie after adding ``2^(n-1)`` as
the frozen design did: the sum then has no fraction bits set, and its
quotient ``k + 1`` is odd exactly when ``k`` is even, so clearing bit 0 of
the quotient gives the even one.

The per-channel parameters form one 64-bit record per output channel and
layer:

==========  =========  ===================================================
Bits        Field      Meaning
==========  =========  ===================================================
31:0        bias       signed, added to ``Y``
47:32       scale      unsigned multiplier
53:48       shift      right shift ``n``, 0 to 63
63:54       (unused)   ignored by the engine; the compiler writes zero
==========  =========  ===================================================

With exact weights (``U`` equal to ``G g Gt`` without rounding, as when every
tap ``g`` is a multiple of 4 and small) the Winograd result equals a direct
3x3 convolution. The reference model checks that case.

Product lanes
-------------

``LANES`` is 16. Lane ``p`` owns position ``p``. The loop runs over output
channel ``k`` outside and input channel ``c`` inside, so in cycle
``16k + c`` of a tile every lane multiplies ``U[k][c][p]`` by ``V[c][p]``.
Each lane has one live accumulator, which restarts at ``c = 0`` and holds
``M[k][p]`` after ``c = 15``. A tile takes 256 cycles. The weight store
reads one 128-bit word ``U[k][c][0..15]`` (byte ``p`` in bits ``8p+7:8p``)
and the tile store one 160-bit row ``V[c][0..15]`` every cycle.

Other lane counts change the cycles per tile to 4096/``LANES``. At 8 lanes,
lane ``p`` would serve positions ``p`` and ``p+8`` in alternate cycles and
read half a weight word per cycle. At 32 lanes, lanes 16 to 31 would take
output channel ``k+1`` beside ``k``, and the weight store would read two
layer macros a cycle with each layer's weights split by the parity of ``k``.
Only 16 is built. The RTL rejects any other value at elaboration.

Strips, layers and bands
------------------------

The frame is ``W`` columns by ``H`` rows, both even, 2 to 4096. It is cut
into strips of 64 columns. Strip ``i`` starts at frame column ``x0 = 64i``
and there are ``ceil(W/64)`` strips. Strip ``4r + p`` is computed by
partition ``p`` in round ``r``. A partition with no strip in a round (the
last round of a frame whose strip count is not a multiple of four) still
runs in lockstep on zero input, and the top discards its output.

Each partition gets two per-round settings: ``left`` (the strip is strip 0)
and ``cols``, the number of frame columns from the strip's first column to
the frame's right edge, saturated at 67, or 0 for no strip. Any pixel of any
layer in strip column ``x`` (counted from ``x0``) is outside the frame when
``x < 0`` and ``left`` is set, or when ``x >= cols``. With ``cols = 0`` every
pixel counts as outside, columns -3 to -1 included, because such a partition
receives no input and its output is discarded. The count must reach
67 because a three-layer group reads three columns past the strip, and a
strip whose neighbour holds only one or two columns must know which of them
exist (``W = 1922``: strip 29 has ``cols = 66``).

In a group of ``n`` layers, layer ``l`` has a margin ``m = n - l``. It
computes strip columns ``-m`` to ``63 + m`` (``32 + m`` tiles a band) and
frame rows ``-m`` to ``H - 1 + m``. Every layer is a "same" convolution with
zero padding, so any pixel outside the frame, at any layer, is zero. The
input transform substitutes zero for such a pixel instead of reading the line
buffer. The first layer of a three-layer group therefore reads 70 input
columns (``-3`` to ``66``) and forms 34 tiles a band, the second 33 and the
third 32.

A band is two output rows of one layer. Work is ordered in band-steps. In
step ``t`` (``t = 0`` to ``T - 1``) layer ``l`` computes the band whose top
row is ``r = 2t + e - l`` with ``e = 1`` for one- and three-layer groups and
``e = 0`` for two-layer groups. The layers run in order 1, 2, 3 within a
step. A band is computed only if at least one of its rows lies in the frame.
``T`` is ``H/2`` for one layer and ``H/2 + 1`` for two or three.

For a three-layer group with ``H = 8`` the schedule is:

====  ===========  ===========  ===========
Step  Layer 1      Layer 2      Layer 3
====  ===========  ===========  ===========
0     rows 0, 1    rows -1, 0   (none)
1     rows 2, 3    rows 1, 2    rows 0, 1
2     rows 4, 5    rows 3, 4    rows 2, 3
3     rows 6, 7    rows 5, 6    rows 4, 5
4     (none)       rows 7, 8    rows 6, 7
====  ===========  ===========  ===========

Steps 0 and 4 are the round's two partial steps. All three layers end in the
last step, so a round has no drain. Layer ``l`` band ``r`` reads rows
``r - 1`` to ``r + 2`` of layer ``l - 1``. Two of them were written earlier
in the same step, and two in the step before.

Line buffers
------------

A partition has eight ``sram_256x64`` macros in four pairs. A word is eight
channels of one pixel, and a pixel is one word in each macro of a pair
(channels 0 to 7 in the even macro). Each macro holds three slots of 70
words, a slot being one half-row of strip columns ``-3`` to ``66`` at word
``70s + x + 3``. Frame row ``y`` always sits in pair ``y mod 4`` (for the
input ring, in pair ``q mod 4`` of its ring position ``q``), so the four rows
of a window are read in one cycle from all eight macros.

==================  ============  ============  ============
Slot                3 layers      2 layers      1 layer
==================  ============  ============  ============
0                   input         input         input
1                   layer 1       layer 1       input
2                   layer 2       input         input
Input ring ``R``    4 rows        8 rows        12 rows
==================  ============  ============  ============

Input rows form a ring of ``R`` row slots. Every input row of the group,
counted from 0 across rounds, gets ring position ``q = seq mod R``, with pair
``q mod 4`` and the ``q div 4``-th input slot of the table. Layer ``l``
output row ``y`` is stored in pair ``y mod 4`` of slot ``l``.

With this order each buffer needs exactly four rows. Layer 1 in step ``t``
overwrites the two layer-1 rows that layer 2 last read in step ``t - 1``,
and layer 2 likewise for layer 3. In one- and two-layer groups the input
takes the idle slots, so the DMA can run eight or four rows ahead and whole
rows for the next band arrive during the current one.

An input row is released after the last layer-1 band that reads it has read
its last column: band ``r`` releases rows ``r - 1`` and ``r``, and the last
layer-1 band of a round also releases ``r + 1`` and ``r + 2``. Only rows in
the frame count. Each release is a pulse of ``st_row_free``. The top keeps a
credit count that starts at ``R`` for each group and fetches an input row
only while it has a credit. Because rows are written and released in ring
order, a credit always names the next ring position.

Each pair's macros are shared by three users, served in this order:

1. The input transform reads (all eight macros, one column of four rows).
2. The output transform writes a pixel of layer 1 or 2 (one pair).
3. Input beats, from a FIFO of 8 beats.

``in_*`` has no ready and the FIFO pops at most one beat a cycle, so each
cycle in which the head beat is held adds one to the fill, and only a cycle
without a beat takes it back. The fill is bounded from both sides:

- The input transform asks for a read only in a cycle after one with no beat
  waiting. A read therefore holds at most one beat, and no further read is
  asked until the FIFO is empty.
- The top fetches one input row at a time for each partition, and the next
  only 16 cycles after the last beat of the one before. A row is at most 70
  beats, so the FIFO stays busy for well under 248 cycles at a stretch.
  Tiles leave the lanes at least 256 cycles apart, so the output transform
  writes at most one tile's four pixels in such a stretch.

The fill is at most five beats (one read and four pixel writes), the FIFO is
empty nine cycles after a row's last beat, and the next row finds it empty.
A bench assertion checks that it never overflows.

Tile store
----------

Four ``regfile_32x46`` macros (one read and one write port) hold ``V`` for
two tiles. Macro ``m`` holds positions ``4m`` to ``4m + 3`` of channel ``c``
at address ``{half, c}``, position ``4m + i`` in bits ``10i+9:10i``; bits
45:40 are written as zero. The input transform fills one half while the
lanes read the other, so a tile's transform hides behind the previous tile.

Weight broadcast
----------------

The top's ``weight_store`` holds eight ``sram_256x128`` macros in two banks
of four. In a bank, macros 0 to 2 hold the weights of layers 1 to 3 (word
``16k + c``) and macro 3 holds the parameters: word ``8(l-1) + k div 2``,
bits 63:0 for even ``k`` and 127:64 for odd ``k``. The running group reads
one bank while the DMA fills the other with the queued group's weights. A
bank is released when its group's last weight address has been issued.

A weight reaches each lane's operand register six cycles after its address
is issued. Nothing in this pipeline stalls.

=====  ==============================  ====================================
Cycle  Register                        Place
=====  ==============================  ====================================
0      weight address                  top, ``group_sequencer``
1      macro output register           top, ``sram_256x128``
2      spine read register             top, ``broadcast``, between the banks
3      per-partition copy              top, beside the partition's pins
4      partition port register         ``strip_unit``, at the pin
5      lane-group register             ``strip_unit``, beside four lanes
6      lane operand register           ``product_lane``
=====  ==============================  ====================================

The tile store is read with the same delay, so that ``V[c]`` and
``U[k][c]`` meet in the operand registers. Tags ride with the weights:
``bc_valid`` in every cycle of a tile, ``bc_start`` in its first cycle and
``bc_layer`` through the tile. The parameter record of channel ``k`` rides
``bc_param`` in cycles ``c = 0`` to 3 of channel ``k``, low half-word first.
``bc_round`` is a tag of its own between two tiles (``bc_valid`` low): it
starts a round.

Partition ``strip_unit``
------------------------

====================  ========================================================
Unit                  Contents
====================  ========================================================
``line_buffer``       the eight line-buffer macros, the slot arbiter and the
                      input FIFO
``tile_store``        the four tile-store macros
``input_transform``   reads the window, keeps the two columns the next tile
                      shares, and writes sixteen rows per tile into the free half
``product_lanes``     16 ``product_lane``: operand registers, a 10x8 signed
                      multiplier, an 18-bit product register and the 32-bit
                      accumulator
``output_transform``  captures the 16 accumulators of channel ``k``, forms
                      ``At M A``, adds the bias and calls ``requantizer``; it
                      collects the 2x2x16 tile and writes it to the next
                      layer's line buffer, or sends it on ``out_*`` after the
                      group's last layer
``requantizer``       scale, round, ReLU and saturation
``strip_sequencer``   the band-step schedule, the per-round settings, the input
                      ring, tile readiness and row releases
====================  ========================================================

The partition never stalls. It reports ``st_ready`` when the next tile of
its schedule has been transformed into the tile store, and the top issues a
tile only when all four partitions are ready. The partition follows its
schedule from the round-start tag, so the top and the partitions must agree
on it. Every partition port is registered at the pin.

The per-round settings have two copies (a case found in review). The input
copy is loaded by ``cfg_load`` before the round's first input beat and
places the beats. The compute copy is loaded from it at ``bc_round`` and
drives zero substitution and the schedule. The top sends ``cfg_load`` for
round ``r + 1`` only after it has sent ``bc_round`` for round ``r`` and every
input row of round ``r``.

Top ``conv_engine``
-------------------

====================  ========================================================
Unit                  Contents
====================  ========================================================
``weight_store``      eight ``sram_256x128`` in two banks
``broadcast``         the spine read register and the four per-partition copies
``group_sequencer``   rounds, band-steps and tiles; weight addresses and tags;
                      ``cfg_*`` and ``clk_en`` of each partition; starts the
                      queued group
``axi_master``        DMA for weights, input rows and output tiles; the output
                      FIFOs
``apb_regs``          the register file on ``pclk``
``cdc``               start, done and reset handshakes between the clocks
====================  ========================================================

A group runs as follows. The core copies a started descriptor into its queue
(one running and one queued group) and the DMA loads the group's weights
into the free bank. When the bank is full and the previous group's compute
has ended and all its writes have their B responses, the group starts: for
each round the sequencer sends ``cfg_load``, fetches input rows against the
credits, sends ``bc_round`` and issues tiles in schedule order.

A tile of the group's last layer is issued only when every partition's
output FIFO (eight beats) has four free entries that no earlier tile has
reserved. The reservation is released beat by beat as beats leave the FIFO
for AXI. Two tiles can be in flight at the tile rate, and a tile is never
lost under write backpressure. The top writes each output tile as two 2-beat
bursts (its two rows), and drops tiles that lie past the frame's right edge.

The group is done when its last tile has left every partition
(``st_idle``), every output beat has been written and every write has its B
response. Done is then reported to the APB side.

Clocks, resets and test
-----------------------

=======  =====================  ===========  ==================================
Clock    ``func``               ``shift``    Domain
=======  =====================  ===========  ==================================
clk      0.943 ns (1.06 GHz)    10 ns        partitions, weights, DMA, sequencer
pclk     5.0 ns, asynchronous   10 ns        APB registers
=======  =====================  ===========  ==================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Setup uncertainty is 28 ps and hold
8 ps, with 5% OCV derates, in every mode. A crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.943 ns with
``set_false_path -hold``.

Either clock may run slower than its rated frequency, in any ratio to the
other.

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and leave
reset through a two-flop reset synchronizer in their own domain. In
``test_mode`` the synchronizers are bypassed. Everything else resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
partition's ``rst_n`` is a synchronous input, registered at the pin, and the
top holds every ``clk_en`` high during reset and for four cycles after it.

The partitions' ``rst_n`` pins take the core synchronizer's output, and
each partition registers it at the pin. The top's own logic takes its reset
from one more stage (``reset_extender``), cleared by ``rst_n`` with the
synchronizer, so that both levels leave reset at the same edge, three edges
after ``rst_n`` rises, for any pulse width. A reset that holds no clock edge
therefore cannot let the top run while a partition still presents an output
of the aborted group.

Each partition has one clock gate (``clock_gate``) at its clock root, whose
enable ``clk_en`` comes from the top. The top gates its weight store,
broadcast and DMA datapaths the same way. Each gate's test enable is
``scan_en``.

In the 1.2 GHz grade, synthesis also turns the hold multiplexers of the
partition's register banks into the kit's clock gates (ICGx1), behind the
root gate, where four or more bits share an enable. Their test enables are
joined to ``scan_en`` when the scan flops replace the plain ones, so every
gate is open while the chains shift. The memories stay on the root gate's
tree. The RTL is unchanged.

Scan flops replace every flop but the reset synchronizers after the
floorplan, and chains are stitched by location after the first global
placement, one clock domain per chain. Each partition has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top has four chains on ``clk``
and one on ``pclk``. The RTL declares every scan port and ties the outputs
low.

Sizes
-----

=======================  ============  ====================================
Item                     Plan          How it is found
=======================  ============  ====================================
Partition cells          26,000        first synthesis, runs/
Top cells (own logic)    15,000        first synthesis, runs/
Partition macros         6,027 um2     8 x 16.72 x 42.0 + 4 x 6.08 x 16.8
Partition core           ~13,800 um2   54% of placeable rows, see floorplan
Top macros               11,236 um2    8 x 16.72 x 84.0
Top outline              ~370 x 226    1.6:1, spine and four partitions
=======================  ============  ====================================

The floorplan, the power grid and the IR budget are derived in
doc/floorplan.rst. The outlines were fixed when the RTL was frozen and
have not changed since. The signed-off databases of release 1.3 implement
the RTL of commit 978643f with the late change (see Rounding) in these
outlines. The partition's core is 149.256 x 120.960 um (die 153.576 x
125.280 um), which puts the 1.06 GHz partition's synthesized scan netlist
at 54% of the placeable rows. The top's die is 424.440 x 265.680 um (1.598:1), set by the partition,
the 113 um spine and the channel between partitions. Later RTL changes need
a reason from a report, a review or a failing test.

Power and static drop
---------------------

The 3% static drop per rail is shared out as 2.0% for the top and 1.0% for
the partition, because their drops add. The partition is fed where the
top's M7 straps land on its M6 supply straps. Those M7 straps lie on a
lattice of 9.771 um centred on each partition, one line of which crosses
the tile-store column, with a 0.64 um VDD strap on each line and a VSS
strap 1.2 um to each side, so that the mirrored and the plain partitions
land on the same points. The top is fed at flip-chip bumps on M9, each rail
on a 40 um pitch in both directions, VDD and VSS in alternate rows of the
same columns (VDD from (32.22, 12.84) um, VSS from (32.22, 32.84) um), with
the feed points spread along the M9 supply straps under each 16 um pad.
Sign-off takes macro power as the Liberty power at the workload's activity
plus 3 mW per ``sram_256x64``, 1.5 mW per ``regfile_32x46`` and 5 mW per
``sram_256x128``, and it loads each of the four ``strip_unit`` instances
with the partition's full workload power from the partition's own run,
macros included, drawn at its M6 supply pins (a case found in review).
