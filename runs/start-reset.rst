A START and a core reset
========================

A mutant of ``cdc`` (``core_quiet``'s last ``&&`` made ``||``) lets the core
take a pending start while its own reset notice is up. It passed all ten
runs of the bench at 943 ps. The test that catches it first stood in a
second bench of the top, tests/start_reset_tb.sv (commit 71050f7), because
the bench is locked and lacked it. The locked bench now holds the same
sweep as its run ``+test=start_reset``, so commit 71fe809 takes the locked
file, lists the run in both design descriptions, makes the fault fail that
run in every top configuration and removes the second bench
(doc/verification.rst, "Runs"). The RTL, the constraints and the layout
scripts are unchanged throughout.

The second bench (71050f7)
--------------------------

The runs sr-1 to sr-4 were made on a new machine, whose build folder
started empty, so every layout was built again from the committed sources.

Scratch runs, before the commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant was applied by hand to a scratch copy of rtl/ and built with the
same simulator command line as sign-off's bench, without sign-off's clock
probe. With it:

- the locked bench's ten runs at 943 ps all end in BENCH PASS; at 833 ps the
  ``resets`` run fails on its one trial of a core reset behind a ``START``;
- the second bench fails 29 of its 45 trials with ``pclk`` at 5 ns and 45 of
  45 at 23 ns with ``clk`` at 943 ps, and 27 and 45 at 833 ps; the group run
  after the slow sweep also writes a wrong frame.

On the unchanged RTL the second bench passes all 90 trials at both periods
and writes the expected frame after each sweep (0.9 s of wall time at
943 ps).

A first try put the sweep into the locked bench's ``resets`` run. Sign-off's
lock check failed on it in the first release run (``strip_unit_eco``: 1 of
10 locked files changed), so that change was dropped before it landed.

The fault through sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the fault's ``fails`` set to ``bench``, ``coverage`` and then
``mutants``, sign-off's faults check did not count it: the bench check runs
the locked bench alone, and the coverage and mutant checks end in an error,
not a failing item, when a run fails with no mutant on. The fault therefore
runs ``make start-reset-bench``, the second bench alone in the simulator:
``signoff run signoff/conv_engine.toml --only faults`` gave ``faults`` 1 of 1
passed, "the command exited with 2 and printed 'BENCH FAIL: engine drove AXI
valids'".

The run in the locked bench (71fe809)
-------------------------------------

The locked tb/conv_engine_tb.sv holds the sweep as ``run_start_reset``: the
same 45 trials as the second bench at each ``pclk`` period, a 3,000-cycle
quiet check instead of 1,500, and group 1 of the case ``pulses`` after each
sweep. Commit 71fe809 copies the file unchanged, puts ``"+test=start_reset"``
after ``"+test=banks"`` in designs/conv_engine.json and designs/
strip_unit.json (eleven runs; the changed design's copy, with the late
change's ``rounding`` run at the end, has twelve), lists the fault with
``fails = "bench:run/test=start_reset"`` in the three top configurations
(with ``build = "make eco-src"`` in conv_engine_eco.toml and
conv_engine_1200.toml, whose design reads the patched copy), and removes
tests/start_reset_tb.sv, its ``[[extra_bench]]`` entries and ``make
start-reset-bench``. The late change's bench patch applies unchanged, its
second hunk in the testbench 77 lines further down. CI's bench target of the changed design now runs the
faults check too. No layout was built again: the build folder of sr-1 to
sr-4 was kept, and the make rules redid only the partition's synthesis,
which gave the same netlist, and the ECO, which gave the same result (110
cells added, 2 removed, 0.329% of instances changed).

Every run of ``start_reset`` on a clean design printed, at each period::

   start and core reset, pclk 5.0 ns: 45 trials, 0 failed
   case pulses, started after the sweep with pclk 5.0 ns: group 1 output matches
   start and core reset, pclk 23.0 ns: 45 trials, 0 failed
   case pulses, started after the sweep with pclk 23.0 ns: group 1 output matches
   BENCH PASS

With the fault planted, sign-off's faults check gave, in every top
configuration::

   caught by bench:run/test=start_reset: BENCH FAIL: engine drove AXI valids in 174
   cycles after a 0.3 ns core reset 0 cycles past an accepted START, pclk 5.0 ns

and the run printed ``45 trials, 29 failed`` and ``45 trials, 45 failed`` at
943 ps (``27 failed`` and ``45 failed`` at 833 ps), with 32 pixels of the
group after the slow sweep wrong. Every other run passed with the fault at
943 ps, ten in the frozen top and eleven in the changed one; at 833 ps the
``resets`` run failed as well.

Excerpts of the release runs' reports (tb-3, tb-4)::

   PASS  bench        15 of 15 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 79 s
   PASS  gatesim      24 of 24 items passed, 262 s
   PASS  faults       1 of 1 items passed, 95 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS conv_engine_eco: 32 passed; not applicable: antenna, rebuilt
   PASS: worst setup slack 32.9 ps, worst hold slack 10.8 ps
   SIGNOFF PASS strip_unit_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  faults       1 of 1 items passed, 104 s
   SIGNOFF PASS conv_engine_1200: 31 passed; not applicable: frozen, antenna, rebuilt

In each, gatesim ran all of the bench's runs on the synthesized and the
final netlist from four starts (seeds 1 to 3 and all ones), and
``start_reset`` passed its 90 trials in each of the eight.

The frozen levels' whole sign-off at the same commit (tb-5, tb-6), with the
record compared::

   PASS  bench        15 of 15 items passed, 75 s
   PASS  gatesim      22 of 22 items passed, 323 s
   PASS  faults       1 of 1 items passed, 100 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  bench        14 of 14 items passed, 84 s
   PASS  gatesim      22 of 22 items passed, 837 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

There too ``start_reset`` passed its 90 trials on both netlists from all
four starts.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - sr-1
     - 71050f7
     - ``.ci/run`` on a clean clone with an empty HOME, 27 min on seven cores beside sr-2
     - Passed. Top and partition: bench 10 of 10 runs (20.0 and 20.4 s), coverage 99.8% and 100% of lines, 99.3% and 100% of branches, mutants 30 of 30 and 28 of 30, control 17 of 20 and 18 of 20, the top's fault 1 of 1. The changed design: bench 11 runs (24.3 and 24.6 s), the same coverage and mutants. The second bench passed in the top's coverage and mutant checks of both designs (90 trials, 0 failed). The partition's placement DEF is the same file as in mend-1 (53.8% of the placeable rows, floorplan check 0 missed).
   * - sr-2
     - 71050f7
     - ``make signoff ECO_SIGNOFF_FLAGS=--release``; the layouts had been built in the same, first empty build folder by the first try's run of the same command, from the same layout sources
     - ``strip_unit_eco`` SIGNOFF PASS (30 checks) and ``conv_engine_eco`` SIGNOFF PASS (31 checks) as release runs, with the lock and the record compared: setup +44.1 / +59.5 ps, hold +10.9 / +10.8 ps, as in mend-3. Flat timing +32.9 / +10.8 ps, SLVT 7.37% and 4.61%, 4 and 21 chains shift, no unknown control output, idle power 4.99% (4.378 of 87.750 mW), hand-off SDCs read back with 0 slacks differing. The frozen ``strip_unit`` SIGNOFF PASS (29 checks, record compared). The run was stopped at the start of the frozen ``conv_engine``'s sign-off, so that the grade's could run first (sr-3).
   * - sr-3
     - 2ee141b (documents only after 71050f7)
     - ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--release``, on the grade's layouts built before in the same build folder by ``make grade-designs views-1200`` from the same layout sources
     - ``strip_unit_1200`` SIGNOFF PASS (29 checks) and ``conv_engine_1200`` SIGNOFF PASS (30 checks) as release runs, with the lock and the record compared: setup +4.3 / +37.4 ps, hold +6.9 / +6.8 ps, as in mend-2 and mend-4. Flat timing +23.8 / +1.6 ps, SLVT 4.66% and 6.65%, 4 and 21 chains shift, no unknown control output, idle power 6.74% of 72.173 mW, drop within its limits, the top's abstract equal to the 1.06 GHz top's, the top's floorplan check 0 missed. The partition's floorplan check missed its utilization (48.5% against 54% +- 1), the pending item, so the make ended with status 2. The hand-off SDCs of the views build were read back with 0 slacks differing.
   * - sr-4
     - 2ee141b (documents only after 71050f7)
     - ``make signoff-conv_engine``: the frozen top's whole sign-off, after sr-3, on the layouts of sr-2
     - ``conv_engine`` SIGNOFF PASS (31 checks), record compared: setup +59.5 ps, hold +10.8 ps, as in frz-1.3. Its faults check passed (1 of 1: the second bench, run by ``make start-reset-bench``, passed on a clean copy and failed with the fault planted). Coverage and mutants ran the second bench beside the locked bench (30 of 30, control 17 of 20); gatesim ran the locked bench's ten runs alone on both netlists (20 of 20). Not run at 71050f7: the frozen design's ``make views`` and ``make targets``, which ship nothing.
   * - tb-1
     - 71fe809
     - ``make bench-strip_unit bench-conv_engine``, then ``make eco-src bench-eco-strip_unit bench-eco-conv_engine``, on the machine of sr-1 to sr-4
     - All passed. Top and partition: bench 11 of 11 runs (22.8 and 23.2 s), coverage 99.8% (1,303 of 1,306) and 100% of lines, 99.3% and 100% of branches, mutants 30 of 30 and 28 of 30, control 17 of 20 and 18 of 20, the top's fault 1 of 1. The changed design: bench 12 of 12 runs (28.2 and 25.0 s), coverage 1,304 of 1,307 and 529 of 529 lines, the same mutants, the top's fault 1 of 1. The survivors are the seven listed in doc/verification.rst.
   * - tb-2
     - 71fe809
     - ``.ci/run`` on a clean clone with an empty HOME, 23.7 min on seven cores beside tb-3
     - Passed: the same bench, coverage and mutant figures as tb-1, the fault 1 of 1 at the frozen and at the changed top, the partition's placement with its equivalence, floorplan and early checks, the tops' and the grade's early checks.
   * - tb-3
     - 71fe809
     - ``make signoff-eco ECO_SIGNOFF_FLAGS=--release``; the make rules redid the partition's synthesis (same netlist) and the ECO (110 cells added, 2 removed, as before)
     - ``strip_unit_eco`` SIGNOFF PASS (30 checks) and ``conv_engine_eco`` SIGNOFF PASS (32 checks, the faults check now among them) as release runs with the lock and the record compared: setup +44.1 / +59.5 ps, hold +10.9 / +10.8 ps. Bench 15 and 16 items, gatesim 24 of 24 at each level (twelve runs, both netlists), the fault 1 of 1. Flat timing +32.9 / +10.8 ps. Not run again: ``make targets-eco`` and ``make views-eco``, which read no bench and whose inputs are unchanged.
   * - tb-4
     - 71fe809
     - ``make signoff-strip_unit_1200 signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--release``, on the grade's layouts of sr-3
     - ``strip_unit_1200`` SIGNOFF PASS (29 checks) and ``conv_engine_1200`` SIGNOFF PASS (31 checks, the faults check now among them) as release runs with the lock and the record compared: setup +4.3 / +37.4 ps, hold +6.9 / +6.8 ps. Bench 15 and 16 items, gatesim 24 of 24 at each level, mutants 28 of 30 and 30 of 30, the fault 1 of 1 (``start_reset`` 27 and 45 of 45 trials failed at 833 ps, ``resets`` failed too). Not run again: ``make targets-1200`` and ``make views-1200``, which read no bench.
   * - tb-5
     - 71fe809
     - ``make signoff-conv_engine``: the frozen top's whole sign-off, after tb-4; the make rules redid its synthesis (same netlist, no layout stage redone)
     - ``conv_engine`` SIGNOFF PASS (31 checks), record compared: setup +59.5 ps, hold +10.8 ps, as in frz-1.3. Bench 15 items, gatesim 22 of 22 (eleven runs, both netlists), coverage 1,303 of 1,306 lines, mutants 30 of 30 and control 17 of 20, the fault 1 of 1.
   * - tb-6
     - 71fe809
     - ``make signoff-strip_unit``: the frozen partition's whole sign-off, after tb-5
     - ``strip_unit`` SIGNOFF PASS (29 checks), record compared: setup +53.8 ps, hold +10.9 ps, as in frz-1.3. Bench 14 items, gatesim 22 of 22, coverage 528 of 528 lines, mutants 28 of 30 and control 18 of 20. Not run at 71fe809: the frozen design's ``make views`` and ``make targets``, which ship nothing and read no bench.
   * - tb-7
     - b44eeea (documents and run records after 71fe809)
     - ``.ci/run`` on a clean clone with an empty HOME, 18.5 min on fourteen cores
     - Passed, with tb-2's figures and the fault caught at both tops.
