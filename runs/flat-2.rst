Flat timing of both levels, second run
======================================

The same script as in flat-1, on the partition's route 4 and the top's
route 6, with the parasitics of their whole sign-off runs::

   mode   corner     setup      hold  boundary setup  boundary hold
   func   slow        10.2      15.4            27.5           55.4
   func   fast       214.8       7.3           214.8           17.8
   shift  slow       635.2      15.4          5554.5           55.4
   shift  fast       799.2       7.3          5741.8           17.8
   FIGURE flat_setup_slack_ns 0.010
   FIGURE flat_hold_slack_ns 0.007
   PASS: worst setup slack 10.2 ps, worst hold slack 7.3 ps

Both modes meet at both corners. The worst setup path is the accumulator
loop of a product lane in ``u_strip2``, from ``accumulator_q[7]`` to
``accumulator_q[31]``. Its launch clock arrives at 392.6 ps and its capture
clock at 335.4 ps, with 41.4 ps of that given back by pessimism removal.
In the partition's own sign-off the skew is 14 ps, so the flat run sees a
larger spread of the partition's tree below the top's, and the path keeps
10.2 ps where the partition alone keeps 37.1 ps. Paths across a
partition's pins keep 27.5 ps of setup and 17.8 ps of hold.

=======================================  ============  ===========
Figure                                   Setup (ps)    Hold (ps)
=======================================  ============  ===========
strip_unit alone (its sign-off)          +37.1         +12.1
conv_engine alone (its sign-off)         +65.3         +5.0
Flat, worst of both modes and corners    +10.2         +7.3
=======================================  ============  ===========

The timer found 555 drivers without parasitics (tie cells, spare cells and
unread memory outputs), listed in the report. Not run: the typical corner.
We have not traced why the partition's tree spreads further under the
top's clock than alone.
