Input FIFO and short-reset mends
================================

Two defects of the RTL that releases 1.0 to 1.2 carry could lose or corrupt
output data. This record gives the cause of each, the mend, the bench runs
that fail before and pass after it, and the layout and sign-off runs of
both configurations that followed.

Input FIFO overflow on one-strip frames
---------------------------------------

With memory answering at full rate, a one-strip frame sends every input row
to partition 0, and the row credits let the DMA fetch eight or twelve rows
back to back. Each line-buffer read of the input transform and each layer
pixel write to the head beat's pair held the FIFO's pop for a cycle, and a
held cycle is only made up in a later cycle without a beat, so the holds of
several tiles added up. The FIFO reached 10 of its 8 entries.

The mend bounds the fill from both ends. The input transform asks for a
read only in a cycle after one in which no beat waited, so a read holds at
most one beat and no other read follows until the FIFO is empty. The AXI
master fetches one row at a time for each partition, and the next one only
16 cycles after that row's last beat. A row is at most 70 beats and tiles
leave the lanes 256 cycles apart, so in one busy stretch the output
transform writes at most one tile's four pixels, and the fill is at most
five. The spec's Line buffers section carries the argument, and two new
assertions check its two claims: the fill never passes five, and each
row's first beat finds the FIFO empty.

Stale output beat after a short core reset
------------------------------------------

The partitions took the core reset two registers after its synchronizer
(``partition_port``'s ``part_rst_n``, then the pin register), so for a pulse
with no clock edge the top ran again at edge 3 while the partitions were
reset at edges 3 and 4. A beat that a partition registered at edge 2 then
entered the output FIFO with no reservation behind it, and every later
beat came one place late. The partitions' ``rst_n`` pins now take the
synchronizer's output directly, and the top's logic takes its reset from
one more stage (``reset_extender``), so both leave reset at edge 4 for any
pulse width. A two-stage extension was tried first, with the partner
register kept: the top then left reset at edge 5, and the bench's protocol
checker, which wants ``rready`` by the fourth sampled edge, failed every
run. The interface now says three edges, with AXI valids from the fourth.

Bench runs before and after
---------------------------

Two bench runs were added, ``full_rate`` and ``short_resets``
(doc/verification.rst). On the RTL of 85ca5ae with the final bench, built
in Verilator with assertions:

::

   +test=full_rate      [1113000] %Error: input_fifo.sv:63: Assertion failed in
                        conv_engine_tb.dut.u_strip0.u_line_buffer.u_input_fifo
   (assertions off)     BENCH FAIL: case full_rate, alone at the full read rate: 36 pixels of group 0 differ
                        BENCH FAIL: case full_rate, alone at the full read rate: 30 pixels of group 1 differ
   +test=short_resets   BENCH FAIL: case pulses, after a 240 ps core reset 222 cycles past AW 30: 32 pixels of group 1 differ
                        short core resets: 21 trials, 5 failed

On the mended RTL (448c195 with the bounds of 60d2c90) both print
``BENCH PASS`` (``all 65536 memory words match``, ``21 trials, 0 failed``).
The two new assertions were each seen to fail on the old design in scratch
builds: the fill bound at 864 ns, and, with the fill and overflow checks
taken out, the row check at 884 ns.

The row gap itself is not needed by any run. With the gap at 0 the FIFO
held at most 3 beats, since a row's last beat and the next row's first are
already some eight cycles apart through the AXI pipeline. The mutant that
loads the gap as 0 therefore survives and is listed in doc/verification.rst.

Layout and sign-off runs
------------------------

Every layout was built again from the mended sources. The place-and-route flow takes a level
from netlist to GDS in one to five minutes, so no metal or placement ECO of
the old databases was tried, and no ECO script of this change stays in the
tree. The rounding ECO of release 1.0 runs as before on the new frozen
partition. It removed the same two kinds of gate under new instance names,
which the changed partition's frozen check now lists (290b1b4).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdicts
   * - mend-1
     - 60d2c90
     - ``make signoff PNR_THREADS=8``: release 1.0's frozen and changed design to GDS, their sign-off, flat timing, targets and views
     - ``strip_unit`` SIGNOFF PASS (29 checks, the bench with its eight earlier runs). ``conv_engine`` 29 checks pass, FAIL on ``record`` alone (setup 59.5 ps against the recorded 80.5 ps, excepted endpoints 1,113 against 1,108). ``strip_unit_eco`` 29 checks pass, FAIL on ``frozen`` alone (the excepted gate names of the earlier synthesis). Flat timing of the frozen design +51.0/+10.8 ps, every target script passes.
   * - mend-2
     - 548a494
     - the grade's layouts, ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--record``
     - ``strip_unit_1200`` and ``conv_engine_1200`` SIGNOFF PASS. Flat timing FAIL: setup -5.0 ps on ``m_axi_wdata[105]`` (see below). Every other target script passes but the partition's utilization, which stays pending.
   * - mend-3
     - 33193b8
     - ``make signoff-eco targets-eco ECO_SIGNOFF_FLAGS=--record``: release 1.0's changed design, on mend-1's layouts
     - ``strip_unit_eco`` SIGNOFF PASS (29 checks), ``conv_engine_eco`` SIGNOFF PASS (30 checks), both with the ten bench runs. Flat timing +32.9/+10.8 ps.
   * - mend-4
     - 978643f
     - the grade's top rebuilt with the ECO's output margin, ``signoff run signoff/conv_engine_1200.toml --record``, targets, views, power at 943 ps and hold cells
     - ``conv_engine_1200`` SIGNOFF PASS (29 checks). Flat timing +23.8/+1.6 ps, power at full load 72.173 mW with the bench at 833 ps and 64.815 mW at 943 ps, idle 6.74%, hold-repair cells 870 and 967, every target script passes but the partition's utilization (48.5%, pending).
   * - rel-1.3a
     - b9b787f
     - ``make release``: the two release runs of the 1.06 GHz configuration, on mend-1's layouts
     - The ECO was applied again and gave the same DEF and Liberty files (SHA-1). ``strip_unit_eco`` SIGNOFF PASS (30 checks) and ``conv_engine_eco`` SIGNOFF PASS (31 checks), the record compared, every figure as in mend-3 but the simulation time.
   * - rel-1.3b
     - b9b787f
     - ``make signoff-strip_unit_1200 signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--release``: the grade's two release runs, on mend-2's partition and mend-4's top
     - ``strip_unit_1200`` SIGNOFF PASS (29 checks) and ``conv_engine_1200`` SIGNOFF PASS (30 checks), the record compared, every figure as in mend-2 and mend-4 but the simulation time.
   * - frz-1.3
     - b9b787f
     - ``make signoff-conv_engine SIGNOFF_FLAGS=--record``, then ``make signoff-strip_unit``: the frozen design on mend-1's layouts
     - ``conv_engine`` SIGNOFF PASS (29 checks), its rows of runs/signoff.csv renewed; ``strip_unit`` SIGNOFF PASS (29 checks) with the bench's ten runs and the record compared.

The partition's floorplan check ran in ci-1.3, ``.ci/run`` on a clean
clone of 978643f with an empty HOME (46 min on four cores, beside mend-4's
runs), which places the partition and checks its placement: 53.8% of the
placeable rows against 54% +- 1, every other item met, 0 missed. Its
``5_dpl.def`` has the same SHA-1 as the one under mend-1's layouts. No run
of mend-1 to mend-4 made the top's floorplan check of the 1.06 GHz
configuration, so fp-1.3 ran ``make floorplan-check-conv_engine`` alone at
b9b787f on the top's placement as built at 978643f, whose routed DEF is
mend-1's: 0 missed, channel 10.46 um, partner registers 22.5 um from their
pins at most, 0 logic cells in the pin channels, chains 16 to 20 of 1,974 to
1,978 and 152 flops reaching their ``scan_out``, 0 scan flops off chains.
The grade's top passed the same check in mend-4 with the same channel and
partner distance.

Commit b9b787f differs from 978643f in documents alone, and every layout,
netlist and view that the release runs read was the one that mend-1 to
mend-4 had judged: the SHA-1 of each level's DEF and of the partitions'
Liberty and abstract views was the same before and after rel-1.3a to
frz-1.3. The frozen top's record check had failed in mend-1 on the figures
of the design before the mends; frz-1.3 renewed its record, and the frozen
partition, whose mend-1 sign-off ran the bench's earlier eight runs, passed
with all ten.

Grade flat timing
~~~~~~~~~~~~~~~~~

mend-2's grade top met sign-off with +34.7 ps, but flat timing missed by
5.0 ps on an AXI write-data output:

::

   Startpoint: u_axi_master.u_w_skid.out_data[105]$_DFFE_PP_
   Endpoint: m_axi_wdata[105] (output port clocked by clk)
                         458.6  458.6   clock network delay (propagated)
                         724.2   data arrival time
                         371.9 1204.9   clock network delay (propagated)   (u_strip1/u_input_transform.window_q[260])
                        -470.0  719.2   output external delay
                          -5.0   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers. Flat
timing takes the mean over every register, the partitions' included, and
picks a partition register as its reference, about 50 ps earlier than the
mean of the top's own registers that the top's session sees. The routed
ECO of the grade top now asks the ``m_axi_*`` outputs for 60 ps more than
their budget, in its own session only (978643f). Release 1.0's top, whose
flat timing keeps +51.0 ps, sets no such margin.

Figures
-------

.. list-table:: Sign-off figures against the releases before the mends
   :header-rows: 1

   * - Figure
     - 1.06 GHz, mended (mend-1, mend-3)
     - Release 1.0 (clean-3)
     - 1.2 GHz, mended (mend-2, mend-4)
     - Release 1.2 (rec-2, rec-3)
   * - Setup, partition / top / flat (ps)
     - +44.1 / +59.5 / +32.9
     - +37.1 / +80.5 / +37.1
     - +4.3 / +37.4 / +23.8
     - +9.5 / +28.7 / +14.2
   * - Hold, partition / top / flat (ps)
     - +10.9 / +10.8 / +10.8
     - +12.1 / +8.7 / +10.8
     - +6.9 / +6.8 / +1.6
     - +2.0 / +6.7 / +6.8
   * - Placed cells, partition / top
     - 38,104 / 27,976
     - 38,623 / 26,812
     - 30,045 / 25,822
     - 29,858 / 26,110
   * - Cell area, partition / top (um2)
     - 5,726 / 4,812
     - 5,733 / 4,774
     - 5,244 / 4,689
     - 5,235 / 4,688
   * - Standard-cell power at full load, bench at the level's period (mW, TT)
     - 87.750
     - 87.040
     - 72.173
     - 71.484
   * - Idle power
     - 4.99%
     - 4.79%
     - 6.74%
     - 6.80%
   * - Cycles per tile
     - 256
     - 256
     - 256
     - 256

The partition's input FIFO keeps its eight entries, and the mends add the
gate of the transform's read, the row pacing of the AXI master (28 registers at
the top) and one reset stage, and take out four partner registers. The 1.06 GHz partition gained
setup because its new synthesis and layout differ in detail, not through
the mend.


Sign-off report excerpts
------------------------

The verdict lines are those of mend-1 (three), mend-2 (two), mend-3 (two)
and mend-4 (one), then the flat timing of mend-1 to mend-4 in turn, then
mend-4's power with the bench at 943 ps and its hold-cell counts, then the
verdicts of rel-1.3a (two), rel-1.3b (two) and frz-1.3 (two).

::

   SIGNOFF FAIL strip_unit_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL conv_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS strip_unit_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conv_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS strip_unit_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conv_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS conv_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS: worst setup slack 51.0 ps, worst hold slack 10.8 ps
   FAIL: worst setup slack -5.0 ps, worst hold slack 1.5 ps
   PASS: worst setup slack 32.9 ps, worst hold slack 10.8 ps
   PASS: worst setup slack 23.8 ps, worst hold slack 1.6 ps
   FIGURE full_load_power_mw 64.815
   FIGURE strip_unit_hold_cells 870
   FIGURE conv_engine_hold_cells 967
   SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS strip_unit_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conv_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS conv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
