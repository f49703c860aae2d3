# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r10_final.png" width="280" alt="final layout of rxe A0, run r10">

*Final layout of A0, run r10 (commit 2100d6a), power nets hidden: staging
wall on the west, fill cache in the north band, ring state macro below the
north-east keep-out, completion macros in the south-east, lanes in the
centre.*

## Status

Revision A0 is **signed off**: run r10 built commit 2100d6a from a clean
checkout and gave `SIGNOFF PASS rxe-a0` (28 checks passed, 6 not
applicable) with `--record`, and every own check passed on the same build.
Its netlist and routed database are **frozen** at that commit (below).
Revision B0, A0 with the two ECOs, is in progress and not signed off.
`signoff/pending` lists no open item.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5, A1 to A3, F1 to F5, and E1 to E9 for the ECOs |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`); both counterexamples are directed cases of the rings run; the ECO 1 stall term is not modelled yet |
| RTL at full size, LANES = 4 | frozen; 119,693 synthesized cells (r10), planned 118,866 from RTL freeze against the first estimate of 85,000 |
| testbench | 12 runs, all pass on the RTL and on both netlists from random starts (r10); coverage 99.88% of lines, 99.45% of branches |
| mutants | 30 of 30 over all modules and 17 of 20 in control logic (r10); run in CI |
| flow | synthesis to GDS with the final repair in about 5 minutes on 8 threads; a whole sign-off run takes 2 hours 45 minutes on 4 cores |
| sign-off of A0 | run r10 (commit 2100d6a): SIGNOFF PASS; frozen, antenna, rebuilt, levels and faults do not apply, and record wrote `runs/signoff.csv` |
| ECOs | specified (specification, Revision B0), reviewed (E1 to E9), RTL and bench patches in `eco/`, whose 12 runs pass on B0's RTL; the gate-level patch of ECO 1 is over its limit and no ECO layout is signed off (below) |
| continuous integration | `.ci/run` passed from a clean clone with an empty home folder in 24 minutes (commit d2c2439), and in 29 minutes at ce306a0 |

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
were reviewed (cases E1 to E9). `eco/` holds their RTL patches and bench
patches; `make eco-sources` applies them in order to a copy under `build/`.
All 12 runs pass with B0's bench on B0's RTL, and with E1's bench on E1's
RTL (`make bench-e1`); the ECO cases fail on the older RTL, as they must. The gate-level patch is
found by `scripts/eco_match.py` on the routed A0 netlist and applied by
`eco/eco_layout.tcl`; `scripts/check_eco.py` measures the ECO limits.

Still open for B0:

- ECO 1 matches to 501 added instances at gate level (the match's count;
  its patch file was not written in that run) against the limit of 300, because the lanes' answer from the allocator is rectified bit by bit
  rather than at the allocator's answer registers. The first ECO 1 patch,
  tried through the layout script on A0, added 677 instances and moved no
  placed cell, kept the chains within 1% and routed clean; the limit check
  failed it on the count, as it must.
- No ECO netlist has been proved equal to its RTL, the `eco1` and `eco2`
  make rules have not been run end to end, the sign-off configurations of
  `e1` and `b0` with their `[frozen]` tables do not exist yet, and the
  Murphi model lacks the stall term.
- The B0 bench checks refusal times as lower bounds and finds the stall
  cycle from quiet calibration trials, since the service cycle is not seen
  at the ports.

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
- The DRC deck ran on 150 of the die's 748 windows, as the sign-off command
  samples them; the other windows are not checked.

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
| `eco/` | the ECOs' RTL and bench patches, their make rules and layout scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | the tool layer: make include, synthesis script, versions, log excerpts |

## Tools

The build needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Verilator,
Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` needs Debian's `rumur`.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutants checks, then the flow at full size with its checks and the freeze hashes |
| `make` | every stage to GDS, the final repair included |
| `make bench` | every bench run in Verilator |
| `make own-checks` | scan shift, four-state reset, SLVT share, clock-path slew, clock gating and ECO room checks |
| `make picture` | pictures of the placed and the final layout |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, a whole sign-off run, the own checks and the floorplan check (outside CI); `SIGNOFF_OPTIONS=--record` records the run |
| `make path-classes` | the worst setup and hold paths of the final layout by class |
| `make eco-sources`, `make bench-e1`, `make bench-b0` | the ECO patches applied to a copy of the sources, and the bench on it |

Build results go to `build/`, which may be a link to a cache folder.
