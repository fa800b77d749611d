1.2 GHz grade: power and area recovery
======================================

Release 1.1 closed the grade at 833 ps and paid for it in cells that do no
work: 3,612 cells from hold repair at the top and 1,894 in each partition,
and registers that are clocked every cycle while they hold their value. This
record starts from grade-5's layouts (release 1.1, kept as a copy of that
build), finds where the area and power go, and follows the runs that took
them back. The function, clock, corners, outlines, pins, port budgets,
uncertainty, derates and testbench are those of 1.1.

Starting point
--------------

Power
~~~~~

``make breakdown-1200 BREAKDOWN_FROM=<grade-5 build>`` (scripts/power_breakdown.tcl)
reads the idle-power script's netlists, TT parasitics and activity and sums
each standard cell's power by kind. Its totals equal the idle-power script's
to the digit (89.107 mW at full load, 4.912 mW idle, 99.69% of pins
annotated). Register internal power is mostly that of the clock pins; the
timer does not split it by pin.

.. list-table:: Standard-cell power of grade-5 by kind (mW, TT)
   :header-rows: 1

   * - Kind
     - Top, full load
     - Top, idle
     - Four partitions, full load
     - Four partitions, idle
   * - Register internal (clock pins)
     - 5.716
     - 2.836
     - 39.452
     - 0.000
   * - Register switching
     - 0.690
     - 0.000
     - 3.469
     - 0.000
   * - Clock tree and clock gates
     - 3.381
     - 1.704
     - 16.745
     - 0.050
   * - Hold-repair cells
     - 0.065
     - 0.001
     - 1.231
     - 0.000
   * - Other buffers and inverters
     - 3.080
     - 0.006
     - 4.420
     - 0.000
   * - Logic
     - 0.174
     - 0.002
     - 10.482
     - 0.000
   * - Leakage (RVT / LVT / SLVT)
     - 0.004 / 0.006 / 0.033
     - 0.004 / 0.007 / 0.034
     - 0.015 / 0.021 / 0.124
     - 0.019 / 0.036 / 0.214
   * - Total
     - 13.148
     - 4.593
     - 75.959
     - 0.319

By unit, a partition's 19.0 mW at full load goes to the product lanes (6.7
mW), the input transform (4.3), the output transform (3.6), the line buffer
(2.8), its port registers (1.2) and the sequencer (0.3). In the input
transform, the line buffer and the output transform the registers' clock pins
and the tree take 85 to 96% of the unit's power. At the top, the broadcast
takes 5.5 mW, the AXI master 3.0, the partition ports 2.5 and the group
sequencer 1.2. The AXI master and the group sequencer take 3.99 of the
4.91 mW idle, because no gate stops their registers.

The idle-power script simulated the grade's bench at 943 ps, the released
period, because it passed no period to the bench. It now passes the grade's
833 ps (``--period-ns``). Measured that way, grade-5 draws 99.250 mW at full
load and 4.912 mW idle (4.95%). Both figures are given below for every run.

Cells and area
~~~~~~~~~~~~~~

scripts/cell_breakdown.py counts the placed cells of a level's final DEF by
kind. Its totals are checked against sign-off's report and match it.

.. list-table:: Placed cells and area of grade-5 by kind
   :header-rows: 1

   * - Kind
     - Partition cells
     - Partition um2
     - Top cells
     - Top um2
   * - Logic
     - 18,566
     - 2,364.5
     - 6,716
     - 866.1
   * - Registers
     - 7,195
     - 2,642.1
     - 8,032
     - 2,942.0
   * - Clock tree
     - 317
     - 58.4
     - 755
     - 129.4
   * - Hold repair
     - 1,894
     - 157.7
     - 3,986
     - 258.7
   * - Other buffers and inverters
     - 11,102
     - 576.3
     - 9,253
     - 661.5
   * - Spares
     - 79
     - 6.9
     - 0
     - 0
   * - Tie cells
     - 209
     - 9.1
     - 10
     - 0.4
   * - Placed total
     - 39,362
     - 5,815.0
     - 28,752
     - 4,858.1

Of the partition's logic, 5,825 cells are AO32 multiplexers that hold a
register's value when its enable is low.

Hold-repair cells
~~~~~~~~~~~~~~~~~

scripts/hold_cells.py follows every cell named by hold repair to the pins
that its chain drives, groups them by the register bank that they protect
and times each end at FF on sign-off's parasitics (``make hold-cells-1200``).
Skew is the capture clock's arrival less the launch clock's (for a port, the
reference pin's). Cover is the hold slack without the hold cells, negated.

.. list-table:: Hold-repair cells of grade-5 by cause
   :header-rows: 1

   * - Level
     - Cause
     - Cells
     - Ends
     - Ends that fail without them
   * - partition
     - external minimum delay against the tree's insertion (``in_data_q``, ``bc_weight_q``, ``bc_param_q``)
     - 1,173
     - 303
     - 303
   * - partition
     - capture clock later than launch (mostly the tile-store write data)
     - 438
     - 253
     - 139
   * - partition
     - chain neighbours on different tree branches
     - 283
     - 276
     - 6
   * - top
     - capture clock later than launch (AXI FIFO entries, weight memory inputs)
     - 1,166
     - 2,160
     - 319
   * - top
     - partition clock-to-output against the partner register's clock (``tile_beat_data``)
     - 957
     - 296
     - 114
   * - top
     - chain neighbours on different tree branches (AXI FIFO entries)
     - 936
     - 465
     - 150
   * - top
     - external minimum delay against the tree's insertion (``r_data`` and others)
     - 553
     - 499
     - 156

At the top, 1,713 of the 3,612 cells stand only in front of ends that meet
hold without any hold cell, and in the partition 357 of 1,894. The
partition's port registers need 33 ps each (median), and 19 ps of that is the
early/late spread of the reference pin's own clock path, which the minimum
input delay of 0 ps meets without common-path credit.

Why repair overshoots
~~~~~~~~~~~~~~~~~~~~~

The path from ``m_axi_rdata[101]`` into ``u_axi_master.r_data[101]`` carries
five delay cells (88.8 ps at FF, 226 ps at SS) where sign-off needs 39.3 ps:

.. list-table::
   :header-rows: 1

   * - View
     - Reference arrival (ps)
     - Capture clock (ps)
     - Cells
     - Hold slack (ps)
     - Without the cells (ps)
   * - clock-tree stage, placement estimate
     - 210.5
     - 246.6
     - 3 (67.4 ps)
     - +26.7
     - -40.7
   * - global-route stage, route estimate
     - 226.8
     - 267.3
     - 5 (88.9 ps)
     - +41.1
     - -47.8
   * - sign-off parasitics
     - 215.5
     - 248.7
     - 5 (88.8 ps)
     - +49.5
     - -39.3

The clock-tree stage covered 56 to 61 ps (its 15 ps margin on top of the
miss) with whole delay cells. The global-route stage read +17.6 ps before its
repair, which already met its 10 ps margin, and still added two cells: the
router's hold repair pads ends that meet the margin narrowly unless it is
told to repair only ends that miss. A replay of that stage with repair of
missing ends only placed 463 cells instead of 2,293. Its route estimate
also put the last buffers of the DMA gate's branch 29.8 ps slower than
extraction, which is what sent 898 cells in front of the partner registers.

Register banks that hold their value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/gating_candidates.py counts, for each bank, the share of cycles in
which its bits toggle in the workload window. Every partition bank is
clocked in every cycle.

.. list-table:: Largest banks that hold their value (workload window)
   :header-rows: 1

   * - Bank
     - Bits (four partitions)
     - Toggle share
   * - ``u_input_transform.window_q``
     - 8,192
     - 2.55%
   * - ``u_line_buffer.u_input_fifo.entries_q``
     - 4,480
     - 0.10%
   * - ``u_output_transform.product_sum_q``
     - 2,048
     - 3.14%
   * - ``u_output_transform.tile_pixel_q``
     - 1,792
     - 0.15%
   * - ``u_output_transform.reduced_q``
     - 1,024
     - 3.18%
   * - ``u_input_transform.store_data``
     - 640
     - 3.18%
   * - ``in_data_q``, ``u_line_buffer.beat_data_q``
     - 512 each
     - 0.81%
   * - ``out_channel_q``, ``u_line_buffer.pixel_channels_q``
     - 448 each
     - 0.00%, 0.60%

At the top the AXI master's FIFO entries are already behind the RTL's gates
(clocked in 23% of cycles), while the group sequencer (610 bits), the
partition ports (1,152 bits) and the broadcast (760 bits) are clocked in
every cycle.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Lever
     - Expected gain
   * - partition registers with an enable (6,523 of 7,195 bits)
     - clock gates inferred at synthesis, below the root gate
     - most of the 39.5 mW of register clock power at full load, less the
       gates' own; the AO32 hold multiplexers go
   * - hold cells that the final wires do not need (1,713 at the top, 357 in
       the partition)
     - repair only the ends that miss, and take out surplus cells on the
       routed database
     - most of those cells, and the setup that they cost on the AXI inputs
   * - partition port registers (1,173 cells)
     - clock the registers that miss from a buffer higher in the tree where
       their own setup and the paths that they start allow
     - one or two cells of three per register
   * - chain neighbours (283 and 936 cells)
     - chains reordered leaf by leaf after the tree in the partition as at
       the top
     - links within a leaf need no cell
   * - top registers with an enable
     - clock gates inferred at synthesis
     - at most the top's 5.7 mW of register clock power, of which the AXI
       FIFO entries are already gated

Vt recovery was not taken up: SLVT is 9.19% and 7.34% of cells and its
leakage is 0.16 mW of the 89 mW, so it cannot reach a tenth of the target.

Runs
----

Each run below built the grade from the committed settings of its time
with ``PNR_THREADS=8`` (both levels to GDS in 4 to 6 minutes), unless a
scratch build is named. Layout figures are the flow's own reports at the
routed ECO (setup at SS, hold at FF, the functional SDC with ``scan_en``
free); cells are those named by hold repair.

cg-1 and cg-2: clock gates at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the kit's ``ICGx1_ASAP7_75t_L`` and at least four bits to an enable,
synthesis put 959 gates on 6,523 of the partition's 7,195 register bits and
dropped the hold multiplexers: 26,807 cells against 34,814, and the layout
estimate missed 833 ps by 13 ps against 19 ps. Every gate lies behind the
root gate. The synthesized and the placed netlists were proved equal to the
RTL with the hints (``make equiv-strip_unit_1200``,
``equiv-place-strip_unit_1200``).

At the top the same setting gave 233 gates on 1,543 bits (the AXI FIFO
entries are already gated in the RTL). The tree builder balanced the
gated branches badly: an estimated skew of 192.8 ps against 74.8 ps in
grade-5, after which its balancing round was undone, and the routed top
missed setup by 66.6 ps with 4,457 hold cells. With 32 bits at least
(cg-2, 51 gates on 1,367 bits) the estimate was still 141.3 ps. The top
therefore keeps the RTL's gates only, which costs at most the top's
5.7 mW of register clock power.

rec-a to rec-d: hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition hold cells
     - Top hold cells
     - Outcome
   * - rec-a
     - gates, chains reordered after the tree and delay cells in the
       partition
     - 1,205
     - 4,457 (gates at the top)
     - the chains' heads miss hold by up to 13 ps, see rec-e
   * - scratch
     - the router's useful-skew repair of the clock tree (40 ps) after the tree
     - (hold TNS -17.9 ns to -19.3 ns before repair)
     -
     - dropped
   * - scratch
     - hold margins of 5 ps at the tree and global route
     - 1,273
     -
     - dropped: the routed ECO added back what the margins saved
   * - scratch
     - port registers clocked from one to three levels up the tree
     - 1,205 (port ends 767 to 545)
     - 1,415
     - dropped: other ends took the cells, and sign-off holds port
       registers within 5% of the mean arrival (review G2)
   * - rec-b
     - hold repair of the ends that miss only
     - 985
     - 1,549
     - kept
   * - rec-c
     - hold cells with more slack than their delay plus 8 ps taken out on
       the routed database
     - 641
     - 766
     - kept; see chk-1
   * - rec-d
     - 25 ps kept behind input ports, never a port's buffer
     - 641
     - 819
     - kept

chk-1, the first sign-off timing of rec-c, found three faults. The top
missed hold by 5.0 ps on 28 ends from ``m_axi_rdata``, because sign-off's
reference register for the port budgets is not the router's and its early
arrival read later; recovery now keeps 25 ps behind input ports. The
partition's ``in_data[88]`` met logic without a buffer, because recovery had
removed the cell that stood between them; recovery now keeps such a cell.
And the partition missed functional setup at SS by 35.7 ps on the chains'
heads.

rec-e: the chains' heads
~~~~~~~~~~~~~~~~~~~~~~~~

A scan input's budget (0 to 640 ps) counts from the reference register at
the mean arrival, with no common-path credit, so at FF the head's clock
(late derate) comes some 25 ps after the reference's (early derate) and at
SS some 40 ps before it. The room between setup at SS and hold at FF is
some 10 ps more than a head needs without delay. The kit's delay cells grow
2.5 times from FF to SS, so that every delay cell that met hold broke
setup. In release 1.1 the repair had used plain buffers here, among them
SLVT ones, which grow about 1.7 times. The gates made the tree deeper and
moved the reference onto a gated register, which took the rest of the
room.

These attempts missed, each in a scratch or main build of the partition:
an ECO pass under the shift SDC to add the delay (functional setup -32 to
-40 ps), heads behind two gates (-40 ps), heads chosen by the gap between
their SS and FF arrivals near the port (-38 ps) and anywhere in the chain
(-30 ps), heads chosen by their arrival against the reference (-41 ps),
LVT and SLVT heads (-20 to -28 ps), SLVT delay cells (-88 ps) and plain
buffers in the shift pass (-21 ps). On the routed database the candidate
heads' gaps all lay within 96 to 106 ps, so no choice of head could win
the room back.

What closed it: on the routed database, before the ECO's repair, the delay
in front of each head is taken out and built again from SLVT buffers
(``BUFx3_ASAP7_75t_SL``) one at a time, each timed on its routed wires,
until hold keeps 3 ps, and the head is LVT (flow/scan_heads.tcl). The four
heads took 3 to 5 buffers each, and the ECO ended at +8.3 ps of setup and
+4.1 ps of hold. The partition ends on this functional ECO, as in 1.1.

chk-2, sign-off timing of that build: partition setup +9.5 ps and hold
+2.0 ps, top +31.1 ps and +5.4 ps.

rec-1: the recovered grade from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k signoff-1200 GRADE_SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a clean
clone of e578cd7 beside the lock. Both levels gave SIGNOFF PASS (28 and 29
checks, the record being written). From the run::

    SIGNOFF PASS strip_unit_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conv_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS: worst setup slack 26.1 ps, worst hold slack 5.4 ps
    PASS: idle standard-cell power is 6.84% of full load, limit 15%
    drop_sum: both levels    2.321    2.045        3
    PASS: SLVT is 4.72% of the cells, limit 28%
    PASS: SLVT is 8.17% of the cells, limit 28%
    PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
    PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
    PASS: no control output of strip_unit is unknown after reset
    PASS: no control output of conv_engine is unknown after reset
    PASS: build/conv_engine_1200/conv_engine.lef keeps the outline, pins and pin order of build/conv_engine/conv_engine.lef

The floorplan check missed at both levels, so ``targets-1200`` ended with an
error after running every other target::

    MISS  utilization_over_placeable_rows_pct          48.4  (54.0 +- 1.0)
    MISS  logic_cells_in_pin_channels                  8  (0)

The partition's utilization at the floorplan falls from 54.0% to 48.4%
because the inferred gates took 8,000 multiplexers out of the same outline,
which this job fixes; the 54% is the starting utilization that sized the
released outline. At the top, setup repair at placement rebuilt six cells of
logic (``remap*``, AO221 and AND3) and two clock inverters (``CKINVDC``,
which the check counts as logic) inside the pin channels' group, whose
cells legalization keeps there. Neither is a sign-off check. The top's miss
was mended later (rec-2 below), and the partition's stays open, listed in
signoff/pending under a key of the project's own.

Before and after
----------------

Power is the idle-power script's, at TT with gate-level activity on 99.6% of
pins or more. Release 1.1's figure, 89.107 mW, simulated the bench at the
released 943 ps; the script now runs the grade's 833 ps, and both are given
(the 943 ps figures of rec-1 and rec-3 come from the same script without
``--period-ns``, on their own netlists).
Hold-repair cells are the cells that hold repair named ``hold<N>``, with the
16 SLVT buffers in front of the partition's chain heads
(``hold_scan_head_*``) counted too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (grade-5)
     - rec-1 (lost commit)
     - Recovered (rec-3)
     - Target
   * - Setup, partition / top / flat (SS)
     - +11.3 / +8.8 / +21.7 ps
     - +9.5 / +31.1 / +26.1 ps
     - +9.5 / +28.7 / +14.2 ps
     - >= 0
   * - Hold, partition / top / flat (FF)
     - +5.6 / +10.5 / +10.5 ps
     - +2.0 / +5.4 / +5.4 ps
     - +2.0 / +6.7 / +6.8 ps
     - >= 0
   * - Clock skew, partition / top (sign-off)
     - 12.3 / 71.2 ps
     - 23.4 / 90.2 ps
     - 23.4 / 73.3 ps
     -
   * - Mean clock insertion, partition / top (sign-off)
     - 208.4 / 381.1 ps
     - 235.1 / 393.2 ps
     - 235.1 / 379.0 ps
     -
   * - Hold-repair cells, partition
     - 1,894
     - 802 (786 and 16 at the heads)
     - 802 (786 and 16 at the heads)
     - <= 950
   * - Hold-repair cells, top
     - 3,612
     - 819
     - 1,095
     - <= 1,200
   * - Placed cells, partition / top
     - 39,362 / 28,752
     - 29,858 / 25,766
     - 29,858 / 26,110
     - no more than 1.1
   * - Cell area, partition / top
     - 5,815.0 / 4,858.1 um2
     - 5,235.1 / 4,638.7 um2
     - 5,235.1 / 4,687.8 um2
     - no more than 1.1
   * - Engine standard-cell power at full load, bench at 833 ps
     - 99.250 mW
     - 71.326 mW (-28.1%)
     - 71.484 mW (-28.0%)
     - 10% less
   * - The same, bench at 943 ps (the released period)
     - 89.107 mW
     - 64.213 mW (-27.9%; idle 7.59%)
     - 64.349 mW (-27.8%; idle 7.55%)
     - at most 80.2 mW
   * - Idle standard-cell power (833 ps)
     - 4.912 mW, 4.95%
     - 4.875 mW, 6.84%
     - 4.857 mW, 6.80%
     - at most 15%
   * - Workload power with macros, partition / block (sign-off, TT)
     - 108.1 / 519.0 mW
     - 101.3 / 491.4 mW
     - 101.3 / 491.6 mW
     -
   * - SLVT share, partition / top
     - 9.19% / 7.34%
     - 4.72% / 8.17%
     - 4.72% / 7.02%
     - at most 28%
   * - Static drop, partition / top / summed VDD
     - 0.87% / 1.28% / 2.15%
     - 0.87% / 1.45% / 2.32%
     - 0.87% / 1.17% / 2.04%
     - 1.0% / 2.0% / 3%
   * - Static drop summed VSS
     - 1.85%
     - 2.05%
     - 1.78%
     - 3%
   * - Floorplan check
     - 0 missed
     - 2 missed
     - 1 missed (partition utilization)
     - 0 missed

By kind, the partitions' register clock pins fell from 44.3 to 16.9 mW and
their logic from 11.5 to 9.7 mW, while their clock tree, with the 959 gates
in it, rose from 19.0 to 23.4 mW (bench at 833 ps, scripts/power_breakdown.tcl
on both). The top is unchanged at 14.0 mW.

What each lever cost (rec-1, then rec-3): the gates added 27 ps to the
partition's insertion and made its tree skew 23.4 ps. The chains' heads keep
the partition's thinnest hold, now 2.0 ps (it was 5.6 ps, on the same kind
of path). The top's thinnest hold fell from 10.5 to 5.4 ps as the surplus
delay cells came out, and its worst setup rose from 8.8 to 31.1 ps, because
the AXI inputs no longer carry that delay. In rec-1 the top's clock skew rose
from 71.2 to 90.2 ps, with the balancing round run as in 1.1 and the
partitions' clock pins 27 ps deeper. In rec-3, whose top placement differs
by the eight cells moved out of the pin channels, the same round left
73.3 ps, so the skew follows the placement more than the round, and the
25 ps that the round aims for was reached in no run. The same placement
change gave the top 276 more hold cells than rec-1 (1,095; with the 10 ps at
the weight macros, hold recovery took out 869 of 1,953 cells where rec-2's
took out 918) and flat setup of +14.2 ps instead of +26.1 ps. In rec-1 the drop at the top rose by 0.17 points while its
power fell; rec-3 reads 1.17%, below 1.1's 1.28%. Neither was traced
further.

rel-1.2: release runs on the lost commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was first made as commit 3364f3e, which was lost with its
machine (see below). In the clone of rec-1, brought to that
commit (which changes only the record and documents against e578cd7, so
that nothing was built again), ``make signoff-strip_unit_1200
signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--release`` ran both grade
configurations as release runs, with the lock and rec-1's record compared.

The first attempt (rel-1.2a) failed on the partition while clean-7 and a CI
run loaded the machine to a load average of 30 on 15 cores: one gate-level
bench run gave no verdict within sign-off's 20 minutes::

    FAIL  gatesim      17 of 18 items passed, 2580 s
          fail final/test=resets,seed=13: fails from seed1, seed2, ones: no verdict after 20 minutes
    SIGNOFF FAIL strip_unit_1200 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The same run in rec-1 had passed all 18 items in 474 s. Run again on a less
loaded machine, the partition passed::

    SIGNOFF PASS strip_unit_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

clean-7: release 1.0 after the recovery's script changes (lost commit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff ECO_SIGNOFF_FLAGS=--release PNR_THREADS=6`` in a clean clone
of e578cd7, after the last change to the layout and synthesis scripts that
both releases share: exit 0 in 154 minutes (beside rec-1 and the release
runs). Every verdict and figure is clean-3's::

    SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS conv_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps
    PASS: idle standard-cell power is 4.79% of full load, limit 15%

Setup +37.1 and +80.5 ps, hold +12.1 and +8.7 ps, 38,623 and 26,812 placed
cells, every target script passing and the eight hand-off SDCs read back
with no slack different.

The runs again on a new machine
-------------------------------

The machine that made rec-1, rel-1.2 and clean-7 was shut down before any
of its commits landed, so e578cd7, 3364f3e and the earlier commits named
above (76eb31c, b24c0d4, 22153b3) do not exist in the repository. Their
content landed as 57e0fe6, 4e8b13f and bba049c with two changes that leave
every result as it was: the router's command for edits of a routed design
is called through tools/pnr_commands.tcl, and the settings' switch for hold
repair of missing ends only got a name of its own. The runs below were made
again on the new machine, each in a clean clone beside the lock with
``PNR_THREADS=8``.

rec-2: clean build of ce2b1da
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ce2b1da also mends the top's floorplan check. At placement, setup repair
had turned six buffers of the pin channels' group into logic (``remap``
cells, AO221 and AND3) and sized two inverters to ``CKINVDC``, and these kept
their group, so legalization kept them in the channels. Such cells now leave
the group before each legalization (flow/detail_place.tcl). The top's
placement log reads ``575 buffers kept in the pin channels, 0 other cells
moved out`` and then ``0 buffers kept in the pin channels, 8 other cells
moved out``, and the check reads 0 logic cells in the channels. Release
1.0's placement moves none at either level, and neither does the grade's
partition.

The partition came out byte for byte as in rec-1 and gave SIGNOFF PASS
with rec-1's record rows unchanged (setup +9.5 ps, hold +2.0 ps). The top,
whose placement had changed, failed sign-off on hold alone::

    FAIL  slack        40 of 42 items passed, 140 s
          fail hold/func/FF: -0.002306 ns (at least 0), u_axi_master.weight_write_data[100]$_DFF_P_/QN
          to u_weight_store.gen_macro[0].u_sram.u_macro/wd_in[100]; 11 of 18361 endpoints miss, by 0.01088 ns in all

The routed ECO had read +7.7 ps on the same path. The launching register
sits on the DMA gate's branch and the weight macro on the weight gate's,
72 ps later at FF, and sign-off's extraction put the macro's clock pin
11.3 ps later than the router's own, against 4.0 ps at the launching
register. Timing every macro input of the top at FF in one session, once
with the router's extraction and once with sign-off's FF SPEF, gave the
router's slack 7.8 ps higher on average over 1,104 pins, and at most 12 ps
higher where it was under 30 ps. Hold recovery had kept 8 ps on such paths
and the ECO's repair repairs to 5 ps, so neither covered the gap.

Since 7efa98a the top's routed ECO (both modes) sets 18 ps of hold
uncertainty on the eight weight macros' clock pins, 10 ps above the SDC's,
in its own session only. Recovery and repair then keep 10 ps more hold at
those ends, and the SDC that sign-off reads is unchanged. chk-3 (sign-off
``--only slack,clocks`` of that top): both passed, setup +28.7 ps and hold
+6.7 ps.

rec-3: the top, targets and views of 7efa98a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k signoff-conv_engine_1200 targets-1200 views-1200
GRADE_SIGNOFF_FLAGS=--record`` in rec-2's clone brought to 7efa98a. Make
built the partition again, since the routed ECO's script had changed, and
its DEF, netlist, parasitics and views came out as in rec-2. The top passed
every check but one::

    FAIL  levels       0 of 1 items passed, 0 s
          fail strip_unit: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL conv_engine_1200 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The GDS writer put the time of writing into the file's header, so the
partition's GDS, written again, was no longer the file that rec-2's
partition run had judged. Since b55c6c1 the GDS is written without it, and
two builds of the same layout give the same file. The release runs below
judge both levels again.

The targets, on rec-2's partition and rec-3's top::

    PASS: SLVT is 4.72% of the cells, limit 28%
    PASS: SLVT is 7.02% of the cells, limit 28%
    PASS: all 4 chains of strip_unit shift 256 or more bits with the listed length and polarity
    PASS: all 21 chains of conv_engine shift 256 or more bits with the listed length and polarity
    PASS: no control output of strip_unit is unknown after reset
    PASS: no control output of conv_engine is unknown after reset
    PASS: worst setup slack 14.2 ps, worst hold slack 6.8 ps
    engine           71.484     4.857    6.80
    PASS: idle standard-cell power is 6.80% of full load, limit 15%
    drop_sum: both levels    2.041    1.777        3
    MISS  utilization_over_placeable_rows_pct          48.4  (54.0 +- 1.0)
    PASS: build/conv_engine_1200/conv_engine.lef keeps the outline, pins and pin order of build/conv_engine/conv_engine.lef

The top's floorplan check passed every item. The partition's utilization
is the one miss, so ``targets-1200`` ended with an error after running
every other target. The idle-power script without ``--period-ns`` on the
same netlists (the bench at 943 ps, as release 1.1's figure) gave::

    engine           64.349     4.857    7.55

rec-4: the top's record on the rebuilt layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In rec-2's clone brought to c8faca9, make built both levels again for the
new GDS writer and ECO script. Their DEF, netlists and parasitics came out
byte for byte as in rec-2 and rec-3, and the pictures in doc/images were
drawn from them. The partition's release run (rel-1.2b below) judged the
new GDS, and ``make signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--record``
then gave::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS conv_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are rec-3's but for the workload power, 491.58 mW where rec-3
wrote 86.37 mW: sign-off adds the partitions' power from their own run only
where ``levels`` passes. runs/signoff.csv holds this record.

rel-1.2b: release runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 917c860. Both grade configurations ran as release
runs in rec-2's clone, with the lock and the record compared. The
partition's ran at c8faca9 (``make signoff-strip_unit_1200
GRADE_SIGNOFF_FLAGS=--release``), ahead of rec-4, and the top's at 917c860
(``make signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--release``), on the
same layouts::

    PASS  gatesim      18 of 18 items passed, 1193 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS strip_unit_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS conv_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two commits differ in the run records, runs/signoff.csv's top rows and
the pictures alone. The partition's release run lists the 40 files that it
read with their SHA-256 sums, and every one of them is unchanged at
917c860. CI (``.ci/run`` in a clean clone of 917c860 with an empty HOME)
passed in 21 minutes beside the top's release run.

clean-8: release 1.0 after the last change to shared scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff ECO_SIGNOFF_FLAGS=--release PNR_THREADS=6`` in a clean clone
of 917c860 beside the lock, on an empty build (its layouts were built first
by ``make eco final-strip_unit final-conv_engine`` in the same clone at
c8faca9, whose scripts are the same). It ran after the release runs above,
alone, and ended with exit 0 in 89 minutes. Every verdict and figure is
clean-3's::

    SIGNOFF PASS strip_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS conv_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS strip_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: worst setup slack 37.1 ps, worst hold slack 10.8 ps
    PASS: idle standard-cell power is 4.79% of full load, limit 15%

Setup +37.1 and +80.5 ps, hold +12.1 and +8.7 ps, 38,623 and 26,812 placed
cells (38,515 in the frozen partition), SLVT 2.87% and 4.33%, every target
script passing and the eight hand-off SDCs read back with no slack
different. The placement stage moved no cell out of the pin channels at
either level, and the ECO found no setting for extra uncertainty.
