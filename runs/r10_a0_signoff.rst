r10: A0 signed off from a clean checkout, netlist freeze
========================================================

Commit 2100d6a was cloned into an empty folder and built with
``make signoff SIGNOFF_OPTIONS=--record``: synthesis to GDS in 4.5 minutes
on 8 threads, then the whole sign-off run on 4 cores in 2 hours 45 minutes
(most of it in the routing, clock and constraint checks of both modes, and
the DRC windows), then the project's own checks. The verdict::

    SIGNOFF PASS rxe-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote 29 figures to ``runs/signoff.csv``. The own checks of the
same build passed::

    check-scan: PASS, 16 chains of 1981 to 1982 flops (31709 in all) each show a 256-bit pattern and its complement after exactly their length, with their inversion parity
    check-xprop: PASS, 29 control outputs known in all 1448 clock samples after both resets of minimum length
    check-vt: PASS, SLVT 15289 of 140754 logic cells (10.9%, limit 25%), not counting 791891 tap and fill cells and 25 macros, in build/rxe/6_final.def
    check-clock-slew: PASS, the SDC sets no clock-path slew limit (read constraints/rxe.sdc, constraints/rxe_shift.sdc)
    check-clock-gating: PASS, 197 gated clocks toggled and stayed stopped through 148 idle windows of 200 cycles in 12 runs, and 9 unit clocks stopped within their settle time (20 s)
    check-eco-room: PASS, each ECO has at least 300 slots of 8 free sites within 3 um of its cones, and every room cell its free sites

The floorplan check, which ``make signoff`` runs from commit 42c22a3 on, was
run by hand on the same build, on the placed and on the final layout: 17 of
17 items pass each time (utilization 55.80% of the core by the logic cells
alone, 56% with the placer's area).

What changed since r07 (f099f7a)
--------------------------------

- The repair stage on the routed database is the final repair
  (``6_final``); the renamed stage rebuilt r07's layout byte for byte.
- Both write masters' clock enables take only their own requests. The new
  clock-gating check found their clocks running while only the other master
  had work (review case F2).
- The ECOs' registers and the gates that drive them keep two free sites
  beside them (run r09, review case F1).
- The scan mode and enable nets are repaired without their case analysis.
  A partial sign-off run on the room layout (commit 3c4634c) failed
  electrical on one pin of the scan mode net, 347 ps of slew at SS against
  320 ps, which the flow had read as 243 ps because the net's driver shows
  no transition under case analysis. The final repair now buffers it.
- Bench checks of the write masters' grant order, the lane rotation and the
  spacing of a lane's starts (30 of 30 and 17 of 20 control mutants).

.. list-table::
   :header-rows: 1

   * - check
     - r07 (f099f7a)
     - r10 (2100d6a)
   * - verdict
     - FAIL (mutants)
     - PASS
   * - mutants
     - 29 of 30, 12 of 20 in control logic
     - 30 of 30, 17 of 20 in control logic
   * - slack, func at SS: setup / hold
     - +16.6 / +29.0 ps
     - +15.2 / +29.3 ps
   * - slack, func at FF: setup / hold
     - +169.9 / +11.7 ps
     - +159.6 / +11.6 ps
   * - slack, shift at SS: setup
     - +288.9 ps
     - +298.2 ps
   * - synthesized cells, registers
     - 118,866, 31,713
     - 119,693, 31,713
   * - placed logic cells, SLVT share
     - 142,828, 12.4%
     - 140,754, 10.9%
   * - cell area, utilization of the core
     - 23,091 um2
     - 22,892 um2, 59.2%
   * - power (workload activity, TT)
     - 220.5 mW
     - 218.1 mW
   * - IR drop, VDD / VSS
     - 1.94% / 2.33%
     - 1.77% / 2.31%
   * - DRC
     - 150 of 748 windows, 97,983 stock markers
     - 150 of 748 windows, 91,343 stock markers, 0 violations
   * - clock skew, port skew at SS
     -
     - 33.0 ps, 13.9 ps (limit 37.0 ps)
   * - coverage, lines / branches
     - 99.88% / 99.45%
     - 99.88% / 99.45%

The worst paths by class
------------------------

The sign-off run's worst setup path at SS runs from write master 0's error
queue (``g_wr[0].u_wr_master.error_value[32]``) to the completion writer's
lookahead register (``u_compl.ahead[25]``), +15.2 ps; its worst hold path
at FF is a scan link in the APB bridge (``u_apb.held_rdata[4]`` to
``held_rdata[7]/SI``), +11.6 ps. ``make path-classes`` groups the worst
5,000 endpoints of the flow's own timing of the same layout (extracted, both
modes loaded, so its setup reads 4 ps under sign-off's) by the unit of the
start, the unit of the end and the kind of end pin.

.. list-table::
   :header-rows: 1

   * - check, class
     - endpoints
     - worst (flow)
     - example path
     - what limits it
   * - setup, write master to completion writer
     - 168
     - +11.0 ps
     - ``error_value[32]`` to ``u_compl.ahead[25]``
     - about 20 cells from the B error queue through the lookahead compare, across the east side
   * - setup, allocator to refill fetcher
     - 649
     - +12.2 ps
     - ``u_alloc.count[165]`` to ``u_refill.last_pick[1]``
     - the 64-socket count compare behind the fetcher's round-robin pick
   * - setup, refill fetcher to fill cache macros
     - 6
     - +24.1 ps
     - ``u_refill.queue_store[4]`` to a fill cache ``addr_in``
     - the bank write address select into the macro pins
   * - setup, allocator to completion writer clock gate
     - 1
     - +24.4 ps
     - ``u_alloc.start_socket[4]`` to ``u_compl`` gate ``ENA``
     - a clock gate enable, whose clock pin lies early in the tree
   * - setup, allocator to fill cache macros
     - 253
     - +24.9 ps
     - ``u_alloc.pick_socket[0]`` to a fill cache ``we_in``
     - the grant bank decode into the macro pins
   * - setup, lane to lane
     - 833
     - +25.6 ps
     - ``current[57]`` to ``out_ready[7]``
     - the beat-ready compare of the output FIFO
   * - hold, scan links in every unit
     - most of the 5,000
     - +11.6 to +14.5 ps
     - ``u_apb.held_rdata[4]`` to ``held_rdata[7]/SI``
     - flop to flop with no logic; the hold repair stops once a path has its 10 ps margin
   * - hold, ports to the APB bridge
     - 49
     - +12.5 ps
     - ``apb_paddr[2]`` to ``u_apb.paddr_q[2]``
     - the input delay of 0 against the port register's clock arrival

ECO 1 works on the allocator and its answer to the lanes, and ECO 2 on the
write masters' grant and the completion writer's count; both sit in the
first two setup classes, with about 11 to 12 ps at the flow's timing and 15
ps at sign-off.

Netlist freeze
--------------

The netlist and routed database of A0 are frozen at commit 2100d6a. Their
hashes (``runs/a0_freeze.sha256``, written by ``make freeze-hashes``)::

    9a71e7449efc5f6a7a9953ad8a6d469e228fdba1b4abb304c1cffd71e24887bd  synth.v
    633d509f44b3f6c581b188b1613ec8cd1d8cee16703caa2c4b84e22682873890  final.def
    a90e45409c5210ed654a6b42a6e888e4b8805947f214b6fc1e32f2c11dae2942  final.gds

Four builds gave these three files byte for byte: the incremental build in
the working folder, a clean clone of 2100d6a built with ``make gds``, the
clean clone of this run, and a rehearsal of the CI script from a clean
clone of ce306a0 with an empty home folder, where ``make check-freeze``
compares them (28.6 minutes for the whole CI run, mutants included).

Not run or not judged
---------------------

The DRC deck ran on 150 of the die's 748 windows, as the sign-off command
samples them. The kit has no antenna rules, and the LVS check traces metal
and vias to the cells' pins without extracting devices. Paths through the
SRAM macros rest on typical-only views with a 10% derate, and power and IR
drop take the macros' power from the limits, so those figures are
estimates. Three control mutants survive (95, 103, 106); the README gives
the reason for each.
