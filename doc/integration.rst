Integration notes
=================

The engine reaches the chip as one hard block, ``conv_engine``, of 424.440 x
265.680 um. It holds its own spine logic and eight weight macros and the
four placements of the hardened partition ``strip_unit``, which are already
placed, powered and clocked inside it. The chip places the block with its
north edge towards the NoC, feeds its M9 supply straps from the bumps,
brings ``clk`` and ``pclk`` to its north edge and times it with the views
below. We give the partition's own figures as well, because flat timing, a
later ECO and the power grid of the top all reach into it. What the ports
and registers do is in doc/interface.rst and is not repeated here.

The chip receives the changed design (half-to-even rounding, release 1.0):
the top's route 8 with the changed partition, route 4 of the partition
with the rounding ECO. The figures below come from the clean ``make
signoff`` of commit 60630ed (clean-3 in runs/signoff-4.rst), which judged
the changed design and then the frozen one (the partition's route 4 alone
and the top's route 8). The ECO touches only the requantizer of the
partition, and every figure below is the same for both designs to the
precision given, unless the text says otherwise. Where a figure comes from
another run or from a view, the text says which.

Views
-----

``make views`` writes every view of both levels of the frozen design, and
``make views-eco`` those of the changed design, which is what ships: the
frozen top with the changed partition in all four placements (half-to-even
rounding, doc/spec.rst). Both build from a clean checkout. All paths are
under ``build/``; ``<dir>`` is ``<level>`` for the frozen design and
``<level>_eco`` for the changed one.

===========  ============================================  ==========================================
View         File                                          Notes
===========  ============================================  ==========================================
Layout       ``<dir>/final.gds``                           the top's includes the partition; the
                                                           memories' cells are empty
Abstract     ``<dir>/<level>.lef``                         pins, supply straps, obstructions
Timing       ``<dir>/<level>_<corner>.lib``                slow, typical and fast, each written in a
                                                           session with that corner alone
Netlist      ``<dir>/final.v``, ``final_pg.v``             the second with supply connections
Parasitics   ``<dir>/handoff/<level>_<corner>.spef``       extracted from the routed layout, one file
                                                           per corner (see below)
Constraints  ``<dir>/handoff/<level>.<mode>.sdc``          ``func`` and ``shift``, every value
                                                           resolved (see below)
===========  ============================================  ==========================================

The corners are those of the kit's libraries: slow is SS at 0.63 V and
100 C, typical TT at 0.7 V and 25 C, fast FF at 0.77 V and 0 C. The
memories have a typical view only, which serves every corner under a
derate of 10% each way. The kit has one set of extraction rules for all
corners, so the three SPEF files of a level hold the same extraction
(``final.spef``) under each corner's name.

In the changed design only the partition's layout and views differ from
the frozen design's. The changed top's DEF, netlist and SPEF are the
frozen top's; its GDS merges that DEF with the changed partition's GDS;
its timing views are written again from the frozen top's database with the
changed partition's timing views; its abstract is checked to equal the
frozen top's, and the changed partition's abstract to keep the frozen
outline and pins (``tools/eco.mk``), so the pin tables below serve both.

Pin order
---------

The tables are generated from each level's abstract by
``make pin-tables`` (``scripts/pin_table.py``), which fails if a pin of the
abstract is left out. A position is the centre of the pin along its edge,
from the lower-left corner of the die in the master orientation. A row gives
a bus's index range in the order of the edge.

.. include:: pins_conv_engine.rst

Every partition port is on the west edge of the master orientation. At the
top, ``u_strip1`` and ``u_strip3`` are placed R0 on the east side of the
spine, and ``u_strip0`` and ``u_strip2`` are mirrored (MY) on the west side,
so that all ports face the spine. Mirroring moves the pins to the east edge
and keeps their positions along it.

.. include:: pins_strip_unit.rst

Clocks
------

``clk`` and ``pclk`` enter on the north edge above the spine, ``clk`` at
mid-edge, and are buffered inside the block, so the chip drives each with
one pin load and sees the block's insertion delay. The block's port budgets
count from the mean arrival of each clock at the block's registers (next
section), so the chip must clock the NoC's and the APB bridge's registers
later than the block's clock pin by about that mean, or give the difference
out of its own budget.

=========  ==========================  ==========================  ==========================
Corner     ``clk``, mean at registers  ``clk`` at partition pins   ``pclk``, mean at registers
=========  ==========================  ==========================  ==========================
slow       358.2 ps                    140.7 to 172.2 ps           65.8 ps
typical    265.3 ps                    107.4 to 131.3 ps           48.2 ps
fast       213.0 ps                    88.4 to 108.2 ps            38.2 ps
=========  ==========================  ==========================  ==========================

The means are printed by ``make handoff`` in clean-2 (the log beside each
SDC); clean-3 wrote the same SDCs for both designs. The arrivals at the partitions' ``clk`` pins (early to late, with the
5% derates) were read in a session with the top's hand-off SDC on route 7,
whose clock tree cells are those of route 8 (same names, cells and
places).

Clock gating sits at the roots. In the top, ``u_gate_weights``,
``u_gate_broadcast`` and ``u_gate_dma`` are placed in the band between the
weight banks, and each of the 32 entries of the AXI output FIFOs has a gate
of its own. Each partition has one gate, ``u_clock_gate``, 52 um in from
its pin edge and level with its ``clk`` pin, and every register and memory
of the partition is clocked through it. Its enable is the port
``clk_en``, which the group sequencer drives, and ``scan_en`` forces it
open.

The partition's timing views carry its insertion delay from ``clk`` to its
registers as a function of the slew at ``clk``. At the top that slew is
about 29 ps at the slow corner, 22 ps at the typical and 19 ps at the fast.

=========  =================================  ==============================
Corner     Insertion at 20 ps of clock slew   Mean of the partition alone
=========  =================================  ==============================
slow       187.8 to 217.9 ps                  209.8 ps
typical    138.5 to 162.2 ps                  152.8 ps
fast       110.6 to 130.5 ps                  120.9 ps
=========  =================================  ==============================

The insertion is the rising edge's ``min_clock_tree_path`` to
``max_clock_tree_path`` of ``strip_unit_<corner>.lib``, and the mean is that
of the partition's own hand-off session. The changed partition's views give
the same insertion within 0.02 ps. The top's tree builder reads the
slow view and balances the partition's registers against its own, which
is why the partition pins are clocked about 200 ps before the top's mean.

Timing constraints
------------------

The project's SDC (``constraints/<level>.<mode>.sdc``) counts every port
budget from the mean clock arrival at the registers of the routed tree. It
measures that arrival with ``at_mean_arrival``, a procedure that it sources
from the sign-off installation (``/opt/signoff/sdc.tcl``) and that a chip
team does not have. ``make handoff`` therefore reads the routed netlist,
its SPEF and the project's SDC in OpenROAD with all three corners loaded,
and writes what the timer then holds with ``write_sdc``. In the result
every port delay refers to one register clock pin (``-reference_pin``), the
one whose arrival is nearest the mean at all three corners, so the budgets
follow the tree at every corner without that procedure. The file states
its units (ps and fF) and sets the clocks propagated, so it is meant for
the routed netlist, in which that register exists.

Each file is then read back in a session of its own, where the procedure
is not loaded. The check fails on any message while the file is read, on
any ``source`` or use of the procedure in it, and on any slack that
differs from what the project's SDC gave on the same netlist: the worst
setup and hold slack at each corner and the worst path from every input
port and into every output port. It was seen to fail on a copy that still
sources a file that is missing, on the project's SDC itself (where the
sign-off installation is present), on copies with a pin or a port that
matches nothing, and on a copy without the setup budget of
``out_data[3]``, whose worst slacks were unchanged.

===============  =========  ===============  ===============  ===============  ======
Level            Mode       Slow (ps)        Typical (ps)     Fast (ps)        Slacks
===============  =========  ===============  ===============  ===============  ======
``strip_unit``   ``func``   +31.9, +31.9     +173.2, +21.4    +215.3, +12.6    2,568
``strip_unit``   ``shift``  +5,633.7, +31.9  +5,737.8, +21.4  +5,796.4, +12.6  2,568
``conv_engine``  ``func``   +83.0, +17.0     +182.9, +15.7    +231.8, +10.6    2,746
``conv_engine``  ``shift``  +636.5, +17.0    +745.8, +15.7    +802.2, +10.6    2,740
===============  =========  ===============  ===============  ===============  ======

Each cell gives the worst setup and hold slack, the same with both files,
and the last column counts the slacks that were compared. The changed
design's files (``make views-eco`` in clean-3) gave the same slacks to the
tenth of a picosecond and the same counts, with 0 slacks different.

These are slacks on the flow's own extraction, which differs a little from
sign-off's (+37.1 ps of setup in the partition and +80.5 ps in the top).

Note that the kit's clock gates give their falling arc a condition that is
true whenever ``scan_en`` holds the gate open, and OpenSTA then drops the
rising arc, which has none. In ``shift`` no clock edge would reach a
register behind a gate, and every register path would go untimed without a
message. ``make handoff`` reads the sequential cells from a copy without
that condition, as sign-off does, and a chip that times the block in
OpenSTA must do the same.

Budgets at the top
~~~~~~~~~~~~~~~~~~

==================================  ====================  ============================
Ports                               ``func``              ``shift``
==================================  ====================  ============================
``m_axi_*``, ``scan_in/out[19:0]``  470 ps on ``clk``     4.0 ns on ``clk``
``s_apb_*``, ``irq``                2.0 ns on ``pclk``    4.0 ns on ``pclk``
``scan_in[20]``, ``scan_out[20]``   470 ps on ``pclk``    4.0 ns on ``pclk``
``rst_n``, ``presetn``              at most 943 ps, no    4.0 ns, on ``clk`` and
                                    hold check            ``pclk``
==================================  ====================  ============================

Budgets are the external delay each way, with a minimum of 0, a
``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output.

Budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets stand in its sign-off configuration
(``signoff/strip_unit.toml``) and in its SDC, and the top's sign-off holds
the top to them.

=========================  =========================  ==========================
Ports                      ``func``                   ``shift``
=========================  =========================  ==========================
every port but ``clk_en``  0 to 566 ps, in and out    0 to 4.0 ns, in and out
``clk_en``                 0 to 360 ps, in            0 to 4.0 ns, in
=========================  =========================  ==========================

Every port but ``clk_en`` has a register at the pin, and the top's partner
register sits within 25 um of it (22.1 um at most in the placed top).
``rst_n`` has no partner, because it comes from the core's reset
synchronizer. The
top takes 60% of the period, which must cover its own clock skew against
the partition's mean and the wire, and the partition keeps 40% for the path
from the pin to its register and the hold buffers there. The minimum of 0
takes the top's partner registers to be clocked at the partition's mean
arrival. A partner that launches earlier, or captures later, than that
eats into the partition's hold margin.

``clk_en`` ends on the root gate, which is clocked about one insertion
delay before the registers. From the mean that leaves about 600 ps (943 ps
less 250 ps of insertion, 60 ps of gate setup and 28 ps of uncertainty),
and the top takes 60% of it. The routed partition keeps 216.7 ps of setup
on ``clk_en`` at the slow corner. Against the other budgets it keeps at least
89.2 ps of setup (into ``out_data[3]``) and 13.6 ps of hold (from
``cfg_layers[1]``, fast corner) at its ports. These slacks come from the
writing session of ``make handoff``.

Flat timing of both levels with extracted parasitics meets in both modes
at the slow and fast corners. With the changed partition (clean-3,
``make flat-timing-eco``, runs/eco-rounding.rst): +37.1 ps of setup and
+10.8 ps of hold, and +39.3 ps and +17.4 ps on the paths across partition
pins. The frozen design gave +37.1, +10.8, +39.2 and +17.4 ps (clean-2,
runs/flat-3.rst).

Power
-----

The block's supply pins are the M9 straps in the table of its pins, 0.96 um
wide on a 2.92 um pitch, VDD and VSS alternating. Sign-off feeds them at
flip-chip bump sites with each rail on a 40 um pitch both ways, VDD and VSS
in alternate rows of the same columns, the first VDD bump at
(32.22, 12.84) um and the first VSS bump at (32.22, 32.84) um, with the
feed spread along the straps under each 16 um pad
(``signoff/conv_engine.sources.toml``). The chip's bump plan must give at
least these sites, or the drop below no longer holds.

Inside the block each partition is fed from the top's M7. Over every
partition the top lays a lattice centred on the partition with a pitch of
9.771 um, with a 0.64 um VDD strap on each lattice line and a 0.544 um VSS
strap 1.2 um to each side. In the partition's own coordinates the lines are
at x = 8.391 + 9.771 k um for k = 0 to 14, symmetric about the centre
(76.788 um), so a mirrored partition lands on the same points. The landings
on the partition's M6 straps are the partition's feed points in sign-off,
2,025 for VDD and 4,050 for VSS (``signoff/strip_unit.sources.toml``). A
grid that changes the lattice must rewrite that file
(``scripts/supply_sources.py``) and rerun the partition's sign-off.

The specification allows 3% of static drop per rail. The drops of the two
levels add, so the budget is split between them. Sign-off judges the drop
at the typical corner (0.7 V) with the workload's power: 95.3 mW in each
partition and 457.7 mW for the whole block.

=============  ==============  ==============  ==============
Level          Budget          VDD             VSS
=============  ==============  ==============  ==============
strip_unit     1.0% (7 mV)     0.77%           0.65%
conv_engine    2.0% (14 mV)    1.11%           1.00%
Sum            3%              1.88%           1.65%
=============  ==============  ==============  ==============

The 3% is counted from the bumps. The drop in the package and the chip's
own grid above the bumps is not part of it.

Keep-outs and routing layers
----------------------------

The block's abstract obstructs M1 to M9 over the whole die, so no chip
signal crosses it and the chip's own straps stop at its edge. Inside the
block signals route on M2 to M7. Each partition's abstract obstructs M1
to M6 over its whole die, so top-level wires cross a partition on M7 only,
between the lattice straps, and M8 and M9 carry the top's power mesh. The
partitions keep a 1.08 um halo, and the plain channel between the north and
the south partition of each pair is 10.46 um (the specification allows at
most 12 um) and holds no cells. A partition may be placed R0 or MY only,
at a height that is a whole number of 0.192 um, so that its M4 and M6 pins
sit on the top's tracks.

Scan and test
-------------

In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the tester
drives ``rst_n`` and ``presetn`` like any other input, and ``scan_en``
opens every clock gate whatever its enable. The test ports are on the
south edge of the spine. Every chain stays in one clock domain, and
because the kit's scan flop has only ``QN`` each stage inverts, so a chain
of odd length returns its pattern inverted.

===============  ========  ========  =======================================  ================
Level            Chains    Clock     Flops                                    Length
===============  ========  ========  =======================================  ================
``conv_engine``  0 to 15   ``clk``   chain ``4p + q`` is partition ``p``'s     1,798 to 1,799
                                     chain ``q``
``conv_engine``  16 to 19  ``clk``   the top's own                            1,968 to 1,972
``conv_engine``  20        ``pclk``  the top's own                            152
``strip_unit``   0 to 3    ``clk``   the partition's                          1,798 to 1,799
===============  ========  ========  =======================================  ================

The chain lengths are those that stitching wrote beside each netlist
(``scan_chains.txt``), and ``make scan-shift`` shifts a pattern through
every chain of the routed netlists (doc/verification.rst).

Resets
------

``rst_n`` resets the ``clk`` domain and is also the ARESETn of the AXI
link, so the chip must reset the NoC port with it. ``presetn`` resets the
``pclk`` domain alone. Both may be asserted at any time, asynchronously,
and each leaves reset through a two-flop synchronizer of its own domain,
so their release needs no timing against the clocks. The block bounds the reset
paths to one core period in ``func``. What each reset alone does at the
ports is in doc/interface.rst (Resets).

Inside the block the partitions' ``rst_n`` is synchronous and registered
at the pin. The top drives it straight from the core's reset synchronizer
and takes its own reset from one more stage, so both levels leave reset at
the same edge, three edges after ``rst_n`` rises, however short the pulse.
The top holds every ``clk_en`` high during reset and for four cycles after
it, so that every partition register sees the reset clocked.

Known weak points
-----------------

* Hold at the top's fast corner is 8.7 ps, on the input ``scan_in[16]``
  into the first register of its chain. The budget takes an input to change
  no earlier than the block's mean clock arrival, so a tester or NoC
  register clocked ahead of it eats into that margin.
* Flat timing runs the router's timer without its term for gate inputs
  that switch together, because sign-off's timer has none
  (runs/flat-3.rst). With that term, a partition's accumulator loop keeps
  10.2 ps of setup instead of 65.2 ps.
* The memories have no layout in the kit. Their cells are empty in the
  GDS, and power and drop rest on their Liberty power plus the
  specification's figures.
* Antennas are not judged, because the kit has no antenna rules.
* The hand-off SDC names one reference register for all corners, while
  sign-off times one corner a session and picks the register nearest that
  corner's mean. In such sessions on the flow's extraction of routes 4
  and 7 the port slacks moved by up to 0.2 ps in the partition and 1.5 ps
  at the top. The file was not timed on sign-off's own extraction.

The 1.2 GHz grade
-----------------

The grade is a second implementation of the shipped function (half-to-even
rounding) for a faster bin of the same slot: ``clk`` at 833 ps (1.2 GHz) at
the same slow corner, with the same 28 ps setup and 8 ps hold uncertainty,
5% derates and 10% on the memories. It is synthesized from the same patched
copy of the sources as release 1.0 and laid out anew at both levels, in the
same outlines. 1.06 GHz (release 1.0) stays the product that ships today,
and nothing above changes with the grade. Everything that is not named here
is as above.

Status: both levels of the grade give SIGNOFF PASS, and flat timing and
every target script pass on its netlists (grade-5 in runs/grade-1200.rst,
``make signoff-1200`` at commit 41f4b40). Release 1.1 is commit 6130aad,
whose release runs of both grade configurations from a clean checkout
(rel-1.1) gave the same verdicts and figures; the chip takes the grade's
views from a build of that commit.

Views
~~~~~

``make views-1200`` writes the same set of views as the table above, under
``build/strip_unit_1200/`` and ``build/conv_engine_1200/`` (``<dir>`` is
``<level>_1200``). The top's views include the grade's partition in all
four placements.

The top's abstract has release 1.0's outline, pins, pin shapes and pin
order (``make abstract-check-1200``, which compares the two abstracts and
fails on any moved pin), so the pin tables above serve the grade. The
grade's partition also kept every pin of 1.0's partition where it was.

Clocks
~~~~~~

=========  ============================  ==============================  ============================
Corner     ``clk``, mean at registers    ``pclk``, mean at registers     ``clk``, partition alone
=========  ============================  ==============================  ============================
slow       378.0 ps (1.0: 358.2)         66.3 ps (65.8)                  208.7 ps (209.8)
typical    281.6 ps (265.3)              48.0 ps (48.2)                  152.0 ps (152.8)
fast       227.6 ps (213.0)              37.6 ps (38.2)                  120.2 ps (120.9)
=========  ============================  ==============================  ============================

The means are those that ``make views-1200`` printed in grade-5. The chip
must clock the NoC's registers about 20 ps later against the block's
``clk`` pin than for release 1.0, or give that out of its own budget.

The top's tree is evened out once the memories hang on it and before any
hold repair (``clock_balance_skew`` in the grade's settings). In grade-5
the tree step estimated 74.8 ps of skew before that round and 66.8 ps
after it, with insertion from 165.4 ps (the partitions' ``clk`` pins, ahead
of the partitions' own insertion) to 411.5 ps, and sign-off measured
71.2 ps of clock skew at the top (release 1.0: 91.1 ps). The top holds
3,973 delay cells (``HB*``) against 2,328 in release 1.0; hold repair placed
3,612 of them against 2,166. The balancing did not bring the hold cells
down (runs/grade-1200.rst).

Budgets
~~~~~~~

The top's port budgets are those of release 1.0 in time (AXI and the
``clk`` scan ports 470 ps, APB 2.0 ns on ``pclk``, scan shift at 10 ns),
so that the chip's side of every port is unchanged. The resets, the
crossings between ``clk`` and ``pclk`` and the descriptor paths are bounded
by one core period, now 833 ps.

=========================  =========================  ==========================
Partition ports            ``func``                   ``shift``
=========================  =========================  ==========================
registered ports           0 to 500 ps, in and out    0 to 4.0 ns, in and out
``scan_in``, ``scan_out``  0 to 640 ps, in and out    0 to 4.0 ns, in and out
``clk_en``                 0 to 300 ps, in            0 to 4.0 ns, in
=========================  =========================  ==========================

The registered ports keep 60% of the period for the top, as in release
1.0. ``clk_en`` keeps 60% of what is left after the root gate's early
clock (as above, with 833 ps). The scan ports have no partner register at
the top: they cross the spine straight to the top's scan ports, and the
starting report (runs/grade-1200.rst) showed that the top needs 640 ps
for that wire and its 470 ps port budget, so the partition ends and starts
each chain on the register nearest its scan pin.

At the top the partner registers beside the partition pins keep the
floorplan of release 1.0 (within 25 um of their pins, 22.0 um at most in
the grade) and take the top's 500 ps of each partition port. The weight
broadcast keeps its stages and so its latency in cycles: the address
reaches each lane's operand register within the same six cycles, now of
833 ps. In the released layout timed at 833 ps (starting report) its
stages already met: the read registers +50.2 ps, the macro read +81.2 ps,
the copy +104.8 ps, the issue +149.9 ps, and the lanes' group and operand
registers in the partition +187.7 ps and +309.4 ps, so they needed no
gain.

What each class had to gain, from the starting report: the partition's
product register 73 ps, output transform 66 ps, input transform 48 ps,
accumulator loop 48 ps and scan ports 96 ps; the top's AXI class 29 ps and
scan ports 73 ps. Synthesis under the grade's constraints and the flow's
sizing, buffering and Vt repair (SLVT from 2.87% to 9.19% of the
partition's cells) closed the inner classes; the scan ports closed with
the 640 ps budget and the chain ends above. Useful skew, placement regions
and the partition's floorplan were not changed.

Timing
~~~~~~

=========================  ================  =================  ================
Figure (ps)                strip_unit_1200   conv_engine_1200   flat, both
=========================  ================  =================  ================
setup, slow (sign-off)     +11.3             +8.8               +21.7
hold, fast (sign-off)      +5.6              +10.5              +10.5
paths across partition     n/a               n/a                +24.7, +14.3
pins (setup, hold)
=========================  ================  =================  ================

The first two rows are sign-off's slacks on its own extraction and the
flat timing of ``make flat-timing-1200``, all in grade-5. The hand-off SDCs
of the grade, read back as above, gave these slacks on the flow's
extraction
(worst setup and hold; all compared slacks equal):

======================  =========  ===============  ===============  ===============  ======
Level                   Mode       Slow (ps)        Typical (ps)     Fast (ps)        Slacks
======================  =========  ===============  ===============  ===============  ======
``strip_unit_1200``     ``func``   +9.9, +23.6      +58.6, +13.8     +86.2, +5.6      2,568
``strip_unit_1200``     ``shift``  +5,633.7, +23.6  +5,737.9, +13.8  +5,796.8, +5.6   2,568
``conv_engine_1200``    ``func``   +5.8, +30.8      +107.9, +19.3    +155.0, +10.9    2,754
``conv_engine_1200``    ``shift``  +502.8, +30.8    +617.2, +19.3    +679.4, +10.9    2,748
======================  =========  ===============  ===============  ===============  ======

Setup margins are a tenth of release 1.0's: the grade closes 833 ps with
about 10 ps to spare at each level. The partition's thinnest hold is
5.6 ps at the fast corner, and flat timing, where hold inside a partition
reads a few picoseconds worse than alone, kept 10.5 ps.

Power, drop and cells
~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================  ==================
Figure                                 Grade (grade-5)     Release 1.0
=====================================  ==================  ==================
workload power, partition (TT)         108.1 mW            95.3 mW
workload power, block (TT)             519.0 mW            457.7 mW
idle standard-cell power               5.51% of full load  4.79%
drop, partition VDD / VSS              0.87% / 0.73%       0.77% / 0.65%
drop, top VDD / VSS                    1.28% / 1.12%       1.11% / 1.00%
drop, both levels VDD / VSS (3%)       2.15% / 1.85%       1.88% / 1.65%
SLVT share, partition / top (28%)      9.19% / 7.34%       2.87% / 4.33%
standard-cell area, partition / top    5,815 / 4,858 um2   5,733 / 4,774 um2
=====================================  ==================  ==================

Power and drop grow with the clock: the memories' power is scaled by
943/833 in the grade's limits (3.40, 5.66 and 1.70 mW), and most of the
block's power is theirs. The supply feed points are those of release 1.0's
grid, written again from the grade's routed supply pins
(``signoff/*_1200.sources.toml``).

Release 1.2: what changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the same grade recovered for power and area: the same
function, clock, corners, outlines, pins, pin order and port budgets, so
the chip integrates it as it would release 1.1, with the clock means
below. Release 1.2 is commit 917c860, whose release runs of both grade
configurations (rel-1.2b) gave SIGNOFF PASS with the lock and record
compared, and the chip takes the grade's views from a build of that
commit. The partition's figures here are from rec-2, a clean build of
commit ce2b1da, and the top's from rec-3 and rec-4 (commits 7efa98a and
c8faca9, the same layout), all in runs/recovery-1200.rst.

Clock gates. Synthesis turns the hold multiplexers of the partition's
register banks into 959 of the kit's gates (ICGx1) behind the root gate
``u_clock_gate``. Their test enables are on ``scan_en``, so they are open
while the chains shift, and ``clk_en`` still stops the whole partition. The
top keeps the gates of its RTL alone.

Clocks. The partition's registers are reached later through the gates, so
the chip sees the partition's own insertion and the top's mean arrival
move:

=========  ============================  ==============================
Corner     ``clk``, partition alone      ``clk``, top (sign-off mean)
=========  ============================  ==============================
slow       235.1 ps (1.1: 208.4)         379.0 ps (1.1: 381.1)
typical    171.3 ps (152.1)              284.5 ps
fast       135.9 ps (120.5)              231.6 ps
=========  ============================  ==============================

The partition's means are the mean latencies of its 7,195 registers in
sign-off's functional timing runs (rec-2's layout, and grade-5's for 1.1).
The top's are sign-off's mean arrivals at its own registers (rec-3), 2.1 ps
earlier at SS than in release 1.1, so the NoC's registers keep the clocking
that they had against the block's ``clk`` pin for 1.1. The top's clock skew
at sign-off is 73.3 ps (1.1: 71.2 ps).

Timing views. The partition's views are written as before, each corner in
a session of its own, from its functional SDC. The top's hand-off SDCs of
both modes read back alone with no slack different.

Timing. Partition setup +9.5 ps and hold +2.0 ps, top +28.7 ps and +6.7 ps,
flat +14.2 ps and +6.8 ps, in both modes at SS and FF. The partition's
thinnest hold is the scan input of a chain's head, whose delay is built
from SLVT buffers on the routed database.

Power and drop. The engine's standard cells draw 71.5 mW at full load (bench
at 833 ps; 1.1: 99.3 mW) and 6.80% of that idle. With macros, sign-off's
workload power is 101.3 mW a partition (108.1) and 491.6 mW for the block
(519.0). The drop is 0.87% / 0.73% in the partition, 1.17% / 1.04% at the
top and 2.04% / 1.78% summed (VDD / VSS), against 1.0%, 2.0% and 3%.

Cells. 29,858 and 26,110 placed cells (39,362 and 28,752) on 5,235 and
4,688 um2 (5,815 and 4,858), with 802 and 1,095 cells from hold repair
(1,894 and 3,612).
