Websterite-RXE specification
============================

Websterite-RXE is the receive placement engine of one 400 GbE SmartNIC port.
It takes packets for 64 sockets from the parser on a 512-bit AXI4-Stream,
stages them cut-through, takes host frame addresses from per-socket fill
rings, writes each packet into one or more host frames at the socket's
headroom, and posts one 128-bit descriptor per frame to the socket's
completion ring once the data's write responses are back. The chip carries
two instances, one per port. The block is one flat level, ``rxe``,
implemented in ASAP7 at 1.35 GHz with 25 SRAM macros.

What is seen at the ports and registers is specified in the
Websterite-RXE interface chapter. This chapter gives the structure that
meets it.

Rates and sizing
----------------

At four lanes the block takes one stream beat a cycle. At two lanes,
traffic whose long packets all fall on one lane runs slower, because that
lane leaves two read cycles idle at each packet change: the alternating
1,500/64 mix runs at 1.04 cycles a beat. LANES placement lanes (planned 4,
accepted 2 to 5) each take a new packet at most once in 8 cycles, so the
packet rate is one per 8/LANES cycles. At four lanes that is one packet
every two cycles, 675 Mpps at 1.35 GHz, above the 595 Mpps of minimum-size
frames at 400 Gb/s. LANES is the parameter of ``rxe`` that sets the size.
The plan's estimate of about 85,000 placed cells is corrected by
measurement: at LANES = 4, the setting for the 400 GbE rate, the block
synthesized to 118,866 cells (31,713 registers) at RTL freeze, which is the
planned size from then on, and to 120,180 cells (31,988 registers) by the
synthesis report of the netlist frozen at commit 95c9688 (run r22).

Each packet of 64 bytes at a headroom that is not a multiple of 64 takes
two data beats and one descriptor beat, 1.5 write beats a cycle at four
lanes against the two that the write masters carry. Packets of 65 to 128
bytes that spread over three output beats load both masters fully at one
packet every two cycles, with no room for a bubble. This is a limit of the
block: such traffic runs below the full packet rate whenever a write master
stalls. With no stall it reaches the full rate only while the lanes share
the packets evenly between the masters and each master's W order follows
the order in which the beats are read. The lanes' choice of master and the
grant of a burst after its first read (Placement lanes) are built to keep
both.

A lane reads at most one beat a cycle, and it leaves at least two read
cycles idle at each packet change: the one after the last read of the packet
before and one while the address of the first burst is granted. While the
stream writes every cycle, the staging buffer offers one read a cycle and
grants the oldest beat requested. Reads thus follow the stream's order, and
the beats of the packets behind a lane's packet fill its idle cycles. At four
lanes, one 1,500-byte packet followed by three of 64 bytes, repeated, so
that lane 0 carries every long packet, runs at one beat a cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - module
     - memories
   * - stream input
     - ``u_stream_in``
     - ``rxe_stream_in``
     - 
   * - staging buffer
     - ``u_staging``
     - ``rxe_staging``
     - 16 x fakeram_256x64
   * - frame allocator
     - ``u_alloc``
     - ``rxe_alloc``
     - 
   * - fill cache
     - ``u_fill_cache``
     - ``rxe_fill_cache``
     - 4 x fakeram_256x64
   * - refill fetcher
     - ``u_refill``
     - ``rxe_refill``
     - 
   * - doorbell
     - ``u_doorbell``
     - ``rxe_doorbell``
     - 
   * - placement lanes
     - ``g_lane[i].u_lane``
     - ``rxe_lane``
     - 
   * - write masters
     - ``g_wr[j].u_wr_master``
     - ``rxe_wr_master``
     - 
   * - completion writer
     - ``u_compl``
     - ``rxe_compl``
     - 4 x fakeram_256x64
   * - ring state
     - ``u_ring_state``
     - ``rxe_ring_state``
     - 1 x fakeram7_64x256
   * - APB bridge
     - ``u_apb``
     - ``rxe_apb``
     - 

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through ``rxe_sram_256x64``, ``rxe_sram_64x256``, ``rxe_clock_gate``,
``rxe_sync`` and ``rxe_reset_sync``. Each unit clocks its registers from its
own ``rxe_clock_gate``, whose enable is high whenever a register of the unit
can change. Wide register groups that load together (FIFO entries, per-socket
configuration) have a gate of their own as well, which
replaces a hold multiplexer on every bit. The SRAM clock pins take the
free-running clock.

Every core register uses the synchronized core reset ``core_rst_n_sync`` as
a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. Only the reset synchronizers use asynchronous clears.

Data flow
---------

The latency from a packet's first beat to its first write address, with
nothing contending, is fixed by the pipeline below. The port's receive
latency budget allots at most 7 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - first beat to first write address
   * - 0
     - beat accepted into the input register
   * - 1
     - staging write issued, header pushed to the allocator
   * - 2
     - allocator grant, fill cache read issued
   * - 3
     - frame address registered from the fill cache into the lane
   * - 4
     - lane computes AWADDR and AWLEN
   * - 5
     - write master arbitration
   * - 6
     - AW valid at the port

Cycle 0 is the cycle in which the first beat's ``s_axis_tvalid`` and
``s_axis_tready`` are both high.

Stream input
~~~~~~~~~~~~

The stream input registers each beat, checks TKEEP, and writes the beat into
the staging buffer at the write pointer. Pointers into the staging buffer are
10 bits wide and count modulo 1,024. The slot is the pointer modulo 512, and
its bank is bit 0. It queues a header for each packet (socket, pointer of the
first beat, and for a one-beat packet its length and TKEEP error) for the
allocator, and an end record for every packet (pointer of its last beat,
length, truncated and error flags) once the packet closes. A packet closes at
TLAST, or when it reaches 9,600 bytes, after which its remaining beats are
discarded without being written. ``s_axis_tready`` is registered, and is high
while the staging buffer has at least four free slots and the header and end
queues (16 entries each) hold at most 12.

The stream input also publishes ``stage_open`` and ``stage_open_first``: the
packet now being received has not closed and its first beat is at that
pointer. A lane whose packet is the open one knows that every written beat
from its first pointer up to the write pointer is its own and not the last.

Staging buffer
~~~~~~~~~~~~~~

Sixteen 256x64 macros form two banks of eight, each bank 512 bits wide with
256 rows. Bank b holds the slots whose bit 0 is b, at row slot[8:1]. The
stream writes one beat a cycle, which alternates banks. The read scheduler
gives the bank not being written (or both when the stream idles) to the lane
whose next beat lies in it and is nearest the release pointer, the oldest.
The lanes' order is registered from their read addresses of the cycle
before. A lane that reads on keeps its place, and one that has just started
a packet can be out of place for that cycle. Read data returns one cycle
after the grant. Each beat is read exactly once. A lane that discards the
rest of its packet marks beats as consumed without reading them. The beats
of a dropped packet, from its first to its last pointer, are all marked in
the cycle after its end record arrives, so the staging buffer takes an end
record in every cycle. The release pointer passes up to two consumed beats a
cycle, in order.

Frame allocator
~~~~~~~~~~~~~~~

The allocator keeps each socket's fill cache head (4 bits) and count (5
bits) in flops and makes one grant a cycle. Continuation requests from
lanes come first, round robin, then the next header. A header is granted
only when the lane that is next in the rotation is free. If the socket is
disabled or its count is 0 the packet is dropped, ``DROPPED`` counts it and
its beats are released without being read. A grant reads the fill cache
entry at the head and writes back head + 1 and count - 1 in the same cycle,
so a second packet of the same socket in the next cycle sees the first
one's update.

Refill writes arrive from the refill fetcher one R beat at a time, up to
eight entries. The allocator writes them at the socket's tail, a 4-bit
index kept equal to head + count, which only refills and clears change, so
no adder stands behind the 64-way socket select. The first writes go out in
the cycle the beat is taken. Each bank takes at most two entries and is
written only in a cycle when no grant reads it. When every bank has one
write left, grants hold for that cycle, the last writes go out and the count
rises by the number of entries in the same cycle; a beat that has waited
four cycles also holds the grants. The hold and the done pulse both come
from registers. The loop count + refilled - granted is the one-cycle path
that has to close at the slow corner.

With 64 sockets consuming in turn, grants arrive in bursts that read one
bank, so a beat is taken every 2 or 6 cycles, 4 on average. That rate sets
how quickly a round of refills for all 64 sockets returns.

Packets are assigned to lanes in strict rotation over the packets that are
not dropped, starting at lane 0 after a core reset. The allocator routes
each end record, in packet order, to the lane that took the packet, or to
the staging buffer for a dropped packet, after the packet's start has
reached its lane. Neither holds a record back. An end record therefore
waits only for its own packet's start, never behind another packet.

Fill cache
~~~~~~~~~~

Four 256x64 macros hold 16 frame addresses a socket. Entry index e of socket
s lies in bank e[1:0] at row {s, e[3:2]}.

Refill fetcher
~~~~~~~~~~~~~~

The fetcher keeps each socket's fill consumer index, reads in flight (0 to 2)
and entries in flight in flops. A socket is eligible under the conditions of
the interface chapter's Refill reads section. A round-robin pick among the 64
sockets can choose one every cycle. A socket is left out of the pick while
it is picked or committing, since its counts in flight change only at the
commit, and the limit of 64 reads counts picks not yet committed. The ring
state read for the picked socket is requested from the pick stage; the
commit in the next cycle reads the enable and the indices again, and a read
that is not committed discards the ring state's answer. The read goes out
with the consumer index advanced, four cycles after the pick, through two
AR address registers used in turn.

An outstanding read queue of 64 entries holds each read's socket and entry
count, so that R beats, which return in order, are handed to the allocator.
Two R beat registers, one at the allocator and one waiting, keep ``rready``
high while a beat is being written. The first entry's offset is computed
when a beat reaches the allocator, as the consumer index less the entries
still in flight, allowing for a release of the same socket in that cycle.
Commits and releases update the entries in flight on separate ports; a
release of the committing socket in the same cycle is folded into the
commit.

A socket owns at most eight entries when its read is issued, which last
1,024 cycles at one frame every 128 cycles, and its next packet after those
comes 128 cycles later. At the full rate over 64 sockets in turn, the last
sockets of a round see about 1,138 cycles from becoming eligible to their
count rising, against that limit of about 1,152, so the refill path has
little margin at a host read latency of 1,000 cycles.

Doorbell
~~~~~~~~

The doorbell unit keeps each socket's fill producer index in flops and
replaces it on every doorbell for an enabled socket.

Placement lanes
~~~~~~~~~~~~~~~

A lane holds its current packet and one waiting packet. It starts the
waiting packet when the current one has read all its beats and at least 8
cycles have passed since its last start. A packet whose bursts are raised
and whose descriptors and end are settled starts its successor in the cycle
its last read is granted, and the successor's first read can be granted two
cycles later. When it starts a packet, it takes the write master with the
smaller load, and every burst of the packet goes there. A master's load is
its W beats granted and not yet sent (``w_queued``) plus four for each lane
that is placing a packet on it. A lane places a packet from the cycle after
its start until it retires it, and a tie goes to master 0. The lanes are
counted because a packet's first burst is granted a few cycles after its
start: lanes that start close together would otherwise see the same queues,
choose the same master and leave the other idle.

The lane reads its packet's beats in order as they are written, and rotates
them by r = H mod 64 in two stages (8-byte steps, then bytes). Output beat k
holds stream bytes 64k - r to 64k - r + 63, so its bytes below r come from
input beat k - 1 and the rest from input beat k. The packet takes
ceil((r + L) / 64) output beats. The first frame's output beats start at
frame address + (H - r) and it holds FS/64 - floor(H/64) of them. Every later
frame holds FS/64. Frame ends therefore fall on output beat boundaries, and
the rotation is the same for the whole packet. Rotated beats go into an
output FIFO of four beats, so staging reads do not wait for W while it has
room.

A burst covers up to eight output beats whose input beats are written, and
never crosses a frame end. A lane holds two AW requests, the one offered to
its master and a spare behind it. It raises a burst whenever one of them is
free, at most every second cycle, so a packet can retire while its last
bursts still wait for their grants. The master takes the offered burst only
once its first beat has been read from the staging buffer, or while the lane
is still reading an earlier burst. A master fixes its W order at the grant
and the reads follow the stream's order, so a burst granted ahead of its
data would hold the W channel while other lanes' beats wait. A master with
no burst granted and none waiting for W takes a burst without this
condition, which keeps the first write latency given under Data flow. An
output beat that holds only bytes of the input beat before it needs no
staging read, and it leaves for the rotator in the cycle its burst is
raised. When a frame fills and the packet has more bytes, the lane asks the
allocator for a continuation frame. If none is granted it discards the rest
of its packet.

Let F be the number of output beats that the packet's frames up to the
current one hold. The lane raises its request (``cont_req``) at most four
cycles after the later of its start of the packet (for a later frame, its
move into that frame) and the first of these events:

* the packet's end record reaches the lane,
* the stream writes beat F of the packet and it is not the packet's last,
* for a packet of two or more beats whose first frame holds one output beat,
  the start itself.

The lane reads the staging beat that completes the frame's last output
beat only once it knows whether the packet goes on. The request is thus up
before that output beat leaves the rotator, and before it is written on
the write master. The allocator serves a request that is up in cycle t
before any header granted after cycle t. A continuation therefore takes its
socket's next cached frame ahead of every packet whose first beat the
stream accepts in cycle t - 1 or later, and in every case ahead of a packet
accepted after the frame's last data beat is written.

The lane writes one descriptor a frame into its queue in the completion
writer, once the frame's fate is known (packet end, continuation granted or
refused), and holds a credit for each free entry of its queue. After the
packet's last descriptor, it rewrites the upper half of the packet's first
entry with the packet record (master, burst count target, frame count,
truncated and error flags).

Each lane counts the bursts granted to it on each master, modulo 256, and
stalls a new burst while 127 of them, its waiting requests included, lack a
write response. The burst count target of a packet record includes the
requests still waiting when the packet retires.

Write masters
~~~~~~~~~~~~~

Each write master arbitrates per burst. A pending completion write goes
first unless it was granted in the previous cycle while a lane waits, and
lanes are served round robin. A lane's request counts only while its burst
is offered (Placement lanes), and it is ignored in the cycle after its
grant, because grants are registered; the completion writer's is not,
because it already shows its next write in that cycle. W beats go out in the
order of the master's AW transfers, and completion data comes from the
master's own queue in the completion writer.

This is the base rule of revision A0. Completions need every other grant
under full load: with the lanes and the completion writer as five equal
requesters, 64-byte packets run at 2.42 cycles a packet and the 1,500/64
mix at 1.04 cycles a beat, because completion beats back up until the lanes
run out of descriptor credits.

The AW, W and B registers stand at the east edge. Each master counts B
responses per lane ID, modulo 256, and queues up to four error responses per
lane as the count value at which each arrived. B responses with ID 7 go to the
completion writer.

Completion writer
~~~~~~~~~~~~~~~~~

Four 256x64 macros hold 512 descriptor entries of 128 bits, as two pairs
of macros (pair = entry bit 0, row = entry bits 8:1). The lower macro of a
pair holds bits 63:0 and the upper one bits 127:64, each with its own enable
and address. Lane i owns entries i x Q to i x Q + Q - 1, with
Q = floor(512 / LANES), at least 102. Lanes write straight into the macros,
one lane a pair a cycle, and a read by the writer takes the pair in the
cycles left free. After a packet's last descriptor, its lane rewrites the
upper half of the packet's first entry with the packet record in bits 101:86
(master 101, burst count target 100:93, frame count 92:88, truncated 87,
error 86). The writer keeps each lane's write entry, the first entry of its
open packet and a count of complete packets, so every entry of the store can
be pending and no record queue limits the packets in flight.

The writer takes complete packets in the same rotation as the lanes. It
reads the upper half of the packet's first entry for the record, and the
socket's completion ring base and size from the ring state (a queue of four
packets covers both reads). It then waits until the master's B count for the
packet's lane has reached the packet's target, reads the packet's
descriptors (the first from the lower macro only, because its upper half
came with the record), stamps the phase bit from the socket's completion
producer index and the truncated and error flags, and writes them to
consecutive ring entries, one beat per aligned group of four, through the
master with fewer W beats queued. It then returns the entries to the lane as
credits. A beat's header loads with its first descriptor read, and its write
address is requested in the cycle after its last read. Each master keeps a
queue of its granted beats. Four completion beats cover the four cycles from
descriptor read to write data, plus W waiting behind lane bursts.

Busy status does not need a counter per socket, because packets post in the
order in which they were granted. Each socket has an open bit and a one-bit
epoch tag. Two epochs are live at a time, and the older one retires once its
packets are posted and every completion write issued by then has its write
response. The per-socket packet counts are 10 bits wide, because up to about
520 packets can lie between grant and post. A socket is therefore never reported idle early, but it can stay
busy for up to two such passes (about 150 cycles at the bench's response
latency) after its last response.

The rotation cannot deadlock: the oldest unposted packet never waits for room
in its own lane's queue, because everything in that queue is its own (a lane
finishes one packet's descriptors and its rewrite before the next), it needs
at most 20 entries of at least 102, and a rewrite takes no credit.

Ring state
~~~~~~~~~~

The 64x256 macro holds each socket's 256-bit configuration word as committed
from the APB window. Frame size, headroom, watermark and the enable bits are
also kept in flops, because the macro has no spare access for the allocator
and lanes at the full rate. The macro serves one access a cycle: completion
writer reads first, then refill reads, then commands from the register
block. The unit also holds the core-side registers of the interface chapter.

APB bridge
~~~~~~~~~~

The APB slave runs on ``pclk``. It answers ``ID`` and ``STATUS`` itself and
passes every other access to the core by a four-phase request and
acknowledge through ``rxe_sync``. Address, write data, strobes and direction
are held stable in registers that ``presetn`` does not clear, loaded only
while both the request and the synchronized acknowledge are low. The core's
read data is held in a ``pclk`` register that the core reset does not clear.
A synchronized core-ready flag tells the APB side whether the core can
answer.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide, sized for a
starting utilization of 56%, counted as the cell area of the placed scan
netlist plus the macro area, over the core area. With 20,980 um2 of cells
(the placer's area after the scan swap at LANES = 4, taps and end caps
included, at RTL freeze) and 18,410 um2 of
macros (24 macros of 16.72 x 42.0 um and one of 33.25 x 46.8 um), the core is
(20,980 + 18,410) / 0.56 = 70,340 um2. A margin of 1.08 um all round and
snapping to whole sites and rows give a die of 211.4 x 338.3 um and a core of
209.3 x 336.2 um. The floorplan check counts the logic cells alone (20,764
um2), which gives 55.7%. The cell area is the one setting that changes with
the RTL, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - reason
   * - staging buffer
     - west side, three columns of six, five and five macros, pins facing east
     - the stream enters on the west and the lanes read from the east; the
       columns are 252 and 210 um tall, with 10 um channels for pin escape and
       the hold buffers that the macros' 50 ps hold needs
   * - fill cache
     - two back-to-back pairs in the north band, above the two shorter staging
       columns
     - the allocator and refill fetcher lie between them and the lane heads,
       and the read master's pins are on the north edge
   * - ring state
     - east side just below the north-east keep-out, pins west
     - read by the refill fetcher and the completion writer; the north band
       has no room for it beside the keep-out
   * - completion writer
     - four macros in the south-east
     - close to the write masters' registers on the east edge, which carry its writes
   * - lanes
     - the centre, between the staging wall and the write masters
     - the rotators sit between the staging read data and the W registers
   * - keep-out
     - 40 x 40 um in the north-east corner, no cells and no M1 to M4 wiring
     - reserved for the die's process and voltage monitor and its sense lines

Macros stand only in R0 or MY (pins on a vertical edge), on the manufacturing
grid and at least 10 um from the die edge. Signals route on M2 to M7, the
power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh that
carries the supply pins. M8 and M9 have the sheet resistance of M7 in this kit,
so the mesh straps are 1.9 um wide, just under the layers' 2 um limit, on a
pitch of 10.8 um a net on M8 and 7.2 um a net on M9. Each M8 strap lies
between the M6 straps of the other net, so the stacked vias from M5 land
clear of them.

Room is kept for the two ECOs of revision B0 where their cells join the
netlist. The registers whose inputs the ECOs change (the allocator's head,
count, continuation pick and bank state, and each write master's grant and
address registers), and the gates that drive their data inputs, keep two
free sites on their right through every legalization, 1,880 cells in all. The
allocator and write-arbiter regions otherwise have the placement density of
the rest of the core, which leaves about 37% of their sites free. An ECO may
add at most 300 instances, so each needs at least 300 runs of eight free
sites within 3 um of its cones, and the flow's checks count them.

The parent feeds each rail at bumps 50 um apart in both directions, VDD at
(25 + 50i, 25 + 50j) um and VSS at (25 + 50i, 50 + 50j) um from the die's
lower-left corner, wherever the whole pad lies on the die. A pad is taken as
16 um square, joined to every M9 strap of its net that it covers, which is two
or three straps. The sign-off configuration holds these feed points, written
from the floorplan by a script and compared with it in the flow's checks.

Unit interfaces
---------------

All signals below are in the ``core_clk`` domain. A valid/ready pair
transfers when both are high at a clock edge. Per-lane signals are packed
arrays indexed by lane, ``[LANES-1:0]``.

Stream input to staging, allocator and lanes:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``stage_wr_valid``, ``stage_wr_addr``, ``stage_wr_data``
     - 1, 10, 512
     - write a beat at slot ``stage_wr_addr[8:0]`` in this cycle
   * - ``stage_wr_ptr``
     - 10
     - next pointer to write; beats before it are written and readable
   * - ``stage_open``, ``stage_open_first``
     - 1, 10
     - the packet being received has not closed, and its first pointer
   * - ``hdr_valid``, ``hdr_ready``
     - 1, 1
     - header queue head
   * - ``hdr_socket``, ``hdr_first``
     - 6, 10
     - socket and first beat pointer
   * - ``hdr_single``, ``hdr_length``, ``hdr_error``
     - 1, 7, 1
     - one-beat packet, its length (1 to 64) and TKEEP error
   * - ``end_valid``, ``end_ready``
     - 1, 1
     - end queue head, one record per packet in arrival order
   * - ``end_last``, ``end_length``, ``end_truncated``, ``end_error``
     - 10, 14, 1, 1
     - last beat pointer, length (1 to 9,600), flags
   * - ``keep_error_count``
     - 32
     - counter for the registers

Staging to lanes and allocator:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``stage_rel_ptr``
     - 10
     - oldest beat still in use
   * - ``rd_req``, ``rd_addr``, ``rd_gnt``
     - [LANES], [LANES][10], [LANES]
     - lane asks to read the beat at ``rd_addr``; ``rd_gnt`` in the same cycle
   * - ``rd_valid``, ``rd_bank``
     - [LANES], [LANES]
     - one cycle after a grant: data for the lane is on bank ``rd_bank``
   * - ``rd_data``
     - [2][512]
     - read data of bank 0 and bank 1 (SRAM outputs)
   * - ``discard_valid``, ``discard_addr``
     - [LANES], [LANES][10]
     - mark a written beat as consumed without reading it; always taken
   * - ``drop_valid``, ``drop_first``, ``drop_last``
     - 1, 9, 9
     - mark a dropped packet's beats as consumed, the whole range in the next cycle

Allocator to lanes:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lane_free``
     - [LANES]
     - the lane's waiting slot is empty (from the lane)
   * - ``start_valid``
     - [LANES]
     - a new packet for the lane, in the cycle after its grant
   * - ``start_socket``, ``start_first``, ``start_fsize``, ``start_headroom``
     - 6, 10, 2, 12
     - packet fields
   * - ``start_single``, ``start_length``, ``start_error``
     - 1, 7, 1
     - as the header's
   * - ``grant_frame``
     - 64
     - frame address for ``start_valid`` or ``cont_done`` with bits below the frame size cleared
   * - ``cont_req``, ``cont_socket``
     - [LANES], [LANES][6]
     - continuation request, held until ``cont_done``
   * - ``cont_done``, ``cont_ok``
     - [LANES], 1
     - request answered; ``cont_ok`` low when the cache was empty
   * - ``end_lane_valid``
     - [LANES]
     - end record for the lane's oldest packet without one, with ``end_last``, ``end_length``, ``end_truncated`` and ``end_error`` on shared wires
   * - ``pkt_start_valid``, ``pkt_start_socket``
     - 1, 6
     - a packet was granted its first frame (to the completion writer's busy counters)
   * - ``dropped_count``
     - 32
     - counter for the registers

The allocator never grants a header to a lane whose ``lane_free`` is low
or to which a start is already in flight. A lane always takes
``start_valid`` and ``end_lane_valid``.

Allocator, fill cache, refill fetcher and doorbell:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fc_ce``, ``fc_we``, ``fc_addr``, ``fc_wdata``, ``fc_rdata``
     - [4], [4], [4][8], [4][64], [4][64]
     - fill cache bank ports, driven by the allocator
   * - ``fill_valid``, ``fill_ready``, ``fill_socket``, ``fill_count``, ``fill_first``, ``fill_data``
     - 1, 1, 6, 4, 3, [8][64]
     - a whole R beat, whose ``fill_count`` entries (1 to 8) start at word ``fill_first``; held until ``fill_ready``, which comes with ``fill_done_valid``
   * - ``fill_done_valid``, ``fill_done_socket``, ``fill_done_count``
     - 1, 6, 4
     - the entries are written and counted
   * - ``sock_count``
     - [64][5]
     - fill cache counts
   * - ``fill_producer``
     - [64][10]
     - fill producer indices (from the doorbell unit)
   * - ``read_error_valid``, ``read_error_socket``
     - 1, 6
     - a refill read returned an error (to the ring state)
   * - ``refill_busy``
     - [64]
     - reads in flight or entries not yet counted

Lanes, write masters and completion writer:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``aw_req``, ``aw_master``, ``aw_addr``, ``aw_len``
     - [LANES], [LANES], [LANES][64], [LANES][3]
     - the lane's pending burst and its master
   * - ``aw_gnt``
     - [2][LANES]
     - master j took the lane's burst
   * - ``w_valid``, ``w_master``, ``w_data``, ``w_strb``, ``w_last``
     - [LANES], [LANES], [LANES][512], [LANES][64], [LANES]
     - head of the lane's output FIFO and the master it belongs to
   * - ``w_ready``
     - [2][LANES]
     - master j takes the lane's W beat
   * - ``w_queued``
     - [2][8]
     - W beats granted on master j and not yet sent
   * - ``placing``, ``placing_master``
     - [LANES], [LANES]
     - the lane is placing a started packet, and the master it chose
   * - ``placing_count``
     - [2][3]
     - lanes placing a packet on master j
   * - ``b_count``
     - [2][LANES][8]
     - B responses received per lane ID, modulo 256
   * - ``b_error_valid``, ``b_error_count``, ``b_error_pop``
     - [2][LANES], [2][LANES][8], [2][LANES]
     - head of the error queue: the B count value at an error response
   * - ``b_error_lost``
     - [2]
     - an error response found its queue full
   * - ``cmp_aw_req``, ``cmp_aw_master``, ``cmp_aw_addr``, ``cmp_aw_gnt``
     - 1, 1, 64, [2]
     - completion write address (``awlen`` 0, ``awid`` 7); ``cmp_aw_gnt[j]`` says that master j took the request shown in the previous cycle, and the request then already shows the next write
   * - ``cmp_w_valid``, ``cmp_w_data``, ``cmp_w_strb``, ``cmp_w_ready``
     - [2], [2][512], [2][64], [2]
     - completion write data for master j, in the order of its completion AW transfers
   * - ``cmp_b_valid``, ``cmp_b_error``
     - [2], [2]
     - a B response with ID 7
   * - ``dq_valid``, ``dq_ready``, ``dq_data``, ``dq_rewrite``
     - [LANES], [LANES], [LANES][128], [LANES]
     - descriptor queue write; with ``dq_rewrite``, bits 127:64 of the first entry of the lane's packet, with the record in bits 101:86, taking no credit
   * - ``dq_credit``
     - [LANES]
     - one queue entry freed
   * - ``compl_busy``
     - [64]
     - packets not posted or completion writes without B
   * - ``bresp_lost``
     - 1
     - pulse to the ``ERROR_STATUS`` register

A descriptor queue entry carries the descriptor of the interface chapter
with the phase, truncated and error bits still 0. The completion writer sets
them from the socket's completion producer index, the packet record and the
write master's error queue when it posts.

Ring state, refill fetcher, completion writer and APB bridge:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rs_fill_req``, ``rs_fill_socket``, ``rs_fill_gnt``, ``rs_fill_rsp``
     - 1, 6, 1, 1
     - refill read of a configuration word; ``rs_fill_rsp`` two cycles after the grant
   * - ``rs_cmp_req``, ``rs_cmp_socket``, ``rs_cmp_gnt``, ``rs_cmp_rsp``
     - 1, 6, 1, 1
     - the same for the completion writer
   * - ``rs_rdata``
     - 256
     - configuration word for the response
   * - ``sock_enable``, ``sock_fsize``, ``sock_headroom``, ``sock_watermark``
     - [64], [64][2], [64][12], [64][5]
     - per-socket configuration flops
   * - ``sock_clear``
     - [64]
     - the socket is disabled and not busy: hold its cache empty and its indices at 0
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_strb``
     - 1, 1, 12, 32, 4
     - one register access from the APB bridge's core side (a pulse; fields stay stable until ``reg_done``)
   * - ``reg_done``, ``reg_rdata``, ``reg_error``
     - 1, 32, 1
     - access complete, read data, PSLVERR

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
   * - ``core_clk``
     - 1.35 GHz (740.7 ps), setup uncertainty 22 ps, hold 8 ps
     - 200 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``core_clk``, setup uncertainty 300 ps, hold 8 ps
     - 200 MHz, in phase with ``core_clk``

The modes are ``func`` and ``shift``. Each reset is asserted asynchronously
and released through a two-stage ``rxe_reset_sync`` in its own domain, which
``scan_mode`` bypasses. The APB-to-core crossings are the four-phase request
and acknowledge and the core-ready flag, each through a two-stage
``rxe_sync``, with data held stable while qualified.

The minimum reset length of 40 ns covers the slowest path that a reset must
clear: the core-ready flag falls at the first ``core_clk`` edge of a core
reset and must be seen by the ``pclk`` domain, which takes up to three
``pclk`` cycles (30 ns) through its synchronizer, and an APB request cleared
by ``presetn`` must be seen low by the core, which takes three ``core_clk``
cycles. Four ``pclk`` cycles cover both with a margin of one cycle.

Full scan has 16 chains, balanced within 1% and stitched by placement. The
``pclk`` flops lead one chain and hand over to ``core_clk`` flops through a
lockup latch. No chain ends on a synchronizer's first stage.

Revision B0
-----------

Revision B0 changes two rules of the frozen A0 design. A continuation frame
that finds its socket's fill cache empty is waited for, for up to 64 cycles,
before the packet is truncated. Each write master keeps a stronger priority
for completion writes while 384 or more of the 512 descriptors are pending.
Both changes lie inside the frame allocator, the completion writer and the
write masters. They add no port, clock, clock gate or memory to ``rxe``,
and everything not named here is as in the Websterite-RXE specification and
the Websterite-RXE interface chapter.

Continuation stall
~~~~~~~~~~~~~~~~~~

Normal operation
^^^^^^^^^^^^^^^^

A lane asks for a continuation frame as in A0, by holding ``cont_req`` until
it is answered. The allocator picks the requests round robin and serves the
picked one in a later cycle, the service cycle, in which it reads the
socket's fill cache count. When the count is not 0 the request is granted
exactly as in A0, and the lane sees the answer in the next cycle.

When the count is 0, the allocator's answer register (``cont_done`` with
``cont_ok`` low) is set as in A0, but the answer is not passed to the lane.
Instead the request parks. A parked request keeps ``cont_req`` high, takes
no part in the pick and no grant cycle, and its stall counter runs. A refill
of the request's socket (``fill_done_valid`` with ``fill_done_socket``
equal to the lane's ``cont_socket``) wakes it. The woken request rejoins the
pick in the cycle of the refill and is served again once the refill's
entries are counted, normally in the next cycle. If no refill comes in
time, the lane is answered with a refusal 64 cycles after A0 would have
answered it, and the packet is truncated as in A0.

Grant and refusal timing
^^^^^^^^^^^^^^^^^^^^^^^^

The service that finds the count at 0 while no stall of the lane is in
progress is cycle S. A0 answered the lane in cycle S + 1. A refill belongs to
stall cycle k when its ``fill_done_valid`` is high in cycle S + k. The
table gives the cycle in which the lane sees the answer (its ``cont_done``
input), when a single request waits on the socket and no refill hold or
other lane's service delays the woken request.

.. list-table::
   :header-rows: 1

   * - refill in stall cycle k
     - outcome
     - answer at the lane
   * - 0 or 1
     - granted
     - S + 3
   * - 2 to 63
     - granted
     - S + k + 2
   * - 64 or later, or none
     - refused, the refilled entries stay in the cache
     - S + 65

A refill in stall cycle 64 comes too late because its entries are counted in
cycle S + 65, the cycle of the refusal. A woken request whose service is
delayed is answered one cycle after that service, with a grant or, if the
count is 0 again and stall cycle 64 has passed, with a refusal. If the count
is 0 again before that, the request parks again. A refill counted in the
cycle of such a service wakes the request in the next cycle, even when that
is stall cycle 64, because the refill itself came in time. Every answer
therefore comes in cycle S + 65 at the latest, or one cycle after the
service of a request woken in stall cycles 0 to 64. These rules can be
checked as assertions on ``u_alloc`` (its ``cont_req``, ``cont_reply``,
``cont_reply_ok``, ``fill_done_valid`` and ``fill_done_socket``, with S
taken from ``cont_service`` and ``count``).

The stall counter of lane i (``stall_count[i]``) is 0 while no stall of the
lane is in progress. It holds t - (S + 1) in every cycle t from S + 1 until
the answer, stopping at 64, and returns to 0 in the cycle after the answer.
It does not restart when the request is woken or parks again, so the bound
above is one bound for the whole wait.

Port-level rule
^^^^^^^^^^^^^^^

At the ports of ``rxe`` the stall is seen through the refill read and the
packet's outcome. An R beat accepted on ``m_axi_rd`` in cycle r is counted
by the allocator no earlier than cycle r + 2. A packet that needs frame n + 1
of its socket therefore ends in one of two ways:

* It continues in the next frame of the socket's fill ring when that frame
  is in the cache at the service in cycle S, or when the R beat that
  returns it is accepted no later than cycle S + 61 and the entry is
  counted by cycle S + 63.
* It is truncated after frame n when no such frame reaches the cache by
  cycle S + 63. An R beat accepted in cycle S + 62 or later never ends the
  stall with a grant.

A testbench that does not track S treats a refill whose R beat is accepted
between the cycle in which the stream accepts the last beat of frame n and
65 cycles after the packet's last data beat of frame n on its write master
as a race, in which either outcome is correct. Outside that band, the first
rule gives the outcome. In every case the refilled frames of one socket are
used in fill-ring order and at most once. When several packets of a socket
wait at the same time, a refilled frame can go to any of them, so a packet
can be truncated while another packet of the same socket continues in the
frame that ended its wait.

Other lanes, headers and the staging buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Other lanes' continuation requests are picked and answered as in A0 during
a stall, and header grants go on for every socket. Only the services of the
stalled request take a grant cycle from the headers, as every continuation
service does. A header of the stalled socket finds the count at 0 during
the stall and is dropped, as in A0.

Continuation requests keep their precedence over headers in one more case.
When the refill is counted in the service cycle S itself, the request is
woken in S + 1 but can be picked only in that cycle, so headers are held in
S + 1. This keeps a younger packet of the socket from taking the frame that
the older packet waits for.

Lanes are assigned in strict rotation as before. The stalled lane keeps its
current packet and can take one waiting packet. When the rotation returns
to it with its waiting slot full, header grants of every socket wait until
the lane starts that packet. The stalled lane reads no beat beyond its full
frame, so the stalled packet and every later beat stay in the staging
buffer, and the stream is accepted under the usual ``s_axis_tready`` rule.
Packets post in arrival order, so the stall also delays the posting of
every later packet.

Special cases
^^^^^^^^^^^^^

Refusal
   A refused packet ends exactly as in A0. The frames already written are
   posted with the truncated bit set and the continuation bit clear on the
   last of them, the remaining beats are discarded, and ``TRUNCATED``
   counts the packet.

Socket disabled
   The enable bit plays no part in the stall, as A0's continuation grant
   ignores it too. A disabled socket issues no new refill read, but a read
   already in flight still fills the cache and wakes the request.

Refill read error
   A read that returns an error caches no entry and does not wake the
   request. Another read of the socket in flight can still end the stall.

Socket clear
   A socket with a packet in a lane is busy, so ``sock_clear`` cannot empty
   its cache during a stall.

Core reset
   ``core_rst_n`` clears the stall counters, the parked flags and the
   refill flag with every other core register. The stalled packet is lost
   like every packet in flight.

Completion write priority
~~~~~~~~~~~~~~~~~~~~~~~~~

Pending descriptors
^^^^^^^^^^^^^^^^^^^

The completion writer counts the descriptors that lanes have written into
the descriptor store and that the writer has not yet read for posting,
summed over all lanes. The count (``u_compl.pending_count``, 0 to 512) rises
by one for each descriptor write (``dq_valid`` and ``dq_ready`` high with
``dq_rewrite`` low) and falls by one for each credit returned to a lane
(``dq_credit``). It rises by at most two and falls by at most one a cycle.
Packet record rewrites take no entry and are not counted. The flag
``u_compl.cmp_priority`` is high exactly in the cycles in which the count is
384 or more.

At the ports, the count is the number of frames of placed packets whose
descriptors have not yet been read for a completion write. A descriptor is
read only after every data burst of its packet has its write response, so
while the testbench holds the B channel of both masters, the count rises
with the frames that lanes close and does not fall. Once the block is idle
with responses held, the count equals the number of frames of the packets
that have not been posted, and the testbench knows it exactly. From a known
value C at cycle t0, the count lies between C - (t - t0) and
C + 2 (t - t0) in cycle t.

Arbitration
^^^^^^^^^^^

A lane waits at a master when it offers a burst there and its request is
not ignored. As in A0, a lane offers a burst once its first beat is read, or
while the master has nothing granted and nothing queued for W (Placement
lanes), and its request is ignored in the cycle after its grant. With the
flag low, each master arbitrates by A0's rule: a pending completion write
goes first unless it was granted in the previous cycle while a lane waits.

With the flag high, a completion write yields to a waiting lane only when
A0's rule would also make it yield and, in addition, the master's last three
grants made while a lane waited went to completion writes. The run of those
grants is kept in ``cmp_run`` (2 bits in each master). At every grant of the
master it is advanced, stopping at 3, when the grant goes to a completion
write while a lane waits, and it is cleared when the grant goes to a lane or
to a completion write while no lane waits. Lanes are served round robin
among themselves, as in A0. Completion writes therefore never get fewer
grants than under A0's rule, whatever the port back-pressure.

Progress of the lanes
^^^^^^^^^^^^^^^^^^^^^

While the flag is high and a lane waits at a master, no four grants of that
master in four consecutive cycles all go to completion writes. A lane that
waits while the master grants in every cycle is therefore granted within
4 x LANES grants (16 at four lanes), its own included. Below the flag the
same holds with two grants in place of four (2 x LANES). When back-pressure
leaves a cycle without a grant, the next completion write goes first in
both modes, so no bound holds for the lanes while completion writes keep
coming, as in A0.

Port-level rule
^^^^^^^^^^^^^^^

With ``awready`` and ``wready`` held high on a master, each grant appears as
an AW transfer in the next cycle, so grants in consecutive cycles are AW
transfers in consecutive cycles. In a window in which every burst it sees
was requested before the window began (for example, after the testbench
raises ``awready`` on a master with work queued behind it), a lane whose AW
transfer comes later in the window waited throughout. The testbench then
checks the order at the AW port from the window's third AW transfer on, as
follows, with C the count from the previous section.

.. list-table::
   :header-rows: 1

   * - count over the window
     - completion AWs (``awid`` 7) in consecutive cycles while a lane waits
     - lane waiting longest, in AW transfers of the master
   * - below 384 throughout
     - at most 1
     - 2 x LANES
   * - 384 or more throughout
     - at most 3
     - 4 x LANES
   * - crosses 384
     - at most 3
     - 4 x LANES

After a cycle without an AW transfer, the first two transfers can be bursts
granted before it (the AW port register and the registered grant). From the
third on, a completion write goes first whenever one is pending, in both
modes.

Registers
~~~~~~~~~

The new registers use their unit's existing gated clock and join its scan
chains.

.. list-table::
   :header-rows: 1

   * - ECO
     - register
     - width
     - unit
     - clock
   * - 1
     - ``u_alloc.stall_count``
     - LANES x 7
     - frame allocator
     - ``u_alloc.u_clock_gate``
   * - 1
     - ``u_alloc.parked``
     - LANES
     - frame allocator
     - ``u_alloc.u_clock_gate``
   * - 1
     - ``u_alloc.refill_late``
     - 1
     - frame allocator
     - ``u_alloc.u_clock_gate``
   * - 2
     - ``u_compl.pending_count``
     - 10
     - completion writer
     - ``u_compl.u_clock_gate``
   * - 2
     - ``u_compl.cmp_priority``
     - 1
     - completion writer
     - ``u_compl.u_clock_gate``
   * - 2
     - ``g_wr[j].u_wr_master.cmp_run``
     - 2 in each master
     - write master j
     - ``g_wr[j].u_wr_master.u_clock_gate``

A stalled lane holds ``cont_req`` high, which already enables the
allocator's clock gate. The pending count changes only with ``dq_ready`` or
``dq_credit`` and the run only at a grant, and both already enable their
unit's gate, so no gate enable changes.

ECO 1 keeps A0's answer registers ``u_alloc.cont_done`` and
``u_alloc.cont_ok`` with their A0 next-state logic, and leaves the grant,
the head and count update and the fill cache ports unchanged. The stall
reaches the lanes through the new answer outputs and the pick through its
candidate term. ECO 2 changes only the completion term of each master's
candidate select.

Unit interfaces
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ECO
     - signal
     - width
     - from, to
     - meaning
   * - 1
     - ``cont_reply``
     - LANES
     - allocator to lane i (its ``cont_done`` input)
     - request answered; replaces the allocator's ``cont_done`` output
   * - 1
     - ``cont_reply_ok``
     - LANES
     - allocator to lane i (its ``cont_ok`` input)
     - answer is a grant; replaces the shared ``cont_ok`` output, because a
       refusal at the end of a stall can come in the same cycle as another
       lane's grant
   * - 2
     - ``cmp_priority``
     - 1
     - completion writer to both write masters
     - 384 or more descriptors are pending

Changes to A0's rules
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - A0 rule
     - B0
   * - A continuation that finds the fill cache empty is refused at once
       (specification, Frame allocator, and interface chapter, Packet
       reception).
     - The request waits up to 64 cycles for a refill of the socket and is
       refused in cycle S + 65 if none is counted by stall cycle 63.
   * - Continuation requests come before headers.
     - Unchanged, and headers are also held in the cycle after a refusing
       service in which the socket was refilled.
   * - A multi-buffer packet whose cache empties holds the staging buffer
       and the posting of later packets for one cycle.
     - For up to 64 more cycles.
   * - A completion write yields to a waiting lane after a grant in the
       previous cycle (specification, Write masters).
     - Unchanged below 384 pending descriptors. At 384 or more it yields
       only after three such grants in a row.
