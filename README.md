# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r20_a0_final.png" width="280" alt="final layout of rxe A0, run r20">

*Final layout of A0, run r20 (commit 6b8f4d5), drawn with its signal wires
by `make picture` and scaled to half size: staging wall on the west, fill
cache in the north band, ring state macro below the north-east keep-out,
completion macros in the south-east, lanes in the centre.*

## Status

The design holds mends of the four faults that tests showed in the RTL of
release 1.0 (below), each with a test in the bench that fails on release
1.0's RTL: continuation requests raised late behind a long dropped packet,
the core's readies and valids still high at the first edge after
core_rst_n falls, one lane carrying every long packet below one beat a
cycle, and packets of three output beats below the packet rate with no
write stall. The last is mended by the lanes' choice of write master, which
now weighs the lanes already placing a packet on each master
(specification, Placement lanes). The bench passes all four at four lanes.

Run r20 laid out this design with `make eco1 eco2`: A0 from synthesis to
GDS at commit 6b8f4d5, where its netlist and routed database are frozen,
then ECO 1 on A0's routed database and ECO 2 on ECO 1's, with the ECO
scripts of commit e915c60. **No revision of the current design is signed
off.** A whole sign-off run of r20's A0 (the sources of commit 5e82111)
passed every check that finished before it was stopped, but its clocks
check was still in its second pass over the 2,664 ports (400 done in the
func mode) when it was stopped, 3.6 hours in, so the run has no verdict. A
pass took about 100 minutes in the func mode, most of it on the 512 bits
each of m_axi_rd_rdata and s_axis_tdata. A separate run of the checks that
had not reported passed macros and was stopped with it. Release 1.0's A0 is
the last signed-off revision. E1 and B0 cannot be signed off while ECO 1
adds 396 instances against 300 (`signoff/pending`). B0 is judged against
E1's layout with one ECO's limits, as E1 is against A0's, so B0 is signed
off only when E1 is as well. Neither ECO layout has had a whole sign-off
run. The run is described in `runs/r20_master_choice.rst`.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5, A1 to A3, F1 to F5, and E1 to E11 for the ECOs |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`, not run again since release 1.0's RTL); both counterexamples are directed cases of the rings run; the allocator model with ECO 1's stall term (`make model-b0`) found one counterexample (E10), which is fixed and is a directed case of B0's frames run |
| RTL at full size, LANES = 4 | 118,777 synthesized cells (r20), planned 118,866 from RTL freeze against the first estimate of 85,000 |
| testbench | 12 runs, all pass on the RTL (`make bench`, and the sign-off command's bench in r20's A0 run), and on E1's and B0's RTL with the probes (`make bench-e1`, `make bench-b0`); the sign-off command's gate-level runs pass on A0's netlist (r20) |
| mutants and coverage | run in CI; in r20's A0 run the mutants check passed with three control mutants surviving (94, 102, 105; Known weaknesses), and the coverage check passed |
| flow | synthesis to GDS with the final repair in about 12 minutes on 8 threads; ECO 1 in about 25 more (its match of 4,096 values a round), ECO 2 in about 15 |
| sign-off of A0 | release 1.0's A0: SIGNOFF PASS in r10 (commit 2100d6a, `--record`) and r17 (commit bf78a1f, `--release`); r20's A0: a whole run at commit 5e82111's sources without a verdict: lock, size, structure, design, bench, coverage, crossings, grid, equiv, rtl, placement, parasitics, electrical, slack, corners, lvs, power, gatesim, mutants and drc passed; clocks had not finished its port audit when the run was stopped, 3.6 hours in, and ir, routing, macros, levels, goals, faults and record had not reported; macros passed in a separate run |
| ECOs | specified, reviewed (E1 to E11), RTL, bench and model patches in `eco/`; laid out in r20 (below): ECO 1 adds 396 instances (limit 300), ECO 2 134; both meet timing at the flow's extraction and are proved equal to their patched RTL |
| sign-off of E1 and B0 | configurations `signoff/rxe.e1.toml` (against A0) and `signoff/rxe.b0.toml` (against E1), `make signoff-e1`, `make signoff-b0`; not run on r20's layouts |
| hand-off views | `make views` writes and checks the views of A0 and B0; not built from r20's layouts |
| continuous integration | `.ci/run` passed from a clean clone with an empty home folder at commit c76fbd6 in 49 minutes: the sign-off command's design, bench, coverage and mutants checks (control survivors 94, 102, 105), then the flow, the freeze hashes (the clean build reproduced A0's frozen netlist, DEF and GDS), the floorplan, early, ECO room and equivalence checks; the commits after it change the frames run's three-beat check (back in the bench, `make bench` 12 of 12) and the documents |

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
a74f28a), and the four faults of r19 and r20 (commits 002b232, ac7f7ab,
98ff87c, d581076, 7a29e6e and b6e9db2). The placer measures 20,980 um2 of
cells in the scan netlist of the RTL freeze as placement starts; with
18,410 um2 of macros at the starting utilization of 56% that gives a core
of 70,340 um2 and an outline of 211.4 x 338.3 um (core 209.3 x 336.2 um),
which r20's netlist (20,970 um2 of cells with the macros' 18,410 um2) fills
to 56.0%.

The netlist and routed database of A0 are frozen at commit 6b8f4d5 (run
r20). The sha256 of its synthesized netlist, final DEF and GDS stand in
`runs/a0_freeze.sha256`. r20's build and a build from a clean clone (the
CI rehearsal at commit c76fbd6) gave the same three files, and CI checks
every build against them (`make check-freeze`). E1's and B0's layouts
of r20 are built on that database. A0's RTL, constraints and flow scripts
change only for a fault that a report or test shows, and any such change
repeats the whole A0 sign-off.

## Targets and measured results

These are the figures of the current design's A0 (r20, frozen at commit
6b8f4d5). Timing comes from the sign-off command's slack check in r20's
whole run (extracted parasitics, 5% OCV and the clock uncertainty) and
from the flow's own extraction, in ps. The rates come from `make bench` on
its RTL.

| target | limit | measured, r20 |
|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +15.7 ps at SS (func), +300.2 ps (shift), by the sign-off command's slack check; +10.4 ps at the flow's extraction |
| hold at SS and FF | 0 | +28.7 ps at SS, +9.5 ps at FF by the slack check; +11.7 ps at FF by the flow's extraction |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 (workload run) |
| packet rate, three output beats without write stalls | at most 2.0 cycles a packet | 2.000 (frames run, and 2.000 on E1's and B0's RTL) |
| beat rate, 1,500-byte, 1,500/64 mix, one lane with every 1,500-byte packet | at most 1.0 cycle a beat | 1.000, 1.000 and 1.000 (workload run); master 0's share 0.501 |
| first beat to first write address | at most 7 cycles | 6 cycles (frames run) |
| size | planned 118,866 cells at LANES = 4 (the 85,000 estimate corrected by measurement); at most 170,000 | 118,777 synthesized cells |
| outline, starting utilization | at most 71,530 um2; 56% | 71,522 um2 (211.41 x 338.31 um); 56.0% by the placer's cell area, floorplan check passed on the placed and the final layout |
| SLVT share | at most 25% of instances | 11.2% of the placed logic cells (own check) |
| scan | 16 chains within 1% | 16 chains of 1,981 flops, a pattern and its complement shifted through each |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets |
| clock gating per unit | each unit's gated clock stops while it is idle | 197 gated clocks stopped through 154 idle windows |
| room for the ECOs | both ECOs legalize moving at most 1% of cells | 1,880 of 1,880 room cells keep their two free sites; 11,003 and 8,598 slots near the ECOs' cones; E1 moved 42 cells, B0 1 |
| DRC, LVS, equivalence, gate-level bench | as in the sign-off command | its drc, lvs, equiv, rtl and gatesim checks passed in r20's run |
| coverage | 90% of lines and branches | 99.88% (1,682 of 1,684) and 99.45% (717 of 721), CI rehearsal at c76fbd6 |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 17 of 20 (survivors 94, 102, 105), CI rehearsal at c76fbd6 |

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

The layouts of run r20, built by `make eco1 eco2` on r20's A0 with the
scripts of commit e915c60 (flow extraction; ECO limits by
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

- Neither has had a sign-off run on r20's layouts. A clean checkout's
  `make signoff` runs three whole sign-off runs after the builds, each of
  about 2.5 to 2.8 hours on 6 cores, and has not been run in one piece.
- ECO 1 adds 396 instances against 300 (`signoff/pending`). On release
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
- Three control mutants survive (r20's A0 run). Mutant 94
  (lane 3 loads its packet record's master when it does not retire)
  changes the posting only when three other lanes win one descriptor macro
  pair in the three cycles in which lane 3 writes its last descriptor, an
  arbitration that the ports cannot steer. Mutant 102 (the APB launch
  condition stuck at 1) changes state only when PSEL is held for two edges
  without PENABLE, which APB does not allow, and otherwise reloads request
  registers that the core reads only after its synchronized request rises;
  back-to-back accesses, accesses in the first cycle after each reset and a
  reset in each cycle of the handshake are all in the bench and pass with
  it. Mutant 105 (lane 1's `complete` inverted) is new in r20's draw. Read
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
- The sign-off command's clocks check audits the ports one at a time in
  each mode, in two passes. On r20's A0 the func mode's first pass took
  about 100 minutes, mostly on the 512 bits each of m_axi_rd_rdata and
  s_axis_tdata, and a whole run did not finish in 3.6 hours, where
  release 1.0's runs took 2.5 to 2.8. What in r19's and r20's RTL slows
  the audit was not found.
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
  scratch build at LANES = 2 (not committed) measured the alternating
  1,500/64 mix at 1.042 cycles a beat and one 1,500-byte packet with one of
  64 bytes at 1.033, the rate that the specification (Rates and sizing) states
  for two lanes; the 1,500-byte run, the 64-byte rate and the three-beat
  packets met their two-lane rates. No two-lane rate runs in CI.
- ECO 1's new flops on r20's A0 hang on clock leaves whose buffers stand up
  to 53.5 um away (58.1 um on release 1.0's A0, where sign-off measured
  41.4 ps of clock slew at TT against 60); the slew of r20's ECO layouts
  has not been measured.
- On release 1.0's B0 (r17, r18), mutant 17 survived the sign-off
  command's bench: it holds ECO 1's refill compare in `refill_now` at 1, so
  a refill of any socket counted in a refusing service wakes the refused
  request a cycle later and holds the headers for a cycle. That bench runs
  without the probes, and its port-level checks allow the spurious wake
  (read from the RTL, not confirmed by a run of the mutant on that bench).
  The B0 bench with the probes (`make bench-b0`) killed it on a copy of
  release 1.0's B0 RTL with the mutant ("lane 0 served in cycle 47593
  while parked", stress run with seed 2). The mutants of r20's B0 have not
  been drawn.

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
