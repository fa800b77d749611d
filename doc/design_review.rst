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
     - Range -512 to 508 and an 18-bit product register.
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
     - ``test=resets`` (2 ns and 8 ns pulses)
   * - S5
     - The top's IR analysis had no load for the four partitions, so the top
       could meet 2.0% with most of its current missing.
     - medium
     - The top's sign-off configuration loads each partition with its full
       workload power, macros included, at its supply pins.
     - whole sign-off of the top: with each partition drawing its own
       run's 95.3 mW at its supply pins the top drops 1.11% (VDD) and 1.00% (VSS) against 2.0% (clean-2); without
       that load the first grid had read 0.99%
