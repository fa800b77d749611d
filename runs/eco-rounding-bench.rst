Bench of the rounding change on the frozen design
=================================================

The late change's bench (the ``rounding`` case, the regenerated ``quant``
case and the bench's tie census) must fail on the frozen design, or it would
not show that the changed design is the one that passes. We ran it on the
frozen ``requantizer`` in RTL and on the partition's signed-off synthesized
netlist, build/strip_unit/synth.v.

For the RTL run we made a copy with every patch but the RTL one, so that
rtl/ is the frozen tree's, and ran the partition's configuration with its
design taken from that copy::

   python3 eco/make_copy.py --out build/eco_tests/frozen/src \
       eco/rounding_model.patch eco/rounding_bench.patch eco/rounding_cases.patch
   sed 's#build/eco/src/#build/eco_tests/frozen/src/#g' signoff/strip_unit_eco.toml \
       > build/eco_tests/cfg/strip_unit_frozen.toml
   signoff run build/eco_tests/cfg/strip_unit_frozen.toml -j 2 --only lock,design,bench \
       --out build/eco_tests/frozen_bench

It failed on the two runs that meet ties and passed the other seven::

   FAIL  bench        10 of 12 items passed, 107 s
           fail run/test=cases,cases=quant,rlat=60,bp=10,gap=10,seed=12: BENCH FAIL: case quant,
             after every group: group 0 pixel (row 0, column 0) at 0x07040: expected
             007f0000000a3400005c002b7f000001, got 007f0000000b3500005d002b7f000001
           fail run/test=rounding,rlat=20,bp=15,gap=10,seed=15: BENCH FAIL: case rounding,
             after every group: group 0 pixel (row 0, column 0) at 0x0a040: expected
             7f0000062f23210e500d061507190029, got 7f0000062f23210d4f0d061507190029

The rounding run's log ends with::

   BENCH FAIL: case rounding, after every group: 1049 of 65536 memory words differ
   BENCH FAIL: 9 errors in test rounding

In the first pixel, channels 7 and 8, which carry layer 2's rounding through
layer 3, read 0x0d and 0x4f where the changed design writes 0x0e and 0x50.
The model, run with half up at every layer, differs from the expected image
in 977 pixels of the three-layer group (2,692 bytes, as the bench's census
also reports) and in 72 pixels of the four sweep groups, whose low-shift
channels meet ties beside their targets. That is the 1,049 words of the run.

For the gate run the same copy's configuration took the signed-off
netlist as ``files.synth`` (``synth = "build/strip_unit/synth.v"`` under
``[files]``), through an include of its own in place of the ECO's layout
include::

   signoff run build/eco_tests/cfg/strip_unit_frozen_gates.toml -j 3 --only gatesim \
       --out build/eco_tests/frozen_gates

The netlist failed the same two runs from every start (seeds 1 to 3 and all
ones), with the same first lines as the RTL, and passed the other seven::

   FAIL  gatesim      7 of 10 items passed, 1364 s
           fail synth/test=cases,cases=quant,rlat=60,bp=10,gap=10,seed=12: fails from seed1,
             seed2, seed3, ones: BENCH FAIL: case quant, after every group: group 0 pixel
             (row 0, column 0) at 0x07040: expected 007f0000000a3400005c002b7f000001, got
             007f0000000b3500005d002b7f000001
           fail synth/test=rounding,rlat=20,bp=15,gap=10,seed=15: fails from seed1, seed2,
             seed3, ones: BENCH FAIL: case rounding, after every group: group 0 pixel
             (row 0, column 0) at 0x0a040: expected 7f0000062f23210e500d061507190029, got
             7f0000062f23210d4f0d061507190029

==========================================  ================  ================
Run                                         Frozen design     Changed design
==========================================  ================  ================
bench on RTL, ``quant``                     83 words differ   pass
bench on RTL, ``rounding``                  1,049 words       pass
bench on RTL, other seven runs              pass              pass
synthesized netlist, ``quant``              83 words differ   pass
synthesized netlist, ``rounding``           1,049 words       pass
synthesized netlist, other seven runs       pass              pass
routed netlist, all nine runs               not run           pass
==========================================  ================  ================

The changed design's RTL column is from ``signoff run
signoff/strip_unit_eco.toml --only lock,design,bench,coverage,mutants`` and
the same for ``conv_engine_eco`` (doc/verification.rst). Its netlist rows are
from ``signoff run signoff/strip_unit_eco.toml -j 3 --only gatesim``, on the
ECO's synthesized and routed netlists in build/strip_unit_eco:
``PASS gatesim 18 of 18 items passed, 3011 s``, every run from every start. The gate run of the frozen netlist also reported an error
for the final netlist (``the configuration has no files.odb``), which its
configuration left out on purpose, so the frozen routed netlist was not run
against the new bench.

The census itself was seen to fail on a bad input: a copy whose ``rounding``
case had shift 0 at every rounding channel of layer 3 and one expected byte
changed gave ``the bench's recomputation differs from the expected image in
1 output bytes``, ``layer 3 has 0 requantizer inputs of kind even, under
32`` (and so for the other four kinds) and ``half up at layer 3 alone changes
only 0 output bytes``. That run used the bench before the sweep groups were
added, whose census code is the same.
