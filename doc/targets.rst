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

The figure compares standard-cell power over a slice of each window,
simulated on both levels' routed netlists with the kit's cell models: 1 to
5 us into the idle window and 6 to 10 us into the busy one. The netlists and
the typical-corner SPEF are those of both levels' sign-off runs, copied into
the output folder first, because a new sign-off run empties its own.

1. ``idle_power.py`` builds the bench on the top's netlist with the
   partition's, under a top of its own (``activity_trace.sv``) that leaves
   ``tb/`` untouched, and runs each test once untraced to find its window.
2. Each slice is traced twice from 10 ns before it, once to its start and
   once to its end, because the simulator counts a toggle on every signal
   that is high when tracing starts. ``activity_map.py`` subtracts the first
   trace from the second and escapes the brackets of instance names, so that
   ``read_saif`` matches them.
3. ``idle_power.tcl`` links the top with its four partitions, reads each
   partition's SPEF by its instance path, reads the activity of each slice
   at the typical corner, counts every leaf pin by where its activity came
   from and sums the standard cells' power for the top and each partition.

Power is taken at the typical corner (TT Liberty), the corner of sign-off's
own power figure, because the target is an average over a workload and not
a worst case. The script fails with exit 2 when fewer than 95% of leaf pins
take simulated activity in either window, and writes
``<test>_power.rpt`` and ``<test>_unannotated.txt`` beside its figures.
Glitches are not counted, because the simulation has no cell delays.

Flat timing
-----------

``flat_timing.py`` times ``conv_engine`` with its four partitions flat, in
both modes (``func`` and ``shift``) at the slow and the fast corner, one
session each. A session reads each level's netlist, links the top, reads the
top's SPEF and each partition's SPEF with ``read_spef -path u_stripN``, and
then the top's committed constraints (``constraints/conv_engine.<mode>.sdc``).
The partitions' memories have a typical view alone, so the session derates
them by 10%, as the partition's own constraints do. The timer is the
router's, with its term for gate inputs that switch together turned off by
the hook that ``tools/`` passes (``TIMER_HOOK``), because sign-off's timer
has no such term and the partition's own sign-off does not see it
(runs/flat-3.rst).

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

These figures come from the clean ``make signoff`` of commit 1797151
(clean-2 in runs/signoff-3.rst): both levels' final netlists (the
partition's route 4 and the top's route 8) and the parasitics that their
whole sign-off runs extracted. Idle power is ``make idle-power`` of commit
19f1b14, run afterwards on the same checkout and layouts.

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` routed              2.87%        pass     ``final.def``
SLVT, ``conv_engine`` routed             4.33%        pass     ``final.def``
Idle power, whole engine                 4.79%        pass     99.68% of pins from gate-level
                                                               simulation, typical corner
Flat setup, worst of four                +37.1 ps     pass     product lane inside a partition
Flat hold, worst of four                 +10.8 ps     pass     fast corner
=======================================  ===========  =======  ====================================

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         12.64        4.00     31.66
Partitions  74.36        0.17     0.23
Engine      87.00        4.17     4.79
==========  ===========  =======  ======

The routed figures include the clock trees. The top still idles at about
30% of its busy power, in the clock trees and the registers of the AXI
master and the group sequencer, which no gate stops. The flat setup figure
equals the partition's own sign-off margin, now that flat timing uses the
sign-off timer's delay model (runs/flat-3.rst).

Results on the changed design
-----------------------------

The changed design is the frozen top with the changed partition (half-to-even
rounding, runs/eco-rounding.rst). ``make targets-eco`` runs the same scripts
on its netlists: the SLVT share on ``build/strip_unit_eco/final.def`` and on
the changed top's DEF (the frozen top's), scan shift and the reset check on
the changed partition's netlist alone and in all four placements of the top,
and idle power on both levels' netlists and parasitics from the changed
design's own sign-off runs, with the changed design's bench. Flat timing of
the changed design is ``make flat-timing-eco`` in ``make signoff-eco``. These
figures come from the clean ``make signoff`` of commit 60630ed (clean-3 in
runs/signoff-4.rst).

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` changed, routed     2.87%        pass     ``build/strip_unit_eco/final.def``
SLVT, ``conv_engine`` routed             4.33%        pass     the frozen top's DEF
Idle power, whole engine                 4.79%        pass     99.69% of pins from gate-level
                                                               simulation, typical corner
Flat setup, worst of four                +37.1 ps     pass     product lane inside a partition
Flat hold, worst of four                 +10.8 ps     pass     fast corner
Flat, across partition pins              +39.3 ps,    pass     setup at SS, hold at FF
                                         +17.4 ps
=======================================  ===========  =======  ====================================

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         12.638       4.002    31.66
Partitions  74.402       0.169    0.23
Engine      87.040       4.171    4.79
==========  ===========  =======  ======

The changed partition adds 108 cells to each placement, which take
0.04 mW of the workload's power and none of the idle power. In the flat
sessions 507 drivers have no parasitics: we listed them with
``report_parasitic_annotation -report_unannotated`` in a session set up as
``flat_timing.tcl`` sets it up (func, slow) and found that none of them
drives a load (spare cells' outputs, unused carry outputs of full adders,
and the unread inputs ``m_axi_bid``, ``m_axi_rid`` and ``s_apb_paddr[1:0]``).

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
Flat setup, worst of four                -1.155 ns    fail     ``presetn`` to ``irq``, a known
                                                               conflict of the bound and the
                                                               APB output delay
Flat hold, worst of four                 -0.028 ns    fail     no hold repair yet, ideal clocks
=======================================  ===========  =======  ====================================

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
* ``idle_power.py`` with ``--scope activity_trace/bench`` annotates no leaf
  pin (0.00% in both windows) and gives ``FAIL`` and exit 2, and with
  ``--limit 4`` gives ``FAIL`` and exit 1.
* ``activity_map.py`` given the idle trace with its baseline swapped, or with
  the workload's baseline, stops at the first net that does not fit the
  window and exits with 2.
