r05: second whole sign-off run
==============================

Commit 93afd19 (the rate fix, the kit-cell reset bypass, port buffers and
slew margins in the flow, and the configuration's crossing and structure
lists) was built to GDS and signed off with 4 cores. Synthesis gave 115,447
cells and 30,974 registers; the routed layout has 133,730 logic cells, 12.7%
of them SLVT.

.. list-table::
   :header-rows: 1

   * - check
     - r04
     - r05
   * - structure
     - fail (latch, constant outputs, unread inputs not listed)
     - pass
   * - crossings
     - fail (raw reset at every register)
     - pass
   * - bench
     - open, 2 runs
     - open, 1 run (test=refill, 161 of 3,000 dropped)
   * - gatesim
     - fail
     - open, the refill run on both netlists
   * - coverage, mutants
     - error
     - error, because the refill run fails
   * - power
     - error
     - pass
   * - ir
     - error
     - fail: 6.11% on VDD and 6.69% on VSS (limit 3%)
   * - electrical
     - fail (34 slew, 1 capacitance, 38 port buffers)
     - fail: 4 ports without a buffer (presetn, scan_in[0], scan_out[14], scan_out[15])
   * - slack
     - pass
     - pass: core_clk setup +18.8 ps at SS, hold +25.9 ps at SS and +9.4 ps at FF
   * - equiv, rtl, lvs, placement, grid, macros, corners, parasitics, size, design, lock
     - pass
     - pass

The drop is worst at the clock leaf buffers in the channel west of the
staging wall, at (5.8, 123.4) um on VDD and (5.5, 79.9) um on VSS, about
23 um from the nearest bump of the parent's 50 um grid:

::

   fail drop/VDD: 6.1136 % (at most 3), 42.8 mV at clkbuf_leaf_5__032774_ (5.778, 123.39)
   fail drop/VSS: 6.6929 % (at most 3), 46.9 mV at clkbuf_leaf_1__032774_ (5.454, 79.92)

The cells there are fed through the M8 and M9 mesh, the M5 and M6 straps
and the short rails beside the macros, with no strap of the macro column
between them and the bumps. The next step is denser straps over the west
channel and the staging wall, judged by the ir check alone before another
whole run. The four unbuffered ports are those that the flow connects after
its port buffering (the reset input of the synchronizers and the scan chain
ends); they need their buffers after the chains are stitched.

The project's own checks on the same layout pass: the scan shift check
shifted a 256-bit pattern and its complement through all 16 chains of the
routed netlist (1,935 to 1,936 flops, 30,970 in all) with their inversion
parity, the four-state reset check found all 29 control outputs known after
both resets of minimum length, and SLVT cells are 12.7% of the routed logic
cells.

The remaining checks of this run (routing, drc, clocks, sdc, constrained,
exceptions, goals, record) had no verdict when this record was written.
