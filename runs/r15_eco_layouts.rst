r15: ECO scan stitching, clock leaves and placement mended; B0 run again
=========================================================================

Run r14 left three faults in the ECO layout step: the own scan check failed
on five of B0's chains, two new ECO 1 flops broke the clock slew limit at TT,
and ECO 2's new cells read the nearest copy of a buffered net while ECO 1's
did not. This run traced each to its cause in the step
(``eco/apply_patch.tcl``, ``eco/eco_layout.tcl``), mended it, built both ECO
layouts again with ``make eco1 eco2`` into folders of their own, and ran the
whole sign-off command on B0.

Scan chains
-----------

A trace of B0's routed netlist of r13 (``build/b0k``), from each
``scan_in`` port through SI pins, buffers, inverters and the lockup latch,
found chains 2, 3, 4, 7 and 9 forked: one flop's QN net reached two SI
pins, the old successor's through a hold buffer and the new flop's
directly, and the new flop's own QN drove no SI pin. The stitching had moved
only SI pins that sat directly on the chosen flop's QN net; where the
base's hold repair had put a buffer between, the old link stayed and the
new flop hung off the chain. The shift check counted the chains one to two
flops shorter than their listed lengths, as it had reported.

The trace also showed that the chain file of A0 (``scan_chains.txt``)
lists each chain's members in the order of the first stitch, from before
the clock tree step reordered the chains by clock leaf: every chain's
members and length are right, their order is not. The ECO step had taken
its neighbours from that list.

Since commit bc33147 the ECO step traces the chains in the database. Each
new flop goes right ahead of the nearest flop of its clock branch whose
chain has room under the 1% balance: it takes that flop's scan input net
(hold buffers included) and drives that flop's SI. The chain file of an ECO
layout is written from a second trace after stitching. A fork, a flop off
the chains, a chain that ends elsewhere than its own ``scan_out`` or a
chain out of balance stops the step. A patch line that moves the loads of
an old net to a new one now leaves buffers that feed only the scan path on
the old net, and stops on a buffer that feeds both.

Clock leaves
------------

r14's slew miss came from choosing a new flop's leaf by the distance to the
leaf's nearest sink: ``clknet_leaf_4__033514_``'s far end lay next to
``u_alloc.stall_count[14]`` while its buffer stood about 125 um away. The
allocator's gated branch has 28 leaves in A0, of 15 to 49 sinks, whose
buffers reach their farthest sink within 5.7 to 41.2 um.

Two rankings were tried on ECO 1:

- Within the leaf's own reach first, then below the branch's largest leaf,
  then the nearest buffer: the 42 new flops went onto 3 leaves. A scratch
  timing session (not committed) read 42.7 ps of slew at SS on one of them,
  against 29.7 ps at most on any clock pin of r13's layout, since those
  leaves took 14 flops each. Not kept.
- Fewer than two new flops first, then within the leaf's reach, then the
  nearest buffer (commit bc33147, kept): 42 flops on 21 leaves, 32 of
  them beyond their leaf's reach, the farthest leaf buffer 58.1 um away
  (``build/e1p``). The step's log now gives these three figures.

Nearest copies
--------------

The step that lets new cells read the nearest copy of a buffered net now
runs for both ECOs. Run for ECO 1 for the first time, it never ended: a new
buffer had been moved onto an old buffer that the patch had rewired behind
it, which closed a loop through the new buffer, and the walk down the
repeaters went round it. The walk now passes only the base's repeaters,
stops the step on a loop, and visits each root's tree once. ECO 1 then
moves 67 inputs of new cells, ECO 2 22.

ECO 2's placement
-----------------

Built on the corrected ECO 1 layout (``build/e1n``), ECO 2's layout
(``build/b0n``) missed setup by 233.3 ps at the flow's extraction: nine
bits of the completion writer's pending count, behind ECO 2's adder chain.
Before repair they missed by 277 ps; the repair resized nine cells and set
those nine ends apart as far behind all others (its note RSZ-9934), where
in r13 it had started at -207 ps and closed them. Repair options tried on
that final database in scratch sessions (not committed), each with the
same result, the nine ends set apart: a second call; ``-phases LEGACY``;
``set_opt_config -effort high``; ``-sequence {size buffer vt_swap}``;
``-few_cells``; setup margins of 40 and 100 ps. These were stopped there,
and the path was read instead: a full adder's sum drove 6.7 fF over about
30 um at 195 ps of slew, into the next adder at 156 ps. ``eco_place``
started each new cell at the mean of every pin on every net it touches, so
a net with many loads (one buffer with 28) pulled a cell towards their
middle and away from the adder it feeds. Since commit 0afe4dc each net
pulls once, an input net from its driver and an output net from the middle
of its loads. On the same base and patch, a scratch build started its
repair at -109 ps and closed at +10.6 ps with 30 cells resized.

Layouts
-------

``make eco1 eco2 E1_BUILD=build/e1p B0_BUILD=build/b0q
ECO_BUILD=build/eco_n`` at commit 0afe4dc (8 threads); figures at the
flow's extraction, ECO limits by ``scripts/check_eco.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 on A0 (``build/e1p``)
     - ECO 2 on ECO 1 (``build/b0q``)
   * - instances added (patch + repair)
     - 369 (368 + 1), limit 300
     - 129 (125 + 4)
   * - placed cells moved
     - 9 of 140,779
     - 4 of 141,071
   * - setup at SS, func / shift
     - +8.1 / +296.8 ps
     - +10.2 / +296.9 ps
   * - hold at SS / FF
     - +29.4 / +9.8 ps
     - +29.4 / +9.8 ps
   * - new flops on clock leaves
     - 42 on 21 leaves, 32 beyond their reach, buffers up to 58.1 um
     - 14 on 7 leaves, 14 beyond their reach, buffers up to 45.1 um
   * - scan chains
     - 1,981 to 2,000 flops; own shift check PASS
     - 1,981 to 2,000 flops
   * - router violations
     - 0
     - 0

B0 against A0 adds 486 instances and moves 13 cells. Both patches are byte
for byte those of r13, ECO 2's matched again on the new ECO 1 netlist.
B0's hand-off views, built from ``build/b0q`` by ``make check-layout-views
VIEWS_LAYOUT=build/b0q``, pass their check, 33 of 33.

A whole sign-off run of E1 was started on ``build/e1n`` (commit bc33147)
and stopped after 35 minutes, once the placement change had made that
layout one that the committed flow no longer builds; the 13 checks that
had ended by then had passed (lock, size, structure, bench, placement,
design, coverage, crossings, frozen, equiv, lvs, grid, rtl).
