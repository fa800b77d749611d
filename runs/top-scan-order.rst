Scan order of conv_engine after the clock tree
=============================================

The top's route 6 carried 8,462 delay cells (HB1 to HB4) of the hold repair
in 33,148 standard cells. Tracing each delay cell forward through buffers to
the pin it ends on gave 6,659 at a scan input (SI), 908 at a data input (D)
and the rest at partition pins and logic. So the scan links, not the
functional paths, took most of the repair.

Cause
-----

The chains were stitched by location after the first global placement,
before the tree existed. A link from one register's QN to the next one's SI
is a bare wire, and at the fast corner it keeps about 23 ps of hold with
ideal clocks (clock-to-output 33 ps against 2 ps of hold time and 8 ps of
uncertainty). Once the tree is built, a link between two leaves also loses
the skew between them and the on-chip variation of the branches below their
common point, so nearly every link between leaves fell under the repair's
15 ps margin and got a delay cell. We read the clock arrival of every
register of the top's own chains at the tree stage (slow corner, placement
estimate):

===============================================  =========================
Figure                                           Value
===============================================  =========================
Registers on the top's own chains                7,886
Clock arrival, min / p10 / median / p90 / max    340 / 355 / 360 / 381 / 422 ps
Links traced from QN to SI                       7,591
Links captured later than launched               3,830
... of them by more than 20 ps                   689 (at most 79 ps)
===============================================  =========================

The tree itself is not the problem. It balances the top's registers against
the partitions' insertion delay from their views, and 80% of the registers
lie within 26 ps of each other. What the repair paid for was the order of
the chains.

Fix
---

The clock-tree stage now stitches the top's chains again once the tree is
built and timed, before the repair (flow/scan_order.tcl, enabled by
``scan_order_window`` in the top's settings). Each chain keeps its
registers, its ports, its length and its polarity, and a synchronizer's
first stage stays in front of its second. Within a chain the registers are
grouped by their leaf clock net. The leaves are visited in falling order of
clock arrival, taking the nearest among those within 10 ps of the latest
one left, and the registers of a leaf are walked nearest first. So most
links stay under one leaf buffer, and a link between leaves is launched no
earlier than it is captured, within 10 ps. The buffers and inverter pairs
that repair had put on the old links and that now drive nothing are
removed (458). The partition keeps its chains as they were: its hold
repair uses no delay cells and its tree has 14 ps of skew.

Results
-------

All three runs start from the same placed database, so the tree and the
clock spread above are the same in each. Route 6 is the signed-off top of
flow b5be3d9. Route 7 (d1d7ee9) re-stitches the chains as described. Its
clean sign-off (clean-1 in runs/signoff-3.rst) failed two items that the
new order caused or exposed::

   fail slew/func/SS: 1 pins over; worst hold11353/Y 0.3213 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.064904 ns (at most 0.04715), u_axi_master.gen_fifo[1].u_fifo.gen_entry[4].entry[47]$_DFF_P_/CLK at 0.4255, mean 0.3606; 2 of 367 port registers over

The port-skew miss was ours. The new order started each chain on the
latest leaf and ended it on the earliest, so the registers behind
``scan_in`` and ahead of ``scan_out`` sat 65 ps from the mean clock
arrival, to which sign-off holds every port register. Route 8 (1797151)
keeps the first and the last register of each chain as the location stitch
chose them and orders only the registers between. The slew miss was a weak
delay cell (HB1) driving a weight macro's data pin, at 312 ps in the
router's extraction and 321 ps in sign-off's. Route 8's stages from the
clock tree on repair slew to 300 ps at the top (``layout_slew_limit``),
which leaves room for that difference.

==========================================  ===============  ===============  ===============
Figure                                      Route 6          Route 7          Route 8
==========================================  ===============  ===============  ===============
Links moved                                 n/a              7,664            7,664
Links captured later by more than 10 ps     1,139            3                9
Hold buffers inserted at the tree stage     3,383            927              951
Hold buffers inserted at global route       4,975            1,384            1,211
Setup slack at global route (ps)            +45.4            +50.5            +58.9
Hold slack at global route (ps)             +10.9            +10.2            +11.5
Delay cells in the final layout             8,462            2,427            2,328
... ending at a scan input                  6,659            793              754
... ending at a data input                  908              819              678
Standard cells, without fill and taps       33,148           26,649           26,812
Setup slack, final, extracted (ps)          +24.4            +42.0            +34.3
Hold slack, final, extracted (ps)           +6.1             +10.2            +10.6
Worst slew, final, router / sign-off (ps)   n/a              312.6 / 321.3    293.5 / 293.8
==========================================  ===============  ===============  ===============

Links are counted where the script could trace them from QN to SI through
buffers (7,591 in route 6, 7,872 and 7,858 after). In route 8 the nine
links that are captured later by more than 10 ps are those at the kept end
registers, at most 67 ps.
The scan shift simulation passed on route 7's netlist, all 21 chains with
their lengths and polarity. Sign-off of route 8 is clean-2 in
runs/signoff-3.rst.

Not tried: a tree with tighter clusters for the spine's registers. The 678
delay cells that remain on data inputs are functional paths between
registers of different leaves, and the 754 on scan inputs are mostly the
links between leaves that the 10 ps window lets through.
