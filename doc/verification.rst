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

Each run is one plusargs entry of designs/conv_engine.json. The eleven runs
take about 23 s together in Verilator, as sign-off's bench check counts
them (``rtl_simulation_s``).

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
``test=start_reset``                        an accepted ``START``, then a core reset 0 to 8 cycles later
                                            with ``rst_n`` low for 0.3, 2, 5, 8 or 20 ns; 45 trials with
                                            ``pclk`` at 5 ns and 45 at 23 ns, each sweep followed by a
                                            16 x 2 group
``test=resets``                             each reset alone in mid-traffic, after one and after two
                                            groups, short pulses, a start in the first allowed cycle
``test=errors``                             SLVERR on read beats and B responses; WREADY held low for
                                            600 cycles; B responses held for 1,200 cycles
``test=full_rate``                          six one-strip groups (54 x 8 and 50 x 8 with two layers,
                                            64 x 16, 34 x 12, 44 x 10 and 60 x 8 with one), each
                                            alone, with R beats from the cycle after each AR and every
                                            ready high, so partition 0 takes every input row at one
                                            beat a cycle
``test=short_resets``                       21 core resets of 20 to 480 ps with no rising ``clk`` edge
                                            while ``rst_n`` is low, one a cycle from 213 to 233 cycles
                                            after the 30th AW handshake of a 142 x 2 group, each
                                            followed by a 16 x 2 group
==========================================  ============================================================

The ``full_rate`` run sets the slave's read latency to 0, with no stalls or
gaps, whatever its plusargs say, and fails unless the slave kept every ready
high and never left R idle while it owed a beat. On the RTL before the input
FIFO was mended, every shape in it overflowed the FIFO. Only the 54 x 8 and
64 x 16 groups also gave wrong pixels, so on a netlist, which carries no
assertion, only those two would have failed.

The ``short_resets`` run counts its steps from the aborted group's AW
handshakes, not from anything inside the design, so it runs unchanged on a
netlist. The steps cover the cycles in which the partitions hand the tile's
output beats to the top. On the RTL before the reset was mended, pulses 221
to 225 cycles after the 30th handshake left a beat of the aborted group at
the head of the next group's output, and every later beat one place late.
After each pulse the bench waits for ``RESET`` to fall, runs the small group
and compares its whole frame and every memory word outside the two frames.
The aborted group's frame is undefined after the reset and is not compared.

The protocol checker samples ``rst_n`` at ``clk`` edges only, so it never
sees such a pulse and would keep the bursts that the reset abandoned. The
bench therefore gives it a copy of ``rst_n`` that stays low until the first
rising edge after the pulse. For a reset that spans an edge the copy is
``rst_n`` itself.

``tile_cycles`` is measured at the AXI write port, since the bench may not
look inside the design. For each round, it is the interval between the
write addresses of the first output pixel of consecutive output bands of
the partition-0 strip, over band-steps that are both full, divided by the
tiles per band-step (99 for three layers). The run fails above 256.

The ``start_reset`` run tests one rule of the interface's Resets section:
after a core reset the core takes no start until its reset notice has
fallen, and the APB side clears ``PENDING`` before it lets the notice fall,
so a ``START`` accepted before the reset is dropped. A start that the core
took before ``rst_n`` fell is aborted by the reset. Either way no group runs
after the reset. Each trial accepts a ``START``, waits 0 to 8 ``clk`` cycles
after its access phase and 0.3 of a cycle more, and pulls ``rst_n`` low for
0.3 ns (no rising ``clk`` edge while it is low), 2, 5, 8 or 20 ns. It then
waits for ``RESET`` to fall and checks for 3,000 cycles that the engine
drives no AXI valid and ``irq`` does not rise, and that ``STATUS`` reads 0
and ``IRQ_STATUS.DONE`` is clear. The sweep runs with ``pclk`` at its rated
5 ns and again, after both resets, at ``+slow_pclk_ns`` (23 ns unless
given), since either clock may run slower than rated in any ratio to the
other; with the slow ``pclk`` the core leaves reset long before the APB side
has seen the notice. After each sweep a ``START`` must run group 1 of the
case ``pulses`` and write its expected frame, so an engine that never ran
would fail. The run steps from the ``START``'s APB access alone and runs
unchanged on a netlist.

The run was seen to fail on the fault that it is there for, planted as a
``[[fault]]`` of every top configuration (tests/faults/cdc_core_quiet.patch):
``cdc``'s core side counts itself quiet whenever it has not acknowledged an
APB notice, its own notice up or not::

   assign core_quiet = !core_notice && !core_notice_acknowledge_seen && !apb_notice_seen || !apb_notice_acknowledge;

With it the core takes the pending start while its notice is up and runs the
group. Sign-off's faults check requires ``bench:run/test=start_reset`` to
pass on a clean copy and to fail with the patch applied; in signoff/
conv_engine_eco.toml and conv_engine_1200.toml the fault's ``make eco-src``
writes the patched copy again from the faulty source. With the fault the
run fails 29 of its 45 trials at 5 ns and all 45 at 23 ns with ``clk`` at
943 ps (27 and 45 at 833 ps), the first of them with ``BENCH FAIL: engine
drove AXI valids in 174 cycles after a 0.3 ns core reset 0 cycles past an
accepted START, pclk 5.0 ns``. At 943 ps every other run of the bench
passes with the fault, in both designs, so the ``start_reset`` run alone
catches it there; at the grade's 833 ps the ``resets`` run fails too, on
its single trial of a core reset behind a ``START``.

Results
-------

On the RTL of release 1.3 both levels pass ``signoff run ... --only
lock,design,bench,coverage,mutants,faults`` with the eleven runs, as ``make
ci`` runs it. The figures are those of tb-1, on commit 71fe809
(runs/start-reset.rst). Coverage and the mutants caught are the same as
with the ten runs before ``start_reset`` (ci-1.3 on 978643f).

=====================  ==========================  ==========================
Check                  conv_engine                 strip_unit
=====================  ==========================  ==========================
bench (11 runs)        pass, 22.8 s                pass, 23.2 s
coverage, lines        99.8% (1,303 of 1,306)      100% (528 of 528)
coverage, branches     99.3% (576 of 580)          100% (224 of 224)
mutants, all           30 of 30 (bar 26)           28 of 30 (bar 26)
mutants, control       17 of 20 (bar 14)           18 of 20 (bar 14)
faults                 1 of 1 (``start_reset``)    none listed
=====================  ==========================  ==========================

The whole sign-off runs at 71fe809 (runs/start-reset.rst) ran the same
eleven runs on the synthesized and the final netlists from every start, and
gatesim passed in each: 22 of 22 items for the frozen top (tb-5) and the
frozen partition (tb-6).

The uncovered lines at the top are the ``default`` items of three fully
decoded state machines, and one branch for a partition still busy 32 cycles
after its last tile, which cannot happen because the partition never
stalls.

Surviving mutants
-----------------

Seven mutants survive across both levels in the draw with the eleven runs. The
first row below survived only the earlier draw, and the last row only the
new one, whose RTL has the row gap. For each we looked for a test at the
ports and found none, for the reason given. They remain listed here as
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
top, ``RowGap`` loaded as 0 instead of 16              the input transform already waits for every waiting input
                                                       beat, so rows fetched back to back filled the input FIFO
                                                       to at most 3 of 8 beats in every run; the 16-cycle gap is
                                                       margin that no run needs
=====================================================  ===========================================================

Scan shift
----------

``scripts/scan_shift.py`` shifts a pattern through every chain of a level's
netlist after stitching, normally the routed ``final.v``, in the simulator
with the kit's cell models, four states and no delays. The chain lengths
come from ``scan_chains.txt``, which stitching writes beside the netlist.
The inputs are set as in ``shift`` mode: ``scan_en`` and ``test_mode`` are 1,
both resets are inactive and both clocks run at 10 ns in phase. ``clk_en`` is
held low, so only ``scan_en`` opens the partition's root clock gate, and every
other input is unknown, so a chain that depends on a functional input shows.

Each chain gets 24 zeros, 24 ones and then pseudo-random bits from a seed of
its own, so that two crossed chains cannot pass. ``scan_out`` is strobed at
every falling edge. A chain passes when every bit from its listed length on
comes out in order and with the polarity that its length gives. The ASAP7
scan flop has only ``QN``, so each stage inverts and a chain of odd length
returns the pattern inverted. For a miss the script looks for a length within
16 stages and a polarity that would explain the output, which tells a wrong
length from a broken chain.

At the top the partitions are black boxes, so we put a stand-in partition
under the top's netlist that holds one plain flop per chain. Chains 0 to 15
then check the top's wiring from ``scan_in[4p + q]`` to partition ``p``'s
``scan_in[q]`` and back from its ``scan_out[q]``, as one stage that does not
invert. Chains 16 to 20 are the top's own. With ``--through-partitions`` the
partition's netlist goes into all four partitions and all 21 chains are
shifted end to end, as a tester would. That run takes minutes rather than
seconds, because the partitions' datapaths toggle in every shift cycle.

The script prints a line per chain, ``FIGURE scan_chains_ok`` (the chains
that shift correctly) and PASS or FAIL, and exits non-zero on a miss or when
the simulation cannot run. ``make scan-shift`` runs both levels.

==============================  ======  =======  ======  ======  ========
Run                             Chains  Longest  Cycles  Time    Result
==============================  ======  =======  ======  ======  ========
strip_unit                      4       1,799    2,055   2 s     4 of 4
conv_engine with stand-ins      21      1,972    2,228   9 s     21 of 21
conv_engine through partitions  21      1,972    2,228   150 s   21 of 21
==============================  ======  =======  ======  ======  ========

We saw it fail on three bad inputs:

* A copy of the partition's netlist with the ``SI`` nets of two flops
  swapped (``u_input_transform.window_q[1304]`` and
  ``u_output_transform.reduced_q[66]``), which sit in chains 0 and 1. Both
  chains missed. The path to ``scan_out[1]`` became longer than the run, so
  it gave nothing but unknowns, and the figure was 2.
* The partition's chain list with chain 1 given as 1,800 flops. Chain 1
  missed with "shifts as length 1799, inverted", and the figure was 3.
* A copy of the top's netlist with two of partition 1's ``scan_in`` pins
  swapped. Chains 6 and 7 missed, and the figure was 19.

Four-state reset check
----------------------

``scripts/reset_xcheck.py`` runs ``tests/reset_xcheck_<level>_tb.sv`` on a
level's final netlist, with the kit's cell models and the macro models,
from an all-unknown start with delays off, in ``func`` mode. It then checks
that no control output is unknown in any cycle after reset.

In the partition, ``rst_n`` is low for 16 cycles with ``clk_en`` high.
After the release the clock runs for 200 cycles and is then stopped by
``clk_en`` for 100, as the top does when no group is queued. The inputs are
what the top's partner registers hold after reset: tags, valids and settings
are 0, while ``bc_weight``, ``bc_param`` and ``in_data`` are unknown, because
those registers have no reset. ``st_ready``, ``st_row_free``, ``st_idle`` and
``out_valid`` are checked at every falling edge, and ``out_data`` whenever
``out_valid`` is high.

At the top all four partitions run the partition's netlist. ``presetn`` is
low for 8 ``pclk`` cycles and ``rst_n`` for at least 32 ``clk`` cycles, and
the core reset is released last. The AXI slave is idle, with every ready
high, no valid and unknown data, and the APB address and write data are
unknown between transfers. For 600 ``clk`` cycles after the release we check
every AXI valid and ready output, ``m_axi_wlast``, ``s_apb_pready``,
``s_apb_pslverr`` and ``irq``, and the AR and AW address, length, ID, size
and burst while their valid is high. Twenty ``pclk`` cycles after the
release the bench reads ``STATUS``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and
``WIDTH``, which must return 0 without an error, and the unmapped offset
0x100, which must return 0 with ``s_apb_pslverr``. Read data must be known
in the access phase. It then writes a one-layer 64 x 8 descriptor and
``START``, so that the weight fetch puts read requests on AR, which the
idle slave never answers. The check fails if no request appears, because
the AR fields would then go unchecked.

``FIGURE xcheck_unknown_outputs`` counts the checked outputs that were
unknown in at least one sample. The script exits non-zero on an unknown
output, a wrong APB transfer or a run that does not finish.
``make reset-xcheck`` runs both levels.

===========  ===================  ================  =====  ======
Level        Samples after reset  APB reads right   Time   Figure
===========  ===================  ================  =====  ======
strip_unit   300                  none made         1 s    0
conv_engine  600, 4 with ARVALID  5 of 5            4 s    0
===========  ===================  ================  =====  ======

We saw it fail on two bad inputs:

* A copy of the partition's netlist in which the reset term of the gate in
  front of ``u_strip_sequencer.in_flight_q[0]`` was tied inactive. The
  counter then never leaves its unknown start, ``st_idle`` was unknown from
  the second cycle on, and the figure was 1.
* A copy of the top's netlist in which bit 0 of ``IRQ_STATUS`` lost its
  reset term in the same way. ``irq`` stayed known, because ``IRQ_ENABLE``
  is 0 after reset and masks it, but the read of ``IRQ_STATUS`` returned an
  unknown bit. The figure was 1 and the read failed. This case is why the
  bench reads registers as well as watching the outputs.

Both checks run with zero delay. They prove the chain order, the chain
polarity and reset values, not shift timing. Hold on the shift paths is left
to timing in ``shift`` mode. The kit ships cell models for RVT only, so the
scripts give the LVT and SLVT cells renamed copies of them in the build
folder, as the three flavours have the same function.

Gate-level simulation
---------------------

Sign-off runs the bench runs on the synthesized and the final netlist
of each level, from random start states (seeds 1 to 3) and from all ones.
The partition's own assertions (input FIFO overflow, the FIFO's fill of at
most five beats, an empty FIFO at each input row's first beat, a
line-buffer row written before its last read, the tile's layer tag) run in every RTL
simulation and in the top's runs on its synthesized netlist, where the
partitions are simulated from their RTL. They arm only after eight
consecutive cycles of reset. An earlier version armed after one, and from
random start seed 3 a single random low cycle in the partition's reset
pipeline (random before the real reset arrives) armed them at 1 ns, so all
eight runs failed on a random tile start. At most four random stages lie
ahead of the partition's reset, so eight low samples come only from a real
reset. A forced tile start into an empty store after reset still fires the
assertion. A mutant of the arming code that never arms would survive,
because every test that passes also passes with the assertions off.

The two FIFO bounds were each seen to fail once, in scratch builds of the
``full_rate`` run. With the input transform and the AXI master as they were
before the FIFO was mended, the fill bound fired at 864 ns, ahead of the
overflow at 1,113 ns. With the fill and overflow checks taken out of that
build, the row check fired at 884 ns, when a row began while the FIFO still
held beats of the one before.

Late change: half-to-even rounding
----------------------------------

The late change is verified on a copy of the sources, so that the frozen
design's bench, model and cases stay as they were signed off. ``make
eco-src`` copies rtl/, designs/, tb/, tests/, model/, sim/ and constraints/
to build/eco/src and applies the patches in eco/ in this order:

=============================  ===============================================
Patch                          Contents
=============================  ===============================================
``rounding_rtl.patch``         the tie check in ``requantizer``
``rounding_model.patch``       ``winograd.ROUNDING`` set to ``"half-even"``,
                               the default of every requantizing function
``rounding_bench.patch``       the case ``rounding``, its generator, the
                               bench's tie census and the run
                               ``test=rounding +rlat=20 +bp=15 +gap=10 +seed=15``
``rounding_cases.patch``       tests/cases as the patched model writes them
                               (generated by ``make eco-cases-patch``)
=============================  ===============================================

The copy's design descriptions and bench name the copy's own files, and
signoff/strip_unit_eco.toml and signoff/conv_engine_eco.toml take their
design from it. ``make eco-ci`` runs the patched model's self-test and the
bench, coverage and mutants of both levels, and CI runs it after those of
the frozen design (``make ci``). The patched model passes its 28 checks and fails 12 of them with
``--flip-rounding``. With the new rounding the generator writes every input
image as before, and only the expected image of ``quant`` changes, in 83
words, because the random cases' wide scales and large shifts meet no tie.

The rounding case
~~~~~~~~~~~~~~~~~

The case's first group is three layers on a 256 x 4 frame, so that all four
partitions round. Layers 2 and 3 copy the channels that the layers before
them rounded: a centre tap of 4 is exact in Winograd form and gives
``Y = 4x``, and scale 1 with shift 2 returns ``x``. Output channels 0 to 5
therefore carry the rounding of layer 1, channels 6 to 10 that of layer 2,
and channels 11 to 15 that of layer 3. The other channels have sparse random
weights and one of two kinds of parameters. A spread channel has a shift of
1 to 6, a scale of 1, 3 or 5, and the bias that gives it the most of its
rarest kind of tie. A mode channel puts its most common ``Y`` exactly on a
tie of a large shift (16, 20, 24, 28, 40 or 47). The largest, 47, comes from
``a = 2^31`` and ``scale = 2^15``.

Four one-layer 64 x 2 groups follow, with one channel for each bit of the
tie check. Tile 0 of each channel carries ``Y = 4`` and the bias puts it on
its target. A value of exactly 1.0 at shift ``b + 1`` leaves only fraction
bit ``b`` set after the half is added, so a check that ignores bit ``b``
finds a tie and gives 0 (bits 0 to 45). A tie at 126.5 at shift 10, 17, 24,
31 or 38 is missed by a check that also reads a set bit of 127 above the
shift, which then gives 127, and ties at 0.5 do the same at shifts 45 and 46.

The bench may not look inside the design, so it recomputes the first group
from the loaded memory, as the specification defines it, and sorts every
requantizer input ``s`` of a pixel inside the frame by its place against a
tie. Its own output must equal the expected image, or the run fails.

==========  ==================================================================
Kind        Scaled value ``s`` at shift ``n``
==========  ==================================================================
even        ``k 2^n + 2^(n-1)``, ``k`` even and ``0 <= k <= 126``
odd         the same with ``k`` odd
below       ``k 2^n + 2^(n-1) - 1``, ``n >= 2`` and ``0 <= k <= 126``
above       ``k 2^n + 2^(n-1) + 1``, ``n >= 2`` and ``0 <= k <= 126``
negative    ``k 2^n + 2^(n-1)`` with ``k < 0``
==========  ==================================================================

The run fails if any layer has fewer than 32 of a kind, if a partition sees
fewer than 32 ties with ``k`` even, or if rounding half up at one layer
alone changes fewer than 32 output bytes. The generator asserts the same
counts. The run gave:

=========  ======  ======  ======  ======  ========  ============================
Layer      even    odd     below   above   negative  Bytes changed by half up
=========  ======  ======  ======  ======  ========  ============================
1          1,211   1,160   1,319   1,406   85        2,575
2          826     826     1,032   1,007   104       891
3          307     287     360     342     177       307
=========  ======  ======  ======  ======  ========  ============================

The four partitions see 590, 607, 569 and 578 ties with ``k`` even. Half up
at every layer changes 2,692 bytes of the first group's output, in 977 of
its 1,024 pixels.

Results of the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels run ``signoff run ... --only
lock,design,bench,coverage,mutants,faults`` on the copy, which is what
``make eco-ci`` runs. With ``rounding`` added at the end, the copy's bench
has twelve runs, and the rounding case keeps its seed and data. The figures
are those of tb-1, on commit 71fe809 (runs/start-reset.rst).

=====================  ==========================  ==========================
Check                  conv_engine_eco             strip_unit_eco
=====================  ==========================  ==========================
bench (12 runs)        pass, 28.2 s                pass, 25.0 s
coverage, lines        99.8% (1,304 of 1,307)      100% (529 of 529)
coverage, branches     99.3% (576 of 580)          100% (224 of 224)
mutants, all           30 of 30 (bar 26)           28 of 30 (bar 26)
mutants, control       17 of 20 (bar 14)           18 of 20 (bar 14)
faults                 1 of 1 (``start_reset``)    none listed
=====================  ==========================  ==========================

The survivors are those of the frozen design listed above, and the draw put
no mutant into the tie check. We therefore mutated the tie check by hand, in
a scratch copy with a mutant chosen at run time, and ran the ``rounding`` and
``quant`` runs of the partition's bench on each. The tie forced to 0 or 1,
the shift test forced either way, the mask test inverted, and bit 0 of the
result ORed with the tie or ANDed with it were all caught. Of the 50 bits of
the fraction mask, a bit stuck at 0 was caught for bits 0 to 45 and a bit
stuck at 1 for bits 1 to 47. The first version of the case, without the four
sweep groups, let 31 of the bits 0 to 48 through stuck at 0 and 31 stuck at
1, which is why the sweep groups were added. The remaining ones cannot be
seen at the ports. Bits 46 to 48 stuck at 0 show only for a scaled value of
exactly ``2^47``, which needs a power-of-two scale and ``a >= 2^32``. Bits
48 and 49 stuck at 1 show only for a tie above ``2^48``, and the largest
scaled value is about ``2^47 + 2^40``. Bit 0 stuck at 1 matters only at
shift 0, where the shift test already rules out a tie, and bit 49 is never
below a shift, so it cannot be stuck at 0 to any effect.

The frozen design fails the new bench, as it must. With the frozen
``requantizer`` in an otherwise patched copy, the ``quant`` run fails with
83 of 65,536 words and the ``rounding`` run with 1,049, and the other seven
runs pass (runs/eco-rounding-bench.rst). The census also failed when we gave
it a case whose third layer had shift 0 (no tie at all there) and one
expected byte changed::

   BENCH FAIL: the bench's recomputation differs from the expected image in 1 output bytes
   BENCH FAIL: layer 3 has 0 requantizer inputs of kind even, under 32
   BENCH FAIL: half up at layer 3 alone changes only 0 output bytes

In the changed design's release runs of tb-3 (runs/start-reset.rst) the
gate-level runs passed at both levels, gatesim 24 of 24 items each: the
twelve runs on the synthesized and the final netlists from every start. At
the top the changed partition is simulated from its RTL in all four places,
since the top's configuration names no netlist for the block. The changed
partition's netlist runs in all four places in ``make targets-eco`` (scan
shift end to end, reset check) and in idle power. Not run: the whole bench
on the top's netlist with the changed partition's netlist inside, and a
mutant draw with other seeds.

The 1.2 GHz grade
-----------------

The grade implements the changed design's function, so its bench is the
changed design's, which is locked: sign-off of ``strip_unit_1200`` and
``conv_engine_1200`` runs the same bench, coverage and mutant draw on the
grade's netlists, with ``clk`` at 833 ps. In the release runs of tb-4
(runs/start-reset.rst) both passed: bench 15 and 16 items, coverage at the
figures of the late change above, mutants 28 of 30 and 30 of 30 (control 18
of 20 and 17 of 20), gate-level runs on the synthesized and the final
netlists, 24 items at each level, and at the top the fault, 1 of 1. The
surviving mutants are the same ones as in the table above. CI runs the
grade's lock and its ``--early`` checks only (``make early-1200``), since
its bench is the one that ``make eco-ci`` already runs.

``make targets-1200`` runs the own target scripts on the grade's routed
netlists: SLVT share, scan shift through every chain of each level and end
to end through the partitions' netlists, the four-state reset check, flat
timing, idle power, the drop summed over both levels, the floorplan check
of each level and the abstract check below. In mend-4 all passed but the
partition's floorplan check, which misses its utilization (48.5% against
54% +- 1, pending).

Two scripts serve the grade alone, and each was seen to fail on a bad
input:

* ``scripts/abstract_check.py`` compares the grade's top abstract with
  the 1.06 GHz top's: outline, pin names, direction and use, every pin shape,
  and the order of the pins along each edge. On a copy of the grade's
  abstract with ``scan_in[16]`` moved 10 um along the south edge it
  failed, naming the shape and the five pins out of order::

     pin shapes: MISS, 1 of 542 common pins differ
       scan_in[16]: M7 RECT 252.48 0 252.512 0.07 became M7 RECT 262.48 0 262.512 0.07
     pin order: MISS, 5 pins out of place (north 496, east 0, south 44, west 0, on no edge 2)
     FAIL: /tmp/moved.lef differs from build/conv_engine/conv_engine.lef

* ``scripts/drop_sum.py`` reads the static drop per rail of each level
  from sign-off's reports and sums it. With the top's VDD drop raised to
  2.28% in a copy of its report it failed on both the top's 2% and the
  summed 3%; with the partition's report given twice it failed as well::

     drop_sum: MISS VDD drop of conv_engine is 2.284%, over 2%
     drop_sum: MISS VDD drop of both levels is 3.150%, over 3%
     FAIL: 2 drop limits missed

Not run on the grade: a mutant draw with other seeds, and the whole bench
on the top's netlist with the partition's netlist inside (as for the late
change).

The recovery of the grade (runs/recovery-1200.rst) added four analysis
scripts. Each reproduces a figure that another tool gives, and each was
seen to fail on a bad input:

* ``scripts/cell_breakdown.py`` counts a level's placed cells and area by
  kind and checks the totals against sign-off's report. On a DEF cut short
  it printed ``cell_breakdown: ... has no END DESIGN, so it is cut short``
  and ``FAIL`` (exit 2); given the partition's DEF with the top's report it
  printed ``FAIL: 39362 cells and 5814.97056 um2 against sign-off's 28752
  and 4858.09974`` (exit 1).
* ``scripts/power_breakdown.tcl`` sums each cell's power by kind and unit.
  Its totals equal the idle-power script's to the digit. With a missing
  activity file it stopped with ``missing input``, and with the activity
  read under the bench's scope instead of the engine's it annotated 0 of
  770,937 pins and printed ``FAIL``.
* ``scripts/gating_candidates.py`` gives each register bank's toggle share.
  With the wrong scope, and with an activity file cut short, it exited
  with 2.
* ``scripts/hold_cells.py`` follows each hold-repair cell to the register
  that it protects and times the ends. It exited with 2 on a netlist
  without a module (``holds no module``), on a hold chain whose output net
  has no load (``hold chain through hold3431 ends in nothing``), on a
  timer log with one slack garbled (``line 29 is not understood``), on a
  netlist cut short and on a missing SPEF.

The grade top's routed ECO stops when the clock pins that it gives extra
hold uncertainty do not match the macros one for one. With a tap cell
named as a macro in a scratch session it stopped with ``eco: 8 clock pins
found on 5370 macros``, and with the real setting it printed ``eco: hold
uncertainty 18 at 8 macro clock pins``.

Equivalence of the grade's partition, whose netlist now holds 959 clock
gates from synthesis, runs with the synthesis hints: ``make
equiv-strip_unit_1200`` (synthesized netlist) and ``make
equiv-place-strip_unit_1200`` (placed, with the chains stitched and the
gates' test enables on ``scan_en``) both ended EQUIVALENT with exit 0 on
the grade's build before the mends. Neither was run on release 1.3's grade
partition; its sign-off in mend-2 passed sign-off's own equivalence check
(6 of 6 items).
