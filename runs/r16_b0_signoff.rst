r16: whole sign-off run of B0 on r15's layouts, and parts of E1's
=================================================================

``make signoff-b0 E1_BUILD=build/e1p B0_BUILD=build/b0q ECO_BUILD=build/eco_n
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=6`` ran the whole sign-off command on
run r15's B0 layout at commit 0afe4dc (6 cores, 2 hours 46 minutes),
followed by the own checks and the floorplan check. The sources that the
run read are those of ``build/eco_k``, to which the copied source
description in ``build/eco_n`` points; a fresh ``make eco-sources`` at this
commit gave the same RTL, bench, tests and models (only the copied
documents differ, by the integration chapter's new chain view).

Every check with a verdict passed but one, clocks, and clocks failed only
on the two rows that ``signoff/pending`` still held for r14's clock slew
miss: the slew now meets its limit, and the command asks for rows under
which nothing fails to be removed::

    FAIL  clocks       16 of 18 items passed, 9130 s
            pass slew/func/TT: 41.357 ps (at most 60), u_alloc.stall_count[27]$_SDFFE_PP0P_/CLK; 0 of 31770 pins over
            fail pending/slew/func/TT: nothing fails under the pending row rxe-b0:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row rxe-b0:clocks:slew/shift/TT: remove the row

    SIGNOFF FAIL rxe-b0 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The two rows were removed after the run. B0 is therefore not signed off:
a further whole run without them is needed for SIGNOFF PASS. ``record``
wrote 29 figures to ``runs/signoff.csv``; they were not committed, since
the run failed.

.. list-table::
   :header-rows: 1

   * - check
     - B0 (r16)
     - B0 (r14)
     - A0 (r10)
   * - slack, func at SS: setup / hold
     - +15.2 / +29.3 ps
     - +15.3 / +29.3 ps
     - +15.2 / +29.3 ps
   * - slack, func at FF: setup / hold
     - +160.4 / +9.4 ps
     - +160.0 / +11.5 ps
     - +159.6 / +11.6 ps
   * - clock slew at TT (limit 60 ps)
     - 41.4 ps, on a new ECO 1 flop
     - 68.9 ps on 2 pins (FAIL)
     - met
   * - equiv, rtl, frozen
     - pass (frozen: ports, pins, pin order, outline, clock tree)
     - pass
     - pass; frozen not applicable
   * - goals: instances added to A0, cells moved
     - 486 (at most 600), 13 (at most 2,815)
     - 496, 40
     - not applicable
   * - mutants
     - 29 of 30 (one more equivalent; survivor 17), 18 of 20 in control logic (survivors 95, 104)
     - the same
     - 30 of 30, 17 of 20
   * - IR drop VDD / VSS
     - 1.77% / 2.31%
     - pass
     - 1.77% / 2.31%
   * - gatesim, drc (sampled windows), lvs, routing, power, macros, grid, placement
     - pass (0 router violations, 218.2 mW on the workload at TT)
     - pass
     - pass

The own checks that ``make signoff-b0`` runs afterwards all passed on
B0's layout, the scan check among them, which r14's layout had failed::

    check-scan: PASS, 16 chains of 1981 to 2000 flops (31765 in all) each show a 256-bit pattern and its complement after exactly their length, with their inversion parity
    check-xprop: PASS, 29 control outputs known in all 1448 clock samples after both resets of minimum length
    check-vt: PASS, SLVT 15353 of 141148 logic cells (10.9%, limit 25%), not counting 790040 tap and fill cells and 25 macros, in build/b0q/6_final.def
    check-clock-gating: PASS, 197 gated clocks toggled and stayed stopped through 245 idle windows of 200 cycles in 12 runs, and 9 unit clocks stopped within their settle time (20 s)

The floorplan check passed on B0's final DEF as well.

E1
--

No whole run of E1 fitted into the session beside B0's, since one whole
run holds about 15 GB in the command's own process. Parts of it ran on
``build/e1p`` at commit 0afe4dc, each with its own ``--out``:

- ``--only slack,electrical,clocks -j 3`` (``build/signoff/e1p_part``):
  slack passed (setup +15.2 ps at SS, hold +9.4 ps at FF, +17.3 ps at
  TT), electrical passed. Clocks, whose constraint audits ran one after
  the other (the functional one took 1 hour 52 minutes), had not ended
  after 3 hours 23 minutes and was stopped, its shift audit still running:
  no verdict.
- A first ``--only design,bench,coverage,crossings,equiv,rtl,lvs,drc,gatesim,mutants
  -j 3`` beside B0's run was stopped by a memory guard after 7 minutes, at
  3.5 GB free; design, equiv and crossings had passed.
- ``--only size,structure,design,bench,coverage,crossings,equiv,rtl,frozen,placement,grid,macros,power,lvs,drc,gatesim,mutants,goals
  -j 8`` (``build/signoff/e1p_part2``, 51 minutes) after B0's run::

      SIGNOFF PARTIAL rxe-e1 (not signed off): 17 passed; open: goals; not run: lock, routing, antenna, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
      OPEN  goals        4 of 5 items passed, 0 s
              fail cells_added: 369 (at most 300) [open: ...]

  frozen passed (ports, pins, pin order, outline, clock tree), mutants 29
  of 30 (one more equivalent) and 18 of 20 in control logic (survivors 17,
  95 and 104, as on B0), DRC 0 on the sampled windows, LVS, gatesim,
  power (218.1 mW), placement, grid, macros, coverage (99.88% of lines,
  99.45% of branches), bench, equiv and rtl passed; goals are open on
  ECO 1's instance count alone (369 against 300, its pending row; 9 cells
  moved against 1,407). That run read the pending row's r13 text, which
  was brought to r15's figure while it started.

Not run on E1's layout in any part: routing, IR, sdc, constrained and
exceptions; clocks ran without an end.
