r11: ECO 1 and ECO 2 on the routed databases
=============================================

Each ECO was synthesized from its patched RTL with the A0 settings, matched
against its base's routed netlist by ``scripts/eco_match.py``, and patched
into the base's routed database by ``eco/eco_layout.tcl`` (``make eco1``,
``make eco2``): the new cells are placed in the room that A0 kept free with
every other cell locked, new flops go onto leaves of their unit's gated
clock branch and into the nearest scan chain, the touched nets are routed
again, the misses of the patch are repaired, and fill, DEF, netlist and GDS
are written. ECO 1 starts from A0 (commit 2100d6a's layout), ECO 2 from
the ECO 1 layout. The figures below are the flow's own, from its
extraction, which read setup about 4 ps below sign-off on A0 (r10).

ECO 1 took five tries before its layout came near timing.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - instances added (patch + repair)
     - setup WNS at SS after repair
   * - 1 (r09, earlier session)
     - first match; the lanes' answer rectified bit by bit
     - 677 + 0 (layout test without repair)
     - not timed
   * - 2 (earlier session)
     - reworked RTL patch
     - 501 (match only)
     - not laid out
   * - 3
     - the match also substitutes complements and moves a net's loads in one unit together, with candidates from each register's own cone
     - 292 + 57 (the final repair's 10 ps hold margin buffered paths all over the block)
     - -574.9 ps, then -46.5 ps once the match took register outputs before next-state nets of equal value
   * - 4
     - the refill's socket compare registered a cycle early; the ECO repairs only misses, with no hold margin
     - 336 + 8
     - -153.1 ps: all new flops were on one clock leaf, with 121 ps of clock slew
   * - 5
     - the end of the wake window registered; new flops spread over the branch's leaves; the repair may size and move the cells of failing paths
     - 344 + 8
     - -7.5 ps (7 endpoints), but the netlist was wrong (below)
   * - 6
     - random values at four densities; a reached clock gate enable takes the new netlist's enable; nearly constant values are never matched
     - 396 + 2
     - -39.8 ps (482 endpoints)

Tries 5 and 6 also fixed faults of the ECO flow found on the way. Try 5's
first netlist had a combinational loop, which the equivalence checker
rejected: a substituted net's loads were all moved to its new function, the
new cone's own reader among them. A second random seed then showed 240
register inputs of that netlist wrong, from old nets that equalled new ones
in 1,024 random values only; the match now joins a net only where it is
equal in eight rounds, and fails when a round shows a register input that
differs. Its final netlist still failed sign-off's equivalence check on 304
allocator registers (run r12): the patch had moved the allocator clock
gate's read of the answer registers to the new answer, which differs only
when every other term of that wide OR is 0, a state that values drawn at one
half never reach. In try 6 every clock gate enable that the patch reaches
takes the new netlist's enable, and nets that are 0 or 1 in nearly every
value (such as those enables) are built from their inputs instead of being
matched to unrelated nets of the same value. That netlist passes sign-off's
equivalence check against its synthesized netlist (6 of 6 items).

ECO 1 layout (try 6, built by ``make eco1 E1_BUILD=build/e1b`` from the
working tree of commit 58e2492, whose match the later commits keep for
ECO 1)::

    check-eco: 398 instances added, 128 removed, 25 of 140779 placed cells moved, 1955 clock tree cells and 31936 clock sinks compared
    check-eco: FAIL, 398 instances added (at most 300)
    slack setup func SS worst -39.78 total -6384.81 failing 482
    slack hold func FF worst 11.03 total 0.00 failing 0
    PASS  equiv        6 of 6 items passed, 121 s

The worst endpoints are the stream input's clock gate enable, the socket
counts, the stream input's header register and the continuation pick
(-39.8 to -35 ps), all behind the header hold that ECO 1 adds to the
header grant. The router left no violation. The 41 new flops went onto 22
leaves, and the chains hold 1,981 to 1,992 flops (within 1%).

What limits ECO 1 is its own logic: 41 registers (stall counters, parked
flags, the wake window, the registered refill compare), the rebuilt
continuation pick and answer logic, the refill bank logic that reads the
header hold, and now the six clock gate enables that it rebuilds. Three
different, well-founded tries (4, 5 and 6) gave 344, 352 and 398 instances,
so the count stands as an open item. Tries 3 to 5 came from netlists with
the clock gate fault above, so the best figure of a netlist proved equal is
try 6's.

ECO 2 on the ECO 1 layout first matched to 100 instances (15 registers, 80
gates, 4 inverters, 129 loads moved in one unit) and stayed within its
limits (118 added with the repair, 15 cells moved), but the pending count's
10-bit adder with the compare after it missed by 226 ps. The count is now
taken from values precomputed from its register, which the late pushes and
credit only select. The result of that run is in the README.

Not run on these layouts: the whole sign-off of ECO 2, the release runs.
