Floorplan and power grid
========================

The engine is laid out in two levels. The partition ``strip_unit`` is
placed, routed and abstracted once and then used four times in the top
``conv_engine``, which adds the spine: the weight macros, the broadcast
registers, the AXI master, the APB port and the sequencer. Both levels are
built by the same stages (floorplan, power grid, scan replacement, global
placement, scan stitching, detailed placement), and every size below is
computed by the floorplan stage from the synthesized netlist on each run, so
the figures here are one worked example. They come from the netlists at the
time of writing, a partition of 34,218 cells (7,195 flops) and a top of
19,182 cells besides the partitions, and they move a little with every change
to the RTL until the outline is frozen.

Partition
---------

Outline
~~~~~~~

We size the partition from its placeable rows. Utilization is the standard
cell area of the scan netlist, taken at the floorplan with every flop
already counted as its scan twin, over the area of the tapped rows that
logic may use. Macros, their halos and the pin channels are not part of that
area, because they hold no logic.

=================================  ==========  ==========================================
Item                               Area (um2)  How it is found
=================================  ==========  ==========================================
Cells of the scan netlist          5,344       synthesis, flops counted as SDFH
Placeable rows at 54%              9,897       5,344 / 0.54
Line-buffer group and halo         7,579       2 x (86.88 + 1.08) x (42.0 + 1.08)
Tile-store column and halo         572         (6.08 + 2.16) x (67.2 + 2.16)
Core                               18,047      sum of the three above
=================================  ==========  ==========================================

The core's aspect is not free. The top places two partitions each side of a
113 um spine with a 10 um channel between north and south, and its outline
must come out at 1.6:1. The floorplan therefore finds the partition width by
bisection on the top's ratio, then snaps the height to 8 rows (2.16 um, so
that macros flush with the core edge stay on M4 tracks) and takes the width
that keeps the area. With the figures above this gives a core of 149.3 x
121.0 um and a die of 153.6 x 125.3 um (a 2.16 um margin all round). The plan
expected 128 x 108 um, because it assumed 3,300 um2 of cells for 26,000
cells. The same netlist gives 9,912 um2 of placeable rows and 53.9% at the
floorplan, and 55.7% after placement, once repair has sized and buffered.
Once the RTL is frozen, ``frozen_core_size`` in the partition's settings
holds the outline and the derivation is skipped.

Macros
~~~~~~

All ports sit on the west edge, so the line buffers, which talk to the
ports least, go to the east end. The eight ``fakeram_256x64`` macros form
two rows of four, one along the north edge and one along the south edge,
each flush with the core. Their pins are on one vertical edge on M4, so they
are placed R0 (pins west) or MY (pins east) and never rotated. In a row the
two macros of a pair face each other across a 10 um pin channel, and the
pairs abut back to back. From west to east a row reads::

   | MY  ->| channel |<-  R0 | MY  ->| channel |<-  R0 |  east edge
   |       first pair        |       second pair       |

The arrows mark the pin edges. The north row holds pairs 0 and 1 and the
south row pairs 2 and 3.

A pair is one pixel in two macros with one address, so its address and
control wires stay inside one channel. The channels open into the band
between the two rows, where the output transform writes and the input
transform reads.

The four ``fakeregfile_32x46`` tile-store macros stand in a column 13 um
inside the core's west edge, centred on its mid-point and mirrored so that
their pins face east towards the lanes. The broadcast enters next to them at
mid-edge, so the 160-bit tile-store read and the weights meet in the lanes
without crossing the partition.

Halos of 1.08 um (four rows) hold no rows. The pin channels keep their rows
and taps but are an exclusive region with an empty group, so that no logic
is placed there. They are meant for the hold buffers of the macro inputs,
which need 50 ps of hold each: a 256x64 macro has 74 data inputs, five
buffers each are 370 buffers, and the two macros on a channel need about
54 um2 of the channel's 328 um2 of rows. The hold repair after the clock
tree must add its buffers to the ``pin_channels`` group, or they are kept
out too.

Requantizer and spares
~~~~~~~~~~~~~~~~~~~~~~

The requantizer is placed as an inclusive region at the west mouth of the
band between the line-buffer rows, about 21 x 22 um at 60% density, and a
reserved area next to it (4 um wide) receives 60 spare cells and 8 tie
cells after global placement. The spares are NAND, NOR, inverter, buffer,
XOR, XNOR, AOI, OAI, AO, OA and majority gates and six flops, inputs tied
low. The gates are dont_touch, the flops are not, because the tree builder
stops on a dont_touch flop.

The first region was against the east edge of the band, which is also
beside the macros. The placer, however, pulls the output transform west
towards the lanes that feed it, and the multiplier path from
``biased_q`` into the requantizer then ran 84 um (247 um of wire) and
missed by 104 ps at placement, with 165 ps of wire where a straight wire
would take 28 ps. Moving the region to the west mouth of the band put it
next to the output transform, and the same netlist met with 16 ps to spare.
The miss was the floorplan's, not the logic depth's: the path has 647 ps of
logic against 873 ps required.

Pins
~~~~

Every port is on the west edge, on M4 and M6 alternately, so that
neighbours are on different layers. ``clk`` is at mid-edge and the pins
are spread at one pitch from there in both directions, in data-flow order
from north to south:

============================================  =====  ===========================================
Pins, north to south                          Count  Why there
============================================  =====  ===========================================
``st_*``, ``cfg_*``                           28     towards the sequencer at the top's north end
``in_*``                                      129    input pixels, towards the AXI master
``rst_n``, ``clk_en``, other ``bc_*``         25     tags and parameters, just north of the clock
``clk``                                       1      mid-edge
``bc_weight``                                 128    just south of the clock
``out_*``                                     129    output pixels
``scan_*``                                    9      south end
============================================  =====  ===========================================

With 447 pins on 125 um the pitch is 0.23 um, so each layer carries a pin
every 0.46 um.

Top
---

Outline
~~~~~~~

The spine holds one row of four weight macros (16.72 um each), one 10 um pin
channel between the middle two, and a side strip each side at least 18 um
wide, so that its rows are tapped and hold the registers that face the
partitions: 4 x 16.72 + 10 + 2 x 18.04 = 112.97 um. The die is then

* width: 2 x 153.58 + 112.97 + 2 x 2.16 = 424.4 um
* height: 2 x 125.28 + 10.8 + 2 x 2.16 = 265.7 um

which is 1.598:1. The channel between north and south partitions is 10 um
rounded up to 8 rows (10.8 um), and each partition is then placed at a
height that is a whole number of 0.192 um, so that its M4 and M6 pins land
on the top's tracks. That leaves 10.46 um of plain channel, against the
limit of 12 um. The channels are an exclusive region, free of cells, so that
they stay open for routing.

=============  ========  ===========  ===================
Partition      Place     Orientation  Ports face
=============  ========  ===========  ===================
``u_strip0``   NW        MY           east, the spine
``u_strip1``   NE        R0           west, the spine
``u_strip2``   SW        MY           east, the spine
``u_strip3``   SE        R0           west, the spine
=============  ========  ===========  ===================

Weight macros and partner registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank A (macros 0 to 3) sits above the centre and bank B (4 to 7) below,
with a 16.2 um band between them, level with the channel between the
partitions, for the spine read register and the broadcast root. In each row
the macros are R0, MY, channel, R0, MY from west to east, so the middle pair
faces the pin channel and the outer macros face the side strips. The pin
channel is an exclusive region like the partition's, with room for the
hold buffers of 138 inputs on each of its two macros (about 100 um2 of
658 um2).

Every partition port is registered at the pin inside the partition, and its
partner register at the top must be within 25 um of the pin. The floorplan
finds the partners by connectivity, not by name: the register that drives
each partition input, or that each partition output loads, through any
buffers (431 per partition). The side strip beside each partition is cut
into bins of 6.48 um, and each register is held in the bin of its pin by an
inclusive region. That bounds the distance by the strip width plus one bin,
15.9 + 6.5 = 22.4 um, and the placed top has 22.1 um at most. Four pins of
each partition (``out_valid``, ``st_ready``, ``st_row_free``, ``st_idle``)
feed logic at the top rather than a register, and ``rst_n`` comes from the
core's reset synchronizer, so these have no partner.

Pins
~~~~

AXI4, APB, ``irq`` and the clocks and resets leave the north edge above the
spine, on M5 and M7, so that no port wire crosses a partition. ``clk`` is in
the middle, the APB side and the AXI read channels west of it, ``rst_n`` and
the AXI write channels east of it (495 pins at 0.19 um). The test and scan
ports use the south edge of the spine.

Power grid
----------

The partition's grid ends on M6, whose straps are its supply pins. The top
runs M7 straps across the partitions, which land on those M6 straps, and an
M8 and M9 mesh above, fed from flip-chip bumps on M9.

=======  ===========  ============  ==========  ==============================================
Layer    Use          Width (um)    Pitch (um)  Level
=======  ===========  ============  ==========  ==============================================
M1, M2   rails        0.018         0.54        both
M5       straps       0.12          5.4         both; 2.16 over the line buffers and the top's
                                                weights, 1.08 over the tile store
M6       straps       0.288         2.7         partition, its supply pins
M6       straps       0.288         5.4         top
M7       straps       0.544         10.8        top, over the spine and the channels
M7       lattice      0.64, 0.544   9.771       top, over each partition (see below)
M8       mesh         0.96          2.92        top
M9       mesh, bumps  0.96          2.92        top, the supply pins
=======  ===========  ============  ==========  ==============================================

The macros' supply pins are M4 bars across the whole macro, so each macro
gets M5 straps of its own, joined to the M6 straps above. A register file of
the tile store draws about 7 mW in sign-off's workload through eleven bars
0.096 um wide, so its straps are twice as dense as those over the line
buffers, and the partition's M6 straps are at 2.7 um, so that short M5
leads from every bar to a supply pin.

Over each partition the top's M7 forms a lattice centred on the partition,
with a pitch of 9.771 um, a sixth of the distance from the partition's
centre to the tile-store column. Each lattice line carries a 0.64 um VDD
strap and a VSS strap of 0.544 um 1.2 um to each side. The lattice is the
same seen from a mirrored partition, so the west pair and the east pair
land on the same points, and it puts a landing right above the tile store.
Sign-off draws each partition's current on its M6 straps at its centre, and
the VDD strap on the centre line takes it there without a run along M6.

M8 and M9 carry power alone, so their pitch costs no routing. They stay
below 1 um wide, because from that width on the spacing rule asks 1 um,
and at 0.96 um with 0.5 um between them they give the most metal. The vias
from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the cut spacing rules.

IR budget
~~~~~~~~~

The specification allows 3% of static drop per rail. The drops of the two
levels add, so the budget is split as 1.0% in the partition and 2.0% at
the top. Sign-off judges the drop at the typical corner (0.7 V), which makes
7 mV for the partition and 14 mV for the top.

The partition is fed where the lattice lands on its M6 straps, the top at
its bumps. Each rail has a bump every 40 um both ways, VDD and VSS in
alternate rows of the same columns, which pass 6.7 um from each
partition's centre line, and the feed points are spread along the M9
straps under each 16 um pad. ``scripts/supply_sources.py`` writes both
point lists from the routed layouts into ``signoff/*.sources.toml``.

Sign-off loads each macro with its Liberty power at the workload's activity
plus the specification's figure (3 mW per 256x64, 1.5 mW per 32x46, 5 mW per
256x128), and each partition at the top with the power of the partition's
own run. runs/power-grid.rst has the grids that were tried.

============  ==========  =================  =================  ============
Level         Power (mW)  VDD                VSS                Budget
============  ==========  =================  =================  ============
strip_unit    95.6        5.4 mV (0.77%)     4.6 mV (0.65%)     7 mV (1.0%)
conv_engine   458.8       8.3 mV (1.19%)     7.9 mV (1.13%)     14 mV (2.0%)
============  ==========  =================  =================  ============

The figures are sign-off's for release 1.3's 1.06 GHz configuration, the
changed design judged in mend-3 (runs/mend.rst). The sum of both levels is
1.96% on VDD and 1.78% on VSS, inside the 3% per rail. At the top the worst
points are clock leaf buffers at the north end of the spine. The flow's own
estimate after placement (``make ir-estimate-<level>``) uses the
place-and-route tool's solver, which joins a macro's bars to the grid
differently and reads the partition higher: 1.75% on an earlier release's
placement. It was not run on release 1.3's layouts.

Scan
----

Scan replacement runs after the power grid. Every ``DFFHQN`` becomes the
``SDFH`` of the same drive; both have only QN, so the data path keeps its
polarity, and each chain link inverts (the shift test must count that). A
``DFFHQx4`` would get an inverter behind QN. The reset synchronizers use
asynchronous flops, which have no scan twin, and are left alone.

Chains are stitched after global placement, by location and one clock
domain per chain. The clock of each flop is traced back through buffers and
clock gates to its port. The flops of a domain are cut into horizontal slabs
of equal count, one per chain, and each slab is ordered in 5.4 um bands,
alternately east and west. A synchronizer's first stage is put right before
its own second stage, so that no chain starts from, or ends on, a first
stage. The chain output replaces the tie that the RTL put on ``scan_out``.

``scan_en`` gets a tree of its own: sinks in the same order, 24 to a
``BUFx4`` placed at their centre, and the buffers likewise up to the port.
Buffers that repair may have put on the net are taken out first, so that
the tree is the same whether or not the constraints held ``scan_en`` at 0
while repair ran.

=============  =====  =======================  ==========================
Level          Clock  Chains                   Flops
=============  =====  =======================  ==========================
strip_unit     clk    ``scan_in/out[3:0]``     1,798 to 1,799 each
conv_engine    clk    ``scan_in/out[19:16]``   1,968 to 1,972 each
conv_engine    pclk   ``scan_in/out[20]``      152
=============  =====  =======================  ==========================

The scan_en tree has 300 and 13 buffers in the partition, 337 and 15 at the
top.

Placement results
-----------------

Placement is timing-driven with ideal clocks, at the slow corner (SS,
0.63 V, 100 C) with the scan flops, the clock gates, 5% derates and the
uncertainties of the functional constraints. Each level then gets design
repair, a setup repair pass and detailed placement. Congestion comes from a
global route of a copy.

=============  ===========  ===========  ===========  =========================
Level          WNS (ps)     TNS (ps)     Hold (ps)    Rows used after placement
=============  ===========  ===========  ===========  =========================
strip_unit     +24          0            -5.6         55.7%
conv_engine    +14          0            -5.0         25.1% of the spine
=============  ===========  ===========  ===========  =========================

The target after placement is -47 ps (5% of the period) at both levels. The
figures move by 20 to 40 ps between netlists of the same RTL. Two misses
were seen on the way, both the floorplan's, and both were fixed there:

* In the partition, the requantizer region against the east edge put the
  multiplier 84 um from its input registers (-104 ps, see above).
* Repair put buffers for the line-buffer write data into the pin channels,
  where the exclusive region is, and legalization pushed them up to 40 um out
  of the channel, to -99 ps. Buffers and inverters that repair places in a
  channel now join its group, and a second repair follows legalization.
  The channels then hold 76 buffers in the partition and 1,008 at the top
  (about 74 of the top channels' 1,306 um2 of rows), a small part of the
  room kept for hold buffers. A cell of the group that repair turns into
  logic (a ``remap`` cell) or sizes to a clock inverter leaves the group
  before legalization: in the grade's top, six such logic cells and two
  clock inverters had stayed in the channels and failed the floorplan check.

At the top the worst endpoints are scan outputs, which the functional
constraints time against the AXI budget. On another netlist the worst was
``m_axi_wready`` into the W skid buffer (-12 ps), with 131 ps of logic and
143 ps of wire where a straight wire takes 14 ps, because the skid's data
comes from the output FIFOs further down the spine. A region for the skid
under the north pins is the next step if it returns.

Both levels route by the global-route estimate: the tightest spot asks for
118% of what detailed routing fills with ease in the partition (at the west
end of the north macro row) and 117% at the top, in the spine.

Hold is only indicative until the clock tree is built.

Checks
------

The stitching stage stops the flow on a constraint that matches nothing, an
unconstrained endpoint, an unconnected supply pin or a macro outside the
core or turned, so the partition's flow in CI fails on them, and so does the
top's. Sign-off's early run (constraints and taps) passes on both placed
levels.

The floorplan check then holds each placed level to its targets and prints
every figure:

* utilization over placeable rows, 54% within one point, on the scan netlist
  at the floorplan
* no cell in a macro halo, only buffers and ties in the pin channels, and
  nothing in the channels between partitions
* every partition port on the west edge on M4 or M6, ``clk`` within 1 um of
  mid-edge and ``bc_*`` in the middle half, and AXI, APB and ``irq`` on the
  top's north edge
* macros R0 or MY, inside the core and apart, and partitions facing the spine
* channels between partitions of at most 12 um, and every partner register
  within 25 um of its pin
* signal routing on M2 to M6 in the partition and M2 to M7 at the top
* the chains, traced from each ``scan_in`` through SI and QN to its
  ``scan_out``, one clock domain each, none ending on a synchronizer's first
  stage, and every scan flop on a chain

The chain trace follows buffers, inverters and delay cells, but not the
clock inverters (``CKINVDC``) that setup repair may size onto a chain's
wire. On the 1.06 GHz top's placement at commit ce2b1da, before the mends,
it read three chains as cut at such a cell in ``u_axi_master`` and 3,567
scan flops off chains, while the routed netlist's 21 chains shifted end to
end in the scan-shift check. The top's floorplan check is not among the
1.06 GHz configuration's targets but among the grade's. On release 1.3's
placements both tops pass it with every scan flop on a chain: the 1.06 GHz
top run by itself (fp-1.3 in runs/mend.rst) and the grade's in mend-4.

Later stages
------------

The clock trees, routing, the routed ECO passes and the hand-off views
follow the stages above. Their settings stand in ``flow/settings/`` and the
runs that set them are recorded in ``runs/``.
