r22: a lane reaches 127 bursts without a write response; A0 laid out again, E1 and B0 on it
============================================================================================

The specification (Write masters) allows 127 outstanding bursts of one ID
on a master, and a lane's per-master stall was meant to stop it there. The
stall flag was set at 126 granted, unanswered and waiting bursts, a margin
for a grant landing after the sample. Since the waiting requests are
counted, a grant leaves that sum unchanged and only a raise adds to it, so
the margin cost one burst: a lane stopped at 126. The flag now sets at 127,
or at 126 with a raise on that master in the cycle sampled (commit
95c9688).

Test
----

The backlog run ends with a held-responses case (commit f1ed23e): 24
sockets, the B channels of both masters held, 120 packets of the greatest
length, then 1,000 quiet cycles, after which the most bursts without a
response on each master must equal the ID limit. On the RTL before the
mend, at four lanes (``make bench BENCH_ONLY=+test=backlog``, bench of
commit 3265088 over the lane of commit 64cc467)::

    held responses: master 0 bursts without a response by lane: 126 0 126 0
    held responses: master 1 bursts without a response by lane: 0 126 0 126
    held responses: 20 packets taken, stopped at cycle 32413
    FIGURE held_responses_per_id 126
    ERROR 24725.990 ns cycle 33413: held responses: lanes stopped at 126 bursts without a response on master 0, 127 expected
    BENCH FAIL with 2 errors

and at two lanes it failed the same way after 11 packets. On the mended
RTL it gives 127 on each master at two lanes (``make bench-lanes2``: 127 0
and 0 127 after 11 packets) and at four, here in the bench check of the
whole A0 run below, which passed 16 of 16 items::

    held responses: master 0 bursts without a response by lane: 127 0 127 0
    held responses: master 1 bursts without a response by lane: 0 127 0 127
    held responses: 20 packets taken, stopped at cycle 32231
    FIGURE held_responses_per_id 127

Layout of A0
------------

``make`` laid A0 out from synthesis to GDS at commit 95c9688, where it is
frozen (``runs/a0_freeze.sha256``). A second build, from an empty build
folder at commit 3265088 in about 6 minutes on 8 threads, reproduced the
three frozen hashes (``make check-freeze``); the figures below and every
run on A0 in this record are of that build. The flow's figures at its own
extraction, in ps, against r21's:

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (commit 70b874a)
     - r22 (commit 95c9688)
   * - synthesized cells, registers (synthesis report)
     - 120,287, 31,988
     - 120,180, 31,988
   * - instances taken by the final repair
     - 838
     - 794
   * - setup, func at SS / shift at SS
     - +4.00 / not recorded
     - +16.73 / +273.27
   * - hold at SS / at FF
     - +28.65 / +11.78
     - +29.27 / +12.12
   * - unrouted nets, router DRC violations
     - 0, 0
     - 0, 0

Final report of the flow (``build/rxe/6_final.log``)::

    slack setup func SS worst 16.73 total 0.00 failing 0
    slack hold func SS worst 29.27 total 0.00 failing 0
    slack hold func FF worst 12.12 total 0.00 failing 0
    slack setup shift SS worst 273.27 total 0.00 failing 0

The own checks (``make own-checks CHECK_LAYOUT=build/rxe/6_final``: scan
shift and SLVT on the routed layout, four-state reset and clock gating on
the RTL, and the ECO room on the placed layout as CI runs it) passed: scan shift on 16 chains of 1,999 flops, 29 control
outputs known in all 1,448 samples after both resets, SLVT 11.1% (15,855
of 143,021 routed logic cells), 197 gated clocks stopped through 170 idle
windows, and ECO room with 10,446 and 7,523 slots of eight free sites near
ECO 1's and ECO 2's cones. ``make check-layout-views`` wrote A0's hand-off
views and read them back (33 checks passed).

ECO 1 on the frozen A0
----------------------

ECO 1's match on r21's A0 at 4,096 random values a round found no patch
that held in four attempts. Two changes to ``scripts/eco_match.py`` and
``eco/eco.mk`` (commit 0045463) let it finish on r22's A0:

- In its last attempt, a register input that no move mends, or that
  differs in a later round, reads the new netlist's own fan-in cone
  (copied back onto the old nets that equal it in every round), and the
  rounds are checked once more.
- ECO 1 draws 16,384 values a round, as ECO 2 does, in one attempt, since
  the later attempts of r21, with the failed rounds' values added, chose
  worse moves than the first.

With the cone fallback alone, at 4,096 values, the greedy moves mended
every input, but the allocator's counts differed in rounds 2 to 8, 77
inputs took the new netlist's cones, and the patch held 1,005 instances;
its layout missed setup by 55.9 ps (a run on the first build of this A0,
whose logs were not kept). At 16,384 values the moves held in all
eight rounds, so no input took a cone (``build/e1/match.log``, 38
minutes)::

    eco_match: 8 rounds of 16384 random values, 0 with register inputs that differ
    eco_match: registers added 42, removed 1, old nets substituted 53, loads reconnected 1
    eco_match: gates added 415, inverters 24, old nets joined 214, enable gates copied 15
    eco_match: instances added 500, area 54.8 um2, register inputs left wrong 0

The first build of E1 (``make eco1``) patched the routed A0 database::

    eco: 42 new flops on 21 clock leaves, 35 beyond their leaf's reach, leaf buffers up to 77.6 um away
    eco: 500 instances added, 123 removed, 450 nets rewired
    eco: chains of 1999 to 2019 flops
    eco repair: 24 instances more, 429 nets routed again

and missed setup at the flow's extraction::

    slack setup func SS worst -57.11 total -5797.81 failing 258
    slack hold func FF worst 10.73 total 0.00 failing 0
    slack setup shift SS worst 272.73 total 0.00 failing 0

``scripts/check_eco.py`` counts 524 instances added (limit 300) and 32 of
143,046 placed cells moved (limit 1%).

The worst path runs from an allocator count through seven of A0's gates,
then through three new gates (an inverter, an OA21 with a fanout of 9 and
an OR3) into an old net that the patch gives a new function, through A0's
two inverters on that net, and through seven more new gates into
``u_alloc.header_hold``: 750 ps of data through 19 gates. The ends that
follow it pass the same new terms, and they met with room in A0 (slack at
SS, func, on the flow's extraction, read from each layout's own SPEF):

.. list-table::
   :header-rows: 1

   * - end
     - A0
     - E1
   * - ``u_alloc.head[191]`` D
     - +83.4 ps
     - -52.7 ps
   * - fill cache bank 0 SRAM ``addr_in[1]``
     - +38.0 ps
     - -54.1 ps
   * - lane 2 clock gate ENA
     - +68.0 ps
     - -51.4 ps
   * - ``u_alloc.refill_urgent`` D
     - +37.9 ps
     - -13.8 ps

So ECO 1's park and wake terms add 90 to 136 ps on the allocator's grant
paths. The repair of the ECO layout sizes and moves cells only: before it
the worst slack was -231.8 ps with 556 failing ends, and it stopped once
further moves cost more area than they gained.

Three setup repairs of the same patch were run, each from the same routed
database and each with the hold padding described under ECO 2 below (the
first by ``make eco1``, the other two with the setup repair's options of
``eco/eco_layout.tcl`` changed for the trial and not committed, each in
its own build folder, at 4 threads):

.. list-table::
   :header-rows: 1

   * - repair
     - setup at SS, func (flow)
     - failing ends
     - instances added (check_eco)
     - cells moved
   * - sizing and cell moves only (the committed setting)
     - -57.11 ps
     - 258
     - 524
     - 32
   * - the same, and cones of logic may be rebuilt while pins stay
     - -57.11 ps
     - 258
     - 524
     - 32
   * - every kind of setup move (pin swaps, buffering, cloning, rebuilt
       cones), high effort, a price of 81% of area for 1% of the period
     - -30.09 ps
     - 13
     - 2,031
     - 819

With cones rebuilt but pins kept, the repair gave the same figures as the
first. With
every move, buffering took 1,502 buffers and left the same end 30 ps short:
the path is too deep for sizing and buffering, and the patch with its
repair then breaks the ECO's instance limit almost seven times over. The
committed setting stays, since it breaks the ECO's limits least. E1's
setup miss stays open (``signoff/pending``), with -56.6 ps at the flow's
extraction in the final build below and -46.4 ps by the sign-off slack
check, and so does its instance count. Closing it needs fewer gate
levels in ECO 1's grant term, which is a change to ECO 1's RTL patch, or
an A0 with more slack on the allocator's grant path; neither was tried.

ECO 2 on E1
-----------

The first build of B0 (``make eco2``: ECO 2's match held in its fourth
attempt with 130 instances) added 495 instances against E1: the hold
repair found no end that missed hold (worst +5.8 ps at FF), but padded 340
ends that met it narrowly, as a margin, with 365
buffers. E1's repair had padded 22 ends the same way. The ECOs' hold
repair was meant to mend only misses, with no margin; it now passes the
router's own option for that (``PNR_ECO_HOLD_OPTIONS`` in
``tools/eco.mk``), and E1 and B0 were built again. E1 then took 2
instances in repair (one hold buffer for its one miss) and 502 in all,
with setup -56.57 ps and hold +10.38 ps at FF at the flow's extraction
(-57.11 and +10.73 before).

ECO 2's match on the rebuilt E1 failed its first three attempts on rare
write-grant values (7, 6 and 2 of eight rounds with inputs that differ),
and held in the fourth, with 4 values of the failed rounds added::

    eco_match: 8 rounds of 16416 random values, 0 with register inputs that differ
    eco_match: registers added 14, removed 1, old nets substituted 7, loads reconnected 71
    eco_match: gates added 112, inverters 3, old nets joined 37, enable gates copied 0
    eco_match: instances added 130, area 15.0 um2, register inputs left wrong 0

Its layout (``build/b0/eco.log``, ``build/b0/6_final_timing.log``)::

    eco: 14 new flops on 8 clock leaves, 14 beyond their leaf's reach, leaf buffers up to 30.6 um away
    eco: 130 instances added, 39 removed, 225 nets rewired
    eco repair: 0 instances more, 82 nets routed again
    slack setup func SS worst -54.37 total -4688.96 failing 291
    slack hold func FF worst 5.83 total 0.00 failing 0

``scripts/check_eco.py`` against E1: 130 instances added and 6 of 143,425
placed cells moved, within ECO 2's limits. B0 keeps E1's misses (its worst
end is ``u_alloc.header_hold`` again) and adds misses of its own on ECO 2's
paths; the router's report of failing registers (on each layout's own
extraction, the worst end of each register at SS) lists for B0 and not
for E1:

.. list-table::
   :header-rows: 1

   * - register
     - worst start
     - slack
   * - ``u_compl.pending_count``
     - a lane's descriptor skid register
     - -39.4 ps
   * - ``g_wr[0].u_wr_master`` ``awvalid``, ``awaddr``, ``aw_out_len``,
       ``aw_hold_valid``
     - ``g_lane[2].u_lane.burst_beat``
     - -30.6 to -18.1 ps
   * - ``g_wr[1].u_wr_master`` ``granted_len``, ``granted_source``
     - ``u_compl.address_ptr``
     - -10.3 and -7.9 ps

These are ECO 2's new pending count and the write grants that its
priority flag steers. ECO 2's repair, like ECO 1's, only sizes and moves
cells: it resized some and added none.

``make equiv-eco`` proved both ECO netlists equal to their patched RTL with
the scan enable held off (exit 0 for E1 and for B0), and ``make
bench-e1`` and ``make bench-b0`` passed 12 of 12 runs each on the sources
of this run.

Sign-off
--------

A whole run of the sign-off command on A0, ``signoff run signoff/rxe.toml
-j 8 --record`` with the sources of commit 0045463 (its own ``--out``, in a
separate worktree), ran for 2.8 hours; its last check ended at 10,138 s.
Its checks as they finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  rtl          6 of 6 items passed, 932 s
    PASS  lvs          7 of 7 items passed, 1303 s
    PASS  grid         7 of 7 items passed, 1613 s
    PASS  crossings    6 of 6 items passed, 1650 s
    PASS  gatesim      24 of 24 items passed, 2237 s
    PASS  power        4 of 4 items passed, 2498 s
    PASS  macros       11 of 11 items passed, 2576 s
    PASS  drc          3 of 3 items passed, 2637 s
    PASS  parasitics   3 of 3 items passed, 2658 s
    PASS  electrical   13 of 13 items passed, 2658 s
    PASS  slack        42 of 42 items passed, 2663 s
    PASS  corners      11 of 11 items passed, 2663 s
    PASS  mutants      2 of 2 items passed, 2686 s
    PASS  ir           2 of 2 items passed, 8571 s
    PASS  exceptions   3 of 3 items passed, 9336 s
    PASS  clocks       16 of 16 items passed, 9338 s
    PASS  constrained  19 of 19 items passed, 9338 s
    PASS  sdc          21 of 21 items passed, 9339 s
    PASS  routing      5 of 5 items passed, 10138 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rxe-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv`` holds the 31 that it recorded): setup
+25.3 ps at SS in the func mode and +271.3 ps in the shift mode, hold +28.7
ps at SS and +12.0 ps at FF, IR drop 1.99% on VDD and 2.34% on VSS, 222.9
mW on the workload at TT, clock skew 38.3 ps and clock slew 31.3 ps,
120,155 synthesized cells by the size check, coverage 99.88% of lines and
99.45% of branches, mutants 30 of 30 and 17 of 20 in control logic
(survivors 94, 102 and 105, as in r21). The DRC deck ran on 150 of the
die's 748 windows. The constraint audit's four checks took 2.6 hours, and
the IR check's second rail waited about 95 minutes for the memory that the
audit's jobs held.

The sign-off command's slack and electrical checks ran alone on E1 and on
B0 (``--only slack,electrical``, ``-j 2``, each with its own ``--out``,
beside the whole A0 run), and B0's lock, placement, frozen, equiv and rtl
checks in a second part. They give no verdict. E1, against the failing
row of ``signoff/pending``::

    PASS  electrical   13 of 13 items passed, 1496 s
    OPEN  slack        41 of 42 items passed, 1497 s
            fail setup/func/SS: -0.046352 ns (at least 0), u_alloc.count[105]$_SDFFE_PP0P_/QN to u_alloc.header_hold$_SDFF_PP0_/D; 178 of 66202 endpoints miss, by 2.831 ns in all
            pass hold/func/FF: 0.011094 ns (at least 0), u_alloc.count[129]$_SDFFE_PP0P_/QN to u_alloc.count[126]$_SDFFE_PP0P_/SI

B0, before its row was listed::

    PASS  electrical   13 of 13 items passed, 1348 s
    FAIL  slack        41 of 42 items passed, 1351 s
            fail setup/func/SS: -0.04535 ns (at least 0), u_alloc.refill_urgent$_SDFF_PP0_/QN to u_alloc.header_hold$_SDFF_PP0_/D; 168 of 66230 endpoints miss, by 1.752 ns in all
            pass hold/func/FF: 0.004409 ns (at least 0), u_compl.pending_count[3]$_SDFFE_PP0P_/QN to u_compl.pending_count[6]$_SDFFE_PP0P_/SI
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  frozen       6 of 6 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  rtl          6 of 6 items passed, 439 s
    figures: cells_added=130 cells_removed=39 cells_resized=14 cells_moved=6 ...

Own checks of the ECO revisions (``make own-checks`` with each layout and
its sources, as ``make signoff`` runs them; the four-state reset and clock
gating checks simulate the revision's RTL): on E1 all pass (scan shift on 16
chains of 1,999 to 2,019 flops, four-state reset, SLVT 11.1%, clock
gating). On B0, scan shift, four-state reset and SLVT (11.1%) pass, and
the clock gating check fails::

    runs while the design is idle: u_staging.u_clock_gate, test=backlog: 46 edges from 37949.1 ns

A scratch copy of the check's bench with a monitor of the staging clock's
enable terms (not committed) printed the enable in each of those cycles,
from 101 to 145 cycles after the ports went quiet, with every term low but
``first_ready``: the release pointer still walks consumed beats. So the
clock runs for work that outlasts the check's 100-cycle drain, in the
backlog run's idle window after its held-responses case. A0 and E1 pass
the same check. This is read from one run, not proved; the check stays as
it is and the miss stays open.

The CI rehearsal, ``.ci/run`` from a clean clone at commit 830c3c5 with an
empty home folder, passed in about 17 minutes, its clean build reproducing
the three frozen hashes.

After the A0 run, whole runs of E1 and of B0 (``-j 6`` each, ``--record``,
sources and layouts of this run at commit 35dda46, each in its own
worktree) started side by side. B0's was ended by the machine's
out-of-memory killer after its crossings check (its command held 13.4 GB).
E1's ran on and was stopped after 2.6 hours so that this work could
land, with its constraint audit still running; its checks by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  placement    4 of 4 items passed, 297 s
    PASS  crossings    6 of 6 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  frozen       6 of 6 items passed, 679 s
    PASS  equiv        6 of 6 items passed, 975 s
    PASS  rtl          6 of 6 items passed, 1083 s
    PASS  parasitics   3 of 3 items passed, 2648 s
    PASS  electrical   13 of 13 items passed, 2648 s
    OPEN  slack        41 of 42 items passed, 2658 s
    PASS  corners      11 of 11 items passed, 2661 s
    PASS  lvs          7 of 7 items passed, 2665 s
    PASS  grid         7 of 7 items passed, 2933 s
    PASS  gatesim      24 of 24 items passed, 3503 s
    PASS  drc          3 of 3 items passed, 4394 s
    PASS  mutants      2 of 2 items passed, 4584 s

Its mutants check passed with mutants 18, 94 and 103 surviving, as on
r21's E1 sources.

Not run
-------

- A sign-off verdict on E1 or on B0. E1's macros, power, IR, routing
  and goals checks and the constraint audit's four (clocks, sdc,
  exceptions, constrained) did not end; of B0, only the parts above and the
  whole run's first checks (lock, size, design, structure, bench,
  crossings) ran.
- A fourth attempt at E1's setup: a change of ECO 1's RTL patch that cuts
  the gate levels of its grant term, or an A0 laid out with more slack on
  the allocator's grant paths.
- ``make signoff`` in one piece.
