r12: first whole sign-off run of ECO 1
======================================

The whole sign-off command ran on the first ECO 1 layout of run r11 (try 5)
with ``signoff/rxe.toml`` and ``-D variant=e1 -D layout=build/e1
-D sources=build/eco/e1``, on 4 cores, from the working tree of commit
edc3836. It was stopped after 52 minutes, once its equivalence check had
shown the netlist wrong, so routing, clocks, sdc, constrained, exceptions,
goals and record have no verdict on it. It was not recorded. A partial run
(``--only`` with every check but routing, drc, clocks, sdc, constrained and
exceptions, 4 cores, about 45 minutes) then judged the corrected layout of
try 6 (``-D layout=build/e1b``, working tree of commit 58e2492 with the
probe bench of a later commit).

.. list-table::
   :header-rows: 1

   * - check
     - first layout (try 5), whole run, stopped
     - corrected layout (try 6), partial run
   * - design
     - FAIL: 14 places where the bench reaches inside the design
     - PASS (the bench's monitors read through probes that sign-off does not build)
   * - bench, coverage
     - PASS, PASS
     - PASS, PASS
   * - gatesim, mutants, power, IR
     - could not run: the bench did not build on the netlists
     - gatesim PASS (24 of 24), mutants PASS (30 of 30, and 18 of 20 in control logic with survivors 95 and 104), power PASS (218.2 mW), IR PASS
   * - equiv, rtl
     - FAIL: 304 allocator registers differ
     - PASS, PASS
   * - frozen
     - FAIL: placement (76 removed, 11 moved) and clock tree (41 added flops)
     - PASS (placement left to the ECO limits, new flops excepted)
   * - slack
     - FAIL: setup -3.7 ps at SS, one endpoint
     - FAIL: setup -33.6 ps at SS, 186 endpoints, from ``s_axis_tvalid`` to the stream input's clock gate enable
   * - electrical
     - PASS
     - FAIL: one pin at 352 ps of slew against 320 (``load_slew30677/A``, a buffer of the ECO repair), in both modes
   * - DRC (sampled windows), LVS
     - PASS, PASS
     - not run, PASS
   * - goals
     - no verdict
     - FAIL: 398 instances added (at most 300); 25 cells moved (at most 1,407)
   * - lock, size, structure, crossings, placement, grid, parasitics, corners, macros
     - PASS
     - PASS

The partial run's verdict::

    SIGNOFF FAIL rxe-e1 (not signed off): 20 passed; failed: slack, electrical, goals; not applicable: antenna; not run: routing, drc, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

Hold was +10.5 ps at FF and +28.6 ps at SS, shift mode met setup by
297.1 ps, and the workload took 1.999 cycles a packet and 1.0 a beat, as in
A0.

What the run showed
-------------------

- The ECO 1 netlist was wrong. Both equivalence checks found 304 allocator
  registers whose next states differ (``u_alloc.cont_done``, ``cont_ok``,
  the new stall registers and the 256 tail bits, with one-hot
  counterexamples). The patch had moved every load of the answer
  registers' outputs to the new answer, the allocator clock gate's enable
  among them. That enable is a wide OR, 1 in nearly every random value,
  so the match's simulation never saw the change. The match now draws a
  quarter of its values sparse, one dense and one at 1/4, and a move may
  reach no clock gate enable that the change itself does not alter.
- B0's bench reads the allocator's signals, so it does not build on the
  gate-level netlists: gatesim, mutants, power and IR could not run, and
  the design check lists the 14 places where the bench reaches inside the
  design.
- Setup missed by 3.7 ps at SS on one path, from a stall counter to lane
  1's clock gate enable (the flow had read -7.5 ps).
- The ``[frozen]`` table kept placement, which fails on the 76 gates that
  the ECO removes and the 11 that its repair moves; placement is now left to
  the ECO limits (``make check-eco``), and the table lists the new flops
  under ``except``.
- Lock, size, structure, placement, bench, coverage, grid, crossings,
  parasitics, electrical, LVS, corners and macros passed on this layout.

Not run: the release run, and any whole run of B0.
