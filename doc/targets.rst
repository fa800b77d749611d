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

These figures come from mend-1 (runs/mend.rst), the ``make signoff`` of
commit 60d2c90 that built release 1.3's 1.06 GHz layouts: the frozen
design's final netlists and the parasitics that their sign-off runs
extracted.

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` routed              7.39%        pass     ``final.def``
SLVT, ``conv_engine`` routed             4.61%        pass     ``final.def``
Idle power, whole engine                 4.99%        pass     99.68% of pins from gate-level
                                                               simulation, typical corner
Flat setup, worst of four                +51.0 ps     pass     AXI read-address skid register
Flat hold, worst of four                 +10.8 ps     pass     fast corner
Flat, across partition pins              +58.7 ps,    pass     setup at SS, hold at FF
                                         +32.4 ps
=======================================  ===========  =======  ====================================

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         12.309       4.108    33.37
Partitions  75.402       0.270    0.36
Engine      87.710       4.378    4.99
==========  ===========  =======  ======

The routed figures include the clock trees. The top idles at about a third
of its busy power, in the clock trees and the registers of the AXI master
and the group sequencer, which no gate stops.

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
figures come from mend-3 (runs/mend.rst), which judged release 1.3's changed
design on mend-1's layouts at commit 33193b8.

=======================================  ===========  =======  ====================================
Measure                                  Figure       Result   Note
=======================================  ===========  =======  ====================================
SLVT, ``strip_unit`` changed, routed     7.37%        pass     ``build/strip_unit_eco/final.def``
SLVT, ``conv_engine`` routed             4.61%        pass     the frozen top's DEF
Idle power, whole engine                 4.99%        pass     99.68% of pins from gate-level
                                                               simulation, typical corner
Flat setup, worst of four                +32.9 ps     pass     ``scan_out[2]``, from a partition's
                                                               chain to the top's scan port
Flat hold, worst of four                 +10.8 ps     pass     fast corner
Flat, across partition pins              +32.9 ps,    pass     setup at SS, hold at FF
                                         +32.1 ps
=======================================  ===========  =======  ====================================

==========  ===========  =======  ======
Part        Workload mW  Idle mW  Idle %
==========  ===========  =======  ======
Top         12.309       4.108    33.37
Partitions  75.442       0.271    0.36
Engine      87.750       4.378    4.99
==========  ===========  =======  ======

The changed partition adds 110 cells to each placement and removes 2,
which take 0.04 mW of the workload's power and 0.001 mW of the idle power.
In the flat sessions 474 drivers have no parasitics. Which drivers they
are was listed on an earlier release's layouts, where none of them drove a
load (spare cells' outputs, unused carry outputs of full adders, and the
unread inputs ``m_axi_bid``, ``m_axi_rid`` and ``s_apb_paddr[1:0]``); that
list was not made again on release 1.3's layouts.

Results on the placed databases
-------------------------------

The placed mode (``make flat-timing-placed``, and the SLVT share of each
level's ``5_dpl.def``) was last run on the first placed databases, at commit
6a6b468, before the clock tree, routing and hold repair. Those figures
belong to that design and are kept in runs/history.rst; no run of release
1.3 used the placed mode.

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
