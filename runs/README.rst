Runs
====

One row per run that decided something, failed ones included. Slack is at
the slow corner (SS, 0.63 V, 100 C) with the 28 ps setup and 8 ps hold
uncertainty and 5% derates; before the clock tree, clocks are ideal. Area is
standard-cell area. A record of each run is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 62f5b23
     - strip_unit
     - synthesis
     - -55 (ideal), 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,653 (34,218 cells)
     - sizing.rst
   * - synth-1
     - 62f5b23
     - conv_engine
     - synthesis
     - -1,400 (presetn to s_apb_pready)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,412 with macros (27,254 cells)
     - sizing.rst, reset-bypass.rst
   * - synth-2
     - ce71704
     - conv_engine
     - synthesis
     - -170 (ideal), met (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,412 with macros (19,182 cells)
     - sizing.rst, reset-bypass.rst
   * - place-1
     - before 60e7adb
     - strip_unit
     - detailed placement
     - -104
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - strip-place.rst
   * - place-2
     - before 60e7adb
     - strip_unit
     - detailed placement
     - -99
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - strip-place.rst
   * - place-3
     - 60e7adb
     - strip_unit
     - detailed placement
     - +24
     - 0
     - -5.6
     - not run
     - not run
     - 5,519 (55.7% of placeable rows)
     - strip-place.rst
   * - place-1
     - 60e7adb
     - conv_engine
     - detailed placement
     - +14
     - 0
     - -5.0
     - not run
     - not run
     - 4,471 (25.1% of spine rows)
     - top-place.rst
