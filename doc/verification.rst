Verification
============

The engine is verified against a bit-exact reference model in Python
(model/), written from the specification before the RTL. The model computes
each group strip by strip, as the engine does, and checks itself against a
direct 3x3 convolution with the same quantization on exact weights, and
against a whole-frame computation on random weights (``python3 -m
model.selftest``, 28 checks). It writes the bench's cases into tests/cases/
(``python3 -m model.make_cases --out tests/cases``).

The top-level testbench (tb/) was written from the specification by an
engineer who did not write the RTL. It drives APB, serves AXI from a 1 MB
slave model and compares the whole memory with the model's expected image
after each case. Output frames start filled with 0xa5 bytes, which no output
pixel can hold, so a missed write or a write outside the frame shows as a
mismatch. An AXI protocol checker watches every cycle. The partition is
tested where it stands, by the same bench (instance ``dut.u_strip0``).

Runs
----

Each run is one plusargs entry of designs/conv_engine.json. The eight runs
take about 35 s together in Verilator.

==========================================  ============================================================
Run                                         What it covers
==========================================  ============================================================
``test=workload``                           two queued three-layer groups on 512 x 8, the second
                                            reading the first's output; prints ``FIGURE tile_cycles``
                                            and the power windows
``test=idle``                               APB traffic with the engine waiting for a start (idle power)
``test=layers12 +rlat=200``                 one- and two-layer groups with 200 cycles of read latency
                                            and a queued group, at most 256 cycles per tile; a
                                            three-round one-layer frame and a 14-row frame
``test=cases +cases=edges:o1_h10``          widths 100, 224 and 130 with positive biases; 512 x 10;
                                            random backpressure and gaps
``test=cases +cases=quant``                 requantization corners: saturation, exact halves, shift 0,
                                            a -128 window with a -128 weight at position 5
``test=banks``                              three groups back to back with distinct weights; APB
                                            refusals (descriptor writes and START while pending,
                                            invalid descriptors, unmapped offsets)
``test=resets``                             each reset alone in mid-traffic, after one and after two
                                            groups, short pulses, a start in the first allowed cycle
``test=errors``                             SLVERR on read beats and B responses; WREADY held low for
                                            600 cycles; B responses held for 1,200 cycles
==========================================  ============================================================

``tile_cycles`` is measured at the AXI write port, since the bench may not
look inside the design. For each round, it is the interval between the
write addresses of the first output pixel of consecutive output bands of
the partition-0 strip, over band-steps that are both full, divided by the
tiles per band-step (99 for three layers). The run fails above 256.

Results
-------

=====================  ==========================  ==========================
Check                  conv_engine                 strip_unit
=====================  ==========================  ==========================
bench (8 runs)         pass                        pass
coverage, lines        99.8%                       100%
coverage, branches     99.3%                       100%
mutants, all           29 of 30 (bar 26)           28 of 30 (bar 26)
mutants, control       18 of 20 (bar 14)           18 of 20 (bar 14)
gatesim, synthesized   not run                     8 of 8 runs, every start
=====================  ==========================  ==========================

The uncovered lines at the top are the ``default`` items of three fully
decoded state machines, and one branch for a partition still busy 32 cycles
after its last tile, which cannot happen because the partition never
stalls.

Surviving mutants
-----------------

Seven mutants survive across both levels. For each we looked for a test at
the ports and found none, for the reason given. They remain listed here as
weaknesses of the bench.

=====================================================  ===========================================================
Mutant                                                 Why no port-level test sees it
=====================================================  ===========================================================
top, ``tile_pixel_q[442]`` inverted                    the inverted bit feeds the flop's own hold path, so it is
                                                       right at every fixed read offset the top uses
top, ``transform_first`` stuck at 1                    the transform re-reads two columns it already holds; the
                                                       tile is ready 2 cycles later, far inside 256
top and partition, ``last_step`` stuck at 0            the step walker keeps skipping bands outside the frame
                                                       until the next round tag resets it
partition, bit 4 of ``walk_step_q + 1`` stuck at 0     same effect as the row above; a 34-row frame did not
                                                       catch it
partition, ``result_channel_q[7]`` inverted            tile tags are captured at channel 8 instead of 0 and do
                                                       not change within a tile
partition, leave-capture condition inverted            the captured values are already stable through the window
=====================================================  ===========================================================

Not yet run
-----------

The scan shift simulation through every chain, the four-state check that no
control output is unknown after reset on the final netlists, and gate-level
simulation of the routed netlists wait for the routed databases. The
partition's own assertions (input FIFO overflow, a line-buffer row written
before its last read, the tile's layer tag) run in every RTL simulation.
