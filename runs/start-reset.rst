The second bench: a START and a core reset
==========================================

A mutant of ``cdc`` (``core_quiet``'s last ``&&`` made ``||``) lets the core
take a pending start while its own reset notice is up. It passed all ten
runs of the locked bench at 943 ps. Commit 71050f7 adds a second bench of
the top, tests/start_reset_tb.sv, as an extra bench of the three top
configurations, and plants the mutant as a ``[[fault]]`` of
signoff/conv_engine.toml (doc/verification.rst, "A start and a core
reset"). The RTL, the locked bench, the constraints and the layout scripts
are unchanged. The runs below were made on a new machine, whose build
folder started empty, so every layout was built again from the committed
sources.

Scratch runs, before the commit
-------------------------------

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
--------------------------

With the fault's ``fails`` set to ``bench``, ``coverage`` and then
``mutants``, sign-off's faults check did not count it: the bench check runs
the locked bench alone, and the coverage and mutant checks end in an error,
not a failing item, when a run fails with no mutant on. The fault therefore
runs ``make start-reset-bench``, the second bench alone in the simulator:
``signoff run signoff/conv_engine.toml --only faults`` gave ``faults`` 1 of 1
passed, "the command exited with 2 and printed 'BENCH FAIL: engine drove AXI
valids'".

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
