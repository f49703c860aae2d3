r09: ECO trial and the room for the ECOs
========================================

Both ECOs must legalize on the routed A0 database while moving at most 1% of
the placed cells, and each may add at most 300 instances. To find where their
cells go and how many there are, both changes were written as RTL patches
(``eco/eco1_stall.patch``, then ``eco/eco2_priority.patch``) against the frozen
RTL of commit 2e61306, and each patched copy was synthesized with the A0
settings. ``scripts/eco_match.py`` then compared each netlist with the one
before it: every net is simulated with the same 1,024 random values on each
register, macro output and port, matched by name, and old nets are replaced
one at a time by the new function that mends the most register inputs
without breaking any other. The gates that build those functions and the new
registers' inputs from nets the old netlist already has are the cells that
the ECO adds. The match rests on simulation, so each patch still has to be
proved equal to its RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A0 with ECO 1
     - A0 with both ECOs
   * - cells in the synthesized netlist
     - 118,891
     - 119,771
     - 119,715
   * - registers added
     -
     - 32 (stall counters, parked flags)
     - 15 (pending count, its flag, two grant-run counters)
   * - old nets replaced
     -
     - 41
     - 24
   * - instances added (gates, inverters, registers)
     -
     - 774 (669, 73, 32), 83.2 um2
     - 180 (154, 11, 15), 22.1 um2
   * - synthesis estimate of worst slack (ideal clocks)
     - -186 ps (at a74f28a)
     - -301 ps
     - -338 ps

ECO 2 fits its limit. ECO 1 as first written does not: its stall term enters
the per-socket grant decision (``grant_hit``) through a four-way select of
the stall counters, so the head and count update of all 64 sockets changes,
and it lengthens the allocator loop, the path that closes with the least
slack. Both are open for the ECO work: the stall term has to reach the loop
through one registered signal, and the gate-level patch has to replace the
continuation-service net at its root.

The cones were then found in the routed A0 database (run r07's layout) with
``scripts/check_eco_room.tcl``: the combinational fan-in of every register
that the trial changed, and the free sites within 3 um of it. A slot is a run
of eight free sites, about the width of an average added cell; filler counts
as free, because an ECO removes it.

.. list-table::
   :header-rows: 1

   * - ECO
     - registers
     - cone cells
     - free sites within 3 um
     - slots within 3 um
   * - 1 (allocator)
     - 626
     - 5,437
     - 130,919 (37%)
     - 11,858
   * - 2 (write arbiters)
     - 314
     - 1,196
     - 98,155 (38%)
     - 8,986

The regions hold far more free sites than either ECO needs, but the sites
are spread in the gaps that legalization leaves, and only 850 of the 1,880
cells that drive or are the changed registers had two free sites beside
them. New gates connect to exactly those cells. The A0 flow therefore keeps
room there (``flow/eco_room.tcl``): the changed registers of both ECOs, as
listed in ``flow/settings.tcl``, and the gates that drive their data inputs
get two sites of padding on their right in every legalization, from
placement to the final repair. That is 3,760 sites (55 um2), about half of
the 105 um2 that the trial's two ECOs add, placed where their gates join the
old netlist. The rest comes from the 37% of free sites around the cones.

The flow with the room (commit after a74f28a) met timing as before: setup
+11.0 ps and hold +11.6 ps at the flow's own final timing (r07: +9.0 and
+11.9), no router violation. ``make check-eco-room`` checks the result: at
least 300 slots within 3 um of each ECO's cones, and every room cell with its
two free sites. On the new layout all 1,880 room cells keep them (10,787 and
7,677 slots); on r07's layout the check fails, with 1,030 room cells without
them.
