r08: equal round robin at the write masters
===========================================

The requirements describe the base revision as round-robining lanes and
completions at each write master, while the specification gives a pending
completion write the grant unless it won in the previous cycle while a lane
waits (review case A2). ECO 2 changes this rule, so the base rule was tried
as written in the requirements before the netlist freeze.

The trial took the frozen RTL (commit 876e94a) and changed only the address
arbitration of ``rxe_wr_master``: the lanes and the completion writer became
five equal requesters behind one round-robin pointer, which moves past the
granted requester after every grant. The 12 bench runs were built from that
copy and run on the RTL. All 12 passed their checks, and the workload run
measured the rate goals.

.. list-table::
   :header-rows: 1

   * - figure (workload run)
     - goal
     - present rule
     - equal round robin
   * - cycles a packet, 64-byte packets
     - at most 2.0
     - 1.999
     - 2.421
   * - cycles a beat, 1,500-byte packets
     - at most 1.0
     - 1.000
     - 1.000
   * - cycles a beat, 1,500/64 mix
     - at most 1.0
     - 1.000
     - 1.044
   * - simulated cycles of the run
     -
     - 49,989
     - 103,638

With 64-byte packets each packet needs two data bursts and a completion
beat, and under full load a lane's burst and a completion write both wait at
most masters in most cycles. Shared five ways, the completion writer takes
one grant in five at a master, so completion beats back up, descriptor
credits run out and the lanes stall: both the packet goal and the mix goal
are missed. Completions must win every other grant under load to keep up,
which is the present rule.

The present rule therefore stays the base rule of revision A0, and the
specification states it with this reason (Write masters). The RTL is
unchanged. The bench checks the base grant order at the master ports.
Figures: the present rule from run r07 (commit f099f7a, same RTL), the
trial from the copy described above.
