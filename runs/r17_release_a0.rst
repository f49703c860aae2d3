r17: A0's release run, the ECO layouts rebuilt with one chain writer, B0's record run
===================================================================================

Release run of A0
-----------------

``make signoff-a0 SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=6`` ran the whole
sign-off command with ``--release`` on A0's frozen build at commit bf78a1f
(6 cores, 2 hours 45 minutes), followed by A0's own checks and the
floorplan check. Nothing was open, every figure lay within 2% of the
record that r10 wrote, and the verdict was a pass::

    PASS  routing      5 of 5 items passed, 9927 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS rxe-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of r10: setup +15.2 ps at SS, hold +29.3 ps at SS and
+11.6 ps at FF, clock slew 29.7 ps at TT against 60, IR drop 2.31% on VSS,
218.1 mW on the workload at TT, mutants 30 of 30 and 17 of 20 in control
logic, 0 router violations and 0 DRC markers on the 150 sampled windows.
Every own check passed again (scan, four-state reset, Vt share, clock
slew, clock gating, ECO room) and so did the floorplan check.

One chain writer for the ECO step and the views
-----------------------------------------------

Commit 06ab820 moved the chain file writer and its flop count check into
one procedure, ``eco_write_chains``, which the ECO step's stitching and
the scan chain view both call. ``make eco1 eco2`` rebuilt both ECO
layouts from that source into new folders (``build/e1q``, ``build/b0r``,
sources in ``build/eco_o``). The synthesized netlists, patches, final
DEFs, netlists, GDS, SPEF and chain files are byte for byte those of r15
(``build/e1p``, ``build/b0q``), and the chain views of A0 and B0 written
again equal the earlier ones. Given 31,710 scan flops for A0's 31,709, the
writer stopped with "31710 scan flops, 31709 on the chains".

Record run of B0
----------------

``make signoff-b0 E1_BUILD=build/e1q B0_BUILD=build/b0r ECO_BUILD=build/eco_o
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=6`` ran the whole sign-off command on
B0 at commit 06ab820 (6 cores, 2 hours 48 minutes), without r14's two
pending rows, then B0's own checks and the floorplan check. B0 is signed
off::

    PASS  clocks       16 of 16 items passed, 9247 s
    PASS  routing      5 of 5 items passed, 10047 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.2 ps at SS (shift +298.0 ps), hold +29.3 ps at SS and +9.4 ps at
FF, clock slew 41.4 ps at TT against 60, IR drop 2.31% at most, 218.2 mW,
486 instances added to A0 (at most 600) and 13 cells moved (at most
2,815), mutants 29 of 30 (one more proved equivalent) and 18 of 20 in
control logic. The own checks passed (scan shift on 16 chains of 1,981 to
2,000 flops, four-state reset, SLVT 10.9%, clock gating), and so did the
floorplan check. ``runs/signoff.csv`` now holds B0's 29 figures. A release
run cannot record, so B0's ``--release`` run is still to come.

E1
--

``--only sdc,constrained,exceptions,ir -j 3`` ran on ``build/e1q`` beside
A0's and B0's runs (``build/signoff/e1q_part3``, 3 hours 55 minutes), after
r16's parts had passed 19 other checks on ``build/e1p``, whose files are
the same byte for byte. All four
passed::

    PASS  ir           2 of 2 items passed, 2050 s
    PASS  exceptions   3 of 3 items passed, 14070 s
    PASS  constrained  19 of 19 items passed, 14070 s
    PASS  sdc          21 of 21 items passed, 14074 s

The constraint audits ran one after the other, as in r16, and took most of
the time. Routing and clocks are the only checks that have not run on E1's
layout, and E1 has had no whole run.
