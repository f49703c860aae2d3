r06: power grid, port buffers and slew
======================================

Three misses of r05 were taken up one at a time on trial layouts, each judged
by the sign-off command's own checks (``--only``), before the next whole run.
The RTL and synthesis are those of r05 (115,447 cells).

IR drop
-------

r05 dropped 6.11% on VDD and 6.69% on VSS, and no region of the block stayed
under 2.3%. The drop was spread over the whole die, so the cause was the mesh
and not the channel where the worst cell sat: M8 and M9 carry the sheet
resistance of M7 in this kit (0.401 ohm a square in the check's tables),
and the mesh had one 1.6 um strap a net every 21.6 um, an effective 5.4 ohm
a square in each direction. Each bump was also a single 1.6 um square,
snapped to a strap up to 10 um from the bump.

The mesh now has 1.9 um straps at 7.2 um a net on M9 and 10.8 um a net on
M8 (about 1.4 and 2.2 ohm a square), and each bump is a 16 um pad with feed
points on the two M9 straps of its net that it covers, on the same 50 um
grid (commit 8285dbf). The stacked vias from M5 to M8 are held to four rows
of cuts, since their M6 pads broke the deck's 0.64 um width limit 284 times
in r05's DRC windows.

::

   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row rxe:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row rxe:ir:drop/VSS: remove the row
   figures: power_mw=218.69 ... ir_drop_pct=2.26 ir_drop_mv=15.83

VDD drops 2.00% (14.0 mV, at (56.4, 100.2) um) and VSS 2.26% (15.8 mV, at a
clock leaf buffer at (202.9, 52.9) um), with averages of 0.55% and 0.66%.
Of the 218.7 mW, 161.7 mW is in the macros.

Port buffers
------------

presetn, scan_in[0], scan_out[14] and scan_out[15] met logic directly in
r05. buffer_ports skips ports whose loads include a dont_touch cell (both
resets, through the kit-cell bypass) and ports with no load yet (the scan
ports, stitched later); repair happened to buffer the others. Placement now
gives every such port a BUFx4 after the stitch (commit 9ed17e5), 36 in all.

Slew
----

The layout with the new grid failed the electrical check on 18 pins (0.355
to 0.394 ns against 0.32) that the flow's report did not show: two nets
each driven by an HB1xp67 delay cell, which setup repair at the clock-tree
stage had taken as a rebuffer, across 40 um to eight BUFx8 loads. Setup
repair now runs with the delay cells barred, hold repair with them, and the
route stage repeats its electrical repair (commit 8d7b57e).

.. list-table::
   :header-rows: 1

   * - check
     - r05 (93afd19)
     - new grid and port buffers (9ed17e5)
     - delay cells for hold only (8d7b57e)
   * - ir
     - 6.11% VDD, 6.69% VSS
     - 2.00% VDD, 2.26% VSS
     - not run (same grid)
   * - electrical
     - 4 ports without a buffer
     - 18 slew misses
     - pass
   * - slack, setup / hold (worst mode and corner)
     - +18.8 / +9.4 ps
     - +12.3 / +6.1 ps
     - +6.3 / +9.4 ps
   * - router DRC, overflow
     - 0, 0
     - 0, 0
     - 0, 0

The last layout has 135,128 logic cells after routing, 12.7% of them SLVT,
and 1.76 m of signal wire. The checks not named here were not run on these
trial layouts.
