# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r21_a0_final.png" width="280" alt="final layout of rxe A0, run r21">

*Final layout of A0, run r21 (commit 70b874a), drawn with its signal wires
by `make picture` and scaled to half size: staging wall on the west, fill
cache in the north band, ring state macro below the north-east keep-out,
completion macros in the south-east, lanes in the centre.*

## Status

The design holds mends of the four faults that tests showed in the RTL of
release 1.0 (below), each with a test in the bench that fails on the RTL
before its mend: continuation requests raised late behind a long dropped
packet, the core's readies and valids still high at the first edge after
core_rst_n falls, one lane carrying every long packet below one beat a
cycle, and packets of three output beats below the packet rate with no
write stall. The three-beat case runs its traffic from eight start states
left by seeded set-up traffic, and it failed on the RTL of r20 (9 of 48
groups above 2.0005 cycles a packet, worst 2.043). Its mend is the rule that
a write master grants a lane's burst only once the burst's first beat has
been read from the staging buffer, so each master's W order follows the
data, with a spare address request in each lane that keeps the lanes at one
packet every 8 cycles (specification, Placement lanes). The bench passes all
four at four lanes, on A0's, E1's and B0's RTL.

Run r21 laid out A0 of this design from synthesis to GDS at commit 70b874a,
where its netlist and routed database are frozen. **No revision of the
current design is signed off**, since none has had a whole sign-off run.
The sign-off command ran on r21's A0 in three parts side by side
(`--only`, sources of commit 70b874a, `--record`), and every check of the
three parts passed: the four that share the constraint audit (sdc, exceptions,
clocks, constrained, in 3.8 hours), routing, and the other 23 (among them
bench, coverage, mutants, gatesim, equiv, rtl, lvs, drc, slack, corners,
power, IR and goals); frozen, antenna, rebuilt, levels and faults did not
apply. As parts, they give no verdict. E1 and B0 are not
built on r21's A0. ECO 1's match (`make eco1`, 4,096 random values a round)
found no patch that held in its first three attempts: in the first, the
allocator's counts differed in seven of eight rounds, and in the second
and third no move mended the last 156 and 169 register inputs, the first
of them the lanes' continuation grants. The fourth and last attempt failed
as the second and third did (169 register inputs left wrong), so `make
eco1` stopped. On
E1's and B0's sources the sign-off command's design, bench, coverage and
mutants checks passed, and their benches with the probes pass.
ECO 1 added 396 instances against 300 on r20's A0 (`signoff/pending`). B0 is
judged against E1's layout with one ECO's limits, as E1 is against A0's, so
B0 is signed off only when E1 is as well. Release 1.0's A0 is the last
signed-off revision. The run is described in
`runs/r21_grant_after_read.rst`.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5, A1 to A3, F1 to F5, and E1 to E11 for the ECOs |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`, not run again since release 1.0's RTL); both counterexamples are directed cases of the rings run; the allocator model with ECO 1's stall term (`make model-b0`) found one counterexample (E10), which is fixed and is a directed case of B0's frames run |
| RTL at full size, LANES = 4 | 120,262 synthesized cells (r21, the size check), planned 118,866 from RTL freeze against the first estimate of 85,000 |
| testbench | 12 runs, all pass on the RTL (`make bench`, and the sign-off command's bench in r21), and on E1's and B0's RTL with the probes (`make bench-e1`, `make bench-b0`); the sign-off command's gate-level runs pass on A0's synthesized and final netlists (r21) |
| mutants and coverage | run in CI; in r21 the mutants check passed on A0 with three control mutants surviving (94, 102, 105; Known weaknesses), and the coverage check passed |
| flow | synthesis to GDS with the final repair in about 15 minutes on 8 threads (r21); ECO 1 in about 25 more in r20, ECO 2 in about 15 |
| sign-off of A0 | release 1.0's A0: SIGNOFF PASS in r10 (commit 2100d6a, `--record`) and r17 (commit bf78a1f, `--release`); r21's A0: no whole run; in three parts at commit 70b874a with `--record` (the constraint audit, routing, the rest), all 28 checks that apply passed, so the parts give no verdict |
| ECOs | specified, reviewed (E1 to E11), RTL, bench and model patches in `eco/`; not built on r21's A0 (ECO 1's match failed in all four of its attempts); on r20's A0, ECO 1 added 396 instances (limit 300) and ECO 2 134 |
| sign-off of E1 and B0 | configurations `signoff/rxe.e1.toml` (against A0) and `signoff/rxe.b0.toml` (against E1), `make signoff-e1`, `make signoff-b0`; with no ECO layout on r21's A0, only the checks on sources ran: design, bench, coverage and mutants passed on each (r21; mutants 29 of 30 and 18 of 20, survivors 18, 94 and 103) |
| hand-off views | `make views` writes and checks the views of A0 and B0; not built from r21's layouts |
| continuous integration | `.ci/run` passed from a clean clone with an empty home folder at commit 4caeb62 in 45 minutes: the sign-off command's lock, design, bench, coverage and mutants checks, then the flow, the freeze hashes (the clean build reproduced r21's frozen netlist, DEF and GDS), the floorplan, early, ECO room and equivalence checks; the commits after it change only the documents, the run records and the wording of E1's pending row |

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
a74f28a), and the four faults of r19 to r21 (commits 002b232, ac7f7ab,
98ff87c, d581076, 7a29e6e, b6e9db2 and 05b1555). The placer measures 20,980 um2 of
cells in the scan netlist of the RTL freeze as placement starts; with
18,410 um2 of macros at the starting utilization of 56% that gives a core
of 70,340 um2 and an outline of 211.4 x 338.3 um (core 209.3 x 336.2 um),
which r21's netlist (21,025 um2 of cells with the macros' 18,410 um2) fills
to 56.1%.

The netlist and routed database of A0 are frozen at commit 70b874a (run
r21). The sha256 of its synthesized netlist, final DEF and GDS stand in
`runs/a0_freeze.sha256`, and CI checks every build against them (`make
check-freeze`); the CI rehearsal at commit 4caeb62 rebuilt them from a
clean clone. The ECO layouts are to be built on that database. A0's RTL,
constraints and flow scripts change only for a fault that a report or test
shows, and any such change repeats the whole A0 sign-off.

## Targets and measured results

These are the figures of the current design's A0 (r21, frozen at commit
70b874a). Timing comes from the sign-off command's slack check in r21's run
of A0's checks other than routing and the constraint audits (extracted
parasitics, 5% OCV and the clock uncertainty) and from the flow's own
extraction, in ps. The rates come from the sign-off command's bench in that
run and from `make bench` on the same RTL.

| target | limit | measured, r21 |
|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +7.7 ps at SS (func), +283.6 ps (shift), by the sign-off command's slack check; +4.0 ps at the flow's extraction |
| hold at SS and FF | 0 | +28.6 ps at SS, +11.7 ps at FF by the slack check; +11.8 ps at FF by the flow's extraction |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 (workload run) |
| packet rate, three output beats without write stalls | at most 2.0 cycles a packet | 2.000, the worst of 48 groups from eight start states (frames run), and 2.000 on E1's and B0's RTL |
| beat rate, 1,500-byte, 1,500/64 mix, one lane with every 1,500-byte packet | at most 1.0 cycle a beat | 1.000, 1.000 and 1.000 (workload run); master 0's share 0.498 |
| first beat to first write address | at most 7 cycles | 6 cycles (frames run) |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 0 dropped (refill run) |
| size | planned 118,866 cells at LANES = 4 (the 85,000 estimate corrected by measurement); at most 170,000 | 120,262 synthesized cells (the size check), 31,988 registers |
| outline, starting utilization | at most 71,530 um2; 56% | 71,522 um2 (211.41 x 338.31 um); floorplan check passed on the placed and the final layout |
| SLVT share | at most 25% of instances | 10.6% of the routed logic cells (own check) |
| static IR drop per rail | at most 3% | 2.33% (ir check) |
| power on the workload | no limit | 222.4 mW at TT (power check) |
| scan | 16 chains within 1% | 16 chains of 1,999 flops, a pattern and its complement shifted through each |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets |
| clock gating per unit | each unit's gated clock stops while it is idle | 197 gated clocks stopped through 168 idle windows |
| room for the ECOs | both ECOs legalize moving at most 1% of cells | 1,880 of 1,880 room cells keep their two free sites; 10,542 and 8,806 slots near the ECOs' cones |
| DRC, LVS, equivalence, gate-level bench | as in the sign-off command | its drc (0 violations on 150 sampled windows), lvs, equiv, rtl and gatesim checks passed in r21 |
| coverage | 90% of lines and branches | 99.88% and 99.45% (coverage check, r21) |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 17 of 20 (survivors 94, 102, 105; mutants check, r21) |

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
unchanged. Where a later round shows a register input that differs, that
round's differing values join the first round's and the moves are chosen
again. String hashes are fixed, so a build repeats its patch exactly.
`make check-eco` measures the ECO limits against each base
(`scripts/check_eco.py`), and `make equiv-eco` runs the equivalence checker
on each ECO netlist against its patched RTL.

The ECO layouts were last built in run r20, by `make eco1 eco2` on r20's
A0, which r21's A0 has replaced, with the scripts of commit e915c60 (flow
extraction; ECO limits by
`scripts/check_eco.py`; equivalence by the equivalence checker's job of
`make equiv-eco`):

| figure | limit | ECO 1 on A0 | ECO 2 on ECO 1 |
|---|---|---|---|
| instances added (patch + repair) | 300 each | **396 (382 + 14), open** | 134 (132 + 2) |
| placed cells moved | 1% | 42 of 141,426 | 1 of 141,734 |
| setup at SS, func (flow) | 0 | +9.9 ps | +6.3 ps |
| hold at FF (flow) | 0 | +10.8 ps | +10.8 ps |
| new flops on clock leaves | existing leaves of the unit's branch | 42 on 21 leaves, farthest leaf buffer 53.5 um | 14 on 7 leaves, farthest leaf buffer 31.6 um |
| scan chains | within 1% | 1,981 to 2,000 flops | 1,981 to 2,000 flops |
| equivalence checker against the patched RTL, scan held off | proved | EQUIVALENT | EQUIVALENT |
| own checks (scan shift, four-state reset, SLVT, clock gating) | pass | pass, SLVT 12.0% | pass, SLVT 12.1% |

Still open for B0 and E1:

- Neither is built on r21's A0, since ECO 1's match found no patch that
  held there (Status). The next step is more random values a round for
  ECO 1, as for ECO 2: its first attempt failed only on the allocator's
  counts, the rare differences that 4,096 values had cured in r20. Neither
  has had a whole sign-off run on any layout of the current RTL. A clean
  checkout's `make signoff` runs three whole sign-off runs after the
  builds, and has not been run in one piece.
- ECO 1 added 396 instances against 300 on r20's A0 (`signoff/pending`),
  and has not been measured on r21's. On release
  1.0's A0 it added 369 (368 by the patch), and its netlists proved equal by
  sign-off gave 398 (r11 try 6) and 368 (r13 try 10); on r20's first A0 the
  patch held 371 and on the frozen one 383 (382 after the sweep). The count
  is the stall logic's own (42 registers with their next-state logic, the
  lanes' answers and the continuation pick, the refill's socket compares,
  copied enable gates).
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
- Three control mutants survive (r21's run of A0's checks). Mutant 94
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
  r21's A0 the first pass took about 77 minutes in each mode, the second,
  with the exceptions applied, about 90, and the four checks ended after
  3.8 hours, where release 1.0's whole runs took 2.5 to 2.8 hours in all; what in the newer RTL or
  constraints slows it was not found. Inside one run, the audit's two jobs
  also hold the command's memory allowance for tools on the database, so
  the routing, power and IR checks wait for them to end.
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
- The bench is built at four lanes, so its rate cases run there only. A
  scratch build at LANES = 2 of r20's RTL (not committed, and not repeated
  with the grant rule of r21) measured the alternating
  1,500/64 mix at 1.042 cycles a beat and one 1,500-byte packet with one of
  64 bytes at 1.033, the rate that the specification (Rates and sizing) states
  for two lanes; the 1,500-byte run, the 64-byte rate and the three-beat
  packets met their two-lane rates. No two-lane rate runs in CI.
- ECO 1's new flops on r20's A0 hang on clock leaves whose buffers stand up
  to 53.5 um away (58.1 um on release 1.0's A0, where sign-off measured
  41.4 ps of clock slew at TT against 60); the slew of r20's ECO layouts
  has not been measured.
- On E1's and B0's sources (r21, the sign-off command's mutants check on
  each), mutant 18 survives besides 94 and 103 (the APB launch mutant, 102
  on A0): it holds ECO 1's refill compare in `refill_now` at 1, so a
  refill of any socket counted in a refusing service wakes the refused
  request a cycle later and holds the headers for a cycle. The sign-off
  command's bench runs without the probes, and its port-level checks allow
  the spurious wake (read from the RTL). The same change survived on release
  1.0's B0 (r17, r18) as mutant 17, and the B0 bench with the probes (`make
  bench-b0`) killed it on a copy of release 1.0's B0 RTL ("lane 0 served in
  cycle 47593 while parked", stress run with seed 2); it has not been run on
  r21's sources.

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
