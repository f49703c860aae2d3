r18: B0's release run, E1's whole run
=====================================

Release run of B0
-----------------

``make signoff-b0 E1_BUILD=build/e1q B0_BUILD=build/b0r ECO_BUILD=build/eco_o
SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=6`` ran the whole sign-off command
with ``--release`` on B0 at commit 0311b41, on the layouts that r17 built
at commit 06ab820 (the commits between change only documents and run
records), then B0's own checks and the floorplan check: 2 hours 32
minutes on 6 cores for the whole target. Nothing was open, and every
figure lay within 2% of the record that r17 wrote::

    PASS  clocks       16 of 16 items passed, 8044 s
    PASS  sdc          21 of 21 items passed, 8046 s
    PASS  routing      5 of 5 items passed, 8822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS rxe-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are r17's: setup +15.2 ps at SS (shift +298.0 ps), hold
+29.3 ps at SS and +9.4 ps at FF, clock slew 41.4 ps at TT against 60,
port skew 14.2 ps at SS against 37.0, IR drop 2.31% at most, 218.2 mW on
the workload at TT, 486 instances added to A0 (at most 600) and 13 cells
moved (at most 2,815), the frozen ports, pins, outline and clock tree
unchanged, 0 open nets, shorts or router rule violations in 145,052 signal
nets, 0 DRC markers on the sampled windows, mutants 29 of 30 (one more
proved equivalent) and 18 of 20 in control logic. The own checks passed
again (scan shift on 16 chains of 1,981 to 2,000 flops, four-state reset,
SLVT 10.9%, clock gating) and so did the floorplan check (17 of 17).

With A0's release run of r17 this is the sign-off of release 1.0.

E1
--

An E1 whole run (``--record``, 4 jobs, at a lower priority for the
memory) was started beside B0's release run; a memory guard stopped it
after 5 minutes, at 3.7 GB available, with mutants and frozen killed
in their tools and nine checks passed. Its report was not used.

``make signoff-e1 E1_BUILD=build/e1q B0_BUILD=build/b0r ECO_BUILD=build/eco_o
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=6`` then ran alone at commit
0311b41 on E1's layout built at 06ab820 (byte for byte r15's), with E1's
own checks and the floorplan check: 2 hours 47 minutes on 6 cores. Every
check with a verdict passed but goals, which is open on the pending row
for ECO 1's instance count::

    PASS  ir           2 of 2 items passed, 8152 s
    PASS  exceptions   3 of 3 items passed, 8600 s
    PASS  clocks       16 of 16 items passed, 8600 s
    PASS  constrained  19 of 19 items passed, 8600 s
    PASS  sdc          21 of 21 items passed, 8603 s
    PASS  routing      5 of 5 items passed, 9643 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail cells_added: 369 (at most 300) [open: ...]
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rxe-e1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.2 ps at SS (shift +298.0 ps), hold +29.3 ps at SS and +9.4 ps
at FF, clock slew 41.4 ps at TT against 60, port skew 14.1 ps at SS, IR
drop 1.77% on VDD and 2.31% on VSS, 218.1 mW, 0 open nets, shorts or rule
violations, 0 DRC markers on the sampled windows, the frozen ports, pins,
outline and clock tree unchanged, 9 cells moved (at most 1,407), mutants
29 of 30 (one more proved equivalent) and 18 of 20 in control logic
(survivors as on B0), coverage 99.88% of lines and 99.45% of branches.
The own checks passed (scan shift on 16 chains of 1,981 to 2,000 flops,
31,751 in all; four-state reset; SLVT 10.9%; clock gating) and so did the
floorplan check. ``runs/signoff.csv`` now holds E1's 29 figures, written
by the sign-off command. E1 stays not signed off on the instance count
alone.

Hand-off views
--------------

``make views E1_BUILD=build/e1q B0_BUILD=build/b0r ECO_BUILD=build/eco_o``
at commit 4d511f8, beside E1's run (7 minutes), wrote B0's views from the
released layout ``build/b0r`` and A0's scan chain view again, and read both
sets back: ``check_views: 33 passed, 0 failed`` for A0 and for B0. B0's
GDS, LEF, netlists, SPEF, Liberty at SS and FF, SDC of both modes and
scan chain view are byte for byte those written from r15's layout
(``build/b0q``).
