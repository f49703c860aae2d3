r20: the lanes' choice of write master, A0 and both ECOs laid out again
=======================================================================

Packets of three output beats ran at 2.356 cycles a packet with no write
stall, against 2.0, after the other three mends of r19. A trace of the
frames run's case (lane state, output FIFO, AW and W of both masters, one
line a cycle) showed all four lanes on the same master for a stretch, then
all on the other: one master's order queue held four to six bursts and
moved a beat every cycle, while the other had none::

    M1 ... oc0 sel00000 sv00000 tr0      (master 1: no burst, no transfer)
    M0 ... oc5 sel01000 sv11111 tr1      (master 0: five bursts queued)
    L2 ... m0 ...  L3 ... m0 ...  L0 ... m0 ...  L1 ... m0 ...

A lane chose the master with fewer W beats queued, and w_queued counts
only granted bursts. A packet's first burst is granted about three cycles
after its start, so lanes that started within those cycles saw the same
queues and made the same choice. The output FIFO's single order, which r19
had named as the cause, only followed from this.

Trials in a scratch build (one bench binary, the rule chosen by a
plusarg), frames and workload runs:

.. list-table::
   :header-rows: 1

   * - load of a master
     - three-beat
     - 1,500/64 mix
     - master 0's share
     - one lane long
   * - W beats queued (A0 of r19)
     - 2.356
     - 1.000
     - 0.502
     - 1.000
   * - lanes placing on it, then W beats queued
     - 2.000
     - 1.000
     - 0.655 (fails 0.4 to 0.6)
     - 1.000
   * - W beats queued + 2, 4 or 8 a lane that has no burst granted yet
     - 2.414, 2.184, 2.157
     - 1.000
     - 0.501
     - 1.000, 1.000, 1.066
   * - W beats queued + 2 a lane placing on it
     - 2.157
     - 1.000
     - 0.503
     - 1.000
   * - W beats queued + 4 a lane placing on it
     - 2.000
     - 1.000
     - 0.501
     - 1.000

The last is kept (commit b6e9db2): a lane weighs each lane that is placing
a packet on a master as four beats. A separate head for each master in the
lane's output FIFO, tried with the lane count, gave the same figures and
is not kept. The specification's Placement lanes states the rule.

The rule also ends a weakness of the old one: a master whose AWREADY is
held low has nothing granted, so it used to draw every new packet. Two
bench cases had built their set-up on that, the grant order case of the
backlog run and ECO 2's priority window case. Both now load master 1 first
(WREADY low while a packet of each other lane retires with four beats in
its output FIFO, so master 1's load is 12 with no lane placing on it), and
every lane again waits at master 0 (commits aae4cfd and 85db6bb). Each was
seen to fail on a scratch RTL: the grant order case with the lanes' round
robin broken ("lane 0 granted in cycle 20701 after lane 0, lane 1
expected"), the priority window case with the priority flag held low
("0 completion writes kept and 3 yielded after one while a lane waited").

Also in b6e9db2: the staging buffer's drop_ready, tied high since r19, is
removed with the allocator's term for it, and the drop range and the
allocator's decision store keep the nine pointer bits the staging buffer
reads.

Layouts
-------

The first A0 of the new RTL (flow extraction +10.0 ps setup, +9.7 ps
hold) failed the ECO room check on 2 of 1,880 room cells: a repair buffer
and an inverter that the placement stage's repairs had made after the
padding was set. The flow now sets the padding again before every
legalization that follows a repair (commit d3cf7b9), and A0 was built
again from placement.

``make eco1 eco2`` then built A0 at commit 6b8f4d5 and the ECOs on it,
flow extraction::

    A0: worst slack max 10.43, worst slack min 6.03; final repair: 555 instances more
    check-eco-room: 1880 room cells, 1880 with 2 free sites on their right
    check-freeze: PASS, synth.v final.def final.gds equal the frozen A0 build

ECO 1's match, at 1,024 random values a round, found register inputs of the
allocator's counts and heads that still differed in five of eight rounds,
in each of three attempts (the header hold differs from the refill hold
only in a refusing service that counts its own socket's refill). At 4,096
values a round (commit adca404) the first attempt held in all eight rounds.
Its patch held a new gate whose output it left unread; the sweep removed
it, and placing the new cells then stopped on the destroyed instance,
which the layout script now drops from its list (commit 09f4809). The
patch put an OR3 and an inverter into the path from the continuation
pick to the fill cache's address, and the repair's one pass stopped at
-21.4 ps (E1 -23.6 ps, 60 endpoints). ECO 2's repair on that E1 mended
the same paths (B0 +8.6 ps), so the setup repair now runs a second pass
from the first one's sizes (commit e915c60).

With the scripts of commit e915c60::

    eco: 42 new flops on 21 clock leaves, 35 beyond their leaf's reach, leaf buffers up to 53.5 um away
    eco: 382 instances added, 89 removed, 311 nets rewired
    eco repair: 14 instances more, 469 nets routed again
    check-eco: 396 instances added, 88 removed, 42 of 141426 placed cells moved, ...
    check-eco: FAIL, 396 instances added (at most 300)
    eco: 14 new flops on 7 clock leaves, 14 beyond their leaf's reach, leaf buffers up to 31.6 um away
    eco: 132 instances added, 20 removed, 39 nets rewired
    eco repair: 2 instances more, 193 nets routed again
    check-eco: 134 instances added, 20 removed, 1 of 141734 placed cells moved, ...
    check-eco: PASS, within the ECO limits

ECO 2's match, which in r19 mended its register inputs two at a time for 80
minutes, held in its first attempt here within minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - synthesized cells, registers (synthesis report)
     - 118,846, 31,700
     - 118,777, 31,700
   * - A0 setup / hold at the flow's extraction (hold at FF)
     - +12.2 / +6.9 ps
     - +10.4 / +11.7 ps
   * - ECO 1 instances added (patch + repair), cells moved
     - 391 (385 + 6), 20
     - 396 (382 + 14), 42
   * - ECO 2 instances added (patch + repair), cells moved
     - not built
     - 134 (132 + 2), 1
   * - E1 / B0 setup at the flow's extraction
     - +5.2 ps / not built
     - +9.9 ps / +6.3 ps
   * - E1 / B0 hold at FF, flow
     - +10.6 ps / not built
     - +10.8 ps / +10.8 ps
   * - equivalence checker, each ECO against its patched RTL
     - EQUIVALENT (E1)
     - EQUIVALENT, EQUIVALENT

A0's own checks passed (scan shift on 16 chains of 1,981 flops, four-state
reset, SLVT 11.2%, clock gating, ECO room 1,880 of 1,880 with 11,003 and
8,598 slots), and each step of the flow part of CI passed on the build
(check-freeze, check-flow, check-bumps, both floorplan checks, early, the
ECO room on the final layout, equivalence with the RTL). E1's and B0's own
checks passed on their layouts. ``make bench``, ``make bench-e1`` and
``make bench-b0`` passed 12 of 12 each.

Two lanes
---------

The bench is built at four lanes. A scratch build at LANES = 2 (the RTL
instance and the model's lane count changed, nothing committed) gave, in
the frames and workload runs::

    FIGURE cycles_per_packet_three_beats 4.002      (the rate at two lanes is one packet per 4 cycles)
    FIGURE cycles_per_packet 4.001
    FIGURE cycles_per_beat_1500 1.000
    FIGURE cycles_per_beat_mix 1.042
    FIGURE cycles_per_beat_lane0 1.033
    ERROR ... 1.042 cycles a stream beat, one beat a cycle expected

The frames run passed at two lanes, its late-continuation case included;
the workload run failed on the beat rate alone. The alternating 1,500/64
mix, which at two lanes puts every long packet on
lane 0, runs at 1.042 cycles a beat (1.198 on release 1.0's RTL). A lane
leaves read cycles idle at each packet change and the staging buffer offers
one read a cycle while the stream writes, so at two lanes the one short
packet between long ones cannot fill them. This stays open.

A0 sign-off
-----------

A whole run, ``signoff run signoff/rxe.toml -j 6`` on r20's A0 with the
sources of commit 5e82111 (its own ``--out``), started at 03:39. A first
run at 6b8f4d5 was stopped after 78 minutes: its pending list still held the three-beat row,
under which nothing fails now, and such a row fails the run. Its checks
as they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 110 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 153 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  crossings    6 of 6 items passed, 489 s
    PASS  grid         7 of 7 items passed, 536 s
    PASS  equiv        6 of 6 items passed, 545 s
    PASS  rtl          6 of 6 items passed, 1644 s
    PASS  placement    4 of 4 items passed, 1754 s
    PASS  parasitics   3 of 3 items passed, 3672 s
    PASS  electrical   13 of 13 items passed, 3681 s
    PASS  slack        42 of 42 items passed, 3695 s
    PASS  corners      11 of 11 items passed, 3695 s
    PASS  lvs          7 of 7 items passed, 3837 s
    PASS  power        4 of 4 items passed, 3970 s
    PASS  gatesim      24 of 24 items passed, 4308 s
    PASS  mutants      2 of 2 items passed, 4721 s
    PASS  drc          3 of 3 items passed, 5342 s

The clocks check had not finished when the run was stopped. Its port audit,
one job a mode, started 66 minutes into the run and walked every port
twice; the func mode's first pass took about 100 minutes, of which the 512
bits each of m_axi_rd_rdata and s_axis_tdata took most (about seven to
thirteen ports a minute against some hundred a minute on the write
masters' outputs). When the run was stopped, at 3 hours 37 minutes, the
second pass had covered 400 of the 2,664 ports in the func mode and 507 in
the shift mode, two and a half hours after the audit started. In release 1.0's runs the whole sign-off took 2.5 to 2.8
hours; why the audit is this slow on r19's and r20's RTL was not found.
ir, routing, macros, levels, goals, faults and record had not reported, so
the run has no verdict and r20's A0 is not signed off.

A separate run of the checks that had not reported (``--only
ir,routing,macros,levels,faults``, its own ``--out``) passed macros (11 of
11 items) and was stopped with the whole run, before ir and routing had
finished.

Timing from the slack check's reports: setup +15.7 ps at SS (func) and
+300.2 ps (shift), hold +28.7 ps at SS and +9.5 ps at FF (r19's A0: +18.1,
+28.8 and +11.6 by the same check alone).

The mutants check passed with three control mutants surviving. Mutants 94
and 102 survived before (README, Known weaknesses). Mutant 105 is new in
this draw: ``rtl/rxe_lane.sv:277: g_lane[1].u_lane.complete inverted``.
Read from the RTL, it changes lane 1 only if the packet's end record
reaches the lane while the lane's copy of the staging write pointer still
lacks the packet's last beat, and the end record passes two more registers
than the write pointer does; this is argued, not proved, and no test for
it was added.

Not run
-------

No whole sign-off run was made on E1's or B0's layouts, and the hand-off
views were not built from r20's layouts. The Murphi models were not run
again.

The CI rehearsal (clean clone of commit c76fbd6, empty home folder, 49
minutes) passed: the sign-off command's design, bench, coverage (99.88% of
lines, 99.45% of branches) and mutants checks (30 of 30, 17 of 20 in
control logic), then the flow, the freeze hashes (the clean build gave
A0's frozen netlist, DEF and GDS), the floorplan, early, ECO room and
equivalence checks. After it, the frames run's own check of the three-beat
rate was put back (commit 114c1be), and ``make bench``, ``make bench-e1``
and ``make bench-b0`` passed 12 of 12 each with it.
