Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty,
in ps; before the clock tree the clocks are ideal. Area is the standard-cell
area reported by the stage, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - setup WNS func / shift
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - area
   * - `r01 <r01_first_synthesis.rst>`_
     - before 3b843ea
     - synthesis
     - 203,985
     - -184 (estimate)
     - 
     - 
     - 
     - 
     - 46,978
   * - `r02 <r02_lanes.rst>`_
     - 3b843ea
     - synthesis at LANES 2 to 5
     - 82,135 to 131,104
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r03 <r03_first_placement.rst>`_
     - 34bba55
     - placement and global route
     - 116,005
     - +37.9 / +338.3
     - 0
     - -8.2 (ideal clocks)
     - 0
     - not routed
     - 36,114
   * - `r04 <r04_first_signoff.rst>`_
     - b7f8f69
     - GDS and a whole sign-off run, stopped at its time limit
     - 116,005 synthesized
     - +26.4 / +2,341 (sign-off, SS)
     - 0
     - +17.5 SS, +8.7 FF
     - 0
     - 0
     - 
   * - `r05 <r05_second_signoff.rst>`_
     - 93afd19
     - GDS and a whole sign-off run
     - 115,447 synthesized, 133,730 routed
     - +18.8 / +2,357 (sign-off, SS)
     - 0
     - +25.9 SS, +9.4 FF
     - 0
     - 0
     - 
   * - `r06 <r06_grid_and_ports.rst>`_
     - 8d7b57e
     - GDS, and the ir, electrical and slack checks alone
     - 115,447 synthesized, 135,128 routed
     - +6.3 / +289.4 (sign-off, SS)
     - 0
     - +25.1 SS, +9.4 FF
     - 0
     - 0
     - 
   * - `r07 <r07_freeze_signoff.rst>`_
     - f099f7a
     - RTL freeze: GDS, final repair stage and a whole sign-off run (27 pass, mutants fail)
     - 118,866 synthesized, 142,828 routed
     - +16.6 / +288.9 (sign-off, SS)
     - 0
     - +29.0 SS, +11.7 FF
     - 0
     - 0
     - 23,091
   * - `r08 <r08_equal_round_robin.rst>`_
     - 876e94a with a trial change
     - bench runs on the RTL, equal round robin at the write masters
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r09 <r09_eco_room.rst>`_
     - 2e61306 with the ECO patches, then the room in the flow
     - trial synthesis of both ECOs; GDS with the room
     - 119,718 synthesized
     - +11.0 / +297.0 (flow, SS)
     - 0
     - +29.4 SS, +11.6 FF (flow)
     - 0
     - 0
     - 
   * - `r10 <r10_a0_signoff.rst>`_
     - 2100d6a
     - A0 from a clean checkout: GDS, whole sign-off run (SIGNOFF PASS), own checks; netlist freeze
     - 119,693 synthesized, 140,754 routed
     - +15.2 / +298.2 (sign-off, SS)
     - 0
     - +29.3 SS, +11.6 FF
     - 0
     - 0
     - 22,892

   * - `r11 <r11_eco_layouts.rst>`_
     - 8e34d6d to 58e2492 (working trees)
     - ECO 1 on the routed A0 database in six tries, ECO 2 on an ECO 1 layout; GDS
     - ECO 1: 396 added to 140,779 routed (try 6)
     - -39.8 / +295.5 (flow, SS, try 6)
     - -6,385
     - +11.0 FF (flow)
     - 0
     - 0
     - 
   * - `r12 <r12_e1_signoff.rst>`_
     - edc3836 and 58e2492 (working trees)
     - whole sign-off run of the first ECO 1 layout, stopped once it was found wrong; partial run of the corrected one
     - as r11
     - -3.7 (sign-off, first layout); -33.6 / +297.1 (sign-off, corrected layout)
     - 
     - 
     - 
     - 0 (sampled DRC windows, first layout)
     - 
   * - `r13 <r13_eco_layouts.rst>`_
     - f8bd4df to a33193e (working trees)
     - ECO 1 in five more tries and ECO 2 on them, to GDS
     - ECO 1: 368 added to 140,779 routed; ECO 2: 128 more (``build/e1k``, ``build/b0k``)
     - +7.1 (E1), +9.0 / +296 (B0) (flow, SS)
     - 0
     - +11.6 FF (flow)
     - 0
     - 0
     - 
   * - `r14 <r14_b0_signoff.rst>`_
     - a33193e
     - whole sign-off run of B0 on r13's layouts: FAIL on clock slew at TT (2 pins), every other check with a verdict passed
     - as r13
     - +15.3 / +297.8 (sign-off, SS)
     - 0
     - +29.3 SS, +11.5 FF
     - 0
     - 0 (sampled DRC windows)
     - 
   * - `r15 <r15_eco_layouts.rst>`_
     - bc33147, 0afe4dc
     - ECO scan stitching, clock leaves and placement mended; ECO 1 and ECO 2 again, to GDS
     - ECO 1: 369 added to 140,779 routed; ECO 2: 129 more (``build/e1p``, ``build/b0q``)
     - +8.1 (E1), +10.2 / +296.9 (B0) (flow, SS)
     - 0
     - +9.8 FF (flow)
     - 0
     - 0
     - 
   * - `r16 <r16_b0_signoff.rst>`_
     - 0afe4dc
     - whole sign-off run of B0 on r15's layouts: FAIL on clocks alone, two pending rows under which nothing failed (clock slew 41.4 ps, met); parts of E1's
     - as r15
     - +15.2 / +298.0 (sign-off, SS; E1 +15.2)
     - 0
     - +29.3 SS, +9.4 FF (E1 +9.4 FF)
     - 0
     - 0 (sampled DRC windows)
     - 
   * - `r17 <r17_release_a0.rst>`_
     - bf78a1f, 06ab820
     - release run of A0: SIGNOFF PASS with ``--release``; ECO layouts rebuilt with one chain writer, byte for byte r15's; whole run of B0 with ``--record``: SIGNOFF PASS
     - as r10 (A0); as r15 (``build/e1q``, ``build/b0r``)
     - +15.2 / +298.2 (A0), +15.2 / +298.0 (B0) (sign-off, SS)
     - 0
     - +29.3 SS, +11.6 FF (A0); +29.3 SS, +9.4 FF (B0)
     - 0
     - 0 (sampled DRC windows)
     - 
   * - `r18 <r18_release_b0.rst>`_
     - 0311b41
     - release run of B0 on r17's layouts: SIGNOFF PASS with ``--release``, record 31 of 31 within 2%; release 1.0; whole run of E1 with ``--record``: SIGNOFF OPEN on the instance count alone
     - as r15 (``build/e1q``, ``build/b0r``)
     - +15.2 / +298.0 (B0 and E1) (sign-off, SS)
     - 0
     - +29.3 SS, +9.4 FF (B0 and E1)
     - 0
     - 0 (sampled DRC windows)
     - 
   * - `r19 <r19_four_faults.rst>`_
     - 49e2d76
     - four RTL faults: three mended, one open; A0 from synthesis to GDS and ECO 1 on it, ECO 2 stopped in its match; no whole sign-off run
     - 118,846 (A0, synthesis)
     - A0 +12.2, E1 +5.2 (flow)
     - 0
     - A0 +6.9, E1 +10.6 (flow)
     - 0 after detailed routing (18 tracks after global routing)
     - 0
     - 
   * - `r20 <r20_master_choice.rst>`_
     - 6b8f4d5 (A0), e915c60 (ECOs)
     - the lanes' master choice by load (three-beat rate 2.000); A0, E1 and B0 to GDS; a whole sign-off run of A0
     - 118,777 (A0, synthesis)
     - A0 +15.7 / +300.2 (sign-off, SS); A0 +10.4, E1 +9.9, B0 +6.3 (flow)
     - 0
     - A0 +28.7 SS, +9.5 FF (sign-off); E1 +10.8, B0 +10.8 FF (flow)
     - 0
     - 0 (sampled DRC windows)
     - 
   * - `r21 <r21_grant_after_read.rst>`_
     - 70b874a (A0)
     - a write master grants a burst once its first beat is read (three-beat rate 2.000 from eight start states); A0 to GDS; A0's sign-off checks in three parts
     - 120,262 (A0, size check)
     - A0 +7.7 / +283.6 (sign-off, SS); A0 +4.0 (flow)
     - 0
     - A0 +28.6 SS, +11.7 FF (sign-off); +11.8 FF (flow)
     - 0
     - 0 (sampled DRC windows)
     - 23,299 (sign-off placement check)
   * - `r22 <r22_burst_limit.rst>`_
     - 95c9688 (A0), 830c3c5 (ECOs)
     - a lane reaches 127 bursts without a response on a master; A0 to GDS and a whole sign-off run of it; E1 and B0 to GDS, with their sign-off slack checks alone
     - 120,180 (A0, synthesis)
     - A0 +25.3 / +271.3 (sign-off, SS); A0 +16.7 / +273.3, E1 -56.6, B0 -54.4 (flow); E1 -46.4, B0 -45.4 (sign-off slack check alone)
     - E1 -2,831, B0 -1,752 (sign-off slack check alone)
     - A0 +28.7 SS, +12.0 FF (sign-off); A0 +12.1, E1 +10.4, B0 +5.8 FF (flow)
     - 0
     - 0 (A0, sampled DRC windows)
     - 23,332 (sign-off placement check)
