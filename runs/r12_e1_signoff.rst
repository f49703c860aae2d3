r12: first whole sign-off run of ECO 1
======================================

The whole sign-off command ran on the first ECO 1 layout of run r11 (try 5)
with ``signoff/rxe.toml`` and ``-D variant=e1 -D layout=build/e1
-D sources=build/eco/e1``, on 4 cores, from the working tree of commit
edc3836. It was not recorded. The verdict and the reasons of every check
that did not pass:

RESULTS_TABLE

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
