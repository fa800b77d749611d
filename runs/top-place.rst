Placement of conv_engine
========================

The top was placed with the partition's abstract from its placement (ideal
clocks), on a 424.4 x 265.7 um outline (1.598:1) set by the partition's
153.6 x 125.3 um die, the 113 um spine and a 10.5 um channel between the
north and south partitions.

=========================  =========
Figure                     Run 1
=========================  =========
WNS (ps)                   +14
TNS (ps)                   0
Hold (ps, no repair yet)   -5.0
Spine rows used            25.1%
Partner register distance  at most 22.2 um
IR estimate                1.69% (share 2.0%)
=========================  =========

The worst path moved between netlists of the same RTL by 20 to 40 ps. One
netlist missed by 12 ps from ``m_axi_wready`` into the W skid buffer, with
143 ps of wire from the north pins. The estimate of routing congestion is
117% at the north end, where the AXI and APB pins enter. Not yet run: clock
tree, hold repair, routing.
