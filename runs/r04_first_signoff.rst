r04: first whole sign-off run
=============================

Commit b7f8f69 was built from synthesis to GDS (synthesis, floorplan,
placement, clock tree, routing, fill, GDS merge) in about five minutes on 8
threads, and the sign-off command ran on it with 4 cores. The run was
stopped by the 90-minute limit set on the command, during the DRC windows and
the constraint audits, so drc, clocks, sdc, constrained, exceptions, routing,
goals and record have no verdict from it.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it said
   * - lock, size, design, placement, grid, macros, corners, parasitics
     - pass
     - 
   * - equiv, rtl
     - pass
     - the routed netlist equals the synthesized one and the RTL, with scan held off
   * - lvs
     - pass
     - the GDS's metal and vias trace to every pin; the macros are black boxes
   * - slack
     - pass
     - 42 of 42 items; core_clk setup +26.4 ps at SS, hold +17.5 ps at SS and +8.7 ps at FF
   * - bench, gatesim
     - open
     - the workload run failed its rate goals (2.536 cycles a packet) and the refill run dropped 70 packets; every other run passed on RTL and both netlists from three random starts and from all ones
   * - coverage, mutants, power, ir
     - error
     - each needs the workload run to pass, and it failed on the rate goal
   * - structure
     - fail
     - the scan lockup latch, 42 constant AXI outputs and 81 unread input bits were not listed
   * - crossings
     - fail
     - the APB crossings were not listed, and the raw core reset reached every register
   * - electrical
     - fail
     - 34 pins over the slew limit (worst 566 ps against 320 at SS), one net 0.7 fF over its capacitance limit, and 38 ports meeting logic with no buffer

The reset finding was the one design fault. The netlist showed the reset
synchronizer's scan multiplexer mapped as an OA222 with a consensus term:

::

   OA222x2_ASAP7_75t_SL _153872_ (.A1(_044140_), .A2(rst), .B1(scan_mode), .B2(release_n),
                                  .C1(rst), .C2(release_n), .Y(...))

With ``scan_mode`` held at 0 the term (rst OR release_n) still passes the raw
reset, so the crossing check found it at every register and clock-gate
enable. The bypass is now built from kit cells kept as written (commit
9161366). The rate goals were met by completion writes back to back on either
master (commit 3623f29); the bench had also failed the workload run on the
rate goal, which duplicated the sign-off command's goals check and stopped
coverage, mutants and power, so the bench now only prints the figures. Port
buffers and slew margins went into the flow (commits c98271d and 7909a12),
and the configuration now lists the crossings, the latch, the constant
outputs and the unread inputs. Run r05 checks all of these.
