# Websterite-RXE

Websterite-RXE is the zero-copy receive placement engine of one 400 GbE port
of a SmartNIC. It takes packets for 64 sockets from the parser on a 512-bit
AXI4-Stream, stages them cut-through in 32 KB of SRAM, takes host frame
addresses from per-socket fill rings, writes each packet into one or more
host frames at the socket's headroom through two 512-bit AXI4 write masters,
and posts one descriptor per frame to the socket's completion ring once the
data's write responses are back. It is one flat ASAP7 block, `rxe`, at
1.35 GHz with 25 SRAM macros and four placement lanes.

<img src="runs/r03_place.png" width="240" alt="placed rxe, run r03">

*Placed layout of run r03 (commit 34bba55): staging wall on the west, fill
cache in the north band, ring state macro below the north-east keep-out,
completion macros in the south-east, lanes in the centre.*

## Status

The block is **not signed off**. It is built at full size from RTL to GDS
and has had two whole sign-off runs (r04, r05). Open items stand in
`signoff/pending`, each with its figure and cause.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`) |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`) |
| RTL at full size, LANES = 4 | complete; about 115,000 synthesized cells against the planned 85,000 (runs r02, r05) |
| testbench | 12 runs; 11 pass on the RTL and on both netlists from random starts; the zero-drop refill run at a 1,000-cycle read latency fails (161 of 3,000 dropped) |
| flow | synthesis to GDS in about ten minutes on 8 threads; `make ci` passed on a fresh clone with an empty HOME in 24 minutes (commit 71d7f25) |
| sign-off | run r05 (commit 93afd19): slack, equivalence, RTL match, LVS, crossings, structure and power pass; IR drop, four port buffers, the refill run, coverage and mutants are open |
| RTL freeze | not declared |
| ECOs | not started |

## Targets and measured results

Timing is sign-off timing with extracted parasitics, 5% OCV and the clock
uncertainty, in ps. Each figure names its run (`runs/`) and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +18.8 ps at SS (func), +2,357 ps (shift) | r05, 93afd19 |
| hold at SS and FF | 0 | +25.9 ps at SS, +9.4 ps at FF | r05, 93afd19 |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 | workload run, 3623f29 |
| beat rate, 1,500-byte and 1,500/64 mix | at most 1.0 cycle a beat | 1.000 and 1.000 | workload run, 3623f29 |
| first beat to first write address | at most 7 cycles | 6 cycles | frames run in r04, b7f8f69 |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 161 of 3,000 dropped (**missed**) | refill run, 3623f29 |
| size | about 85,000 cells (estimate) | 115,447 cells at LANES = 4 (planned size corrected) | r05, 93afd19 |
| SLVT share | at most 25% of instances | 12.7% of routed logic cells | r05, 93afd19 |
| static IR drop per rail | at most 3% | 6.11% VDD, 6.69% VSS (**missed**) | r05, 93afd19 |
| starting utilization | 56% | 56.0% | r03, 34bba55 |
| outline, keep-out, pin sides, macro orientation | as specified | floorplan check passes on the placed and routed layout | CI rehearsal, 71d7f25 |
| scan | 16 chains within 1% | 16 chains of 1,935 to 1,936 flops in the routed netlist, a pattern and its complement shifted through each | r05, 93afd19 |
| no control output unknown after reset | four-state simulation | 29 control outputs known in all 1,448 samples after both resets | r05, 93afd19 |
| DRC | clean | router DRC 0; the kit deck had no verdict yet in r05 | r05, 93afd19 |
| LVS | clean | pass | r05, 93afd19 |
| equivalence | proved | routed netlist equal to the synthesized one and to the RTL (sign-off), and to the RTL by the flow's own check | r05, 93afd19 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | not measured: the sign-off command needs every bench run to pass | r05, 93afd19 |

The block is flat, so flat timing across a hierarchy does not apply.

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
| `make ci` | the test command: the sign-off command's lock, design and bench checks, then the flow at full size with its checks |
| `make` | synthesis, floorplan and placement |
| `make bench` | every bench run in Verilator |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock-path slew checks |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS and a whole sign-off run (outside CI) |

Build results go to `build/`, which may be a link to a cache folder.
