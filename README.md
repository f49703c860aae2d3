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

The block is **not signed off**. The RTL, the constraints and the flow
through placement are in place at full size; the clock tree, routing and a
whole sign-off run are not done yet. Open items stand in `signoff/pending`
and `tb/pending`.

| item | state |
|---|---|
| specification, interface, integration notes, design review | written (`doc/`) |
| protocol models | two Murphi models pass (`make model`, `doc/protocol.rst`) |
| RTL at full size, LANES = 4 | complete; about 118,000 synthesized cells against the planned 85,000 (run r02) |
| testbench | 12 runs; 11 pass on RTL and both netlists; the zero-drop refill run at 1,000-cycle read latency fails (161 of 3,000 dropped) |
| flow | synthesis to GDS in about five minutes on 8 threads; timing met in the flow at both corners and modes |
| sign-off | first whole run r04 (commit b7f8f69) found the faults fixed since; run r05 is the check of those fixes |
| RTL freeze | not declared |
| ECOs | not started |

## Targets and measured results

Timing is sign-off timing with extracted parasitics, 5% OCV and the clock
uncertainty, in ps. Each figure names its run (`runs/`) and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.35 GHz, 740.7 ps | setup met: +26.4 ps at SS (func), +2,341 ps (shift) | r04, b7f8f69 |
| hold at SS and FF | 0 | +17.5 ps at SS, +8.7 ps at FF (func), +8.0 ps at FF (shift) | r04, b7f8f69 |
| packet rate, 64-byte packets | at most 2.0 cycles a packet | 1.999 | workload run, 3623f29 |
| beat rate, 1,500-byte and 1,500/64 mix | at most 1.0 cycle a beat | 1.000 and 1.000 | workload run, 3623f29 |
| first beat to first write address | at most 7 cycles | 6 cycles | frames run, 3623f29 |
| refill at 1,000-cycle read latency, 64 sockets | no drop | 161 of 3,000 dropped (**missed**) | refill run, 3623f29 |
| size | about 85,000 cells (estimate) | 118,534 cells at LANES = 4 (planned size corrected) | r02, 3b843ea |
| SLVT share | at most 25% of instances | 7.4% after placement | r03, 34bba55 |
| starting utilization | 56% | 56.0% | r03, 34bba55 |
| outline, keep-out, pin sides, macro orientation | as specified | floorplan check 17 of 17 | r03, 34bba55 |
| scan | 16 chains within 1% | 16 chains of 1,986 to 1,987 flops, flushed in both polarities | r03, 34bba55 |
| static IR drop per rail | at most 3% | not measured yet | |
| DRC | clean | router DRC 0; the kit deck's run did not finish in r04 | r04, b7f8f69 |
| LVS | clean | pass | r04, b7f8f69 |
| equivalence | proved | routed netlist equal to the synthesized one and to the RTL | r04, b7f8f69 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | not run yet (the workload run failed in r04) | |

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
