# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r07_routed.png" width="280" alt="routed rxe, run r07">

*Final layout of run r07 (commit f099f7a), power nets hidden: staging wall on
the west, fill cache in the north band, ring state macro below the
north-east keep-out, completion macros in the south-east, lanes in the
centre.*

## Status

The block is **not signed off**. RTL freeze is declared (below). The last
whole sign-off run, r07, ran every check on the frozen design's layout in
both modes and at every corner; 27 checks passed and one failed: the mutants check caught 12 of 20 control mutants with that run's bench. Three bench checks added since (commit 1213707) catch three more, and the bench and mutants checks run alone on that commit pass (29 of 30, 15 of 20). No whole run has been made on that commit. Open items stand in
`signoff/pending`, each with its figure and cause.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`); review cases R1 to R12, S1 to S5 and A1 to A3 |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`); both counterexamples are directed cases of the rings run |
| RTL at full size, LANES = 4 | frozen; 118,866 synthesized cells against the planned 85,000 (runs r02, r07) |
| testbench | 12 runs, all pass on the RTL and on both netlists from random starts (r07); coverage 99.88% of lines, 99.45% of branches |
| mutants | 29 of 30 over all modules and 15 of 20 in control logic caught at commit 1213707 (`--only bench,mutants`); the whole run r07, on the bench before those checks, caught 12 of 20 in control logic and failed |
| flow | synthesis to GDS with the final repair in about 10 minutes on 8 threads; the last whole sign-off run took 2 hours 28 minutes on 4 cores |
| sign-off | run r07 (commit f099f7a): every check ran in both modes at every corner; all pass but mutants (see above); frozen, antenna, rebuilt, levels and faults do not apply, and record wrote `runs/signoff.csv` |
| ECOs | not started |

## RTL freeze

The RTL is frozen at commit d11df22, after the last changes that the runs
called for: the refill path (review case A3, which made the zero-drop refill
run pass) and the write master's B capture on the free clock (a 46.6 ps
setup miss from a port to a clock gate enable). The placer measures
20,980 um2 of cells in the scan netlist as placement starts, taps and end
caps included; with 18,410 um2 of macros at the starting utilization of 56%
that gives a core of 70,340 um2 and an outline of 211.4 x 338.3 um (core
209.3 x 336.2 um), fixed in `flow/settings.tcl` at commit f099f7a. From here
on an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Timing is sign-off timing with extracted parasitics, 5% OCV and the clock
uncertainty, in ps. Each figure names its run (`runs/`) and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +16.6 ps at SS (func), +288.9 ps (shift) | r07, f099f7a |
| hold at SS and FF | 0 | +29.0 ps at SS, +11.7 ps at FF | r07, f099f7a |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 | workload run in r07, f099f7a |
| beat rate, 1,500-byte and 1,500/64 mix | at most 1.0 cycle a beat | 1.000 and 1.000 | workload run in r07, f099f7a |
| first beat to first write address | at most 7 cycles | 6 cycles | frames run in r07, f099f7a |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 0 of 3,000 dropped | refill run in r07, f099f7a |
| size | planned 118,866 cells at LANES = 4 (the 85,000 estimate corrected by measurement); at most 170,000 | 118,866 cells | r07, f099f7a |
| SLVT share | at most 25% of instances | 12.4% of routed logic cells | r07, f099f7a |
| static IR drop per rail | at most 3% | 1.94% VDD, 2.33% VSS | r07, f099f7a |
| starting utilization | 56% | 56% by the placer's area (55.7% of logic cells alone) | RTL freeze, f099f7a |
| outline, keep-out, pin sides, macro orientation | as specified | floorplan check passes on the placed layout | f099f7a |
| scan | 16 chains within 1% | 16 chains of 1,981 to 1,982 flops in the final netlist, a pattern and its complement shifted through each | r07, f099f7a |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets | r07, f099f7a |
| DRC | no class of error beyond a stock block's | pass on 150 of 748 windows | r07, f099f7a |
| LVS | clean | pass | r07, f099f7a |
| equivalence | proved | final netlist equal to the synthesized one and to the RTL (sign-off), and to the RTL by the flow's own check | r07, f099f7a |
| coverage | 90% of lines and branches | 99.88% and 99.45% | r07, f099f7a |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 15 of 20 (bench and mutants checks alone, commit 1213707); 12 of 20 in control logic in the whole run r07 (**missed** there) | r07, f099f7a |

The block is flat, so flat timing across a hierarchy does not apply.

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
- Five control mutants survive: two change nothing at the ports (an APB
  launch condition stuck at 1, a clock gate held open), and three change only
  timing or the order of service, which the specification does not bound.
- The DRC deck ran on 150 of the die's 748 windows, as the sign-off command
  samples them; the other windows are not checked.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rxe` |
| `tb/` | reference model and self-checking testbench; `tb/models/` holds the SRAM simulation models |
| `tests/` | benches of the project's own checks (scan shift, four-state reset) |
| `protocol/` | Murphi models of the ordering protocol and the allocator pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks |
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
| `make ci` | the test command: the sign-off command's lock, design, bench and coverage checks, then the flow at full size with its checks |
| `make` | every stage to GDS, the final repair included |
| `make bench` | every bench run in Verilator |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock-path slew checks |
| `make picture` | pictures of the placed and the final layout |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS and a whole sign-off run (outside CI) |

Build results go to `build/`, which may be a link to a cache folder.
