Flat timing: the accumulator loop traced
========================================

In runs/flat-2.rst the accumulator loop of a product lane in ``u_strip2``
(``accumulator_q[7]`` to ``accumulator_q[31]``) kept 10.2 ps of setup at the
slow corner, against 37.1 ps for the partition's worst path in its own
sign-off. The launch clock arrived at 392.6 ps and the capture clock at
335.4 ps, which looked like a spread of 57 ps below the top's tree. We
timed that one path twice in the router's timer on the same layouts and
parasitics (the partition's route 4, the top's route 6, SPEF of their
sign-off runs): once flat with the top, once for the partition alone under
its own SDC, both with the full clock path.

Clock
-----

The clock is not the cause. Inside the partition the two paths are the same
cell for cell, with the same slews and delays. Flat, the top adds its own
four stages in front of the partition's ``clk`` pin, and both launch and
capture pass them, so pessimism removal takes their early/late difference
back (41.4 ps flat against 22.0 ps alone):

=========================================  ===========  ===========
Figure (slow corner, ps)                   Alone        Flat
=========================================  ===========  ===========
Slew at the partition's ``clk`` pin        24.3         27.8
Delay of the partition's root buffer       23.7         31.9
Launch clock at ``accumulator_q[7]``       227.9        392.6
Capture clock at ``accumulator_q[31]``     190.0        335.4
Pessimism removed                          22.0         41.4
Launch less capture, after removal         15.9         15.8
=========================================  ===========  ===========

The partition's SDC drives every input, ``clk`` among them, from a BUFx2,
which gives 24.3 ps of slew at the pin. The top drives it from a BUFx8 leaf
(``clkbuf_leaf_1_clk``), which gives 27.8 ps at that leaf's output. The
3.5 ps difference changes the partition's insertion delay by a few
picoseconds, the same for every register, and so neither its skew nor this
path. The partition's constraints therefore stay as they are.

Data path
---------

The data path was 39.8 ps longer flat (857.1 ps from launch against
817.3 ps). Four full adders of the carry chain (``_15029_``, ``_15033_``,
``_15036_``, ``_15039_``) each took about 10 ps more, with the same input
slew and load. The router's timer printed the reason in its delay report:
it adds a term where two inputs of a gate may switch together, 9 to 10 ps
on each of these adders, where the side input (``_07250_``) also feeds the start of the same
chain (``_15016_``). It adds that term in the flat run
and not for the partition alone, with the same setting and also with the
partition linked as a hierarchy. Sign-off's timer has no such term. Timed
flat in sign-off's timer (OpenSTA, both netlists and the sign-off SPEF of
each, four partitions by path), the same path keeps 65.2 ps and the worst
setup path of the whole design is the partition's own 37.1 ps
(``product_q[17]``), equal to the partition's sign-off:

=============================================  ==========  ==========
Setup slack, func, slow corner (ps)            Path        Worst
=============================================  ==========  ==========
Partition alone, sign-off                      50.0        37.1
Flat, router's timer with the joint term       10.2        10.2
Flat, router's timer without it                65.2        27.5
Flat, sign-off's timer (OpenSTA)               65.2        37.1
=============================================  ==========  ==========

Fix
---

Flat timing now runs the router's timer with the joint-switching term
off (tools/timer_model.tcl, sourced by scripts/flat_timing.tcl), so that it
times with the same delay model as sign-off at both levels. On route 4 and
route 6 the flat figures then became:

======  ======  =======  ======  ==============  =============
mode    corner  setup    hold    boundary setup  boundary hold
======  ======  =======  ======  ==============  =============
func    slow    27.5     15.4    27.5            55.4
func    fast    214.8    7.3     214.8           17.8
shift   slow    646.2    15.4    5554.5          55.4
shift   fast    804.6    7.3     5741.8          17.8
======  ======  =======  ======  ==============  =============

The worst setup path is now a boundary path (27.5 ps), which was also the
boundary figure before. Sign-off's timer reads 37.1 ps at the same corner,
so the router's timer was about 10 ps harder on the paths across the
partition pins of route 6; we did not trace that difference. Hold is
unchanged (7.3 ps at the fast corner).

Clean run
---------

The clean ``make signoff`` of 1797151 (clean-2, runs/signoff-3.rst) ran
flat timing on the partition's route 4 and the top's route 8 with the
parasitics of both sign-off runs:

======  ======  =======  ======  ==============  =============
mode    corner  setup    hold    boundary setup  boundary hold
======  ======  =======  ======  ==============  =============
func    slow    37.1     16.7    39.2            54.1
func    fast    214.7    10.8    214.7           17.4
shift   slow    642.3    16.7    5566.2          54.1
shift   fast    804.6    10.8    5741.7          17.4
======  ======  =======  ======  ==============  =============

The worst setup path is a product lane inside ``u_strip3`` at 37.1 ps,
the partition's own sign-off margin, so that margin now holds flat as well.
Paths across the partition pins keep 39.2 ps of setup and 17.4 ps of hold,
and the worst hold path keeps 10.8 ps at the fast corner.

Not run: sign-off's timer on the fast corner and on the shift mode (each
session takes about six minutes at this size), and the typical corner.
