Targets measured by our own scripts
===================================

Sign-off judges timing, layout and power level by level, but three targets of
the specification fall outside it: the share of SLVT cells, the idle
standard-cell power against full load, and timing across both levels at once.
We measure these with short scripts in ``scripts/``. Each prints one line
``FIGURE name value``, then ``PASS`` or ``FAIL`` against its limit, and exits
with 0 on a pass, 1 on a miss and 2 when it cannot run. A missing input, a
line it cannot parse, a tool that stops early or a time-out is always a
failure, never a pass or a zero. Outputs go to ``build/targets/``.

==========================  ==========================  =========  ====================
Target                      Figure                      Limit      Script
==========================  ==========================  =========  ====================
SLVT share of cells         ``slvt_share_pct``          28         ``slvt_share.py``
Idle standard-cell power    ``idle_power_pct``          15         ``idle_power.py``
Flat timing, both levels    ``flat_setup_slack_ns``     0 or more  ``flat_timing.py``
Flat timing, both levels    ``flat_hold_slack_ns``      0 or more  ``flat_timing.py``
==========================  ==========================  =========  ====================

The timing and power scripts run plain OpenROAD Tcl (``flat_timing.tcl``,
``idle_power.tcl``) in the command that the make include in ``tools/`` passes
as ``--timer``.

SLVT share
----------

``slvt_share.py FILE`` counts the standard cells of one level by flavour,
from a flat Verilog netlist or from a DEF. ASAP7 names the flavour in the last
part of the cell name (``_R``, ``_L``, ``_SL``, ``_SRAM``). Tap, fill and
decap cells are left out of both counts, because they hold no logic and would
only thin out the share. Macros and the partition's instances at the top are
not standard cells and are listed apart. The figure is SLVT cells over all
counted cells, in percent.

We run it on each level, since the engine as a whole meets the limit when
both levels do. During the flow it reads ``build/<level>/5_dpl.def``, and at
the end the routed ``build/<level>/final.def``.

Idle power
----------

The idle target compares two runs of the testbench. The workload run
(``+test=workload``) keeps the engine busy on two queued groups. The idle run
(``+test=idle``) sends APB traffic while the engine waits for a start. The
bench prints the window of each (``busy_start_ns`` to ``busy_end_ns`` and
``idle_start_ns`` to ``idle_end_ns``), and the figure is the engine's
standard-cell power in the idle window as a share of that in the busy one.
Macro power is left out, as the target asks.

``idle_power.py`` works in four steps:

1. It builds the bench in Verilator with SAIF tracing, under a top of its own
   (``activity_trace.sv``) that leaves ``tb/`` untouched. Arrays of more than
   64 entries are not traced, which keeps out the bench's memory model. The
   engine holds every larger store in macros.
2. It runs each test once untraced to read its window, then again traced over
   exactly that window. The second run must print the same start time as the
   first, or the script fails.
3. ``activity_map.py`` carries the RTL activity onto the netlist. Synthesis
   keeps the register names but no net names, so the activity of register bit
   ``acc_q[3]`` in ``u_lanes`` goes to the output pin of the flop
   ``u_lanes.acc_q[3]$_DFFE_PP_``, with high and low time swapped on a QN pin.
   Memory and clock-gate pins take the activity of the same port of their
   simulation model, and the level's ports that of the port. The result is a
   SAIF file in the netlist's names.
4. ``idle_power.tcl`` links the top with its four partitions, reads the
   parasitics (each partition's SPEF by its instance path), reads each SAIF
   with ``read_saif -scope activity_trace/bench/dut`` and sums the power of
   the standard cells for the top and for each partition.

Power is taken at the typical corner (TT Liberty), because the target is an
average over a workload and not a worst case. The report
(``build/targets/power/idle_power.rpt``) holds the annotation count and the
power tables of both runs.

Note that only flop outputs, macro and clock-gate pins and ports take their
activity from the simulation, about 6% of all pins. Every combinational pin
gets its activity by propagation from them, which assumes independent inputs
and counts no glitches. The figure is therefore an estimate. About 1.7% of
the flops find no register in the simulation (for example a register array
that synthesis flattened to one vector, and the spare flops), and take
propagated activity too. The gated clock is followed, because the output of
each clock gate is annotated and the flops behind it take its activity.

Flat timing
-----------

``flat_timing.py`` times ``conv_engine`` with its four partitions flat, in
both modes (``func`` and ``shift``) at the slow and the fast corner, one
session each. A session reads each level's netlist, links the top, reads the
top's SPEF and each partition's SPEF with ``read_spef -path u_stripN``, and
then the top's committed constraints (``constraints/conv_engine.<mode>.sdc``).
The partitions' memories have a typical view alone, so the session derates
them by 10%, as the partition's own constraints do.

Its report (``build/targets/flat/flat_timing.rpt``) is a deliverable. It
starts with a table of the worst setup and hold slack per mode and corner, and
the worst slack of paths that cross the partition boundary. Then come, for
each session, the parasitic annotation, the worst endpoints of every path
group, the worst setup and hold path in full, and the same for paths through
any pin of a partition. The figures are the worst setup and hold slack over
all four sessions.

By default the script reads the routed netlists and extracted SPEF of the
sign-off runs (``build/signoff_<level>/layout/final.v`` and
``build/signoff_<level>/parasitics/<corner>.spef``), with propagated clocks.
Until those exist, it runs on the placed databases: ``placed_parasitics.tcl``
reads a level's ``5_dpl.def``, writes its netlist and estimates its
parasitics from the placement into ``build/targets/placed/``. With
``--estimated`` the clocks stay ideal, because there is no clock tree yet,
and the report says so in its first line.

Results on the routed databases
-------------------------------

These figures come from both levels' final netlists (the partition's route 4
and the top's route 6) and the parasitics that their whole sign-off runs
extracted.

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` routed              2.87%        pass     ``final.def``
SLVT, ``conv_engine`` routed             3.59%        pass     ``final.def``
Idle power, whole engine                 3.56%        pass     estimate: 5.9% of pins take
                                                               simulated activity
Flat setup, worst of four                +10.2 ps     pass     accumulator inside a partition
Flat hold, worst of four                 +7.3 ps      pass     fast corner
=======================================  ===========  =======  ====================================

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         12.88        4.14     32.18
Partitions  111.22       0.28     0.25
Engine      124.10       4.42     3.56
==========  ===========  =======  ======

The routed figures include the clock trees. The top still idles at about a
third of its busy power, in the registers that no gate stops. The flat
setup figure is 27 ps below the partition's own sign-off: in the flat tree
the partition's launch and capture clocks for that accumulator path arrive
57 ps apart, against 14 ps of skew in the partition alone (runs/flat-2.rst).

Results on the placed databases
-------------------------------

These figures come from the placed databases of both levels, before clock
tree, routing and hold repair.

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` netlist             0.56%        pass     synthesis
SLVT, ``conv_engine`` netlist            0.02%        pass     synthesis
SLVT, ``strip_unit`` placed              2.82%        pass     timing repair adds SLVT
SLVT, ``conv_engine`` placed             4.24%        pass
Idle power, whole engine                 2.57%        pass     estimate, no clock tree yet
Flat setup, worst of four                -1.155 ns    fail     ``presetn`` to ``irq``, a known
                                                               conflict of the bound and the
                                                               APB output delay
Flat hold, worst of four                 -0.028 ns    fail     no hold repair yet, ideal clocks
=======================================  ===========  =======  ====================================

The idle power splits as follows (typical corner, placement parasitics).

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         10.04        2.66     26.52
Partitions  101.94       0.22     0.21
Engine      111.98       2.88     2.57
==========  ===========  =======  ======

The partitions are almost pure leakage when idle, because their root gates
are closed. The top on its own idles at a quarter of its busy power, nearly
all of it in the clock pins of registers that no gate stops. The target is
set for the engine as a whole, so the script judges the engine's share and
prints the levels' shares beside it. The placed netlists have no clock tree, so the
tree's own power is missing from both runs. The buffers ahead of each root
gate will switch in the idle window too, and the figure must be taken again
on the routed database.

The flat timing at the placed stage gives these slacks in ps.

======  ======  =======  ======  ==============  =============
Mode    Corner  Setup    Hold    Boundary setup  Boundary hold
======  ======  =======  ======  ==============  =============
func    slow    -1155.5  -5.0    10.2            99.1
func    fast    -1114.9  -6.0    167.7           42.9
shift   slow    614.7    -28.3   5537.2          100.9
shift   fast    788.6    -18.4   5694.7          42.9
======  ======  =======  ======  ==============  =============

The functional setup figure is set by the reset paths from ``presetn`` to
``s_apb_pready`` and ``irq``. Leaving them aside, the worst ``clk`` path is
the accumulator loop of a product lane, at 10 ps. The hold misses are the
AXI read data registers behind their input ports in ``func`` and the release
of ``rst_n`` at the core reset synchronizer in ``shift``, with no hold repair
done yet. Every path across the partition boundary meets both checks.

Checks that fail
----------------

Each script was run once on input that must fail:

* ``slvt_share.py`` with ``--limit 2`` on the placed partition (2.82%) gives
  ``FAIL`` and exit 1. A missing file and a DEF cut off before its
  components give ``FAIL`` and exit 2.
* ``flat_timing.py`` given a partition SPEF that does not exist stops every
  session at its input check and gives ``FAIL`` and exit 2.
* ``idle_power.py`` without its netlists gives ``FAIL`` and exit 2, and with
  ``--limit 1`` on the placed databases gives ``FAIL`` and exit 1.
* ``activity_map.py`` given the partition's scope for the top's netlist finds
  no register and exits with 2.
