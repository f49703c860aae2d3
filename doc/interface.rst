Websterite-RXE interface
========================

This chapter specifies what is seen at the ports and registers of ``rxe``,
in enough detail to verify the block from it. The block's internal structure
is described in the Websterite-RXE specification.

Ports
-----

Every input is captured in a flip-flop at the port. Ten outputs
(``s_axis_tready``, ``db_ready``, both ``bready``, ``rready``, both
``awvalid``, both ``wvalid`` and ``arvalid``) come from a flip-flop through
one AND gate with the synchronized core reset, and every other output comes
straight from a flip-flop. All AXI and stream ports belong to ``core_clk``,
the APB port to ``pclk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asserted low asynchronously, released through a two-stage synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asserted low asynchronously, released through a two-stage synchronizer
   * - ``s_axis_tdata``, ``s_axis_tkeep``
     - in
     - 512, 64
     - packet data, byte enables (byte 0 in bits 7:0)
   * - ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1, 6
     - end of packet, socket number (sampled on the first beat of a packet)
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - stream handshake
   * - ``m_axi_wr0_*``, ``m_axi_wr1_*``
     - 
     - 
     - two AXI4 write masters: ``awid[2:0]``, ``awaddr[63:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``, ``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``, ``wvalid``, ``wready``, ``bid[2:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``m_axi_rd_*``
     - 
     - 
     - AXI4 read master: ``arid[2:0]``, ``araddr[63:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``, ``arready``, ``rid[2:0]``, ``rdata[511:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``db_data``, ``db_valid``, ``db_ready``
     - in, in, out
     - 16, 1, 1
     - doorbell: ``{socket[5:0], fill producer index[9:0]}``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``
     - in
     - 12, 32, 4
     - APB4 address, write data, write strobes
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB4 read data, ready, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift enable (also the clock gates' test enable), test mode (bypasses the reset synchronizers); both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` is low until the chains are stitched

The sockets, host interface, doorbell source and stream source are reset
with the core. The APB master is reset with ``presetn``.

Host memory structures
----------------------

Each of the 64 sockets owns a fill ring and a completion ring in host
memory. Both bases are 64-byte aligned and both sizes are powers of two.

Fill ring
   An array of 64-bit frame addresses (little endian, 8 bytes an entry),
   8 to 1,024 entries. Software writes frame addresses at the fill producer
   index and rings the doorbell with the new producer index. Indices are
   10 bits wide and count modulo 1,024; the entry used is the index modulo
   the ring size. Software must leave at least one entry unused, so the
   producer index is never more than (size - 1) ahead of the consumer index.
   Every frame address is aligned to the socket's frame size; the block
   clears the address bits below the frame size.

Completion ring
   An array of 128-bit descriptors (16 bytes an entry), 4 to 1,024 entries.
   The block writes descriptors at its completion producer index, which
   starts at 0 when the socket is configured. The phase bit is 1 on the
   first pass through the ring and inverts on every wrap, so software
   initializes the ring to zero and takes an entry when its phase bit equals
   the phase that it expects.

Frames placed on a socket's fill ring and not yet taken back from its
completion ring must never exceed the completion ring's size. The block does
not check the completion ring for overflow.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - address
     - host address of the first byte of packet data in this frame
   * - 76:64
     - length
     - bytes of packet data in this frame, 1 to 4,096
   * - 77
     - continuation
     - 1 when a later frame of the same packet follows
   * - 78
     - truncated
     - 1 on every frame of a packet that lost data (9,600-byte limit, or no frame for a continuation)
   * - 79
     - error
     - 1 on every frame of a packet with a TKEEP error or a write response error on one of its data bursts
   * - 85:80
     - socket
     - socket number
   * - 126:86
     - reserved
     - 0
   * - 127
     - phase
     - phase bit of the completion ring pass

Packet reception
----------------

A packet is the sequence of beats up to and including the one with
``s_axis_tlast`` high. ``s_axis_tuser`` is taken from its first beat. Every
beat before the last must have all 64 TKEEP bits set, and the last beat must
have TKEEP contiguous from bit 0 and not zero. The packet's length is 64
bytes for each beat before the last plus, for the last beat, one more than
the index of its highest TKEEP bit (64 when TKEEP is zero). A packet that
breaks the TKEEP rule is written as if TKEEP had been correct, the error bit
is set in its descriptors, and ``KEEP_ERRORS`` counts it once.

A packet longer than 9,600 bytes is truncated to 9,600 bytes. The rest of it
is accepted and discarded up to TLAST, the truncated bit is set in its
descriptors, and ``TRUNCATED`` counts it. A TKEEP error in the beats
discarded after the first 9,600 bytes is neither flagged nor counted.

When the block takes a packet's first beat from its queue (in arrival
order, once the lane next in the rotation is free, which under write
back-pressure can be any number of cycles after the beat is accepted), the
packet is dropped if its socket is disabled or the socket's fill cache is empty. A
dropped packet is accepted on the stream and discarded, produces no write
and no descriptor, and ``DROPPED`` counts it. Which packets are dropped in a
race between a refill and a packet's first beat is not specified, but every
frame taken from the fill ring is used at most once, frames of a socket are
used in fill-ring order, and a packet is never dropped while the socket is
enabled and its cache holds a frame when the packet's first beat is taken.

Otherwise the packet is placed as follows, with frame size FS (512, 1,024,
2,048 or 4,096 bytes) and headroom H (H < FS) of its socket, as configured
at the time its first beat is taken, and packet length L.

* The first frame holds min(L, FS - H) bytes, starting at frame address + H.
* Every later frame is filled from its offset 0 with min(remaining, FS) bytes.
* A packet of at most 9,600 bytes needs at most 20 frames.
* Each frame produces one descriptor. The continuation bit is 1 on every
  frame but the last.

If a later frame is needed and the socket's fill cache is empty at that
moment, the rest of the packet is discarded. The frames already written are
posted with the truncated bit set and the continuation bit clear on the last
of them, and ``TRUNCATED`` counts the packet.

Data writes
~~~~~~~~~~~

Data is written with INCR bursts of 64-byte beats (``awsize`` 6,
``awburst`` 1), ``awlen`` 0 to 7, with ``awid`` equal to the lane number
(0 to LANES - 1). A burst never crosses a frame boundary, so it never
crosses a 4 KB boundary. Strobes are set for exactly the packet's bytes.
How a frame is cut into bursts, which write master carries a packet, and
how bursts of different lanes interleave are free. Every burst of one
packet goes through the same write master. W beats on each master follow
the order of its AW transfers. Bursts of one ID may not have more than 127
write responses outstanding on one master.

Completion writes
~~~~~~~~~~~~~~~~~

A packet's descriptors are written once every data burst of the packet has
received its write response. Packets are posted in arrival order on each
master (the order of their first beats on the stream, dropped packets
excluded). Between the two masters the order of completion writes at the
ports is free. A packet's descriptors go to consecutive entries of its
socket's completion ring. Each
completion write is a single beat (``awlen`` 0, ``awsize`` 6, ``awburst``
1, ``awid`` 7) within one aligned 64-byte group of the ring, with strobes
set for the 16-byte entries written, up to four descriptors a write. Which
master carries a completion write is free. Descriptors of two packets never
share a write.

Write responses
~~~~~~~~~~~~~~~

``bready`` is high whenever the core is out of reset. The interconnect must
keep B order within one ID on each master and may reorder across IDs and
masters. An error response (SLVERR or DECERR) on a data burst sets the error
bit in every descriptor of that burst's packet; up to four error responses
of one lane and master that are not yet posted are kept, and a fifth sets
``ERROR_STATUS.bresp_lost``, in which case the error bit may be missing. An
error response to a completion write is counted only for the busy status.

Refill reads
------------

For an enabled socket whose fill cache count is below its watermark, whose
fill ring has unread entries, that has fewer than two reads in flight, and
whose count plus the entries in flight plus 8 is at most 16, the block
reads the aligned 64-byte group of the fill ring that holds the consumer
index entry. ``arlen`` is 0, ``arsize`` 6, ``arburst`` 1 and ``arid`` 0, so
a read never crosses the ring end or a 4 KB boundary. The read takes the
entries from the consumer index to the end of its group of eight, or to the
producer index if that comes first, and the consumer index advances by that
number when the read is issued. A read is issued when the block commits to
it, which can be any number of cycles before its AR transfer while
``arready`` is low. A doorbell accepted in cycle c counts for reads issued
from cycle c + 3 on. At most 64 reads are in flight. ``rready``
is high whenever the core is out of reset and the R beat can be stored.

When a read returns with an error response (SLVERR or DECERR), no entry of
it is cached, the socket's enable bit is cleared and its ``READ_ERROR`` bit
is set. The consumer index stays advanced.

One socket alone is served at up to 16 frames per read round trip, so a
socket's packet rate is limited to 16 frames per host read latency.

Doorbell
--------

``db_data`` carries ``{socket[5:0], producer index[9:0]}``. ``db_ready`` is
high whenever the core is out of reset, and each accepted doorbell replaces
the socket's fill producer index. A doorbell for a disabled socket is
accepted and discarded.

Registers
---------

Registers are 32 bits wide and word aligned; ``apb_paddr[1:0]`` are
ignored. Write strobes apply byte by byte to RW and W1C registers, and a
``COMMAND`` write ignores ``apb_pstrb``. A write to an RO register completes
with OKAY and has no effect. An access to an unmapped address, or to any
register but ``ID`` and ``STATUS`` while the core is in reset, ends with
PSLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x525845, 7:0 LANES
   * - 0x004
     - ``STATUS``
     - RO
     - 0 core_ready (the core is out of reset and ready for register accesses)
   * - 0x008
     - ``DROPPED``
     - RO
     - packets dropped at their first beat, modulo 2^32
   * - 0x00C
     - ``TRUNCATED``
     - RO
     - packets posted with the truncated bit, modulo 2^32 (a packet dropped at its first beat counts only in ``DROPPED``)
   * - 0x010
     - ``KEEP_ERRORS``
     - RO
     - packets with a TKEEP error, dropped packets included, modulo 2^32
   * - 0x014
     - ``ERROR_STATUS``
     - W1C
     - 0 bresp_lost
   * - 0x020, 0x024
     - ``ENABLE_LO``, ``ENABLE_HI``
     - RW
     - socket enables, sockets 0 to 31 and 32 to 63
   * - 0x028, 0x02C
     - ``BUSY_LO``, ``BUSY_HI``
     - RO
     - socket busy status
   * - 0x030, 0x034
     - ``READ_ERROR_LO``, ``READ_ERROR_HI``
     - W1C
     - a refill read of the socket returned an error
   * - 0x100 to 0x11C
     - ``WINDOW0`` to ``WINDOW7``
     - RW
     - 256-bit socket configuration window, word 0 in bits 31:0
   * - 0x120
     - ``COMMAND``
     - WO
     - 5:0 socket, 8 commit (1) or load (0); reads return 0

Socket configuration window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - window bits
     - field
     - valid values
   * - 63:0
     - fill ring base (bits 5:0 are ignored)
     - 
   * - 127:64
     - completion ring base (bits 5:0 are ignored)
     - 
   * - 131:128
     - fill ring size, log2 of entries
     - 3 to 10
   * - 139:136
     - completion ring size, log2 of entries
     - 2 to 10
   * - 145:144
     - frame size: 0 for 512, 1 for 1,024, 2 for 2,048, 3 for 4,096 bytes
     - 
   * - 171:160
     - headroom in bytes
     - below the frame size
   * - 180:176
     - watermark, in fill cache entries
     - 0 to 16
   * - all other bits
     - stored and returned, not used by the block
     - 

A write of ``COMMAND`` with bit 8 set commits the window to the socket's
configuration. The commit is refused with PSLVERR, and nothing changes, if
the socket is enabled or busy, or if a field is outside its valid values. A
write with bit 8 clear loads the socket's configuration into the window.
Before the first commit after a core reset the configuration that the block
uses for a socket is undefined, and the socket must not be enabled. A load
returns the word last committed, which a core reset keeps.

Socket life cycle
~~~~~~~~~~~~~~~~~

A socket is busy while it has packets whose first beat was granted a frame
and whose descriptors are not yet all posted, a refill read in flight or
not yet written to its cache, or a completion write without its write
response. A packet still in the queue does not make its socket busy, and is
judged by the enable and configuration of the moment its first beat is
taken. Software disables a socket by clearing its enable bit, which
stops new packets (they are dropped) and refill reads, and polls ``BUSY``
until the bit is 0. Packets already in progress complete, and may still take
frames from the socket's cache for their later frames. While a socket is
disabled and not busy, its fill cache is empty and its fill producer, fill
consumer and completion producer indices are held at 0, so a newly
committed ring starts at entry 0 with phase 1. Frames that were still in the
fill cache when it was emptied, or that were lost to a read error, return to
software at that point, since the block never uses them. A socket enabled
again before ``BUSY`` reads 0 goes on with both rings if it was still busy,
and starts them at entry 0 if it had become idle.

Software commits a socket only after every doorbell that it rang for the
socket has been accepted on the doorbell port. The block cannot tell a late
doorbell for the old ring from one for the new ring, so a doorbell accepted
after the commit would make it read an entry that software never wrote.

Register access and clock domains
---------------------------------

The APB port completes every access with wait states. ``ID`` and
``STATUS`` are answered in the ``pclk`` domain. Every other access is passed
to the core through a four-phase request and acknowledge, and completes a
few ``pclk`` cycles after the core acknowledges it. The core serves one
register access at a time.

Two requests can meet on one resource only in the following places, with
these outcomes:

* A write to ``ENABLE`` in the same cycle as a refill read error for the
  same socket: the error's clear wins, and the write's value applies to every
  other socket.
* A W1C write to ``READ_ERROR`` in the same cycle as a new read error of the
  same socket: the bit stays set.
* A W1C write to ``ERROR_STATUS`` in the same cycle as a new lost error
  response: the bit stays set.
* A doorbell for a socket in the same cycle as the socket's enable changes:
  the doorbell is judged by the enable before the change.
* A commit, a refill and a completion post all read or write the
  configuration memory: one access a cycle, in an order that is free.

Resets
------

Each reset is asserted asynchronously and must stay asserted for at least
40 ns (four ``pclk`` cycles), with both clocks running, so that the other
domain can see it.

A core reset alone clears every core register: staging buffer, fill caches,
indices, enables (every socket disabled), counters, status bits and the
configuration window. The configuration memory keeps its contents, but each
socket must be committed again before it is enabled. No core port accepts a
transfer while the core is in reset: ``s_axis_tready``, ``db_ready``,
``bready`` and ``rready`` are low and no valid is raised. These outputs and
every ``awvalid``, ``wvalid`` and ``arvalid`` are low from the assertion of
``core_rst_n``, without waiting for a ``core_clk`` edge, because the
synchronized core reset that gates them falls with it. An APB access that
is not yet acknowledged by the core when a core reset begins ends with
PSLVERR, and so does every access made while the core is in reset. An access
cut off by a core reset ends with PSLVERR even if the core carried it out,
so such a commit may have reached the configuration memory. An access
already acknowledged completes with OKAY and its read data. After a core
reset the core ignores any request raised before it.

An APB reset alone clears the APB domain and leaves the core running. A
request already raised to the core is carried out as issued, because its
address and data are held in registers that the APB reset does not clear.

An access may start in the first ``pclk`` cycle after either reset is
released. After an APB reset, ``apb_pready`` stays low until the APB
domain's synchronizer has released it (two ``pclk`` cycles), and the access
then proceeds. After a core reset, ``STATUS.core_ready`` rises within six
``pclk`` cycles of the release, and an access to a core register that starts
before then ends with PSLVERR. After a core reset, ``s_axis_tready``,
``db_ready``, ``bready`` and ``rready`` rise within eight ``core_clk`` cycles.
