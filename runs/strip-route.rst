Routing of strip_unit
=====================

The partition routes easily. Global routing ends without overflow on M2 to
M6, detailed routing leaves no marker after a few seconds, and the routed
ECO stage finds nothing left to repair. Every run below went from the
clock tree to GDS in two to three minutes on eight threads. What decided
things were the first sign-off runs on the routed database.

The first quick sign-off (slack, electrical, clocks) passed slack at every
corner, with 31 ps of setup and 10.6 ps of hold, and failed two items:

* ``slew/func/SS`` and ``slew/shift/SS``: 10 pins over, the worst
  ``rebuffer2805/A`` at 0.360 ns against 0.32. These are inverters that
  repair had put into the ``scan_en`` tree. The functional SDC holds
  ``scan_en`` at 0, so the layout stages saw a constant there and never
  judged its slew, while sign-off does in both modes.
* ``port_buffers``: ``clk_en`` meets the root clock gate with no buffer.

We now leave ``scan_en`` free in every stage from the clock tree on, which
also brings the shift paths into the hold repair, and put a buffer under
dont_touch on each port that meets anything but registers, buffers and
inverters (without dont_touch, repair took the ``clk_en`` buffer out again).
The next whole sign-off stopped at the netlist reader, because the memory
clock buffers and their nets had the same names (``memory_clock_0``), and so
had the stitching's ``scan_enable_*`` cells and nets. The buffers were
renamed, and the final stage now renames any net that shares a cell's name.

========================================  ==========  ==========  ==========
Figure                                    Route 1     Route 2     Route 3
========================================  ==========  ==========  ==========
Setup slack at global route (ps)          +19.8       +24.5       +30.8
Hold slack at global route (ps)           +13.5       +13.0       +12.0
Router markers after detailed route       0           0           0
Setup slack, final, extracted (ps)        +24.7       +31.6       +37.8
Hold slack, final, extracted (ps)         +11.9       +12.9       +9.0
Sign-off setup slack (ps)                 +31.0       not run     +43.6
Sign-off hold slack (ps)                  +10.6       not run     +6.5
Sign-off slew at SS                       10 over     not run     pass
Standard-cell area (um2)                  n/a         n/a         5,751
========================================  ==========  ==========  ==========

The flow's final figures count ``scan_en`` as free, so they are a little
worse than sign-off's, which holds it at 0 in the functional mode. Route 3 has
38,797 standard cells (3.4% SLVT) against 36,313 after placement, most of
the difference being about 2,000 hold buffers.

A first version of the final stage reported a hold miss of -41.7 ps. It
extracted the wires without handing them to the timer, so the report ran on
no wires at all. The stage now reads back the SPEF that it writes, and the
abstract stage extracts for the timer.

The whole sign-off of route 3 passes every check that judges the layout
except two, and fails otherwise only on rows of the pending list that
nothing fails under any more::

    ir     fail drop/VDD: 1.5006 % (at most 1), 10.5 mV at u_tile_store.g_macro[2].u_regfile.u_macro
    ir     fail drop/VSS: 1.3123 % (at most 1), 9.19 mV at u_tile_store.g_macro[1].u_regfile.u_macro
    clocks error run: [[timing.offset]] u_clock_gate.u_cell matches no register
    figures: setup_slack_func_SS_ns=0.043644 hold_slack_func_FF_ns=0.0065 drc_violations=0 router_violations=0

Slack, corners, electrical, routing, DRC (0 markers beyond the 16,737 that
stock blocks also show), LVS, equivalence, the RTL check, gate simulation,
crossings, structure, grid and placement pass. The drop misses the
partition's 1.0% share in the tile-store macros, as the placement estimate
foresaw (1.05% there, with 46 mW against the 95 mW that sign-off's workload
gives). The clock check did not run, because the configuration lists the
root clock gate as a register clocked apart, and sign-off takes no clock
gate as a register. The hold slack of 6.5 ps at the fast corner leaves
little for flat timing, where a block's hold has read 4 to 6 ps worse.
