r21: a write master grants a burst once its first beat is read; A0 laid out again
=================================================================================

The frames run's three-beat case started from one state and gave 2.000
cycles a packet, while the same traffic from other start states ran at up
to 2.062. The case now runs the traffic from eight start states, each left
by set-up traffic drawn from its own seed (4 to 40 packets of random
length and socket, with W stalls on either master that come and go), and
takes the worst of its 48 groups. On the RTL of r20 it failed (commit
0e9c387)::

    three-beat groups above 2.0005 cycles a packet: 9 of 48
    FIGURE cycles_per_packet_three_beats 2.043
    ERROR ... three-beat packets at 2.043 cycles a packet with no write stall, 2.0 expected

and on E1's RTL at 2.060 (5 of 48). A trace of a bad group (1,856 cycles)
counted 149 W slots lost while a master had bursts granted: in 145 the
burst at the head of the master's W order belonged to a lane whose output
FIFO was still empty, because its beat had not yet been read or was still
in the rotator, while other lanes held beats for that master. A master
fixes its W order at the grant, the staging buffer serves reads oldest
beat first, and a burst could be granted before its first read.

Three changes were tried on scratch copies of the RTL. The first two ran
on a scratch bench with a shorter set-up of the same traffic (eight seeds,
six groups each), whose worst group on r20's RTL was 2.0611:

.. list-table::
   :header-rows: 1

   * - change
     - worst group, seeds 0 to 7
     - kept
   * - r20's RTL
     - 2.0611, 2.0, 2.0633, 2.0, 2.0078, 2.0, 2.0244, 2.0
     - 
   * - grants oldest packet first, by the packets' start order
     - 2.0167, 2.0356, 2.0, 2.0211, 2.0, 2.0722, 2.0867, 2.0322
     - no
   * - a lane keeps its master unless the other is lighter by more than four
     - 2.0544, 2.0478, 2.0800, 2.0300, 2.0411, 2.0422, 2.0, 2.0156
     - no
   * - a master grants a burst once its first beat is read (below)
     - 2.000 in all 48 groups of the frames case
     - yes

A lane now offers a burst to its master (``aw_started``) only once the
burst's first beat has been read from the staging buffer, or while it is
still reading an earlier burst, so each master's W order follows the reads
(commit 05b1555). The strict rule alone cut the lanes' cadence from 8 to 9
or 10 cycles a packet, since a packet's first read lags its start by one to
three cycles and the lane raised its second burst only after the first was
granted: the three-beat case fell to 2.373 (37 of 48 groups slow), the
1,500/64 mix to 1.032 cycles a beat, and the frames run failed its first
write latency. Four additions restore the cadence and the latency. A lane holds a spare AW
request behind the one on offer, so it raises the next burst while the
master waits (at most one raise every second cycle). A packet retires once
its bursts are raised, and the packet record's burst target and the
outstanding-burst stall count the requests still waiting. A master with
nothing granted and nothing queued for W takes a burst without waiting for
its read, which keeps the first write latency at 6 cycles. A packet's
closing beat, which needs no staging read, leaves in the cycle its burst is
raised.

With the rule and the four additions, ``make bench`` passed 12 of 12 runs,
every three-beat group ran at 2.000 (0 of 48 above 2.0005), and a scratch
copy of the bench with 48 further start states (seeds 9 to 56) ran all 288
groups at 2.000. The other rate figures held, and master 0's share of the
workload's beats moved from 0.501 to 0.498::

    three-beat groups above 2.0005 cycles a packet: 0 of 48
    FIGURE cycles_per_packet_three_beats 2.000
    FIGURE first_write_latency 6
    FIGURE cycles_per_beat_mix 1.000
    FIGURE master0_beat_share 0.498

The ECO 2 bench's probe of the write masters' requests, from which the
completion priority monitor judges every grant, read the lanes' raw
requests and failed every run of B0's bench, since a lane whose burst is
not yet offered no longer counts at its master. It now reads the offered
requests, and the specification's Revision B0 arbitration says which
requests count.

Layout of A0
------------

``make`` built A0 from synthesis to GDS in 15 minutes on 8 threads
(commit 70b874a, where it is frozen). The final repair took 838
instances and left setup at +4.0 ps::

    slack setup func SS worst 4.00 total 0.00 failing 0
    slack hold func SS worst 28.65 total 0.00 failing 0
    slack hold func FF worst 11.78 total 0.00 failing 0
    nets 147584 unrouted 0

The checks of ``make ci-flow`` passed on it (freeze hashes, flow,
bumps, floorplan on the placed and the routed layout, the early sign-off
run, ECO room, equivalence with the RTL), and so did the own checks:
scan shift on 16 chains of 1,999 flops, four-state reset, SLVT 10.6%,
clock gating on 197 gated clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - synthesized cells, registers (size check)
     - 118,777, 31,700 (synthesis report)
     - 120,262, 31,988
   * - A0 setup / hold at the flow's extraction (hold at FF)
     - +10.4 / +11.7 ps
     - +4.0 / +11.8 ps
   * - A0 setup at SS (func) / hold at FF, sign-off slack check
     - +15.7 / +9.5 ps
     - +7.7 / +11.7 ps
   * - IR drop, power on the workload
     - not reported (r20's runs were stopped before IR)
     - 2.33%, 222.4 mW
   * - three-beat packets, worst of the frames case
     - 2.043 (eight start states)
     - 2.000

Sign-off of A0
--------------

A whole run of r20's A0 at commit 0e9c387, started with patience 5 so that
its constraint audit could finish, was stopped about 70 minutes in, once
the mend above made that layout obsolete. Its bench, coverage and mutants checks
were open on the three-beat case alone, as the pending list then said.

On r21's A0 the sign-off command ran in three parts at commit 70b874a, side
by side, with ``--record``: the constraint audits (sdc, exceptions, clocks,
constrained; ``-j 4``), routing (``-j 3``) and every other check (``-j
6``). Run as separate commands, the parts do not wait for each other's
memory allowance, which inside one run holds routing, power and IR behind
the audit's two jobs. The third part::

    PASS  bench        16 of 16 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 3929 s
    PASS  slack        42 of 42 items passed, 4178 s
    PASS  ir           2 of 2 items passed, 4953 s
    PASS  mutants      2 of 2 items passed, 5025 s
    PASS  drc          3 of 3 items passed, 5215 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL rxe-a0 (not signed off): 23 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: routing, clocks, sdc, constrained, exceptions

and routing::

    PASS  routing      5 of 5 items passed, 2266 s

and the constraint audit, after 3.8 hours::

    PASS  exceptions   3 of 3 items passed, 13608 s
    PASS  clocks       16 of 16 items passed, 13609 s
    PASS  constrained  19 of 19 items passed, 13609 s
    PASS  sdc          21 of 21 items passed, 13614 s

Its first pass over the 2,503 ports took about 77 minutes in each mode,
and the second, with the exceptions applied, about 90, at 1.8 to 5 seconds
a port. Every check that applies to A0 passed in one of the three parts,
but the parts are not a whole run and give no verdict. ``runs/signoff.csv``
holds the figures that the three parts recorded.

Setup is +7.7 ps at SS in the func mode and +283.6 ps in the shift mode,
hold +28.6 ps at SS and +11.7 ps at FF, IR drop 2.33%, 222.4 mW on the
workload, coverage 99.88% of lines (1,702 of 1,704) and 99.45% of branches
(724 of 728), mutants 30 of 30 and 17 of 20 in control logic with the
survivors 94, 102 and 105 of r20.

ECOs
----

``make eco1`` on r21's A0 stopped in ECO 1's match. The first attempt, at
4,096 random values a round, mended all but the allocator's counts, which
differed in seven of eight rounds, as in r20 at 1,024 values. The attempts
that followed, each with the failed rounds' values added, left the lanes'
continuation inputs unmended::

    eco_match: round 8: 15 register inputs differ, first u_alloc.count[130]$_SDFFE_PP0P_ D, ...
    eco_match: attempt 2 with 44 values of the failed rounds added
    eco_match: no move mends the last 156 register inputs
    eco_match: round 2: 161 register inputs differ, first g_lane[0].u_lane.cont_granted$_DFFE_PP_ D, ...
    eco_match: attempt 3 with 448 values of the failed rounds added
    eco_match: no move mends the last 169 register inputs
    eco_match: 8 rounds of 5036 random values, 7 with register inputs that differ
    eco_match: instances added 636, area 66.9 um2, register inputs left wrong 169

The fourth attempt ended as the third, and ``make eco1`` stopped after 3
hours 16 minutes. E1 and B0 are therefore not built on r21's A0, and ECO 1's instance count
there is not measured. ECO 2's match runs at 16,384 values a round for the
same kind of rare difference. A scratch run of ECO 1's match at 16,384
values on r21's A0, outside the build, was stopped after 70 minutes with its
first attempt's moves at 45 register inputs left (551 to change at its
start), before any round was checked; ECO 1 at that width stays the next
step.

On E1's and B0's sources (commit 80617cd's patches) the sign-off command's
design, bench, coverage and mutants checks passed, with mutants 29 of 30
and 18 of 20 in control logic on each (survivors 18, 94 and 103; mutant 18
is ECO 1's refill compare, which the probes' bench kills), and ``make
bench-e1`` and ``make bench-b0`` passed 12 of 12, the three-beat case at
2.000 on both.

Not done in this run: a whole sign-off run of any revision, the ECO layouts
and their checks, the hand-off views, and ``.ci/run`` from a clean clone as
one command.
