Routing of conv_engine
======================

The top routes signals on M2 to M7, and only M7 crosses a partition,
because the partition's abstract closes M1 to M6 over its whole area. Global
routing ends without overflow in every run. The incremental route after
repair starts from an overflow of about 1,700 and clears it. Detailed
routing is where the runs differed.

Route 1 read the partition's views from its second route. It routed clean in
10 minutes, met setup by 15 ps and hold by 11 ps after the routed ECO, and
then failed in the GDS merge. KLayout counts relative LEF paths from the
DEF's folder, so the partition's abstract was not found and its cell came
out empty::

    Warning: Macro not found in LEF file: strip_unit - creating dummy macro
    gds: strip_unit has no layout

The merge now gives every LEF by its absolute path.

Route 2 read the views of the partition's final route and stopped with
6,424 markers and 79 wiring faults after 15 minutes, most of them shorts on
M6. The router gave up after ten rounds because the count fell too slowly
(12,374 to 6,103 in 16 passes). Its log lines are in tools/README.rst
(log excerpts).

Nearly all markers lay in the south 40 um of the spine, under the output
FIFOs, where 20 um squares held 68 to 87% cell area and 35 to 45% of the
cells were hold buffers. Most of these pad scan links (QN to SI) between
registers whose clocks arrive up to 137 ps apart in the top's tree. A
further detailed route on the same database fell only to about 3,500
markers in ten minutes, so we stopped it. For route 3 the top may use the
kit's delay cells (HB1 to HB4) in hold repair, which the platform's bar on
``*xp*`` cells had kept out. The clock-tree stage then added 3,205 hold
buffers instead of 4,774, the densest squares fell to 62 to 81%, and
detailed routing closed in 12 minutes.

==========================================  ==========  ==========  ==========
Figure                                      Route 1     Route 2     Route 3
==========================================  ==========  ==========  ==========
Setup slack at global route (ps)            +14.0       +43.0       +22.5
Hold slack at global route (ps)             +10.3       +10.0       +12.2
Overflow after global route                 0           0           0
Router markers after detailed route         0           6,424       0
Setup slack, final, extracted (ps)          +15.2       n/a         +11.6
Hold slack, final, extracted (ps)           +11.1       n/a         +5.2
Standard cells                              48,098      n/a         48,446
Standard-cell area (um2)                    6,537       n/a         6,447
==========================================  ==========  ==========  ==========

The top's cells double from placement (24,156) to the final layout, most of
the increase being hold buffers and 800 clock buffers. The worst setup
endpoint of route 3 is ``scan_out[7]``, which the functional SDC holds to
the 470 ps budget of any synchronous port. These figures count ``scan_en``
as free and read the partitions through their timing views, so paths inside
a partition are not in them, and flat timing is not checked here.

The whole sign-off of route 3 passed routing, DRC (0 markers beyond the
stock ones), LVS, the grid, the drop (1.03% against the top's 2.0%), the
clocks (31 ps of port skew, 59.7 ps of clock slew against 60) and the
electrical limits. The functional mode met setup by 8.7 ps at the slow
corner and hold by 4.4 ps at the fast one. Gate simulation failed on the
synthesized netlist as well as the final one, at a partition assertion at
time 0, so it is not the layout's. Slack failed on one kind of check, removal
in the shift mode::

    fail removal/shift/SS: -0.054456 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail removal/shift/TT: -0.04544 ns
    fail removal/shift/FF: -0.036524 ns

In the functional mode the resets are bounded by set_max_delay and have no
hold or removal check, so the layout stages, which time the functional SDC,
never saw this. In the shift mode the tester drives ``rst_n`` like any other
input, from the registers' mean clock arrival (347 ps), while the reset
synchronizer sits on a late leaf (393 ps) and asks 40 ps of removal time.
The top now gets a second routed ECO pass under the shift SDC, which only
repairs that mode's hold and removal checks. It put delay cells on the four
reset paths and moved the flow's shift-mode hold slack from -65.7 ps to
+5.2 ps, with setup unchanged. A quick sign-off of slack, electrical limits
and clocks on the result then passed every item:

===============================  =====================  =====================
Sign-off figure                  Route 3                Route 3 and shift ECO
===============================  =====================  =====================
Setup, func, SS (ps)             +8.7                   +8.7
Hold, func, FF (ps)              +4.4                   +4.4
Hold and removal, shift, SS      -54.5                  +13.4
Port skew (ps)                   31                     31
Clock slew at typical (ps)       59.7                   59.7
===============================  =====================  =====================

Not run again after the shift ECO: DRC, LVS, routing and the rest of the
whole sign-off, although the ECO changed four cells and their wires. The
top's margins are thin. Hold at the fast corner is 4.4 ps, which flat timing
may eat, and the clock slew is 0.3 ps under its limit.

Routes 4 and 5: the reworked grids
----------------------------------

Route 4 read the views of the partition's fourth route (the reworked grid
of runs/power-grid.rst) and the top's new grid. It placed with +41.6 ps and
met the tree's estimate within 7 ps, but global routing went wrong. The
repair on the global routes found 8,212 nets "into or over blocks that need
sharper edges" and inserted 15,267 buffers, setup fell to -133.2 ps
(-8,302 ps in total), and the incremental route left an overflow of 6,567.
Detailed routing started from 224,450 markers and still had 107,717 after
15 minutes, so we stopped it. The global router had warned that 6% of the
die asked for more than detailed routing could fill, up to 161% near
(205.2, 35.3) um (log lines in tools/README.rst, log excerpts).

The same clock-tree database with the old grid rebuilt on it gave the same
picture (15,245 buffers, an overflow of 7,060), so the grid was not the
cause. The buffers are the router's cures for nets that switching neighbours
may disturb, which sign-off does not judge, and three quarters of the cells
in the crowded square at the spine's south end were such buffers. Route 5
turns the cures off at the top (tools/pnr_hook_conv_engine.tcl). Repair on
the global routes then added 38 buffers, the overflow after repair was 21
and cleared, and detailed routing closed with no marker. The whole top, from
synthesis to GDS, took about five minutes on eight threads.

==========================================  ==========  ==========
Figure                                      Route 4     Route 5
==========================================  ==========  ==========
Setup slack after placement (ps)            +41.6       +55.3
Setup slack at global route (ps)            -133.2      +45.4
Hold slack at global route (ps)             +5.5        +10.9
Buffers of the repair at global route       15,267      38
Overflow after repair                       6,567       21
Router markers                              107,717     0
Setup slack, final, extracted (ps)          n/a         +24.4
Hold slack, final, extracted (ps)           n/a         +6.1
Cells without fill and taps                 n/a         33,160
==========================================  ==========  ==========

Route 3 had 48,462 cells; route 5 has about 14,500 buffers fewer, and about
6,400 of its cells are delay cells of the hold repair.

Route 5's whole sign-off passed every check but DRC, which found 40
markers of one rule on the 1.184 um VDD straps of the M7 lattice::

    fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at (118.03, 200.26) in conv_engine, ...

Route 6 narrows those straps to 0.64 um (runs/power-grid.rst). Placement,
the tree, routing and the final slacks came out as in route 5, since the
grid above M6 does not enter them.
