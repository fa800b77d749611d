Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through it and reported the faults they could show. The
table keeps each fault, its severity, the fix now in the specification (or
the reason for none) and the test or run that covers it. Bench runs are
named by their plusargs (doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The band schedule had a drain that cannot exist. On a 512 x 8 frame
       one reading of it overwrote layer-1 row 3 before layer 2 band 2 read
       it.
     - high
     - Bands aligned as rows 2b-2/2b-1, 2b-1/2b and 2b/2b+1; two partial
       steps per round and no drain; the next round's rows fetched in the
       last step; layer-1 bands wholly outside the frame skipped.
     - ``test=workload`` and ``test=cases`` with ``edges:o1_h10`` (512 x 8 and 512 x 10, every
       pixel); the line-buffer slot assertion in the partition RTL
   * - O2
     - A one-layer band used all four input rows, so the next rows came
       after the last column was read: about 263 cycles per tile at 200
       cycles of read latency.
     - medium
     - One- and two-layer groups give the input the idle slots (12 or 8
       rows).
     - ``test=layers12`` (200 cycles of read latency, queued group, at most
       256 cycles per tile asserted)
   * - O3
     - On a 4000-wide frame, layer 1 past the frame's edge was computed from
       zero input plus bias, and ReLU kept it, so output columns 3998 and
       3999 were wrong.
     - high
     - A per-strip count of valid columns; zero outside the frame at every
       layer; writes clipped at the last column; even widths.
     - ``test=cases`` with ``edges`` (widths 100, 224 and 130, positive biases, whole
       memory compared)
   * - O4
     - The input transform's range was stated as 510; -512 times -128 needs
       18 bits.
     - low
     - Range -512 to 510 and an 18-bit product register.
     - ``test=cases`` with ``quant`` (all -128 window, weight -128 at position 5)
   * - L1
     - Start and done toggles gave false events after a lone reset, and
       software could not queue a group while another ran.
     - high
     - Four-phase start and done handshakes, both ends idle after either
       reset, acknowledge at the descriptor copy, the reset window stated.
     - ``test=resets`` (each reset alone after one and two groups, start in
       the first cycle after)
   * - L2
     - A core reset alone broke AXI bursts in flight; ready outputs stayed
       high a cycle into reset.
     - high
     - ``rst_n`` is the link's ARESETn; AXI valid and ready outputs gated by
       the asynchronously asserted reset.
     - ``test=resets`` with the bench's slave reset by ``rst_n`` and the
       protocol checker
   * - L3
     - With three groups back to back, the third group's weights were
       written into the bank the first group still read.
     - medium
     - A bank is released only after its group's last weight address.
     - ``test=banks``
   * - B1
     - A 107 um spine left 6 to 11 um side strips with no taps, and the
       partner registers were 27 um or more from any tapped row.
     - high
     - One pin channel per weight row, side strips of at least 18 um, spine
       about 113 um.
     - ``signoff run --early`` on the top floorplan; the floorplan check
   * - B2
     - The 2.0% and 1.0% IR split failed at a 50 um bump pitch, and the
       partition had no real sources.
     - high
     - Bumps on a 40 um pitch per rail, M7 straps over the partitions, the
       partition's sources at the M7 landing vias.
     - whole sign-off of both levels with those sources
       (``signoff/*.sources.toml``): the partition drops 0.77% (VDD) and
       0.65% (VSS), the top 1.11% and 1.00% (clean-2); the first runs, fed over every
       supply pin, had missed with 1.50% and 2.47%
   * - B3
     - Utilization counted pin channels that hold no tapped rows: 3,300 um2
       of cells was 66%, not 54%.
     - medium
     - Utilization over placeable rows; the input transform moved to the
       west band.
     - the floorplan check (utilization over placeable rows)
   * - B4
     - Eight-beat output FIFOs alone were 4,096 flops, beyond the top's
       estimate.
     - medium
     - The trial synthesis sets the top's size. The second review's case 3
       brought the eight-beat FIFO back for a reason of function.
     - first synthesis of conv_engine, runs/
   * - B5
     - The root clock gate's enable breaks ASAP7's port-skew limit.
     - medium
     - ``clk_en`` is budgeted from the mean arrival (about 600 ps). The
       gate was to be listed as a register clocked apart, but sign-off's
       port-skew check does not count a clock gate among the port
       registers, so the entry matched nothing and was dropped.
     - whole sign-off of the routed partition: clocks and slack pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On a 1920-wide frame strips 28 and 29 got identical settings, yet
       only 28 has real pixels in columns 64 to 66. At 1922, strip 29 has
       two real columns past its edge and a one-sided flag cannot say so.
     - high
     - ``cfg_cols`` counts the frame columns from the strip's first column to
       the right edge, saturated at 67; 0 for no strip.
     - ``test=cases`` with ``edges`` (width 130: strip 1 has 66 columns, strip 2 two)
   * - S2
     - The next round's input rows arrive while the partition still computes
       with the old strip's settings, so one of the two uses the wrong ones.
     - high
     - Two copies of the settings: the input copy at ``cfg_load``, the
       compute copy at ``bc_round``.
     - ``test=workload`` and ``edges:o1_h10`` (two rounds, 512 wide)
   * - S3
     - A four-beat output FIFO either blocks back-to-back tiles or loses
       four pixels when WREADY is held low for 600 cycles.
     - high
     - Eight-beat FIFOs; four entries reserved at each last-layer tile's
       issue and freed as beats leave.
     - ``test=workload`` (tile rate) and a WREADY stall in ``test=errors``
   * - S4
     - A short core reset could restart a cancelled group, or go unseen by
       the APB side.
     - high
     - The core's reset notice is held until the APB side acknowledges it,
       and the core's handshake ends stay idle until then.
     - ``test=resets`` (2 ns and 8 ns pulses) and ``test=start_reset``
       (a ``START`` accepted 0 to 8 cycles before core resets of 0.3 to
       20 ns, with ``pclk`` at 5 ns and 23 ns)
   * - S5
     - The top's IR analysis had no load for the four partitions, so the top
       could meet 2.0% with most of its current missing.
     - medium
     - The top's sign-off configuration loads each partition with its full
       workload power, macros included, at its supply pins.
     - whole sign-off of the top: with each partition drawing its own
       run's 95.3 mW at its supply pins the top drops 1.11% (VDD) and 1.00% (VSS) against 2.0% (clean-2); without
       that load the first grid had read 0.99%

Review of the 1.2 GHz recovery
------------------------------

The recovery of the grade's power and area changes the clock plan: clock
gates inferred below the partitions' root gates, hold repair that pads no
ends that met their margin, hold cells taken out on the routed database,
and, in the plan as reviewed, port registers clocked from higher in the
tree. The plan and its scripts were reviewed once, by a reviewer who had no
part in them and read the requirements, the specification, the starting
record (runs/recovery-1200.rst) and the scripts, settings and constraints,
with the partition's layout and sign-off reports of the time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition ended on an ECO pass under the shift SDC. The
       functional pass could not add the hold delay that the chains' heads
       needed on ``scan_in`` to ``SI`` without breaking their setup, so the
       shift pass added it and functional setup at SS failed by 36 to 40 ps
       in three builds.
     - high
     - The partition ends on its functional ECO again. On the routed
       database the delay in front of each head is rebuilt from SLVT
       buffers, whose delay grows 1.7 times from FF to SS against 2.5
       times for the delay cells, and the head is LVT
       (flow/scan_heads.tcl).
     - sign-off ``slack`` of strip_unit_1200, setup/func/SS and
       hold/func/FF (rec-1; rec-2 and rec-3 again)
   * - G2
     - The clock taps moved port registers up to 60 ps ahead of the mean
       arrival at SS, past sign-off's limit of 5% of the period for
       registers on port paths.
     - high
     - The taps were dropped.
     - sign-off ``clocks`` of both levels (rec-1; rec-2 and rec-3 again)
   * - G3
     - The taps counted only the ``D`` pin in a register's setup room, so
       chain heads fed by ``scan_in`` were tapped and failed setup by 13 ps.
     - medium
     - The taps were dropped (G2).
     - sign-off ``slack`` (rec-1; rec-2 and rec-3 again)
   * - G4
     - Hold recovery treats a chain as behind a port only through buffers
       and delay cells, so a cell behind an inverter pair from a port keeps
       8 ps instead of 25 ps and could miss hold at sign-off by some 5 ps.
     - medium
     - Not changed in release 1.2. Sign-off reads hold met at every corner
       on every port path of both levels.
     - sign-off hold/func and hold/shift at SS, TT and FF (rec-1; rec-2 and rec-3 again)
   * - G5
     - Hold recovery subtracts a cell's delay at FF from the worst slack
       over both corners, so a cell whose worst slack is at SS could be
       removed and leave SS hold short.
     - low
     - Not changed in release 1.2; the repair after the removals mends any
       end that misses, and sign-off times hold at SS and TT as well.
     - sign-off hold/func/SS and TT (rec-1; rec-2 and rec-3 again)
   * - G6
     - The four-state reset check had not run on the netlists with the
       inferred gates, where an unknown enable would give the registers
       behind a gate an unknown clock.
     - medium
     - The check runs on the recovered grade's netlists at both levels.
     - ``make reset-xcheck-strip_unit_1200`` and
       ``reset-xcheck-conv_engine_1200`` (rec-1; rec-2 and rec-3 again)
   * - G7
     - ``scan_en`` is held by case analysis in both modes, so its arrival
       at the gates' test enables (as at the flops' scan enables) is never
       timed.
     - low
     - Not changed: scan shift runs at 10 ns, and the shift simulation on
       the routed netlists passes every chain through the gates.
     - ``make scan-shift-strip_unit_1200`` and ``scan-shift-through-1200``
   * - G8
     - The specification and integration notes said each partition has one
       clock gate, and the partition's insertion grew.
     - low
     - Both documents describe the grade's inferred gates, and the
       integration notes give the recovered grade's clock means.
     - doc/spec.rst, doc/integration.rst (rec-1; rec-2 and rec-3 again)

Also checked and found sound: every inferred gate's test enable is on
``scan_en``, the memories stay on the root gate's tree, the registers with
a synchronous reset behind a gate have the reset in the gate's enable, the
gate enables are timed against the gates' own clock (+150 ps of setup at
SS), the equivalence check on the placed netlist holds with the hints, and
the port budgets are unchanged.

Two late changes of release 1.2, made when the runs were repeated on a new
machine (runs/recovery-1200.rst), were reviewed once more in the same way:
the placement stage that moves logic out of the pin channels' group, and
the extra hold uncertainty at the weight macros' clock pins in the grade
top's routed ECO. The reviewer timed the top's paths with and without the
setting and counted the channels' cells on the placed and routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G9
     - Cells are moved out of the pin channels at placement only. Repair at
       the clock tree and global route sizes channel inverters to
       ``CKINVDC`` again: the routed grade top holds 4 and release 1.0's
       top 7, and the floorplan check reads the placed layout alone.
     - medium
     - Not changed, because a later stage that moved them would change
       release 1.0's layout. Listed among the README's weak points.
     - a count of the channels' cells on both routed tops (rec-3, clean-8)
   * - G10
     - The 10 ps of extra uncertainty alone covers the router's gap to
       sign-off at three quarters of the macro inputs. The rest rests on
       the ECO's 5 ps hold margin, 15 ps in all against the largest gap
       seen, 14.6 ps, and the gap comes from the weight gate's branch, so
       it moves all eight macros together.
     - medium
     - The setting's note gives the 15 ps and the largest gap. The cause in
       the router's extraction is open and listed in the README.
     - sign-off hold/func/FF and hold/shift/FF of conv_engine_1200 (rec-3,
       +6.7 ps)
   * - G11
     - The 18 ps replaces the SDC's 8 ps at those pins rather than adding
       to it, and the ECO's own report then reads hold under it (6.50 ps
       where the final report of the same layout reads 8.16 ps).
     - low
     - Not changed; the setting's note says that it stands 10 ps above the
       SDC's uncertainty.
     - the ECO's log line naming the pins and the value
   * - G12
     - The change reused a settings variable's name for the pins, and found
       no fault if the pins and macros did not match.
     - low
     - The pins and macros have names of their own, and the ECO stops when
       their counts differ (83702b2).
     - seen failing with a tap cell named as a macro: ``eco: 8 clock pins
       found on 5370 macros``
   * - G13
     - The grade partition's utilization miss stood in signoff/pending under
       a key with a colon, where the requirements ask for a key without one
       for the project's own scripts.
     - low
     - The row's key is ``floorplan-check-strip_unit_1200``.
     - signoff/pending; ``signoff lock`` passes with the row

Also checked and found sound: no cell on a clock net and no tie cell is in
the group at placement, release 1.0's placement moves no cell, the extra
uncertainty acts on hold checks captured at the macros and on no setup
check or path launched by them, and nothing written by the ECO carries it
into sign-off or the hand-off views.
