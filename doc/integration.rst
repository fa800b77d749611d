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

The chip receives release 1.3, commit 978643f, in one of two
configurations:

* 1.06 GHz: the changed design, that is the frozen top with the changed
  partition (half-to-even rounding, doc/spec.rst) in all four placements.
  Sign-off judges it as ``strip_unit_eco`` and ``conv_engine_eco``, and
  ``make signoff`` builds it. The sections up to the last one describe this
  configuration.
* 1.2 GHz: the grade, both levels laid out anew for an 833 ps clock in the
  same outlines, judged as ``strip_unit_1200`` and ``conv_engine_1200`` and
  built by ``make signoff-1200``. Its last section gives what differs.

Each of the four sign-off configurations gives SIGNOFF PASS in a run with
``--record`` (mend-2 to mend-4) and again as a release run (``--release``,
rel-1.3a and rel-1.3b), with the record compared and the same figures.

The figures of the 1.06 GHz configuration come from two runs recorded in
runs/mend.rst: mend-1, the ``make signoff`` of commit 60d2c90, which built
both levels, applied the rounding ECO and wrote the views and hand-off SDCs,
and mend-3 (commit 33193b8), which judged the changed design on those
layouts with sign-off, flat timing and the target scripts. The commits from
60d2c90 to 978643f change no RTL, and their flow changes act on the grade
alone: mend-4 built the frozen levels' last stages again at 978643f and got
the same DEF files. Where a figure comes from another run or from a view,
or no run measured it, the text says so.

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
count from the mean arrival of each clock at the block's registers, so the
chip must clock the NoC's and the APB bridge's registers later than the
block's clock pin by about that mean, or give the difference out of its own
budget.

=========  ==========================  ==========================
Corner     ``clk``, mean at registers  ``pclk``, mean at registers
=========  ==========================  ==========================
slow       363.0 ps                    65.8 ps
typical    267.2 ps                    48.1 ps
fast       213.4 ps                    38.1 ps
=========  ==========================  ==========================

The means are those that ``make handoff`` printed in mend-1 (the log
beside each SDC), on the flow's extraction; the hand-off SDCs refer their
budgets to them. Sign-off's timing runs of mend-3, on its own extraction,
give 366.9, 271.2 and 217.4 ps for ``clk`` and 65.2, 47.8 and 37.9 ps for
``pclk``, and a clock skew of 55.1 ps across the top's registers.

Clock gating sits at the roots. In the top, ``u_gate_weights``,
``u_gate_broadcast`` and ``u_gate_dma`` are placed in the band between the
weight banks, and each of the 32 entries of the AXI output FIFOs has a gate
of its own. Each partition has one gate, ``u_clock_gate``, 52 um in from
its pin edge and level with its ``clk`` pin, and every register and memory
of the partition is clocked through it. Its enable is the port
``clk_en``, which the group sequencer drives, and ``scan_en`` forces it
open.

The partition's timing views carry its insertion delay from ``clk`` to its
registers as a function of the slew at ``clk``. At the top that slew
(rising, at the four partitions' ``clk`` pins) is 28.0 to 31.8 ps at the
slow corner, 21.4 to 25.2 ps at the typical and 18.4 to 22.4 ps at the
fast, as sign-off's timing runs of mend-3 read it.

=========  =================================  ==============================
Corner     Insertion at 20 ps of clock slew   Mean of the partition alone
=========  =================================  ==============================
slow       183.2 to 218.4 ps                  211.0 ps
typical    134.4 to 162.4 ps                  153.6 ps
fast       107.1 to 130.6 ps                  121.7 ps
=========  =================================  ==============================

The insertion is the rising edge's ``min_clock_tree_path`` to
``max_clock_tree_path`` of the changed partition's
``strip_unit_<corner>.lib`` (the views that mend-3 judged), and the mean is
that of the partition's own hand-off session in mend-1. The top's tree
builder reads the slow view and balances the partition's registers against
its own, so the partitions' ``clk`` pins are clocked about one partition
insertion before the top's mean. The arrival at those pins was not measured
on these layouts.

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
``strip_unit``   ``func``   +29.5, +27.8     +179.7, +20.3    +215.9, +12.5    2,568
``strip_unit``   ``shift``  +5,634.0, +27.8  +5,737.9, +20.3  +5,796.2, +12.5  2,568
``conv_engine``  ``func``   +54.6, +33.0     +168.5, +19.8    +222.1, +11.0    2,754
``conv_engine``  ``shift``  +607.3, +33.0    +724.4, +19.8    +787.5, +11.0    2,748
===============  =========  ===============  ===============  ===============  ======

Each cell gives the worst setup and hold slack, the same with both files,
and the last column counts the slacks that were compared, with 0 that
differ. These are the changed design's files (``make views-eco`` in
mend-1), on the flow's own extraction, which differs from sign-off's:
sign-off gives the changed partition +44.1 ps of setup and +10.9 ps of hold
and the top +59.5 ps and +10.8 ps (mend-3).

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

Every port but ``clk_en`` has a register at the pin, and for every port but
``rst_n`` the top's partner register sits within 25 um of it, 22.5 um
away at most (the top's floorplan check, fp-1.3 in runs/mend.rst; the
grade's top gives the same in mend-4). ``rst_n`` has no partner, because it comes from
the core's reset synchronizer. The top takes 60% of the period, which must
cover its own clock skew against the partition's mean and the wire, and the
partition keeps 40% for the path from the pin to its register and the hold
buffers there. The minimum of 0 takes the top's partner registers to be
clocked at the partition's mean arrival. A partner that launches earlier, or
captures later, than that eats into the partition's hold margin.

``clk_en`` ends on the root gate, which is clocked about one insertion
delay before the registers. From the mean that leaves about 600 ps (943 ps
less 250 ps of insertion, 60 ps of gate setup and 28 ps of uncertainty),
and the top takes 60% of it. The routed partition keeps 217.0 ps of setup
on ``clk_en`` at the slow corner. Against the other budgets it keeps at
least 97.8 ps of setup (into ``out_data[16]``) and 13.7 ps of hold (from
``cfg_height[6]``, fast corner) at its ports. These slacks are those of the
changed partition's hand-off session in mend-1.

Flat timing of both levels with extracted parasitics meets in both modes at
the slow and fast corners (``make flat-timing-eco`` in mend-3): +32.9 ps of
setup and +10.8 ps of hold, and +32.9 ps and +32.1 ps on the paths across
partition pins.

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
at the typical corner (0.7 V) with the workload's power: 95.6 mW in each
partition and 458.8 mW for the whole block (mend-3).

=============  ==============  ==============  ==============
Level          Budget          VDD             VSS
=============  ==============  ==============  ==============
strip_unit     1.0% (7 mV)     0.77%           0.65%
conv_engine    2.0% (14 mV)    1.19%           1.13%
Sum            3%              1.96%           1.78%
=============  ==============  ==============  ==============

The levels' figures are sign-off's in mend-3, and the sum is theirs added.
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
``conv_engine``  16 to 19  ``clk``   the top's own                            1,974 to 1,978
``conv_engine``  20        ``pclk``  the top's own                            152
``strip_unit``   0 to 3    ``clk``   the partition's                          1,798 to 1,799
===============  ========  ========  =======================================  ================

The chain lengths are those that stitching wrote beside each netlist
(``scan_chains.txt``), the same in both configurations, and
``make scan-shift`` shifts a pattern through every chain of the routed
netlists (doc/verification.rst; all 4 and all 21 chains in mend-3 and
mend-4).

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

* Hold at the top's fast corner is 10.8 ps, from the input
  ``s_apb_pwdata[15]`` into ``u_apb_regs.out_address[10]`` (sign-off in
  mend-3). The budget takes an input to change no earlier than the mean
  arrival of ``pclk`` at the block's registers, so an APB bridge register
  clocked ahead of that eats into the margin.
* Flat timing runs the router's timer without its term for gate inputs
  that switch together, because sign-off's timer has none. What that term
  would take from the slacks was not measured on these layouts.
* The memories have no layout in the kit. Their cells are empty in the
  GDS, and power and drop rest on their Liberty power plus the
  specification's figures.
* Antennas are not judged, because the kit has no antenna rules.
* The hand-off SDC names one reference register for all corners, while
  sign-off times one corner a session and picks the register nearest that
  corner's mean. How far the port slacks move between the two was not
  measured on these layouts, and the file was not timed on sign-off's own
  extraction.

The 1.2 GHz grade
-----------------

The grade is a second implementation of the shipped function (half-to-even
rounding) for a faster bin of the same slot: ``clk`` at 833 ps (1.2 GHz)
at the same slow corner, with the same 28 ps setup and 8 ps hold
uncertainty, 5% derates and 10% on the memories. It is synthesized from the
same patched copy of the sources as the 1.06 GHz configuration and laid out
anew at both levels, in the same outlines. Everything that is not named
here is as above.

Status: both levels give SIGNOFF PASS in runs with ``--record``, the
partition in mend-2 (commit 548a494) and the top in mend-4 (commit
978643f, with mend-2's partition), and again as release runs in rel-1.3b. Flat timing and every target script
pass on its netlists in mend-4, except the floorplan check's utilization of
the partition: 48.5% of the placeable rows against the starting 54%, a row
of the pending list (README). The figures below come from these two runs,
and the views and hand-off SDCs of both levels from ``make views-1200`` in
mend-4.

Views
~~~~~

``make views-1200`` writes the same set of views as the table above, under
``build/strip_unit_1200/`` and ``build/conv_engine_1200/`` (``<dir>`` is
``<level>_1200``). The top's views include the grade's partition in all
four placements.

The top's abstract has the 1.06 GHz top's outline, pins, pin shapes and
pin order (``make abstract-check-1200``, which compares the two abstracts
and fails on any moved pin; 0 moved in mend-4), so the pin tables above
serve the grade.

Clocks
~~~~~~

=========  ============================  ==============================  ============================
Corner     ``clk``, mean at registers    ``pclk``, mean at registers     ``clk``, partition alone
=========  ============================  ==============================  ============================
slow       425.0 ps                      68.1 ps                         244.6 ps
typical    310.6 ps                      49.6 ps                         178.3 ps
fast       246.2 ps                      39.1 ps                         141.3 ps
=========  ============================  ==============================  ============================

The means are those that ``make views-1200`` printed in mend-4. The chip
must clock the NoC's registers about 62 ps later against the block's
``clk`` pin than for the 1.06 GHz configuration, or give that out of its
own budget. Sign-off's timing runs give the top 428.1, 314.3 and 250.2 ps
for ``clk`` (mend-4) and the partition alone 244.2, 178.2 and 141.5 ps
(mend-2).

The partition's registers are clocked through 959 of the kit's clock gates
(``ICGx1``), into which synthesis turned the hold multiplexers of its
register banks, behind the root gate ``u_clock_gate``. Their test enables
are on ``scan_en``, so they are open while the chains shift, and ``clk_en``
still stops the whole partition. The top keeps the gates of its RTL alone.
Through the gates the partition's insertion at 20 ps of clock slew spans
183.7 to 260.1 ps at the slow corner, 134.1 to 191.6 ps at the typical and
106.0 to 153.1 ps at the fast (``strip_unit_<corner>.lib`` of mend-4).

The top's tree is evened out once the memories hang on it and before any
hold repair (``clock_balance_skew`` in the grade's settings). Sign-off
measured 55.7 ps of clock skew at the top in mend-4, not the 25 ps that the
balancing round aims for.

Budgets
~~~~~~~

The top's port budgets are the 1.06 GHz configuration's in time (AXI and
the ``clk`` scan ports 470 ps, APB 2.0 ns on ``pclk``, scan shift at
10 ns), so that the chip's side of every port is unchanged. The resets, the
crossings between ``clk`` and ``pclk`` and the descriptor paths are bounded
by one core period, here 833 ps.

=========================  =========================  ==========================
Partition ports            ``func``                   ``shift``
=========================  =========================  ==========================
registered ports           0 to 500 ps, in and out    0 to 4.0 ns, in and out
``scan_in``, ``scan_out``  0 to 640 ps, in and out    0 to 4.0 ns, in and out
``clk_en``                 0 to 300 ps, in            0 to 4.0 ns, in
=========================  =========================  ==========================

The registered ports keep 60% of the period for the top. ``clk_en`` keeps
60% of what is left after the root gate's early clock (as above, with
833 ps). The scan ports have no partner register at the top: they cross
the spine straight to the top's scan ports, which keep their 470 ps budget,
and the wire across the spine needs the 640 ps (runs/grade-1200.rst), so
the partition ends and starts each chain on the register nearest its scan
pin.

At the top the partner registers beside the partition pins keep the
floorplan of the 1.06 GHz top (within 25 um of their pins, 22.5 um at most,
floorplan check in mend-4) and take the top's 500 ps of each partition
port. The weight broadcast keeps its stages and so its latency in cycles:
the address reaches each lane's operand register within the same six
cycles, here of 833 ps.

Timing
~~~~~~

=========================  ================  =================  ================
Figure (ps)                strip_unit_1200   conv_engine_1200   flat, both
=========================  ================  =================  ================
setup, slow (sign-off)     +4.3              +37.4              +23.8
hold, fast (sign-off)      +6.9              +6.8               +1.6
paths across partition     n/a               n/a                +43.3, +9.8
pins (setup, hold)
=========================  ================  =================  ================

The first two columns are sign-off's slacks on its own extraction (mend-2
and mend-4), and the last is ``make flat-timing-1200`` in mend-4. The
thinnest paths: in the partition, setup from ``scan_in[0]`` into a product
register's scan input and hold from ``scan_in[3]`` into the head of its
chain, whose delay is built from SLVT buffers on the routed database; at
the top, setup from ``m_axi_wready`` into the write-data skid buffer and
hold on a scan link between two entries of the AXI master's output FIFOs;
in flat timing, setup into ``m_axi_wdata[76]`` and hold from
``m_axi_rdata`` into ``u_axi_master.r_data[98]``. The hand-off SDCs of the
grade, read back as above, gave these slacks on the flow's extraction
(worst setup and hold; all compared slacks equal, mend-4):

======================  =========  ===============  ===============  ===============  ======
Level                   Mode       Slow (ps)        Typical (ps)     Fast (ps)        Slacks
======================  =========  ===============  ===============  ===============  ======
``strip_unit_1200``     ``func``   +4.2, +19.7      +51.0, +10.8     +75.0, +7.7      2,568
``strip_unit_1200``     ``shift``  +5,593.6, +19.7  +5,708.7, +10.8  +5,773.1, +7.7   2,568
``conv_engine_1200``    ``func``   +33.4, +6.1      +116.4, +12.4    +155.2, +10.4    2,751
``conv_engine_1200``    ``shift``  +526.1, +6.1     +633.9, +12.4    +690.3, +10.4    2,745
======================  =========  ===============  ===============  ===============  ======

The grade closes 833 ps with 4.3 ps of setup to spare in the partition, and
flat timing keeps 1.6 ps of hold at the AXI read data.

Power, drop and cells
~~~~~~~~~~~~~~~~~~~~~

=======================================  ==================  ==================
Figure                                   Grade               1.06 GHz
=======================================  ==================  ==================
workload power, partition (TT)           101.5 mW            95.6 mW
workload power, block (TT)               492.2 mW            458.8 mW
standard-cell power at full load         72.173 mW           87.750 mW
idle standard-cell power                 6.74% of full load  4.99%
drop, partition VDD / VSS                0.87% / 0.73%       0.77% / 0.65%
drop, top VDD / VSS                      1.21% / 1.48%       1.19% / 1.13%
drop, both levels VDD / VSS (3%)         2.08% / 2.22%       1.96% / 1.78%
SLVT share, partition / top (28%)        4.66% / 6.65%       7.37% / 4.61%
placed cells, partition / top            30,045 / 25,822     38,104 / 27,976
standard-cell area, partition / top      5,244 / 4,689 um2   5,726 / 4,812 um2
hold-repair cells, partition / top       870 / 967           not counted
=======================================  ==================  ==================

The grade's column comes from mend-4 and, for the partition's sign-off
figures, mend-2; the 1.06 GHz column from mend-3. Workload power, drop,
cells and area are sign-off's. Standard-cell power at full load and its
idle share come from the idle-power script with the bench at each
configuration's own period; with the bench at 943 ps the grade draws
64.815 mW (mend-4). Hold-repair cells are counted by ``make
hold-cells-1200``, which no run made for the 1.06 GHz configuration.

Power and drop grow with the clock: the memories' power is scaled by
943/833 in the grade's limits (3.40, 5.66 and 1.70 mW), and most of the
block's power is theirs. The supply feed points are those of the 1.06 GHz
grid, written again from the grade's routed supply pins
(``signoff/*_1200.sources.toml``).
