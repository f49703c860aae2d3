# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r10_final.png" width="280" alt="final layout of rxe A0, run r10"> <img src="runs/r15_b0_final.png" width="280" alt="final layout of rxe B0, run r15">

*Final layout of A0, run r10 (commit 2100d6a), power nets hidden: staging
wall on the west, fill cache in the north band, ring state macro below the
north-east keep-out, completion macros in the south-east, lanes in the
centre. Beside it, the layout of B0, A0 with both ECOs (run r15, commit
0afe4dc), drawn with its signal wires.*

## Status

Revision A0 is **signed off**: run r10 built commit 2100d6a from a clean
checkout and gave `SIGNOFF PASS rxe-a0` (28 checks passed, 6 not
applicable) with `--record`, and every own check passed on the same build.
Its netlist and routed database are **frozen** at that commit (below).
A0's release run (r17, commit bf78a1f) gave `SIGNOFF PASS rxe-a0` with
`--release`, every figure within 2% of r10's record.

Revision B0, A0 with the two ECOs, is **signed off**: the whole run of
r17 on the layouts that `make eco1 eco2` builds at commit 06ab820 gave
`SIGNOFF PASS rxe-b0` with `--record` (29 checks passed, 5 not applicable),
and every own check and the floorplan check passed on B0's layout. Those
layouts are byte for byte r15's (commit 0afe4dc), in which the ECO layout
step traces and stitches the scan chains as the database wires them, hangs
new flops on near leaf buffers and places new cells by their nets. B0's
release run (r18, commit 0311b41, the same layouts) gave `SIGNOFF PASS
rxe-b0` with `--release` (30 checks passed, 4 not applicable), every
figure within 2% of r17's record. E1 is **not signed off**: its whole run with `--record` (r18, commit
0311b41, on the layout built at 06ab820) gave `SIGNOFF OPEN rxe-e1`, 28
checks passed, routing and clocks among them, and goals open on ECO 1's
instance count alone (369 against 300, `signoff/pending`); its 29 figures
are recorded in `runs/signoff.csv`, and its own checks and the floorplan
check passed. The runs are described in
`runs/r15_eco_layouts.rst`, `runs/r16_b0_signoff.rst` and
`runs/r17_release_a0.rst` and `runs/r18_release_b0.rst`, and for earlier layouts in
`runs/r11_eco_layouts.rst` to `runs/r14_b0_signoff.rst`.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5, A1 to A3, F1 to F5, and E1 to E11 for the ECOs |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`); both counterexamples are directed cases of the rings run; the allocator model with ECO 1's stall term (`make model-b0`) found one counterexample (E10), which is fixed and is a directed case of B0's frames run, and passes on the patched RTL (2,527,496 states, 221 s) |
| RTL at full size, LANES = 4 | frozen; 119,693 synthesized cells (r10), planned 118,866 from RTL freeze against the first estimate of 85,000 |
| testbench | 12 runs, all pass on the RTL and on both netlists from random starts (r10); coverage 99.88% of lines, 99.45% of branches |
| mutants | 30 of 30 over all modules and 17 of 20 in control logic (r10); run in CI |
| flow | synthesis to GDS with the final repair in about 5 minutes on 8 threads; a whole sign-off run takes 2 hours 45 minutes on 4 cores |
| sign-off of A0 | run r10 (commit 2100d6a): SIGNOFF PASS; frozen, antenna, rebuilt, levels and faults do not apply, and record wrote `runs/signoff.csv`; release run r17 (commit bf78a1f): SIGNOFF PASS with `--release`, record 31 of 31 figures within 2% |
| ECOs | specified, reviewed (E1 to E11), RTL, bench and model patches in `eco/`; the 12 runs pass on E1's and B0's RTL; both laid out on the routed databases (r15): ECO 1 adds 369 instances (limit 300) and ECO 2 129, both meet timing at the flow's extraction, route clean, and are proved equal to their patched RTL by the equivalence checker |
| sign-off of E1 and B0 | configurations `signoff/rxe.e1.toml` and `signoff/rxe.b0.toml` (`make signoff-e1`, `make signoff-b0`); B0: SIGNOFF PASS with `--record` (r17, commit 06ab820) and with `--release` (r18, commit 0311b41); E1: whole run with `--record` (r18, commit 0311b41): SIGNOFF OPEN, 28 passed, goals open on the instance count alone (369 against 300) |
| hand-off views | `make views` writes and checks the views of A0 and B0; in r18 (commit 4d511f8) it built B0's from the released layout (`build/b0r`), equal byte for byte to those of r15's layout, and both sets passed their check, 33 of 33 (A0's on the frozen A0 build); the check does not read the scan chain view, which is written for both |
| continuous integration | `.ci/run` passed from a clean clone with an empty home folder in 27 minutes at commit 81b6bb8 (and at 051aba7, 1e74ef3, 35039e0, 022b581, d2c2439 and ce306a0 before); the commit after it changes only this row |

## Release 1.0

Release 1.0 is the design, flow and ECO scripts at commit 0311b41 (the
commits after it change only documents and run records): revision A0 as
frozen at commit 2100d6a, and revision B0, A0 with both ECOs, as
`make eco1 eco2` builds it on A0's routed database (its layouts are byte
for byte those built at 06ab820 and at 0afe4dc). It is signed off by:

| revision | record run | release run |
|---|---|---|
| A0 | r10, commit 2100d6a: SIGNOFF PASS with `--record` | r17, commit bf78a1f: SIGNOFF PASS with `--release`, 31 of 31 figures within 2% |
| B0 | r17, commit 06ab820: SIGNOFF PASS with `--record` | r18, commit 0311b41: SIGNOFF PASS with `--release`, 31 of 31 figures within 2% |

B0 matches its RTL: the sign-off command's equiv and rtl checks passed on
B0's final netlist in r17 and r18, and the equivalence checker proves it
equal to B0's patched RTL with scan held off (`make equiv-eco`, r15).

Not signed off in release 1.0:

- E1, A0 with ECO 1 alone (the stepping that would ship without ECO 2):
  its whole run (r18) passed 28 checks and is open on ECO 1's 369 added
  instances against 300 (`signoff/pending`) alone, so it is not signed
  off.
- A clean checkout's `make signoff` has not been run in one piece: it is
  three whole sign-off runs of about 2.5 to 2.8 hours each after the
  builds. A0 and B0 were judged by `make signoff-a0` and `make signoff-b0`
  on the layouts that make builds.

## RTL and netlist freeze

The RTL was frozen at commit d11df22, after the refill path (review case
A3) and the write master's B capture on the free clock. One RTL change
followed, for a fault that a test showed: the write masters' clock enables
took every lane's request, so each master's clock ran while only the other
one had work (review case F2, found by `make check-clock-gating`, commit
a74f28a). The placer measures 20,980 um2 of cells in the scan netlist as
placement starts; with 18,410 um2 of macros at the starting utilization of
56% that gives a core of 70,340 um2 and an outline of 211.4 x 338.3 um
(core 209.3 x 336.2 um).

The netlist and routed database of A0 are frozen at commit 2100d6a, the
commit that run r10 signed off. The sha256 of its synthesized netlist,
final DEF and GDS stand in `runs/a0_freeze.sha256`; four builds, three of
them from clean checkouts, gave the same three files, and CI checks every
build against them (`make check-freeze`). From here on A0's RTL,
constraints and flow scripts change only for a fault that a report or test
shows, and any such change repeats the whole A0 sign-off.

## Targets and measured results

Timing is sign-off timing with extracted parasitics, 5% OCV and the clock
uncertainty, in ps. Each figure names its run (`runs/`) and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +15.2 ps at SS (func), +298.2 ps (shift) | r10, 2100d6a |
| hold at SS and FF | 0 | +29.3 ps at SS, +11.6 ps at FF | r10, 2100d6a |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 | workload run in r10, 2100d6a |
| beat rate, 1,500-byte and 1,500/64 mix | at most 1.0 cycle a beat | 1.000 and 1.000 | workload run in r10, 2100d6a |
| first beat to first write address | at most 7 cycles | 6 cycles | frames run in r10, 2100d6a |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 0 of 3,000 dropped | refill run in r10, 2100d6a |
| size | planned 118,866 cells at LANES = 4 (the 85,000 estimate corrected by measurement); at most 170,000 | 119,693 synthesized cells | r10, 2100d6a |
| outline | at most 71,530 um2 | 71,522 um2 (211.41 x 338.31 um) | r10, 2100d6a |
| SLVT share | at most 25% of instances | 10.9% of routed logic cells | r10, 2100d6a |
| static IR drop per rail | at most 3% | 1.77% VDD, 2.31% VSS | r10, 2100d6a |
| starting utilization | 56% | 55.8% of the core by the logic cells alone, 56% with the placer's area | r10, 2100d6a |
| outline, keep-out, pin sides, macro orientation | as specified | floorplan check passes on the placed and the final layout | r10, 2100d6a |
| scan | 16 chains within 1% | 16 chains of 1,981 to 1,982 flops in the final netlist, a pattern and its complement shifted through each | r10, 2100d6a |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets | r10, 2100d6a |
| clock gating per unit | each unit's gated clock stops while it is idle | 197 gated clocks stopped through 148 idle windows; the write masters, lanes and refill fetcher stop within 4 cycles of going idle | r10, 2100d6a |
| room for the ECOs | both ECOs legalize moving at most 1% of cells | 1,880 of 1,880 room cells keep their two free sites; 10,899 and 7,789 slots near the ECOs' cones | r10, 2100d6a |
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
written. A forked or unbalanced chain, a flop off the chains, or a loop of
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

The layouts of run r15, built by `make eco1 eco2` at commit 0afe4dc (flow
extraction; ECO limits by `scripts/check_eco.py`; equivalence by `make
equiv-eco`):

| figure | limit | ECO 1 on A0 | ECO 2 on ECO 1 |
|---|---|---|---|
| instances added (patch + repair) | 300 each | 369 (368 + 1) | 129 (125 + 4) |
| placed cells moved | 1% | 9 of 140,779 | 4 of 141,071 |
| setup at SS, func (flow) | 0 | +8.1 ps | +10.2 ps |
| hold at FF (flow) | 0 | +9.8 ps | +9.8 ps |
| clock gate enables the moves reach | proved | 5 proved equal, the allocator's differs and keeps 13 copied gates (r13; same patch) | one proved equal |
| new flops on clock leaves | existing leaves of the unit's branch | 42 on 21 leaves, farthest leaf buffer 58.1 um | 14 on 7 leaves, farthest 45.1 um |
| router violations | 0 | 0 | 0 |
| scan chains | within 1% | 1,981 to 2,000 flops; own shift check PASS | 1,981 to 2,000 flops |
| equivalence checker against the patched RTL, scan held off | proved | EQUIVALENT (30 s) | EQUIVALENT (33 s) |

B0's whole sign-off run (r17, commit 06ab820, layouts byte for byte
r15's), against A0's (r10):

| target | limit | B0 (r17) | A0 (r10) |
|---|---|---|---|
| setup at SS, func | 0 | +15.2 ps | +15.2 ps |
| hold at SS and FF | 0 | +29.3 ps, +9.4 ps | +29.3 ps, +11.6 ps |
| clock slew at TT | 60 ps | 41.4 ps (r14: 68.9 ps, FAIL) | met |
| equivalence, RTL match | proved | pass | pass |
| frozen layout (outline, pins, clock tree) | kept | pass | not applicable |
| instances added to A0, cells moved | 600, 2,815 | 486, 13 | not applicable |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (one more equivalent), 18 of 20 | 30 of 30, 17 of 20 |
| gatesim, DRC (150 of 748 windows), LVS, routing, IR, power | pass | pass (IR 1.77% VDD, 2.31% VSS; 218.2 mW) | pass |
| own checks: scan shift, four-state reset, SLVT share, clock gating | pass | pass (SLVT 10.9%) | pass |
| verdict | SIGNOFF PASS | PASS (r16 had failed only on two stale pending rows) | PASS |

E1's whole run (r18, commit 0311b41, layout `build/e1q` built at
06ab820) gave setup +15.2 ps at SS (shift +298.0 ps), hold +29.3 ps at SS
and +9.4 ps at FF, clock slew 41.4 ps at TT, IR drop 1.77% on VDD and
2.31% on VSS, 218.1 mW, 0 router violations, 0 DRC markers on the sampled
windows, the frozen layout kept, 9 cells moved (at most 1,407), mutants 29
of 30 and 18 of 20 in control logic, and 369 instances added against 300
(open). Its own checks passed (scan shift on 16 chains of 1,981 to 2,000
flops, four-state reset, SLVT 10.9%, clock gating), and so did the
floorplan check.

Still open for B0 and E1:

- A clean checkout's `make signoff` runs three whole sign-off runs after
  the builds and has not been run in one piece; each revision's run was
  made with `make signoff-a0`, `make signoff-b0` or `make signoff-e1`,
  which took 2 hours 32 minutes to 2 hours 48 minutes each on 6 cores in
  r17 and r18, own checks included.
- ECO 1 adds 369 instances against 300 (`signoff/pending`). Its netlists
  proved equal by sign-off gave 398 (r11 try 6) and 368 (r13 try 10), and
  the repeatable builds of r13 and r15 368 by the patch (r15's repair adds
  one more); the count is the stall logic's own (42 registers with their
  next-state logic, the lanes' answers and the continuation pick, the
  refill's socket compares, 13 copied enable gates). B0 as a whole adds 486
  instances to A0 and moves 13 cells.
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
- Three control mutants survive. Mutant 95 (lane 3 loads its packet
  record's master when it does not retire) changes the posting only when
  three other lanes win one descriptor macro pair in the three cycles in
  which lane 3 writes its last descriptor, an arbitration that the ports
  cannot steer. Mutant 103 (the APB launch condition stuck at 1) changes
  state only when PSEL is held for two edges without PENABLE, which APB
  does not allow, and otherwise reloads request registers that the core
  reads only after its synchronized request rises; back-to-back accesses,
  accesses in the first cycle after each reset and a reset in each cycle of
  the handshake are all in the bench and pass with it. Mutant 106 (lane 1's
  beat-complete flag inverted) delays and splits lane 1's bursts, whose
  timing and length the interface leaves free.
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
- The DRC deck ran on 150 of the die's 748 windows, as the sign-off command
  samples them; the other windows are not checked.
- On B0, mutant 17 survives the sign-off command's bench: it holds ECO 1's
  refill compare in `refill_now` at 1, so a refill of any socket counted in
  a refusing service wakes the refused request a cycle later and holds the
  headers for a cycle. That bench runs without the probes; read from the
  RTL, the spurious wake shows at the ports only as a continuation served
  again and refused and a header taken a cycle later, which its port-level
  checks allow (not confirmed by a run of the mutant on that bench). The B0 bench with the
  probes (`make bench-b0`) kills it: on a copy of B0's RTL with the mutant,
  the stress run with seed 2 failed with "lane 0 served in cycle 47593
  while parked" (11 of 12 runs passed).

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
