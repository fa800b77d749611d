Clock tree of conv_engine
=========================

The top's tree drives about 7,900 sinks on ``clk``: the top's own registers,
the four partitions' ``clk`` pins and the eight weight macros. The tree
builder reads each partition's insertion delay from its slow timing view
(178 to 212 ps on the routed partition) and balances the partitions'
registers against the top's, so the partition pins are clocked about
156 ps into the tree and the top's registers later, by up to about 440 ps.
``pclk`` has a small tree of its own (154 sinks, 73 ps).

In the first run the weight macros were taken off the tree, as in the
partition, to be hung on the nearest register leaf afterwards. But their
gate ``u_gate_weights`` clocks nothing else, so without them the tree builder
built nothing behind it, and the macros went back onto a bare net across the
spine::

    1536.48 source latency u_weight_store.gen_macro[4].u_sram.u_macro/clk ^
    u_broadcast.weight_2[115]$_DFF_P_/D        -724.73 (VIOLATED)
    u_weight_store.gen_macro[3].u_sram.u_macro/addr_in[3]   -510.90 (VIOLATED, hold)

We stopped that run in global routing. A memory whose net clocks no
register now stays on the net, and the tree builder balances the branch
behind its gate against the registers. The second run then missed only on
the scan outputs, which the functional SDC times against the 470 ps of any
synchronous port: the chain leaves the partition at 462 ps (its clock
insertion included) and crosses the spine to the south edge.

The third and fourth runs add the port buffers and leave ``scan_en`` free,
as in the partition, and the fourth reads the partition's final views.

=======================================  =========  =========  =========  =========
Figure (slow corner, estimates)          Run 1      Run 2      Run 3      Run 4
=======================================  =========  =========  =========  =========
Latest weight macro clock pin (ps)       1,536      in tree    in tree    in tree
Worst setup slack after repair (ps)      -724.7     -32.1      -6.8       -16.2
Total negative slack (ps)                -95,199    -110       -13        -16
Worst hold slack after repair (ps)       -510.9     +15.0      +15.0      +15.0
Clock buffers                            696        n/a        822        800
=======================================  =========  =========  =========  =========

The remaining misses at this stage are scan outputs, and global routing's
repair closes them (see the route record). The tree is not balanced well:
the timer puts the top's registers 155 ps apart, against 10 ps in the
partition, and the top's second hold repair adds about 5,400 buffers, most
of them on scan paths between registers of different latency. A tree that
balances the partner registers tighter against the partitions, and leaves
the rest of the spine on a shorter tree, would save most of them. That was
not tried.
