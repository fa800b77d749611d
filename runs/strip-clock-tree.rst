Clock tree of strip_unit
========================

The partition's tree hangs below the root clock gate ``u_clock_gate``. It is
built with BUFx12f at the root, BUFx6f to BUFx12f below, clock wires estimated
on M5 and a skew bound of 40 ps, and it came out the same in every run:
338 buffers, six levels, 216 to 227 ps of insertion and 10 ps of skew at the
registers (slow corner, placement estimates). What changed between the runs
is how the twelve memories join it.

The memories' clock pins leave the net before the tree is built, so that the
tree builder does not put them on a macro tree of their own. In the first
run each memory then went onto the nearest register leaf. The north row of
line buffers had no leaf within 33 to 48 um, because its pins face the
closed pin channels, and the long wire and two 25 fF pins on one leaf put
those macros at 314 ps against 190 to 227 ps at the registers::

    314.19 source latency u_line_buffer.g_pair[0].g_half[1].u_sram.u_macro/clk ^
   -190.42 target latency u_input_transform.window_q[1632]$_DFFE_PP_/CLK ^
    134.91 setup skew

In the second run every memory got a leaf buffer of its own at its pins, fed
from the net that feeds the nearest register leaf, so it sees as many stages
as the registers. With a BUFx6f that buffer took 55 to 75 ps into two pins,
and the tile store's ``rclk`` still arrived at 267 ps. The third run uses a
BUFx12f, and the latest memory arrives at 248 ps.

=======================================  =========  =========  =========
Figure (slow corner, estimates)          Run 1      Run 2      Run 3
=======================================  =========  =========  =========
Latest memory clock pin (ps)             314        267        248
Setup skew in the timer's report (ps)    135        86         67
Worst setup slack after repair (ps)      +27.7      +32.1      +29.2
Worst hold slack after repair (ps)       +15.0      +15.0      +15.0
Hold buffers (second repair pass)        2,643      n/a        1,705
=======================================  =========  =========  =========

Most hold buffers sit on the scan paths from one flop's QN to the next
flop's SI, which the repair sees because ``scan_en`` is left free in the
layout stages (see the route record). The memories keep about 20 to 30 ps of
extra latency over the register mean, which helps the setup of their inputs
and costs hold buffers on them. The figures are from placement estimates;
the routed and extracted figures are in the route record.
