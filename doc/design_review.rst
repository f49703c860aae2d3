Design review
=============

The architecture plan was reviewed before design work from the requirements
and the plan alone, by working concrete cases through it. A second review of
the plan and the requirements added five cases (S1 to S5). Three changes to the
architecture made during implementation (A1 to A3) are listed with the case
that forced them; they have not had an independent review. Five findings
from reading the frozen design and its layout (F1 to F5) follow. Each row gives the
failing case, its severity, the fix now in the specification and the bench
run or flow step that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both rings of 512 entries with 1,024 frames owned by software: 527 one-frame packets post 527 descriptors into 512 entries, and 15 unread ones are overwritten.
     - high
     - Software contract: frames on the fill ring and not yet taken back from the completion ring never exceed the completion ring's size (interface chapter, Host memory structures).
     - the bench's software model holds completions at that bound, and the scoreboard fails on any completion entry overwritten before software took it
   * - R2
     - A lane does not wait for B before its next packet, so with a B round trip over 1,024 cycles a descriptor queue fills.
     - medium
     - A credit per free queue entry, a stall at none, and the deadlock argument from the oldest unposted packet (specification, Completion writer).
     - bench run with a B latency of 2,000 cycles that drives more than 384 descriptors pending
   * - R3
     - A packet over 65,536 bytes, or a lost TLAST, fills its lane's queue with its own descriptors and stops the stream.
     - medium
     - Truncation at 9,600 bytes with the rest discarded up to TLAST, at most 20 frames a packet.
     - bench case of a 12,000-byte packet at 512-byte frames and headroom 63
   * - R4
     - An APB read acknowledged just before a core reset loses its data when the core reset clears the read-data register.
     - medium
     - Read-data holding register off the core reset; an acknowledged access completes with OKAY, an unacknowledged one with PSLVERR; the core ignores a request raised before its reset.
     - reset run with a core reset in each cycle of an APB read and write handshake
   * - R5
     - A socket recommitted while a packet waits for B puts its descriptor in the new ring and old frames into new packets.
     - medium
     - Reconfiguration only while disabled and idle; busy status; commit to an enabled or busy socket refused with PSLVERR.
     - bench case that disables a socket in mid-traffic, polls busy and recommits
   * - R6
     - Fixed lane-to-master mapping with alternating 1,500 and 64-byte packets puts every large packet on one master (0.96 beat a cycle).
     - high
     - Master chosen per packet by load (W beats queued plus four for each lane placing a packet on it); B counted per lane at each master.
     - workload run, alternating 1,500 and 64-byte packets, FIGURE cycles_per_beat
   * - R7
     - Eight refill reads in flight against a host read latency of 700 cycles supply 0.09 frames a cycle.
     - high
     - 64 one-beat reads in flight, two per socket; the per-socket limit of 16 frames per round trip stated in the interface chapter.
     - run test=refill: a read latency of 1,000 cycles over 64 sockets with zero drops (0 of 3,000 since A3), and one socket alone, which prints 15.25 frames per read latency
   * - R8
     - Refill and completion bursts can cross 4 KB or the ring end.
     - medium
     - Every ring read is one aligned beat; every completion write is one beat inside one aligned 64-byte group.
     - bench AXI checks (no burst across 4 KB or a ring end), rings on 4 KB boundaries and wrapped
   * - R9
     - Multi-frame packets of one socket in several lanes around a ring wrap get the wrong phase bit.
     - medium
     - Phase bit and truncation flag stamped at posting.
     - bench case of a ring wrap with multi-frame packets of one socket over several lanes
   * - R10
     - The north band cannot hold four fill cache macros and the 64x256 macro beside the keep-out.
     - medium
     - Ring state macro on the east side below the keep-out; fill cache as two pairs above the shorter staging columns.
     - floorplan stage and the floorplan check in CI
   * - R11
     - A full stream of 1,518-byte packets loses staging read slots when W stalls, and staging fills.
     - medium
     - Lane output FIFO; the read scheduler gives the free bank's slot to any lane with a beat in it; completion posts go to the less loaded master.
     - workload run with 1,500-byte packets, FIGURE cycles_per_beat
   * - R12
     - At five lanes a fixed mapping overloads one master; at four lanes 65 to 128-byte packets load both masters fully.
     - medium
     - Per-packet master choice; the full-load case stated as a limit in the specification.
     - workload run with 64-byte packets at headroom 2, and a bench case that prints the 65 to 128-byte rate
   * - S1
     - A disabled socket keeps refilling, and its old indices carry over to a newly committed ring.
     - high
     - Refill reads only for enabled sockets; while a socket is disabled and not busy its cache is empty and its fill producer, fill consumer and completion producer indices are held at 0 (interface chapter, Socket life cycle).
     - bench case that disables a socket with unread fill entries, waits for idle and recommits a new ring
   * - S2
     - Busy clears while the last completion write is still in flight, so a late write lands in a freed or recommitted ring.
     - high
     - Completion writes use AWID 7, and a socket stays busy until every completion write has its write response.
     - bench case with a long B latency on completion writes and busy polling
   * - S3
     - An APB reset during a request clears the request's address and data while the core still acts on the request.
     - medium
     - Request address, data, strobes and direction are held in registers off ``presetn``, loaded only while request and synchronized acknowledge are low.
     - reset run with an APB reset in each cycle of a register write handshake
   * - S4
     - Ring data from a failed refill read is cached as frame addresses, and a data burst with an error response posts as good.
     - high
     - On an RRESP error nothing is cached, the socket is disabled and its read error bit set; a BRESP error sets the error bit in the packet's descriptors.
     - bench case with read and write error responses
   * - S5
     - A fill ring filled completely looks empty, because the 10-bit producer index equals the consumer index, and the socket never receives.
     - medium
     - Software leaves at least one fill-ring entry unused (interface chapter, Fill ring).
     - the bench's software model keeps the rule, and the protocol model checks it
   * - A1
     - Packet records in a flop queue of 16 a lane cap the packets waiting for write responses at 64, so 64-byte packets ran at 2.75 cycles a packet at 60 to 160 cycles of response latency, and a 2,000-cycle latency stalled the block with 83 descriptors pending.
     - high
     - Each packet's record is written into the upper half of its first descriptor entry, and the completion writer keeps only a count of complete packets a lane, so all 512 entries can be pending.
     - run test=backlog (519 pending descriptors) and the workload run
   * - A2
     - The write master ignored the completion writer in the cycle after each grant and both masters shared one completion W stream, so completion writes ran at one every two cycles at best and 64-byte packets took 2.54 cycles each.
     - high
     - A completion write goes first unless it won in the previous cycle while a lane waits; the writer shows its next write in the cycle its grant is seen; each master has its own queue of completion beats.
     - workload run, FIGURE cycles_per_packet (1.999)
   * - A3
     - With the R7 sizes, a socket owns at most eight frames when its read is issued, and they last until about 1,152 cycles at the full rate over 64 sockets. The sockets reach their threshold together, 64 reads in 128 cycles, but the fetcher picked once in four cycles and the allocator took a beat every eight (an idle start cycle, a separate done cycle, and grant bursts that read one bank), so the last sockets of a round waited over 1,152 cycles and 161 of 3,000 packets dropped at 1,000 cycles of host latency.
     - high
     - Fetcher: a pick every cycle with picked and committing sockets masked, the ring state read from the pick stage, separate commit and release ports, two R beat and two AR address registers. Allocator: writes from the cycle the beat is taken, grants held only in a beat's last write cycle with the count raised then, and a per-socket tail index. About 1,138 cycles for the last socket of a round, so the margin is small.
     - run test=refill (0 of 3,000 dropped), workload run (1.999 cycles a packet, unchanged)
   * - F1
     - The plan holds the allocator and write-arbiter regions to a lower placement density for the ECOs, but the flow placed every region at one density; on run r07's layout 1,030 of the 1,880 cells where the ECOs' gates join lacked two free sites on their right.
     - medium
     - Both ECOs synthesized as a trial (run r09); the changed registers and the gates driving them keep two free sites through every legalization, and each ECO's cones have at least 300 slots of eight free sites within 3 um (specification, Floorplan).
     - run r09; make check-eco-room in the flow's checks
   * - F2
     - Five control mutants survived the bench, among them the write masters' round-robin pointer and a clock gate held open, and nothing checked that a unit's gated clock stops while the unit is idle. That check, once written, found both write masters' clocks running while only the other master had work.
     - medium
     - Bench checks at the ports of the write masters' grant order, of the lane rotation from lane 0 after a core reset, and of the spacing of a lane's starts; an own check of every gated clock against its unit's idleness; the write masters' clock enable takes only their own requests. Four control mutants still survive, each for a reason given in the README.
     - make check-clock-gating; the grant-order case of the backlog run; the rotation check at every checkpoint of every run; the mutants check in CI
   * - F3
     - The requirements describe the base write arbitration as a round robin of lanes and completions, and ECO 2 is defined against it, but the specification gives completions every other grant under load. As five equal requesters, 64-byte packets ran at 2.421 cycles a packet and the 1,500/64 mix at 1.044 cycles a beat.
     - medium
     - The present rule stays the base rule, with the measured reason stated in the specification (Write masters); ECO 2 is defined against it.
     - run record r08; the grant-order case of the backlog run checks the base rule at master 0's port
   * - F4
     - The repair stage on the routed database was called the ECO stage (flow/eco.tcl, 6_eco), while ECO also names the two functional changes of revision B0.
     - low
     - The stage is the final repair (flow/final.tcl, make final, 6_final); ECO names only the functional changes.
     - rebuilt from the same routed database, 6_final.def and 6_final.v equal the former 6_eco files byte for byte
   * - F5
     - The ECOs' timing cannot be judged without knowing which paths set A0's margins (setup +16.6 ps at SS, hold +11.7 ps at FF in run r07).
     - low
     - The final A0 run record lists the worst setup and hold paths by class, with their start, end, unit and limiting cause.
     - the final A0 run record

Review of the ECOs
------------------

The two ECOs of revision B0 were reviewed from the requirements, the A0
specification, the ECO specification and the RTL patches alone. The rows
give the failing case found on the first patches, the fix now in the
specification (Revision B0) and the patches in ``eco/``, and the bench case
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A one-entry refill counted in the cycle that parks a continuation left the pick empty for a cycle, so a younger header of the socket took the frame and the older packet was truncated 65 cycles later.
     - medium
     - A refill counted in the parking cycle wakes the request in the next cycle, and headers are held for that cycle.
     - not visible at the ports; a scratch allocator bench of the review, not kept, showed the grant at S + 3
   * - E2
     - With AW back-pressure spacing the grants, completions took 743 of 991 grants above 384 pending against 991 of 991 below it, so the priority was weaker than A0's rule.
     - medium
     - A completion yields only where A0's rule would also make it yield and three completions in a row have been granted.
     - B0 bench, backlog run: grant order at 383, 384 and 385 pending
   * - E3
     - The stall term entered the 64 per-socket grant terms and the count select behind the allocator loop, the path with the least setup slack, and changed logic that is replicated 64 times.
     - medium
     - The refusal is caught as it would reach the lane; the grant logic, the count select and the head and count update stay as in A0.
     - the ECO 1 patch; its gate-level size is still over 300 instances (open)
   * - E4
     - The park decision added up to 36 loads to the 64-way count select.
     - medium
     - As E3: the park decision reads the A0 answer registers.
     - the ECO 1 patch
   * - E5
     - With no refill the lane waited 65 cycles longer than in A0, against 64.
     - low
     - The refusal comes exactly 64 cycles after A0's answer.
     - B0 bench, frames run: refills in stall cycles 63 and 64
   * - E6
     - A request woken and then beaten to the frame by another lane could be refused three cycles past the stated bound.
     - low
     - The stall counter runs once from the first stall cycle and never restarts, so one bound holds for the whole wait.
     - B0 bench, frames run: two lanes stalled on one socket
   * - E7
     - The stall counter was left at 1 outside a stall.
     - low
     - The counter is 0 whenever no stall is in progress.
     - not visible at the ports
   * - E8
     - The stall rule was stated in internal cycles only, and "the packet continues in it" was false with two packets waiting on one socket.
     - medium
     - A port-level rule from the R beat's acceptance cycle, a race band for a bench that does not know S, and the rule for several waiting packets.
     - B0 bench: calibrated stall cycles, the band rule in the model
   * - E9
     - The priority rule had no statement at the ports.
     - medium
     - The pending count as the bench can bound it from descriptor and completion writes, and the grant order at the AW port with AWREADY and WREADY held high.
     - B0 bench, backlog run

   * - E10
     - A request woken, beaten to the frame and served again in stall cycle 63 was refused although a refill was counted in that service cycle, and the frame stayed cached (found by the allocator model with the stall term).
     - medium
     - The wake by a refill counted in a refusing service stays open through stall cycle 64, and the specification answers such a request one cycle after its next service.
     - B0 allocator model; B0 bench, late wake case
   * - E11
     - The socket compare and the stall counter's bound lay on the continuation pick path, which missed the clock by up to 200 ps once patched into the A0 layout.
     - medium
     - The refill's socket compare is registered from the cycle before the refill is counted, when both sockets already hold, and the end of the wake window is a register of its own.
     - B0 bench, exact stall monitor; ECO 1 layout timing
