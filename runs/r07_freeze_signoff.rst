r07: whole sign-off run at RTL freeze
=====================================

Commit f099f7a (the frozen RTL of d11df22, the outline from the measured
cell area, the final repair stage) was built from synthesis to GDS and signed off
whole with 4 cores and ``--record``, in both modes at every corner. The
run took 2 hours 28 minutes, most of it in the constraint audits of the
two modes (about 1.6 hours, side by side) and the DRC windows. Synthesis
gave 118,866 cells (the sign-off count) and 31,713 registers; the final
layout has 142,828 logic cells, 12.4% of them SLVT.

Three changes led to this layout:

- The refill path (review case A3, commit 1d8446b). The zero-drop refill run
  dropped 161 of 3,000 packets because the sockets of a round reach their
  threshold within 128 cycles, while the fetcher picked once in four cycles
  and the allocator took a beat every eight. With a pick every cycle and
  beats written from the cycle they are taken, it drops none.
- The write master's B capture on the free clock (commit d11df22). The
  first layout of the new RTL missed setup by 46.6 ps from
  ``m_axi_wr0_bvalid`` to the unit's clock gate enable, whose clock pin sits
  about 250 ps ahead of the registers in the tree. The route stage then met
  setup with +9.0 ps in the flow's timing.
- The final repair stage (commit f2a3f7a, then named the ECO stage) inserted 547 hold buffers on the routed
  database, routed 1,093 nets again and left the router with no violation.

.. list-table::
   :header-rows: 1

   * - check
     - r05 (93afd19)
     - r07 (f099f7a)
   * - lock, design, size, structure, placement, grid, macros, equiv, rtl, crossings, lvs, corners, parasitics
     - pass
     - pass
   * - bench, gatesim
     - open (refill run)
     - pass: 12 runs on the RTL, 24 netlist runs
   * - coverage
     - error
     - pass: 99.88% of lines, 99.45% of branches
   * - mutants
     - error
     - fail: 29 of 30, 12 of 20 in control logic (14 needed)
   * - power, ir
     - pass, fail (6.11% / 6.69%)
     - pass: 220.5 mW, 1.94% VDD, 2.33% VSS
   * - electrical
     - fail (4 ports)
     - pass
   * - slack
     - pass
     - pass: setup +16.6 ps, hold +11.7 ps
   * - drc
     - no verdict
     - pass on 150 of 748 windows; 97,983 markers in 14 rules that stock blocks also break
   * - routing, clocks, sdc, constrained, exceptions, goals
     - no verdict
     - pass
   * - record
     - no verdict
     - 28 figures written to runs/signoff.csv
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
     - not applicable

Slack by mode and corner, from the run's figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +16.6 / +127.0 / +169.9 ps
     - +29.0 / +16.8 / +11.7 ps
   * - shift
     - +288.9 / +394.2 / +448.9 ps
     - +29.0 / +16.8 / +11.7 ps

The mutants check of this run used the bench of f099f7a and caught 12 of
20 control mutants (14 needed). Three bench checks added afterwards
(commit 1213707) catch three more; a run of the bench and mutants checks
alone on that commit (``--only bench,mutants``) gave 29 of 30 over all
modules and 15 of 20 in control logic, both passing. Of its survivors, 103
(the APB launch condition stuck at 1) and 104 (a clock gate held open)
change nothing at the ports, and 95, 107 and 109 change only timing or the
order of service that the specification does not bound.

The routing check ran the router's checker afresh over the die in tiles with the technology LEF's rules and passed, after setting aside the markers at its tiles' edges as its help describes. Its verdict, and those of clocks, sdc, constrained and exceptions, are the first for this block: r05 was stopped before them.

The project's own checks on the final layout (``make own-checks
CHECK_LAYOUT=build/rxe/6_eco``, now ``6_final``) pass: 16 scan chains of 1,981 to 1,982 flops
each shift a 256-bit pattern and its complement with their inversion parity,
all 29 control outputs are known after both resets of minimum length, SLVT
cells are 12.4% of the logic cells, and the SDC sets no clock-path slew
limit. The picture ``r07_routed.png`` was drawn by ``make picture`` and
reduced to half size with 64 colours by ImageMagick's ``convert``.

From the run log:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 71 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  rtl          6 of 6 items passed, 778 s
   PASS  crossings    6 of 6 items passed, 818 s
   PASS  lvs          7 of 7 items passed, 1353 s
   PASS  power        4 of 4 items passed, 1722 s
   PASS  macros       11 of 11 items passed, 1888 s
   PASS  ir           2 of 2 items passed, 2110 s
   PASS  electrical   13 of 13 items passed, 2227 s
   PASS  parasitics   3 of 3 items passed, 2229 s
   PASS  slack        42 of 42 items passed, 2232 s
   PASS  corners      11 of 11 items passed, 2232 s
   PASS  gatesim      24 of 24 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 3805 s
   FAIL  mutants      1 of 2 items passed, 4465 s
   PASS  exceptions   3 of 3 items passed, 8003 s
   PASS  clocks       16 of 16 items passed, 8004 s
   PASS  constrained  19 of 19 items passed, 8004 s
   PASS  sdc          21 of 21 items passed, 8006 s
   PASS  routing      5 of 5 items passed, 8657 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxe-a0 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: 97983 markers lie in 14 rules that stock blocks break too, and are not judged
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent); see /var/cache/rxe-build/signoff/rxe-a0/mutants/mutants.csv

The bench and mutants checks alone on commit 1213707:

::

   PASS  bench        16 of 16 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 612 s
           all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
