r13: ECO 1 and ECO 2 again, with proved clock gate enables
==========================================================

ECO 1 was laid out five more times on the routed A0 database (commit
2100d6a's layout), each with ``make eco1`` into a folder of its own from
the working trees of commits f8bd4df to a33193e, and ECO 2 four times on
them. The first change moved
ECO 1's header hold off the header grant's path: ``header_hold`` is
registered as ``urgent_next | (refill_now & ~cont_grant)``, which equals
r11's ``refill_urgent | (refill_late & ~cont_ok)`` in every cycle from
reset, so the header decision reads one flag as A0's did. The ECO layout
also took two faults of r12 away: a new flop's scan enable now comes from
its chain neighbour's branch of the scan enable's tree, not from the port,
and the scan nets are repaired once more with their case analysis lifted,
as in A0's final repair.

.. list-table::
   :header-rows: 1

   * - try
     - clock gate enables that the moves reach
     - instances added (patch + repair)
     - setup WNS at SS (flow)
     - equivalence
   * - 7 (``build/e1c``)
     - all six take the new netlist's enable, as in r11
     - 407 + 1
     - -49.7 ps, 27 endpoints: the stream input's and the allocator's clock gate enables
     - not run
   * - 8 (``build/e1d``)
     - judged by random values only, like any register input
     - 355 + 0
     - +2.0 ps
     - sign-off equiv FAIL: 305 registers behind the allocator's clock gate
   * - 9 (``build/e1f``)
     - proved by the SMT solver; the one that differs takes the new netlist's enable
     - 369 + 0
     - +0.3 ps
     - not run
   * - 10 (``build/e1g``)
     - proved by the SMT solver; the one that differs keeps copies of its own gates
     - 368 + 1
     - -1.0 ps, 2 endpoints (``u_refill.beat_first[1]``, a lane's clock gate enable at -0.05 ps)
     - sign-off equiv PASS
   * - 11 (``build/e1k``)
     - as try 10; hashes fixed, repair aimed 10 ps above zero
     - 368 + 0
     - +7.1 ps (hold +11.6 ps at FF)
     - see the B0 run, which proves ECO 1's logic with ECO 2's

Try 8 showed that random values do not judge a clock gate enable: its
match passed all eight rounds, at four densities, and still left the
allocator's enable wrong, as in r12. The match now writes each reached
enable and the new netlist's enable as an SMT problem and runs ``z3`` on
it. In try 10 the four lanes' enables and the stream input's were proved
equal after the moves, and the allocator's was found to differ (the
solver's answer was sat), which is the fault that sign-off's equivalence
check had found in r12 and try 8. That enable's RTL is the same in A0 and
B0; what changed it was a move that gave every reader of the answer
registers (``cont_done``) the lanes' new answer. Since the allocator's
enable before the moves is proved equal to the new netlist's enable, the
patch keeps it: the 13 of its gates that the moves reach are copied onto
the nets as they were, and the enable reads the copies.

A partial sign-off run on try 10 (``--only slack,electrical,equiv,frozen``,
4 cores, 21 minutes) passed equiv and frozen and met timing (setup
+4.3 ps at SS, hold +11.6 ps at FF, no slew or capacitance miss); slack
and electrical then failed only on r12's pending rows, which nothing
failed under any more, and those rows were removed::

    PASS  equiv        6 of 6 items passed, 214 s
    PASS  frozen       6 of 6 items passed, 233 s
    figures: period_ns=0.7407 setup_slack_ns=0.004276 hold_slack_ns=0.011591

The whole sign-off run that followed (``make signoff-e1``) matched again
before it started, since the match script had changed, and got another
patch from the same netlists: the match broke ties between equal moves in
the order in which Python iterates sets of names, which follows string
hashes that each process draws anew. Three builds gave three patches (flow
setup -1.0, -0.5 and -5.9 ps). The run was stopped after 41 minutes
(lock, size, structure, design, crossings, frozen, equiv, placement, grid,
lvs, coverage and bench had passed on that layout), since no later build
could repeat its layout. The match now fixes the hashes, and two runs gave
the same patch byte for byte. On the repeatable layout the flow read
-5.9 ps on an A0 path into a fill cache macro, whose wires the ECO's
rerouting had lengthened; the ECO repair had left -3.0 ps on its estimate
and stopped. The repair now aims 10 ps above zero.

ECO 1's instance count stays over its limit (368 from the patch, one from
the repair, against 300). Tries 8 to 10 spent 355, 369 and 368. Of try
10's 368, 42 are registers and 13 the copied enable gates; of the other
313, 152 feed the stall counters, parked flags and wake window and the
lanes' answers together, 91 more also feed the refill compares or the
header hold, and the rest rebuild the answers and the continuation pick
alone (counted by the registers and rewired nets that each gate of the
patch reaches).

ECO 2
-----

On try 10's layout ECO 2's match with 4,096 random values a round had
failed seven of eight rounds before (r11); with 16,384 it failed six of
eight on try 8's layout, in the first write master's ``above_last``
registers, whose inputs differ from the new ones only when rare grant
states meet. The match now takes the values of a failed round's
differences into the first round and chooses its moves again; on try 10's
layout the second choice passed all eight rounds.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - instances added (patch + repair)
     - setup WNS at SS (flow)
   * - ``build/b0g`` on try 10
     - RTL of r11 (one signed step added to the pending count)
     - 114 + 0
     - -70.2 ps, 21 endpoints: the pending count's adder, whose carry ripples after the late pushes and credit, and the first write master's grant select
   * - scratch, on try 10
     - the step selects among five sums of the register
     - 160 + 0
     - -40.3 ps: synthesis folded the five sums back into one adder after the step; the allocator's clock gate enable, from ECO 2's 13 new loads on the core reset's tree root (21 in all)
   * - scratch, same patch
     - new cells read the nearest copy of a buffered net (23 inputs moved)
     - 160 + 0
     - -32.0 ps on the pending count; the allocator's enable met
   * - ``build/b0k`` on try 11
     - the step meets only the two low bits, whose carry or borrow chooses the upper bits among the register's value, its increment and its decrement (written through the complement, which synthesis does not fold); repair aimed 10 ps above zero
     - 125 + 3
     - +9.0 ps (hold +11.6 ps at FF)

Letting the repair rebuild logic (without ``-skip_remap``, and with the
price of area raised) gave the same layout, since the repair also keeps
its pins, so the fix went into the RTL. Moves of one gate input, tried on
the way for the write master's yield, were never chosen and were taken out
again. ``scripts/check_eco.py`` on the final pair::

    check-eco: 368 instances added, 77 removed, 27 of 140779 placed cells moved, 1955 clock tree cells and 31936 clock sinks compared
    check-eco: FAIL, 368 instances added (at most 300)
    check-eco: 128 instances added, 14 removed, 14 of 141070 placed cells moved, 1955 clock tree cells and 31978 clock sinks compared
    check-eco: PASS, within the ECO limits

and B0 against A0: 496 instances added, 91 removed, 40 cells moved.

Not run on these layouts: the equivalence checker's own run against the
patched RTL (``make equiv-eco``), and the release runs.
