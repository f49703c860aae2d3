r14: whole sign-off run of B0
=============================

``make signoff-b0 E1_BUILD=build/e1k B0_BUILD=build/b0k ECO_BUILD=build/eco_k
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=6`` ran the whole sign-off command on
run r13's B0 layout, A0 with ECO 1 and ECO 2 patched into its routed
database, at commit a33193e (6 cores), followed by the own checks, the
floorplan check and ECO 2's limits against ECO 1. The layouts were built by
``make eco1 eco2`` at that commit. A later fresh ``make eco1 eco2`` into new folders, at commit
3a9e8c7, which mends the ECO synthesis inputs, gave the same
patches and final DEFs byte for byte.

The run failed one check, clocks: the clock slew at TT is 68.9 ps against
the limit of 60 ps on two of 31,770 clock pins, both on new ECO 1 flops
(``u_alloc.stall_count[14]`` the worst), in both modes::

    FAIL  clocks       14 of 16 items passed, 9560 s
            fail slew/func/TT: 68.913 ps (at most 60), u_alloc.stall_count[14]$_SDFFE_PP0P_/CLK; 2 of 31770 pins over
            fail slew/shift/TT: 68.913 ps (at most 60), u_alloc.stall_count[14]$_SDFFE_PP0P_/CLK; 2 of 31770 pins over

ECO 1's layout step put two new allocator flops on the leaf
``clknet_leaf_4__033514_`` (30 sinks in A0, 32 after), whose buffer stands
at (77.2, 314.6) um while ``stall_count[14]`` stands at (120.2, 232.5) um,
about 125 um away. The step ranks the leaves of a unit's gated branch by
the new flops each has taken, whether it has more sinks than the mean, and
the distance from the new flop to the leaf's nearest sink; it looks
neither at the distance to the leaf's buffer nor at the slew, and this
leaf's sinks spread far from its buffer. Ranking by the buffer's distance,
with a bound on the leaf's slew, is the fix for the next layout. The two rows stand in ``signoff/pending``. Every other
check that has a verdict passed:

    SIGNOFF FAIL rxe-b0 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 29 figures to ``runs/signoff.csv``; they were not
committed, since the run failed. The whole run took 2 hours 55 minutes on
6 cores, most of it in the clock and constraint audits of both modes and
the routing check.


.. list-table::
   :header-rows: 1

   * - check
     - B0 (r14)
     - A0 (r10)
   * - slack, func at SS: setup / hold
     - +15.3 / +29.3 ps
     - +15.2 / +29.3 ps
   * - slack, func at FF: setup / hold
     - +160.0 / +11.5 ps
     - +159.6 / +11.6 ps
   * - equiv, rtl
     - pass: the final netlist equals B0's synthesized netlist and B0's RTL
     - pass
   * - frozen
     - pass: outline, pins, pin order and clock tree kept, 56 new flops excepted
     - not applicable
   * - mutants
     - 29 of 30 (one more is equivalent; survivor 17), 18 of 20 in control logic (survivors 95, 104)
     - 30 of 30, 17 of 20
   * - gatesim, drc (150 of 748 windows), lvs, IR, power
     - pass
     - pass

The worst setup path at SS is A0's own, which ECO 1 and ECO 2 left as it
was. Mutant 17 is new with ECO 1: it holds the refill compare in
``refill_now`` at 1. The sign-off command's bench, which has no probes,
lets it live; the B0 bench with its probes kills it (README, Known
weaknesses).

The own checks and the floorplan check that ``make signoff-b0`` runs after
the command did not run: the own checks were given B0's sources as
DESIGN_JSON, under which the ECO layout rules reached A0's flow with B0's
RTL and began to rebuild ``build/rxe`` from it. That make was stopped,
A0 was rebuilt from its own RTL, and the own checks now take an ECO
layout as built (commit 8bb7465).

Run by hand afterwards with that command (``ECO_LAYOUT_RULES=no``), the
own checks on B0's layout::

    check-scan: FAIL, chain 2 of 1987 flops shows its pattern after 1985 cycles, 271 of 512 bits wrong; chain 3 of 1987 flops shows its pattern after 1986 cycles, opposite parity, 243 of 512 bits wrong; chain 4 of 1989 flops shows its pattern after 1987 cycles, 260 of 512 bits wrong; chain 7 of 1990 flops shows its pattern after 1988 cycles, 259 of 512 bits wrong; chain 9 of 1984 flops shows its pattern after 1983 cycles, opposite parity, 290 of 512 bits wrong
    check-xprop: PASS, 29 control outputs known in all 1448 clock samples after both resets of minimum length
    check-vt: PASS, SLVT 15378 of 141159 logic cells (10.9%, limit 25%), not counting 789965 tap and fill cells and 25 macros, in build/b0k/6_final.def
    check-clock-slew: PASS, the SDC sets no clock-path slew limit (read constraints/rxe.sdc, constraints/rxe_shift.sdc)
    check-clock-gating: PASS, 197 gated clocks toggled and stayed stopped through 245 idle windows of 200 cycles in 12 runs, and 9 unit clocks stopped within their settle time (29 s)

The ECO layout step's scan stitching is wrong on five chains, which no
earlier ECO run had shifted; the cause is not yet found. The floorplan
check was not run on B0.

Not run here: ``--release``, and ECO 1 alone (E1), whose instance count
stays open.
