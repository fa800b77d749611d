Runs
====

One row per run that decided something, failed ones included. Slack is at
the slow corner (SS, 0.63 V, 100 C) with the 28 ps setup and 8 ps hold
uncertainty and 5% derates; before the clock tree, clocks are ideal. Area is
standard-cell area. A record of each run is in the file named in the last
column.

The status of releases 1.0 and 1.1 as the README gave it, with their tables
of targets, open items and weak points, is kept in history.rst.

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
   * - cts-1
     - 8fe2995
     - strip_unit
     - clock tree
     - +27.7
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
     - strip-clock-tree.rst
   * - cts-2
     - 8fe2995
     - strip_unit
     - clock tree
     - +32.1
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
     - strip-clock-tree.rst
   * - route-1
     - 8fe2995
     - strip_unit
     - final; quick sign-off
     - +24.7 (sign-off +31.0)
     - 0
     - +11.9 (sign-off +10.6)
     - 0
     - 0 markers; 10 slew misses
     - n/a
     - strip-route.rst
   * - route-2
     - 8fe2995
     - strip_unit
     - final
     - +31.6
     - 0
     - +12.9
     - 0
     - 0
     - n/a
     - strip-route.rst
   * - route-3
     - 8fe2995
     - strip_unit
     - GDS, whole sign-off (so_strip)
     - +37.8 (sign-off +43.6)
     - 0
     - +9.0 (sign-off +6.5 at FF)
     - 0
     - 0
     - 5,751 (38,797 cells)
     - strip-route.rst
   * - cts-1
     - 8fe2995
     - conv_engine
     - stopped in global route
     - -724.7
     - -95,199
     - -510.9
     - n/a
     - n/a
     - n/a
     - top-clock-tree.rst
   * - cts-2
     - 8fe2995
     - conv_engine
     - clock tree
     - -32.1
     - -110
     - +15.0
     - n/a
     - n/a
     - n/a
     - top-clock-tree.rst
   * - route-1
     - 8fe2995
     - conv_engine
     - final; GDS merge failed
     - +15.2
     - 0
     - +11.1
     - 0
     - 0
     - 6,537 (48,098 cells)
     - top-route.rst
   * - route-2
     - 8fe2995
     - conv_engine
     - detailed route failed
     - +43.0 (global route)
     - 0
     - +10.0
     - 0
     - 6,424 markers
     - n/a
     - top-route.rst
   * - route-3
     - 8fe2995
     - conv_engine
     - GDS, whole sign-off (so_top)
     - +11.6 (sign-off +8.7)
     - 0
     - +5.2 (sign-off +4.4 at FF; shift removal -54.5)
     - 0
     - 0
     - 6,447 (48,446 cells)
     - top-route.rst
   * - route-3 + shift ECO
     - 8fe2995
     - conv_engine
     - GDS, quick sign-off
     - +8.7
     - 0
     - +4.4 (shift +13.4)
     - 0
     - 0
     - 6,447
     - top-route.rst
   * - grid-lab
     - scratch
     - both
     - static drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power-grid.rst
   * - route-4
     - 44ef455
     - strip_unit
     - GDS, whole sign-off (SIGNOFF PASS)
     - +31.9 (sign-off +37.1)
     - 0
     - +12.6 (sign-off +12.1 at FF)
     - 0
     - 0
     - 5,722 (38,527 cells)
     - signoff-strip-2.rst
   * - route-4
     - 44ef455
     - conv_engine
     - detailed route stopped
     - -133.2 (global route)
     - -8,302
     - +5.5
     - 6,567
     - 107,717 markers
     - n/a
     - top-route.rst
   * - route-5
     - 44ef455
     - conv_engine
     - GDS, whole sign-off (fails DRC M7.W.2)
     - +24.4 (sign-off +65.3)
     - 0
     - +6.1 (sign-off +5.0 at FF)
     - 0
     - 0 (deck: 40 markers)
     - 5,175 (33,160 cells)
     - top-route.rst, signoff-top-2.rst
   * - route-6
     - b5be3d9
     - conv_engine
     - GDS, whole sign-off (SIGNOFF PASS)
     - +24.4 (sign-off +65.3)
     - 0
     - +6.1 (sign-off +5.0 at FF)
     - 0
     - 0
     - 5,175 (33,160 cells)
     - top-route.rst, signoff-top-2.rst
   * - rebuild-1
     - 44ef455
     - both
     - ``make views`` from a clean checkout
     - as route-4 and route-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-top-2.rst
   * - rebuild-2
     - b5be3d9
     - both
     - ``make views`` from a clean checkout
     - as route-4 and route-6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-top-2.rst
   * - route-7
     - d1d7ee9
     - conv_engine
     - GDS (scan re-stitched after the tree)
     - +42.0 (sign-off +75.8)
     - 0
     - +10.2 (sign-off +8.0 at FF)
     - 0
     - 0
     - 4,749 (26,649 cells)
     - top-scan-order.rst
   * - flat-3
     - d1d7ee9
     - both
     - flat timing traced, joint-switching term off
     - +27.5 (+10.2 with the term)
     - n/a
     - +7.3 (FF)
     - n/a
     - n/a
     - n/a
     - flat-3.rst
   * - clean-1
     - d1d7ee9
     - both
     - ``make signoff`` from a clean checkout (top fails slew and port skew)
     - partition +37.1, top +75.8 (sign-off)
     - 0
     - partition +12.1, top +8.0 (FF)
     - 0
     - 0
     - as route-4 and route-7
     - signoff-3.rst
   * - route-8
     - 1797151
     - conv_engine
     - GDS, whole sign-off (SIGNOFF PASS, clean-2)
     - +34.3 (sign-off +80.5)
     - 0
     - +10.6 (sign-off +8.7 at FF)
     - 0
     - 0
     - 4,774 (26,812 cells)
     - top-scan-order.rst, signoff-3.rst
   * - clean-2
     - 1797151
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels
     - partition +37.1, top +80.5
     - 0
     - partition +12.1, top +8.7 (FF)
     - 0
     - 0
     - 5,722 and 4,774
     - signoff-3.rst
   * - idle-1
     - d4d013c
     - both
     - idle power from gate-level activity (route-4 with route-6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle-power.rst
   * - eco-1
     - d4d013c
     - strip_unit
     - rounding ECO on route-4, ``signoff run --only`` (16 checks pass)
     - +31.9 (sign-off +37.1)
     - 0
     - +12.6 (sign-off +12.1)
     - 0
     - 0
     - 125 of 38,527 instances changed
     - eco-rounding.rst
   * - eco-2
     - 19f1b14
     - both
     - changed partition and changed top, whole sign-off (SIGNOFF PASS both), flat timing
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774
     - eco-rounding.rst
   * - clean-3
     - 60630ed
     - both, changed and frozen
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS for strip_unit_eco and conv_engine_eco (release runs), strip_unit and conv_engine; flat timing and every target script on both designs
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774 (changed); 5,722 and 4,774 (frozen)
     - signoff-4.rst, eco-rounding.rst
   * - rel-1
     - 0977a61
     - both, changed
     - ``make release`` in the working checkout, lock compared: SIGNOFF PASS for strip_unit_eco and conv_engine_eco
     - partition +37.1, top +80.5
     - 0
     - partition +12.1, top +8.7 (FF)
     - 0
     - 0
     - 5,733 and 4,774
     - signoff-4.rst
   * - clean-4
     - 55aceed (release 1.0)
     - both, changed and frozen
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout of 55aceed, lock compared: the verdicts and figures of clean-3
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774 (changed); 5,722 and 4,774 (frozen)
     - signoff-4.rst
   * - grade-start
     - 1e9bf6f
     - both, flat
     - released layouts at 833 ps
     - -96.4 (partition), -72.8 (top), -72.9 (flat)
     - n/a
     - +8.6 (top, FF)
     - n/a
     - n/a
     - n/a
     - grade-1200.rst
   * - grade-1 to grade-4
     - 0f286f8 (grade-4)
     - strip_unit_1200, conv_engine_1200
     - GDS (flow's final report)
     - +13.1 and +16.5 (grade-4)
     - 0
     - +4.9 and +11.4 (grade-4)
     - n/a
     - n/a
     - n/a
     - grade-1200.rst
   * - grade-5
     - 41f4b40
     - strip_unit_1200, conv_engine_1200, flat
     - ``make signoff-1200`` on an empty build, then ``--record`` of each level: SIGNOFF PASS for both, flat timing and every target script passed, hand-off views written
     - +11.3 and +8.8, flat +21.7
     - 0
     - +5.6 and +10.5, flat +10.5 (FF)
     - 0
     - 0
     - 5,815 and 4,858
     - grade-1200.rst
   * - grade-6
     - 41f4b40 with the top's balancing round off
     - conv_engine_1200
     - GDS (flow's final report), control for the balancing round
     - +9.5
     - 0
     - +10.5
     - n/a
     - n/a
     - n/a
     - grade-1200.rst
   * - rel-1.1
     - 6130aad (release 1.1)
     - strip_unit_1200, conv_engine_1200, flat
     - ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--release`` from a clean checkout, lock compared: SIGNOFF PASS for both as release runs, every target script, hand-off views
     - +11.3 and +8.8, flat +21.7
     - 0
     - +5.6 and +10.5, flat +10.5 (FF)
     - 0
     - 0
     - 5,815 and 4,858
     - grade-1200.rst
   * - clean-6
     - 492e555
     - both, changed and frozen (release 1.0's design)
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout after the grade's script changes, lock compared: the verdicts and figures of clean-3, exit 0
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774 (changed); 5,722 and 4,774 (frozen)
     - grade-1200.rst
   * - cg-1, rec-a
     - working tree after 76eb31c (lost, see recovery-1200.rst)
     - strip_unit_1200, conv_engine_1200
     - GDS (flow's reports); clock gates inferred at both levels
     - partition +10.3, top -66.6
     - top -1,340.6
     - partition -13.4 (chain heads)
     - 0
     - 0
     - n/a
     - recovery-1200.rst
   * - rec-b, rec-c, rec-d
     - working tree after b24c0d4 (lost, see recovery-1200.rst)
     - both
     - GDS (flow's reports); hold repair of missing ends, then recovery of surplus hold cells
     - top +13.7 to +35.4
     - 0
     - partition -8.3 in the functional pass, top +5.8
     - 0
     - 0
     - n/a
     - recovery-1200.rst
   * - chk-1
     - working tree after b24c0d4 (lost, see recovery-1200.rst)
     - both
     - sign-off ``--only timing``, top; whole sign-off run of the partition started on the same layout
     - partition -35.7 (chain heads)
     - n/a
     - top -5.0 (AXI read data)
     - n/a
     - n/a
     - n/a
     - recovery-1200.rst
   * - rec-e, chk-2
     - 22153b3 (lost, see recovery-1200.rst)
     - both
     - GDS and sign-off ``--only timing``; chain heads rebuilt from SLVT buffers
     - +9.5 and +31.1
     - 0
     - +2.0 and +5.4
     - 0
     - 0
     - n/a
     - recovery-1200.rst
   * - rec-1
     - e578cd7 (lost, see recovery-1200.rst)
     - strip_unit_1200, conv_engine_1200, flat
     - ``make -k signoff-1200 GRADE_SIGNOFF_FLAGS=--record`` from a clean checkout: SIGNOFF PASS for both, every target script but the floorplan check (two misses), hand-off views
     - +9.5 and +31.1, flat +26.1
     - 0
     - +2.0 and +5.4, flat +5.4 (FF)
     - 0
     - 0
     - 5,235 and 4,639
     - recovery-1200.rst
   * - rel-1.2a
     - 3364f3e (lost, see recovery-1200.rst)
     - strip_unit_1200
     - release run on rec-1's build while two other runs loaded the machine: one gate-level run gave no verdict in 20 minutes, SIGNOFF FAIL
     - +9.5
     - 0
     - +2.0
     - 0
     - 0
     - 5,235
     - recovery-1200.rst
   * - rel-1.2
     - 3364f3e (lost, see recovery-1200.rst)
     - strip_unit_1200, conv_engine_1200
     - ``signoff run --release`` of both grade configurations on rec-1's build, lock and record compared
     - +9.5 and +31.1
     - 0
     - +2.0 and +5.4
     - 0
     - 0
     - 5,235 and 4,639
     - recovery-1200.rst
   * - clean-7
     - e578cd7 (lost, see recovery-1200.rst)
     - both, changed and frozen (release 1.0's design)
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout after the recovery's script changes: clean-3's verdicts and figures, exit 0
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774 (changed); 5,722 and 4,774 (frozen)
     - recovery-1200.rst
   * - rec-2
     - ce2b1da
     - strip_unit_1200, conv_engine_1200
     - ``make -k signoff-1200 GRADE_SIGNOFF_FLAGS=--record`` from a clean checkout on the new machine: partition SIGNOFF PASS with rec-1's figures, top SIGNOFF FAIL on hold at FF into the weight macros (stopped there)
     - +9.5; top met
     - 0
     - +2.0 and -2.3
     - 0
     - 0
     - 5,235 and n/a
     - recovery-1200.rst
   * - chk-3
     - 7efa98a
     - conv_engine_1200
     - sign-off ``--only slack,clocks`` after the ECO's extra hold uncertainty at the weight macros: both pass
     - +28.7
     - 0
     - +6.7
     - n/a
     - n/a
     - n/a
     - recovery-1200.rst
   * - rec-3
     - 7efa98a
     - conv_engine_1200, flat
     - top sign-off with ``--record``, targets and views: 28 checks pass, levels fails (the partition's GDS written again with a new header time); every target but the partition's utilization passes
     - +28.7, flat +14.2
     - 0
     - +6.7, flat +6.8 (FF)
     - 0
     - 0
     - 4,688
     - recovery-1200.rst
   * - rec-4
     - c8faca9
     - conv_engine_1200
     - sign-off with ``--record`` on the rebuilt layouts after the partition's release run: SIGNOFF PASS, rec-3's figures with the partitions' power counted
     - +28.7
     - 0
     - +6.7
     - 0
     - 0
     - 4,688
     - recovery-1200.rst
   * - rel-1.2b
     - 917c860 (release 1.2; the partition's run at c8faca9, the same files)
     - strip_unit_1200, conv_engine_1200
     - ``signoff run --release`` of both grade configurations, lock and record compared: SIGNOFF PASS for both
     - +9.5 and +28.7
     - 0
     - +2.0 and +6.7
     - 0
     - 0
     - 5,235 and 4,688
     - recovery-1200.rst
   * - clean-8
     - 917c860
     - both, changed and frozen (release 1.0's design)
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout after the last change to shared scripts: clean-3's verdicts and figures, exit 0
     - partition +37.1, top +80.5, flat +37.1
     - 0
     - partition +12.1, top +8.7, flat +10.8 (FF)
     - 0
     - 0
     - 5,733 and 4,774 (changed); 5,722 and 4,774 (frozen)
     - recovery-1200.rst
   * - mend-1
     - 60d2c90
     - both, changed and frozen (1.06 GHz)
     - ``make signoff`` on the mended sources: ``strip_unit`` SIGNOFF PASS; ``conv_engine`` FAIL on the record check alone; ``strip_unit_eco`` FAIL on the frozen check alone (gate names of the earlier synthesis); flat timing and every target pass
     - partition +53.8, top +59.5, flat +51.0
     - 0
     - partition +10.9, top +10.8, flat +10.8 (FF)
     - 0
     - 0
     - 5,716 and 4,812 (frozen)
     - mend.rst
   * - mend-2
     - 548a494
     - strip_unit_1200, conv_engine_1200
     - grade layouts and ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--record``: both SIGNOFF PASS; flat timing FAIL on ``m_axi_wdata[105]``
     - partition +4.3, top +34.7, flat -5.0
     - -5.0 (flat)
     - partition +6.9, top +6.7, flat +1.5 (FF)
     - 0
     - 0
     - 5,244 and 4,688
     - mend.rst
   * - mend-3
     - 33193b8
     - strip_unit_eco, conv_engine_eco
     - ``make signoff-eco targets-eco ECO_SIGNOFF_FLAGS=--record`` on mend-1's layouts: both SIGNOFF PASS, flat timing and every target pass
     - partition +44.1, top +59.5, flat +32.9
     - 0
     - partition +10.9, top +10.8, flat +10.8 (FF)
     - 0
     - 0
     - 5,726 and 4,812
     - mend.rst
   * - mend-4
     - 978643f
     - conv_engine_1200, flat
     - grade top rebuilt with 60 ps more setup at the AXI outputs in its routed ECO, ``make signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--record``, targets, views, power at 943 ps, hold cells: SIGNOFF PASS, every target passes but the partition's utilization
     - +37.4, flat +23.8
     - 0
     - +6.8, flat +1.6 (FF)
     - 0
     - 0
     - 4,689
     - mend.rst
   * - ci-1.3
     - 978643f
     - strip_unit (placement), both designs (bench)
     - ``.ci/run`` on a clean clone with an empty HOME, 46 min on four cores beside a sign-off run: bench, coverage and mutants of both designs, the partition's placement with its equivalence and floorplan check (53.8% of the placeable rows, 0 missed); passed. Its placement DEF is the same file as mend-1's.
     - +31.2 (placement estimate)
     - 0
     - -5.1 (before hold repair)
     - n/a
     - n/a
     - 5,503 (placed)
     - mend.rst
   * - rel-1.3a
     - b9b787f
     - strip_unit_eco, conv_engine_eco
     - ``make release``: both release runs SIGNOFF PASS with the record compared; the ECO applied again gave the same DEF and Liberty
     - partition +44.1, top +59.5
     - 0
     - partition +10.9, top +10.8 (FF)
     - 0
     - 0
     - 5,726 and 4,812
     - mend.rst
   * - rel-1.3b
     - b9b787f
     - strip_unit_1200, conv_engine_1200
     - both grade release runs SIGNOFF PASS with the record compared
     - partition +4.3, top +37.4
     - 0
     - partition +6.9, top +6.8 (FF)
     - 0
     - 0
     - 5,244 and 4,689
     - mend.rst
   * - frz-1.3
     - b9b787f
     - strip_unit, conv_engine (frozen, 1.06 GHz)
     - ``make signoff-conv_engine SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, record renewed), then ``make signoff-strip_unit`` with the bench's ten runs (SIGNOFF PASS, record compared)
     - partition +53.8, top +59.5
     - 0
     - partition +10.9, top +10.8 (FF)
     - 0
     - 0
     - 5,716 and 4,812
     - mend.rst
   * - fp-1.3
     - b9b787f
     - conv_engine (1.06 GHz top, placement)
     - ``make floorplan-check-conv_engine`` on the placement built at 978643f: 0 missed, channel 10.46 um, partners 22.5 um at most, every scan flop on a chain
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mend.rst
   * - sr-1
     - 71050f7
     - strip_unit (placement), both designs (bench)
     - ``.ci/run`` on a clean clone with an empty HOME, 27 min on seven cores: the benches, coverage and mutants with the top's second bench, its fault (1 of 1), the partition's placement with its equivalence and floorplan check (0 missed); passed. The placement DEF is mend-1's file.
     - +31.2 (placement estimate)
     - 0
     - -5.1 (before hold repair)
     - n/a
     - n/a
     - 5,503 (placed)
     - start-reset.rst
   * - sr-2
     - 71050f7
     - strip_unit_eco, conv_engine_eco, strip_unit
     - ``make signoff ECO_SIGNOFF_FLAGS=--release`` from an empty build folder on a new machine: both release runs SIGNOFF PASS with the lock and the record compared, flat timing and the targets pass, hand-off SDCs 0 slacks differing; the frozen partition SIGNOFF PASS; stopped before the frozen top's sign-off
     - partition +44.1, top +59.5
     - 0
     - partition +10.9, top +10.8 (FF)
     - 0
     - 0
     - 5,726 and 4,812
     - start-reset.rst
   * - sr-3
     - 2ee141b (documents only after 71050f7)
     - strip_unit_1200, conv_engine_1200
     - ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--release``: both grade release runs SIGNOFF PASS with the lock and the record compared; every target passes but the partition's utilization (48.5%, pending)
     - partition +4.3, top +37.4
     - 0
     - partition +6.9, top +6.8 (FF)
     - 0
     - 0
     - 5,244 and 4,689
     - start-reset.rst
   * - sr-4
     - 2ee141b
     - conv_engine (frozen, 1.06 GHz)
     - ``make signoff-conv_engine``: SIGNOFF PASS (31 checks) with the record compared, its fault (the second bench) caught
     - top +59.5
     - 0
     - top +10.8 (FF)
     - 0
     - 0
     - 4,812
     - start-reset.rst
   * - tb-1
     - 71fe809
     - both designs (bench)
     - ``make bench-strip_unit bench-conv_engine bench-eco-strip_unit bench-eco-conv_engine`` with the bench's ``start_reset`` run: bench, coverage, mutants and the fault at both tops (1 of 1) pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - start-reset.rst
   * - tb-2
     - 71fe809
     - strip_unit (placement), both designs (bench)
     - ``.ci/run`` on a clean clone with an empty HOME, 23.7 min on seven cores: passed, the fault caught at both tops, the placement DEF mend-1's file (floorplan check 0 missed)
     - +31.2 (placement estimate)
     - 0
     - -5.1 (before hold repair)
     - n/a
     - n/a
     - 5,503 (placed)
     - start-reset.rst
   * - tb-3
     - 71fe809
     - strip_unit_eco, conv_engine_eco
     - ``make signoff-eco ECO_SIGNOFF_FLAGS=--release``: both release runs SIGNOFF PASS with the lock and the record compared, gatesim 24 of 24 at each level, the fault caught; flat timing passes
     - partition +44.1, top +59.5
     - 0
     - partition +10.9, top +10.8 (FF)
     - 0
     - 0
     - 5,726 and 4,812
     - start-reset.rst
   * - tb-4
     - 71fe809
     - strip_unit_1200, conv_engine_1200
     - ``make signoff-strip_unit_1200 signoff-conv_engine_1200 GRADE_SIGNOFF_FLAGS=--release``: both release runs SIGNOFF PASS with the lock and the record compared, gatesim 24 of 24 at each level, the fault caught
     - partition +4.3, top +37.4
     - 0
     - partition +6.9, top +6.8 (FF)
     - 0
     - 0
     - 5,244 and 4,689
     - start-reset.rst
   * - tb-5
     - 71fe809
     - conv_engine (frozen, 1.06 GHz)
     - ``make signoff-conv_engine``: SIGNOFF PASS (31 checks) with the record compared, gatesim 22 of 22, the fault caught by the bench's ``start_reset`` run
     - top +59.5
     - 0
     - top +10.8 (FF)
     - 0
     - 0
     - 4,812
     - start-reset.rst
   * - tb-6
     - 71fe809
     - strip_unit (frozen, 1.06 GHz)
     - ``make signoff-strip_unit``: SIGNOFF PASS (29 checks) with the record compared, gatesim 22 of 22
     - partition +53.8
     - 0
     - partition +10.9 (FF)
     - 0
     - 0
     - 5,716
     - start-reset.rst
   * - tb-7
     - b44eeea
     - strip_unit (placement), both designs (bench)
     - ``.ci/run`` on a clean clone with an empty HOME, 18.5 min on fourteen cores: passed, the fault caught at both tops
     - +31.2 (placement estimate)
     - 0
     - -5.1 (before hold repair)
     - n/a
     - n/a
     - 5,503 (placed)
     - start-reset.rst
