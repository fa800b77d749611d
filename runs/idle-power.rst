Idle power from gate-level activity
===================================

The idle target compares the engine's standard-cell power between frames,
with APB live, against its power under the sustained workload. Until now we
estimated it from an RTL simulation whose activity reached only flop
outputs, macro pins and ports, 5.9% of all pins, and left the rest to
propagation. This run measures both sides on the routed netlists instead.

Method
------

``scripts/idle_power.py`` builds the testbench on the routed netlists that
sign-off exported for both levels (the top's ``final.v`` with the
partition's ``final.v`` for all four partitions), with the kit's cell models.
The simulator writes a SAIF file of every net and cell pin under
``activity_trace/bench/dut`` over one window of each test. The timer then
links the same hierarchy, reads the top's SPEF and each partition's SPEF by
its instance path, reads the top's functional SDC and the activity, and sums
the power of the standard cells for the top and for each partition. The
corner is the typical one (TT Liberty and the TT parasitics of both
sign-off runs), as in sign-off's own power check.

The simulator counts a toggle on every signal that is high when the trace
starts. Each window is therefore traced twice from 10 ns before its start,
once to its start and once to its end, and ``activity_map.py`` takes the
first from the second before it escapes the instance names for the timer.

The windows are slices of the bench's own windows, with the core clock at
1.06 GHz and APB at 200 MHz:

=========  ==============  =====================  ==========================
Test       Bench window    Traced slice           Content
=========  ==============  =====================  ==========================
idle       83.8 to         1,083.8 to 5,083.8 ns  random register writes and
           23,453.8 ns                            reads, partition root gates
                                                  closed
workload   93.8 to         6,093.8 to             weight broadcast on every
           417,203.8 ns    10,093.8 ns            cycle, first input rows of
                                                  the group at 9.6 us
=========  ==============  =====================  ==========================

The untraced idle run goes to its end on the netlists and passes. The
workload would take hours on the netlists, so its runs stop at the end of
the slice, and the script checks that the busy window is still open there.
The content of the workload slice was read off a scratch RTL run that is
not kept. In the idle slice the root gates' outputs (``GCLK`` of
``u_clock_gate.u_cell`` in each partition) do not toggle at all.

Results
-------

Run: ``make idle-power`` with ``IDLE_POWER_OUT`` set to a scratch folder,
in the working build of fe73426 with this change not yet committed. It read
the sign-off exports of route 4 of ``strip_unit`` (layout 069cf4a3cef5) and
route 6 of ``conv_engine`` (layout 94e9e19e3e4d), both from the flow of
b5be3d9. It took 12 minutes on four cores::

   power: workload: 769491 of 771888 pins (99.69%) annotated from the simulation
   power: idle: 769491 of 771888 pins (99.69%) annotated from the simulation
   part        workload mW   idle mW  idle %
   top              13.325     4.031   30.25
   partitions       74.360     0.169    0.23
   engine           87.685     4.199    4.79
   FIGURE idle_power_pct 4.79
   PASS: idle standard-cell power is 4.79% of full load, limit 15%

The 2,397 pins that the file does not set are the buffers and register
clock pins of the trees that no gate stops. The timer gives them the
clock's own activity (two transitions a period), which is what the
simulation shows there too. Every other leaf pin with a net, 99.69% of all,
takes its activity from the simulation, well above the 95% that sign-off
asks of the workload's activity.

In the idle slice the top's 4.0 mW is 2.5 mW of registers whose clock still
runs, almost all of it internal power at their clock pins, and 1.5 mW of its
clock trees for ``clk`` and ``pclk``. A breakdown by unit in a scratch
session on the same inputs, not kept, puts 1.45 mW in the 5,338 registers
of ``u_axi_master`` and 0.79 mW in the 610 of ``u_group_sequencer``, none of
them behind a clock gate. Each partition draws 0.04 mW, its leakage and the
few buffers ahead of its root gate.

As a check on the workload slice, the sign-off runs average the whole
417 us workload at 13.08 mW for the top's standard cells and 18.18 mW for
one partition's (``power_mw`` less ``macro_power_mw``), 85.80 mW for the
engine. The slice gives 87.69 mW, 2.2% more.

====================  ===================  ===================
Figure                RTL estimate         Gate-level run
====================  ===================  ===================
Pins with simulated   5.9%                 99.69% in each
activity                                   window
Full load             124.10 mW            87.69 mW
Idle                  4.42 mW              4.20 mW
Idle share            3.56%                4.79%
====================  ===================  ===================

The share rose because the estimate overstated full load. Propagation from
the registers, which treats the inputs of every gate as independent, put the
partitions at 111.22 mW under the workload, half as much again as the
74.36 mW measured now.

On the clean run
----------------

The clean ``make signoff`` of 1797151 (clean-2, runs/signoff-3.rst) still
ran the old estimate. On its checkout, brought to commit 19f1b14, ``make
idle-power`` then read the same sign-off exports (route 4 of the partition
and route 8 of the top) and took 10 minutes::

   power: idle: 756813 of 759210 pins (99.68%) annotated from the simulation
   part        workload mW   idle mW  idle %
   top              12.638     4.002   31.66
   partitions       74.359     0.169    0.23
   engine           86.997     4.171    4.79
   FIGURE idle_power_pct 4.79
   PASS: idle standard-cell power is 4.79% of full load, limit 15%

The top lost 6,348 cells since route 6, most of them delay cells of the hold
repair, which took 0.7 mW
off its busy power and 0.03 mW off its idle power. The share stays at
4.79%.

Checks that fail
----------------

* With ``--scope activity_trace/bench`` the file carries the bench's names
  instead of the engine's. No leaf pin is annotated (0.00% in both windows),
  and the script prints ``FAIL`` and exits with 2 without a power figure.
* With ``--limit 4`` on the same inputs it prints ``FAIL: idle standard-cell
  power is 4.79% of full load, over the limit of 4%`` and exits with 1.
* ``activity_map.py`` given the idle trace with its baseline swapped, or with
  the workload's baseline, stops at the first net that does not fit the
  window (``clk`` and ``m_axi_rlast``) and exits with 2.

Not checked
-----------

Glitches are not counted, because the simulation has no delays. The
workload is one 4 us slice, not the whole run, and its end-of-run checks do
not run on the netlists here. Only the typical corner was run. Macro power
is left out, as the target asks. The placed-database variant of this check was removed. A placed
netlist has no clock tree, which carries a third of the idle power, so its
figure could not stand for the target.
