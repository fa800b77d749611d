Second whole sign-off of conv_engine
====================================

The top's routes 5 and 6 read the views of the partition's route 4, have
the new grid of runs/power-grid.rst, and feed the drop at the bumps only
(6,160 VDD and 5,184 VSS points in ``signoff/conv_engine.sources.toml``).
Each partition draws its own run's power at its M6 supply pins. The pending
list was empty for both runs.

Route 5 passed every check but DRC, on the width of its M7 VDD straps::

   PASS  gatesim      16 of 16 items passed, 746 s
   PASS  slack        42 of 42 items passed, 781 s
   PASS  clocks       16 of 16 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 2058 s
   FAIL  drc          3 of 4 items passed, 2210 s
           fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at (118.03, 200.26) in conv_engine, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL conv_engine (not signed off): 28 passed; failed: drc

Route 6 narrows those straps to 0.64 um and changes nothing else. Its run,
at build/signoff_conv_engine with ``--record``, gave::

   PASS  gatesim      16 of 16 items passed, 808 s
   PASS  slack        42 of 42 items passed, 365 s
   PASS  clocks       16 of 16 items passed, 816 s
   PASS  ir           2 of 2 items passed, 1910 s
           note: static, with ideal supplies: VDD at the 6160 points of power.sources; VSS at the 5184 points of power.sources
   PASS  drc          3 of 3 items passed, 2034 s
           note: 265015 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS conv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===============  ===============  ===============
Figure                                 Route 3 (run 1)  Route 5          Route 6
=====================================  ===============  ===============  ===============
Setup slack, func, SS (ps)             +8.7             +65.3            +65.3
Hold slack, FF (ps)                    +4.4             +5.0             +5.0
Static drop, VDD                       2.47% (miss)     1.27%            1.27%
Static drop, VSS                       2.23% (miss)     1.13%            1.13%
Feed of the drop                       every M9 pin     bumps            bumps
Clock slew (ps)                        59.7             46.3             46.3
Port skew (ps)                         31               26.8             26.8
Power (mW)                             461.9            458.4            458.4
Standard-cell area (um2)               6,447            5,175            5,175
DRC                                    pass             M7.W.2 (40)      pass
Gate simulation, synthesized netlist   fails (seed 3)   pass             pass
=====================================  ===============  ===============  ===============

The synthesized netlist's gate simulation passes from every start since the
assertions arm after eight cycles of reset (doc/verification.rst). The
worst drop at the top is now in clock leaf buffers at the spine's north end
(8.9 mV on VDD), while each partition's centre drops 2.2 to 3.2 mV on VDD
and 5.0 to 5.3 mV on VSS. The sum with the partition's own drop is 2.04%
on VDD and 1.78% on VSS against the 3% per rail.

Hold at the fast corner is the thin margin: 5.0 ps in routes 5 and 6, from the
input ``m_axi_awready`` into the AW skid buffer of the AXI master. Flat
timing of route 5 read +10.2 ps of setup, on an accumulator path inside a
partition whose launch and capture clocks arrive 57 ps apart in the flat
tree (41 ps of it given back by pessimism removal), and +7.3 ps of hold.

The DRC deck ran on a sample of the die's windows. Antennas are not judged,
because ASAP7 has no antenna rules. The memories have no layout in the kit,
so power and drop rest on their Liberty power plus the specification's
figures.
