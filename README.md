# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r22_a0_final.png" width="280" alt="final layout of rxe A0, run r22">

*Final layout of A0, run r22 (commit 95c9688), drawn with its signal wires
by `make picture` and scaled to half size: staging wall on the west, fill
cache in the north band, ring state macro below the north-east keep-out,
completion macros in the south-east, lanes in the centre.*

## Status

The design holds mends of five faults that tests showed in the RTL of
release 1.0 and after it (below), each with a test in the bench that fails
on the RTL before its mend: continuation requests raised late behind a long
dropped packet, the core's readies and valids still high at the first edge
after core_rst_n falls, one lane carrying every long packet below one beat
a cycle, packets of three output beats below the packet rate with no write
stall, and a lane that stopped at 126 bursts without a write response on a
master where the ID limit is 127 (specification, Write masters). The bench
passes all of them at four lanes, on A0's, E1's and B0's RTL, and the
backlog run, which holds the burst limit's case, also at two lanes (`make
bench-lanes2`).

Run r22 laid out A0 of this design from synthesis to GDS at commit 95c9688,
where its netlist and routed database are frozen. A whole sign-off run of
that A0 (`signoff run signoff/rxe.toml -j 8 --record`, sources of commit
0045463) gave **SIGNOFF PASS** after 2.8 hours: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record did not apply. The
current design's A0 is signed off. E1 and B0 are built on that A0 (`make
eco1 eco2`, scripts of commit 830c3c5), and each ECO netlist is proved
equal to its patched RTL (`make equiv-eco`; on B0 the sign-off command's
equiv and rtl checks passed as well). **Neither E1 nor B0 is signed off.**
E1 misses setup by 46.4 ps at SS by the sign-off slack check and adds 502
instances against ECO 1's limit of 300; B0 adds 130 instances and moves 6
cells, within ECO 2's limits, but misses setup by 45.4 ps (E1's misses and
ECO 2's own), and its own clock gating check fails (ECOs). Neither has a
sign-off verdict. A whole run of E1 was stopped unfinished after 2.6 hours
so that this work could land: 19 checks had passed, its slack check was
open on its pending row, and its macros, power, IR, routing and goals
checks and the constraint audit's four (clocks, sdc, exceptions,
constrained) had not ended. A whole run of B0 started beside it was ended
by the machine's out-of-memory killer after its crossings check. B0's
slack, electrical, equivalence and placement checks ran as parts
(`--only`). The run is described in `runs/r22_burst_limit.rst`.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5, A1 to A3, F1 to F5, and E1 to E11 for the ECOs |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`, not run again since release 1.0's RTL); both counterexamples are directed cases of the rings run; the allocator model with ECO 1's stall term (`make model-b0`) found one counterexample (E10), which is fixed and is a directed case of B0's frames run |
| RTL at full size, LANES = 4 | 120,155 synthesized cells (size check, whole A0 run of r22; 120,180 by the synthesis report), planned 118,866 from RTL freeze against the first estimate of 85,000 |
| testbench | 12 runs, all pass on the RTL (`make bench`, and the sign-off command's bench in the whole A0 run of r22), and on E1's and B0's RTL with the probes (`make bench-e1`, `make bench-b0`, 12 of 12 each in r22); the backlog run also at two lanes (`make bench-lanes2`); the sign-off command's gate-level runs pass on A0's synthesized and final netlists (gatesim check, 24 of 24 items, whole A0 run of r22) |
| mutants and coverage | run in CI; in the whole A0 run of r22 the mutants check passed with 30 of 30 and 17 of 20 in control logic (survivors 94, 102, 105; Known weaknesses) and the coverage check passed; in the unfinished whole run of E1 both passed (mutants survivors 18, 94, 103); on B0's sources both last ran on r21's sources |
| flow | synthesis to GDS with the final repair in about 6 minutes on 8 threads (r22); ECO 1's match in 38 minutes at 16,384 values a round and its layout in about 10, ECO 2's match in about 22 minutes (four attempts) and its layout in about 5 (r22) |
| sign-off of A0 | release 1.0's A0: SIGNOFF PASS in r10 (commit 2100d6a, `--record`) and r17 (commit bf78a1f, `--release`); r22's A0: SIGNOFF PASS in the whole run at commit 0045463 (`--record`, `-j 8`, 2.8 hours), 28 checks passed |
| ECOs | specified, reviewed (E1 to E11), RTL, bench and model patches in `eco/`; built on r22's A0 (ECOs below): ECO 1 adds 502 instances against 300 and misses setup; ECO 2 adds 130 instances and moves 6 cells, within its limits, and inherits E1's setup miss with misses of its own; both ECO netlists are proved equal to their patched RTL |
| sign-off of E1 and B0 | configurations `signoff/rxe.e1.toml` (against A0) and `signoff/rxe.b0.toml` (against E1), `make signoff-e1`, `make signoff-b0`; neither has a verdict on r22's layouts: E1's whole run was stopped unfinished (19 checks passed, slack open), B0's was ended by the out-of-memory killer, and parts ran (`--only`): the slack check fails on E1 (-46.4 ps at SS, 178 ends) and on B0 (-45.4 ps, 168 ends), both listed in `signoff/pending`; the electrical check passed on both, and B0's lock, placement, frozen (130 instances added, 6 cells moved), equiv and rtl checks passed |
| hand-off views | `make views` writes and checks the views of A0 and B0; on r22's A0 and B0, `make check-layout-views` passed 33 checks each |
| continuous integration | `.ci/run` passed from a clean clone with an empty home folder at commit 830c3c5 in about 17 minutes: the sign-off command's lock, design, bench, coverage and mutants checks, then the flow, the freeze hashes (the clean build reproduced r22's frozen netlist, DEF and GDS), the floorplan, early, ECO room and equivalence checks; the commits after it change only the documents, the run records, the pending list and the recorded sign-off figures |

## Release 1.0

Release 1.0 is the design, flow and ECO scripts at commit 0311b41. Its
revision A0, frozen at commit 2100d6a, is signed off:

| revision | record run | release run |
|---|---|---|
| A0 | r10, commit 2100d6a: SIGNOFF PASS with `--record` | r17, commit bf78a1f: SIGNOFF PASS with `--release`, 31 of 31 figures within 2% |

Its revision B0, A0 with both ECOs, is **not signed off**. Its runs r17
(`--record`) and r18 (`--release`) gave SIGNOFF PASS with a configuration
that judged B0 against A0 with the two ECOs' limits added together (600
instances, 2,815 cells moved), while ECO 1 alone adds 369 instances against
300: E1's whole run (r18) gave SIGNOFF OPEN on that figure alone. B0
matched its RTL (the sign-off command's equiv and rtl checks in r17 and
r18, and the equivalence checker against B0's patched RTL in r15).

Release 1.0 holds the four faults of the status above, and a clean
checkout's `make signoff` was never run on it in one piece.

## RTL and netlist freeze

The RTL was frozen at commit d11df22, after the refill path (review case
A3) and the write master's B capture on the free clock. RTL changes
followed only for faults that a test showed: the write masters' clock
enables (review case F2, found by `make check-clock-gating`, commit
a74f28a), the four faults of r19 to r21 (commits 002b232, ac7f7ab,
98ff87c, d581076, 7a29e6e, b6e9db2 and 05b1555) and the burst limit of r22
(commit 95c9688). The placer measures 20,980 um2 of
cells in the scan netlist of the RTL freeze as placement starts; with
18,410 um2 of macros at the starting utilization of 56% that gives a core
of 70,340 um2 and an outline of 211.4 x 338.3 um (core 209.3 x 336.2 um),
which r22's netlist (21,381 um2 of cells with the macros' 18,410 um2, by
the floorplan stage's report) fills to 56.6%.

The netlist and routed database of A0 are frozen at commit 95c9688 (run
r22). The sha256 of its synthesized netlist, final DEF and GDS stand in
`runs/a0_freeze.sha256`, and CI checks every build against them (`make
check-freeze`); a build from an empty build folder at commit 3265088
reproduced all three, and so did the clean clone of the CI rehearsal at
commit 830c3c5.
The ECO layouts of r22 are built on that database. A0's RTL,
constraints and flow scripts change only for a fault that a report or test
shows, and any such change repeats the whole A0 sign-off.

## Targets and measured results

These are the figures of the current design's A0 (run r22, frozen at
commit 95c9688). Timing comes from the sign-off command's slack check in
the whole A0 run of r22 at commit 0045463 (extracted parasitics, 5% OCV and
the clock uncertainty) and from the flow's own extraction, in ps. The rates
come from the sign-off command's bench in that run. Of the own checks,
scan shift and SLVT ran on the routed layout (`make own-checks
CHECK_LAYOUT=build/rxe/6_final`), the four-state reset and clock gating
checks simulate the RTL, and the ECO room check ran on the placed layout,
as CI runs it.

| target | limit | measured, r22 |
|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +25.3 ps at SS (func), +271.3 ps (shift), by the sign-off command's slack check; +16.7 ps at SS (func) and +273.3 ps (shift) at the flow's extraction |
| hold at SS and FF | 0 | +28.7 ps at SS, +12.0 ps at FF by the slack check; +29.3 ps at SS and +12.1 ps at FF at the flow's extraction |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 (workload run) |
| packet rate, three output beats without write stalls | at most 2.0 cycles a packet | 2.000, the worst of 48 groups from eight start states (frames run) |
| beat rate, 1,500-byte, 1,500/64 mix, one lane with every 1,500-byte packet | at most 1.0 cycle a beat | 1.000, 1.000 and 1.000 (workload run); master 0's share 0.498 |
| first beat to first write address | at most 7 cycles | 6 cycles (frames run) |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 0 dropped (refill run) |
| outstanding bursts of one ID on a master | at most 127, and the lanes reach it with responses held | 127 on each master (backlog run; at two lanes too, `make bench-lanes2`) |
| size | planned 118,866 cells at LANES = 4 (the 85,000 estimate corrected by measurement); at most 170,000 | 120,155 synthesized cells (the size check), 31,988 registers (synthesis report) |
| outline, starting utilization | at most 71,530 um2; 56% | 71,522 um2 (211.41 x 338.31 um); floorplan check passed on the placed and the final layout (`make ci-flow`) |
| SLVT share | at most 25% of instances | 11.1% of the routed logic cells (15,855 of 143,021; own check) |
| static IR drop per rail | at most 3% | 1.99% VDD, 2.34% VSS (ir check) |
| power on the workload | no limit | 222.9 mW at TT (power check) |
| scan | 16 chains within 1% | 16 chains of 1,999 flops in the routed netlist, a pattern and its complement shifted through each (own check) |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets (own check) |
| clock gating per unit | each unit's gated clock stops while it is idle | 197 gated clocks stopped through 170 idle windows, 9 unit clocks within their settle time (own check) |
| room for the ECOs | both ECOs legalize moving at most 1% of cells | 1,880 of 1,880 room cells keep their two free sites; 10,446 and 7,523 slots of eight free sites near the ECOs' cones |
| DRC, LVS, equivalence, gate-level bench | as in the sign-off command | its drc (on 150 sampled windows), lvs, equiv, rtl and gatesim checks passed in the whole A0 run of r22 |
| coverage | 90% of lines and branches | 99.88% and 99.45% (coverage check) |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 17 of 20 (survivors 94, 102, 105; mutants check in the whole A0 run of r22) |

Release 1.0's A0 (commit 2100d6a) was signed off with these figures,
sign-off timing with extracted parasitics, 5% OCV and the clock
uncertainty:

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +15.2 ps at SS (func), +298.2 ps (shift) | r10, 2100d6a |
| hold at SS and FF | 0 | +29.3 ps at SS, +11.6 ps at FF | r10, 2100d6a |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 | workload run in r10, 2100d6a |
| beat rate, 1,500-byte and 1,500/64 mix | at most 1.0 cycle a beat | 1.000 and 1.000 | workload run in r10, 2100d6a |
| first beat to first write address | at most 7 cycles | 6 cycles | frames run in r10, 2100d6a |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 0 of 3,000 dropped | refill run in r10, 2100d6a |
| size | at most 170,000 | 119,693 synthesized cells | r10, 2100d6a |
| outline | at most 71,530 um2 | 71,522 um2 (211.41 x 338.31 um) | r10, 2100d6a |
| SLVT share | at most 25% of instances | 10.9% of routed logic cells | r10, 2100d6a |
| static IR drop per rail | at most 3% | 1.77% VDD, 2.31% VSS | r10, 2100d6a |
| starting utilization | 56% | 55.8% of the core by the logic cells alone, 56% with the placer's area | r10, 2100d6a |
| outline, keep-out, pin sides, macro orientation | as specified | floorplan check passes on the placed and the final layout | r10, 2100d6a |
| scan | 16 chains within 1% | 16 chains of 1,981 to 1,982 flops in the final netlist | r10, 2100d6a |
| DRC | no class of error beyond a stock block's | pass on 150 of 748 windows, 0 violations | r10, 2100d6a |
| LVS | clean | pass | r10, 2100d6a |
| equivalence | proved | final netlist equal to the synthesized one and to the RTL (sign-off), and to the RTL by the flow's own check | r10, 2100d6a |
| coverage | 90% of lines and branches | 99.88% and 99.45% | r10, 2100d6a |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 17 of 20 | r10, 2100d6a |

The block is flat, so flat timing across a hierarchy does not apply.

## ECOs

The two ECOs of revision B0 (ECO 1, a stall of up to 64 cycles before a
continuation is refused; ECO 2, completion priority from 384 pending
descriptors) are specified in the specification's Revision B0 chapter and
were reviewed (cases E1 to E11). `eco/` holds their RTL patches, bench
patches and the allocator model's patch; `make eco-sources` applies them in
order to a copy under `build/`, so A0's RTL and scripts stay as they are.
All 12 runs pass with E1's bench on E1's RTL and with B0's bench on B0's
RTL (`make bench-e1`, `make bench-b0`). There the bench also binds in
probes of the allocator, the completion writer and the write masters
(`tests/rxe_probe.sv`, `tests/rxe_probe_b0.sv`) and checks each stall's
answer cycle, the stall counter, the pending count, the priority flag and
every write grant exactly; a directed case covers the model's
counterexample (E10). The sign-off command runs the same bench without the
probes, since its bench may not reach inside the design, and the bench then
keeps its port-level checks (refusal times as lower bounds, stall cycles
calibrated at the ports, the grant order at the AW port) and says that the
exact checks are off.

`make eco1` and `make eco2` synthesize each revision with A0's settings,
match it against its base's routed netlist (`scripts/eco_match.py`), and
patch the base's routed database (`eco/eco_layout.tcl`): new cells placed
in the room that A0 kept free with every other cell locked, each started
where its nets pull it (an input net from its driver, an output net from
its loads), reading the nearest copy of each buffered net; new flops on
leaves of their unit's gated clock branch, at most two to a leaf while
another has room and within the leaf's reach where one is, then by the
nearest leaf buffer; each new flop stitched into the chains as the
database wires them (traced from `scan_in` to `scan_out`), right ahead of
the nearest flop of its branch whose chain has room under the 1% balance,
taking that flop's scan input and scan enable; the touched nets routed
again, the patch's misses repaired to 10 ps above zero, the scan nets
repaired with their case analysis lifted, and fill, DEF, netlist and GDS
written. The setup repair runs twice, the second pass from the first one's
sizes. A forked or unbalanced chain, a flop off the chains, or a loop of
repeaters stops the step. The match
simulates both netlists with random values at four densities in eight
rounds, moves old nets and loads to new functions, and builds the rest
from the new netlist; every clock gate enable that its moves reach is
proved equal to the new netlist's enable by the SMT solver `z3`, and an
enable that differs keeps copies of its own gates where its function is
unchanged. Each match draws 16,384 values a round. Where a later round
shows a register input that differs, that round's differing values join
the first round's and the moves are chosen again, in up to four attempts
for ECO 2 and in one for ECO 1. In the last attempt, a register input that
no move mends, or that differs in a later round, reads the new netlist's
own fan-in cone, copied back onto the old nets that equal it in every
round, and the rounds are checked once more. String hashes are fixed, so a
build repeats its patch exactly.
`make check-eco` measures the ECO limits against each base
(`scripts/check_eco.py`), and `make equiv-eco` runs the equivalence checker
on each ECO netlist against its patched RTL.

The ECO layouts were built in run r22, by `make eco1 eco2` on the A0
frozen at commit 95c9688, with the scripts of commit 830c3c5 (flow
extraction; sign-off timing from the sign-off command's slack check run
alone on each layout, `--only slack,electrical`; ECO limits by
`scripts/check_eco.py`; equivalence by the equivalence checker's job of
`make equiv-eco`). Every ECO script and patch in `eco/` serves these
layouts; none is left over from an earlier A0.

| figure | limit | ECO 1 on A0 (E1) | ECO 2 on E1 (B0) |
|---|---|---|---|
| instances added (patch + repair) | 300 each | **502 (500 + 2), open** | 130 (130 + 0) |
| placed cells moved | 1% | 32 of 143,046 | 6 of 143,425 |
| setup at SS, func (sign-off slack check alone) | 0 | **-46.4 ps, 178 ends, open** | **-45.4 ps, 168 ends, open** |
| setup at SS, func (flow) | 0 | -56.6 ps | -54.4 ps |
| hold at FF (sign-off slack check alone; flow) | 0 | +11.1 ps; +10.4 ps | +4.4 ps; +5.8 ps |
| new flops on clock leaves | existing leaves of the unit's branch | 42 on 21 leaves, 35 beyond their leaf's reach, farthest leaf buffer 77.6 um | 14 on 8 leaves, 14 beyond their leaf's reach, farthest leaf buffer 30.6 um |
| scan chains | within 1% | 1,999 to 2,019 flops | 1,999 to 2,019 flops |
| equivalence checker against the patched RTL, scan held off | proved | proved equal | proved equal; the sign-off command's equiv and rtl checks also passed on B0 alone (`--only`) |
| own checks (scan shift, four-state reset, SLVT, clock gating) | pass | pass, SLVT 11.1% | scan, reset and SLVT (11.1%) pass; **clock gating fails** on B0's RTL (below) |

Still open for B0 and E1:

- E1 misses setup: -56.6 ps at SS at the flow's extraction and -46.4 ps
  (178 ends) by the sign-off slack check. ECO 1's park and wake terms add
  90 to 136 ps to the allocator's grant paths (an allocator count to
  `header_hold`, `refill_seen`, the heads, a fill cache SRAM address, the
  lanes' clock gate enables), which met with 38 to 83 ps to spare in A0,
  and the ECO repair only sizes and moves cells. A repair with every kind
  of setup move reached -30.1 ps at the cost of 2,031 added instances, and
  one that may rebuild cones but keeps pins gave the same figures as sizing
  alone (`runs/r22_burst_limit.rst`). Closing it needs fewer gate levels
  in ECO 1's grant term, a change to its RTL patch, or an A0 with more
  slack on those paths; neither was tried.
- B0 misses setup by 45.4 ps (168 ends) by the sign-off slack check: it
  keeps E1's misses and adds its own on ECO 2's pending count and the
  write grants that its priority flag steers (-39 to -8 ps at the flow's
  extraction).
- ECO 1 adds 502 instances against 300 (`signoff/pending`): 500 by the
  patch and 2 by repair. On release 1.0's A0 it added 369 and on r20's 396.
  The count is the stall logic's own (42 registers with their next-state
  logic, the lanes' answers and the continuation pick, the refill's socket
  compares, 15 copied enable gates).
- B0's own clock gating check, which simulates B0's RTL, fails: in the
  backlog run, the staging buffer's gated clock runs 46 edges into an idle
  window, up to 145 cycles after the ports went quiet, where the check
  allows 100 to drain. A scratch copy of the check's bench with a monitor
  of the staging clock's enable terms (not committed) shows that the
  release of consumed beats (`first_ready`) holds it alone: the release
  pointer still walks consumed beats, up to two a cycle, so the clock runs
  for that work and stops once the walk ends. A0 and E1 pass the same
  check. This was read from one run and is not proved; the check stays as
  it is, and the miss stays open.
- Neither E1 nor B0 has a sign-off verdict. A whole run takes about three
  hours here, and two side by side do not fit in memory: E1's whole run was
  stopped after 2.6 hours with its macros, power, IR, routing and goals
  checks and the constraint audit's four (clocks, sdc, exceptions,
  constrained) still running or waiting, and B0's, started beside it, was
  ended by the out-of-memory killer. A clean checkout's `make signoff` runs
  three whole sign-off runs after the builds, and has not been run in one
  piece.
- The late-wake case runs only with the probes, since it places its
  trials from the stall monitor's records, so the sign-off command's bench
  on B0 does not run it.

## Known weaknesses

- The refill path meets the zero-drop run with little margin: the last socket
  of a round sees about 1,138 cycles where about 1,152 are allowed
  (specification, Refill fetcher).
- Since the fetcher has two R beat registers, the bench can no longer see
  from the ports whether a grant read met a refill write in the same bank;
  the bank-collision case keeps its functional checks, and its earlier
  collision count was removed when it stopped being observable.
- The stream input's header and end queues are two copies of the same FIFO
  shape, and the two SRAM simulation models differ only in size.
- Three control mutants survive (the whole A0 run of r22, as in r21). Mutant 94
  (lane 3 loads its packet record's master when it does not retire)
  changes the posting only when three other lanes win one descriptor macro
  pair in the three cycles in which lane 3 writes its last descriptor, an
  arbitration that the ports cannot steer. Mutant 102 (the APB launch
  condition stuck at 1) changes state only when PSEL is held for two edges
  without PENABLE, which APB does not allow, and otherwise reloads request
  registers that the core reads only after its synchronized request rises;
  back-to-back accesses, accesses in the first cycle after each reset and a
  reset in each cycle of the handshake are all in the bench and pass with
  it. Mutant 105 (lane 1's `complete` inverted) was first drawn in r20. Read
  from the RTL, it changes the lane only if the packet's end record reaches
  the lane while the lane's copy of the staging write pointer still lacks
  the packet's last beat; the end record passes two more registers on its
  way than the write pointer does, which seems to rule that out. The
  coverage check agrees: the two lines that such a case would run
  (`rtl/rxe_lane.sv`, the out_ready update of a known but incomplete
  packet) are the only lines the bench never reaches. This is argued, not
  proved, and no test for it was added.
- A0's chain file (`scan_chains.txt` beside its layout) lists each chain's
  members and length correctly but in the order of the first stitch, from
  before the clock tree step reordered each chain by clock leaf (found by
  tracing the routed netlist in r15). The own scan check shifts through the
  netlist and reads only the lengths, so it passes; a tester that took the
  order from that file would load the wrong bits. The ECO layouts write
  their chain files from a trace of the database, and `make views` writes
  `rxe_scan_chains.txt` for A0 and B0 from such a trace (same members and
  lengths as A0's file, in shift order); A0's flow is frozen and its own
  file stays as it was.
- The sign-off command's constraint audit, which the clocks, sdc,
  exceptions and constrained checks share, times the 2,503 ports one at a
  time in each mode, twice. On r20's A0 it ran out of its 180 minutes with
  the second pass at 2,031 ports, so the configuration's patience is 5. On
  r21's A0, in a part of their own, the four checks ended after 3.8 hours;
  in the whole A0 run of r22 (`-j 8`) they ended 9,339 s (2.6 hours) after
  the start, where release 1.0's whole runs took 2.5 to 2.8 hours in all.
  Inside one run, the audit's two jobs also hold the command's memory
  allowance for tools on the database: in r22's run the IR check's second
  rail waited about 95 minutes for them.
- A write master that has nothing granted and nothing queued for W
  takes a lane's burst before its first beat is read, to keep the first
  write latency at 6 cycles. The bench's rate figures show no loss from it,
  but no argument or check shows that the beat always arrives before that
  master's W channel needs it.
- The three-beat case's eight start states come from fixed seeds (1 to 8),
  so every run measures the same 48 groups. A scratch copy of the bench with
  48 further start states (seeds 9 to 56, not committed) ran all 288 groups
  at 2.000 on r21's RTL.
- The DRC deck ran on 150 of the die's 748 windows, as the sign-off command
  samples them; the other windows are not checked.
- The late-continuation case bounds A's second-frame address at 8 cycles
  after its first frame's last W beat, a bound taken from the
  specification's grant and latency rules rather than stated there. The
  specification's bound of four cycles on when a lane asks is argued from
  the RTL and measured only in that case, and no random-traffic check holds
  every refused continuation to it.
- The reset-entry case samples the ports 20 ps before the first edge after
  core_rst_n falls, in an RTL simulation without delays.
- The bench's rate cases run at four lanes only: at two lanes, `make
  bench-lanes2` runs the backlog run alone, for the burst limit. A
  scratch build at LANES = 2 of r20's RTL (not committed, and not repeated
  with the grant rule of r21) measured the alternating
  1,500/64 mix at 1.042 cycles a beat and one 1,500-byte packet with one of
  64 bytes at 1.033, the rate that the specification (Rates and sizing) states
  for two lanes; the 1,500-byte run, the 64-byte rate and the three-beat
  packets met their two-lane rates. No two-lane rate runs in CI.
- ECO 1's 42 new flops on r22's A0 hang on 21 clock leaves, 35 of them
  beyond their leaf's reach, with leaf buffers up to 77.6 um away (53.5 um
  on r20's A0; 58.1 um on release 1.0's, where sign-off measured 41.4 ps of
  clock slew at TT against 60). The sign-off command's clocks check, which
  measures that slew, has not run on r22's E1 or B0.
- On E1's sources of r22 (the sign-off command's mutants check in E1's
  unfinished whole run) and on E1's and B0's sources of r21, mutant 18
  survives besides 94 and 103 (the APB launch mutant, 102 on A0): it holds ECO 1's refill compare in `refill_now` at 1, so a
  refill of any socket counted in a refusing service wakes the refused
  request a cycle later and holds the headers for a cycle. The sign-off
  command's bench runs without the probes, and its port-level checks allow
  the spurious wake (read from the RTL). The same change survived on release
  1.0's B0 (r17, r18) as mutant 17, and the B0 bench with the probes (`make
  bench-b0`) killed it on a copy of release 1.0's B0 RTL ("lane 0 served in
  cycle 47593 while parked", stress run with seed 2); that bench has not
  been run against the mutant on r21's or r22's sources.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rxe` |
| `tb/` | reference model and self-checking testbench; `tb/models/` holds the SRAM simulation models |
| `tests/` | benches of the project's own checks (scan shift, four-state reset, clock gating) |
| `protocol/` | Murphi models of the ordering protocol and the allocator pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks, the ECO patch matching and limits |
| `eco/` | the ECOs' RTL, bench and model patches, their make rules and layout scripts |
| `signoff/` | sign-off configuration with its part for each revision, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | the tool layer: make include, synthesis script, versions, log excerpts |

## Tools

The build needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Verilator,
Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` needs Debian's `rumur`, and `make eco1` and
`make eco2` need the SMT solver `z3` (Debian's `z3`), with which the ECO
match proves the clock gate enables that its moves reach.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutants checks, then the flow at full size with its checks and the freeze hashes |
| `make` | every stage to GDS, the final repair included |
| `make bench` | every bench run in Verilator |
| `make own-checks` | scan shift, four-state reset, SLVT share, clock-path slew, clock gating and ECO room checks |
| `make picture` | pictures of the placed and the final layout |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, then for A0, E1 and B0 (each ECO built first) a whole sign-off run, the own checks, the floorplan check and the ECO limits; a revision whose layout cannot be built fails the target while the others are still judged (outside CI); `SIGNOFF_OPTIONS=--record` records the runs |
| `make path-classes` | the worst setup and hold paths of the final layout by class |
| `make eco-sources`, `make bench-e1`, `make bench-b0` | the ECO patches applied to a copy of the sources, and the bench on it |
| `make model-b0` | the allocator model with ECO 1's stall term (outside CI) |
| `make eco1`, `make eco2` | ECO 1 on the routed A0 database, then ECO 2 on ECO 1's, to GDS |
| `make check-eco`, `make equiv-eco` | the ECO limits against each base, and each ECO netlist's equivalence with its patched RTL |
| `make signoff-a0`, `make signoff-e1`, `make signoff-b0` | one revision's whole sign-off run and own checks |
| `make views` | the hand-off views of A0 and B0, each read back and checked (`doc/integration.rst`) |

Build results go to `build/`, which may be a link to a cache folder.
