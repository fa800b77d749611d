Flat timing of both levels
==========================

scripts/flat_timing.py timed the top with its four partitions flat, from
each level's final netlist and the parasitics that the levels' whole
sign-off runs extracted (build/signoff_conv_engine and
build/signoff_strip_unit, the partitions' SPEF read by instance path), with
the top's committed SDC of each mode, propagated clocks and 5% derates.

::

   mode   corner     setup      hold  boundary setup  boundary hold
   func   slow        21.5      13.3            25.9           50.0
   func   fast       196.3       4.4           196.3           23.1
   shift  slow       592.3      13.3          5552.9           50.0
   shift  fast       778.3       4.4          5723.3           23.1
   FIGURE flat_setup_slack_ns 0.021
   FIGURE flat_hold_slack_ns 0.004
   PASS: worst setup slack 21.5 ps, worst hold slack 4.4 ps

Both modes meet at both corners. The worst setup path is the top's W skid
buffer from ``m_axi_wready`` (+21.5 ps), and the next is a partition's
accumulator loop in ``u_strip1`` (+23.2 ps). Paths across a partition's
pins keep 25.9 ps of setup and 23.1 ps of hold.

=======================================  ============  ===========
Figure                                   Setup (ps)    Hold (ps)
=======================================  ============  ===========
strip_unit alone (its sign-off)          +43.6         +6.5
conv_engine alone (its sign-off)         +8.7          +4.4
Flat, worst of both modes and corners    +21.5         +4.4
Flat, accumulator loop in a partition    +23.2         n/a
=======================================  ============  ===========

The partition's own paths lose about 20 ps in the flat run. The flat run
sees the top tree's arrival at each partition's clock pin, which the
partition's own sign-off does not; we have not yet traced the difference
path by path. The top's
worst path reads better flat than in its own sign-off, which times the
partitions by their Liberty views. The timer found 567 drivers without
parasitics (tie cells, spare cells and unread memory outputs), listed in the
report. Not run: the typical corner.
