Protocol models
===============

The fill ring, the data writes and the completion posts follow ordering rules that the RTL must keep
exactly, so they are model-checked in Murphi with the rumur checker before their RTL is written. Two
models are kept in ``protocol/``. The message model ``ring_order.m`` follows frames and descriptors
through the whole receive path as a set of independent events. The cycle model ``allocator.m`` steps
the allocator, the refill fetcher and the refill writer one clock at a time over their per-socket
tables. ``make model`` builds and runs both. It is not part of CI.

Message model
-------------

Every action of the block, the interconnect and the software is a separate rule, so the checker tries
every order of events. The modelled events are doorbells, refill reads and their returns (with or
without an RRESP error), grants of new packets and continuation frames, data bursts and their B
responses, completion posts and their B responses, software placing frames, taking completions and
returning the frames, disabling a socket, polling busy and recommitting. B responses come back in
order within one ID and one master and in any order otherwise. Refill data returns in issue order.

Frames carry an identity and an owner (software, fill ring, cache, lane, completion ring, or stranded
after a read error or a cache flush). Every rule asserts the owner that it expects before it moves a
frame, so a message that the state does not expect fails at once. Software reclaims stranded frames
and frames still on the fill ring when its commit is accepted.

The completion writer decides that a packet's data is written from the bursts of the packet's lane
that are still outstanding on the packet's master. The packet is ready once no more of them are
outstanding than were issued after its own last burst. A ghost flag per frame, set by the frame's
actual B response, checks that decision.

Allocator model
---------------

One rule is one clock cycle, and its parameters are that cycle's inputs. These are a continuation
request, a new packet header, whether an R beat is offered, which socket the fetcher picks and how
many entries that read takes. Within the cycle the allocator serves a continuation before the header,
reads the head entry from the fill cache and writes back head + 1 and count - 1. The refill writer
takes an R beat when idle, places its entries from head + count and writes at most one entry per bank
per cycle. The count rises in the cycle in which the last entry is written, in the same combined
update as the grant. The fetcher decides from the counts at the start of the cycle. Every cache entry
carries the fill index it was read from, so a lost, repeated or misplaced entry shows at its grant.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - how it is checked
   * - frame ownership
     - message
     - invariant that every frame sits in exactly the place its owner names, and asserts at every move
   * - no frame used twice
     - message
     - a refill may read only a frame owned by that socket's fill ring, and a fill entry is never
       overwritten before it is read
   * - data before descriptor
     - message
     - assert at posting that the frame's data B has arrived
   * - order
     - message
     - software checks that each completion belongs to the oldest packet of the socket not yet read,
       with frame numbers in sequence, and that its phase bit marks a new entry
   * - no overwrite
     - message
     - assert at posting that the completion entry has been read by software
   * - busy and reconfiguration
     - message
     - at an accepted commit the cache is empty, the indices are zero and no frame is inside the block
   * - deadlock freedom
     - message
     - no reachable state without an enabled rule, and from every state a state is reachable in which
       the block is empty and software has read every completion
   * - head + count kept
     - allocator
     - invariant that the ``count`` entries from ``head`` hold consecutive fill indices
   * - no entry granted twice or lost
     - allocator
     - assert that each grant returns the next fill index, and invariant that grants, cache, reads in
       flight and the fill consumer index add up
   * - count in range
     - allocator
     - asserts that the count never goes below 0 or above the cache size, and that count plus entries
       in flight never exceeds the cache size

Sizes
-----

Both models were first written at the sizes of the design where they could be (16-entry caches,
8-entry fill beats, fill rings of 8 and completion rings of 4). Neither finished within five minutes
at those sizes (the message model passed 10 million states), so both are cut down as follows.

.. list-table::
   :header-rows: 1

   * - parameter
     - message model
     - allocator model
   * - sockets
     - 2
     - 2
   * - lanes and write masters
     - 2 and 2
     - not modelled
   * - fill ring entries, entries per read beat
     - 4, 4
     - 8, 4
   * - fill cache entries, banks
     - 8, not modelled
     - 8, 2
   * - refill rule
     - count + in flight + 4 <= 8, at most 2 reads
     - count + in flight + 4 <= 8, at most 2 reads
   * - watermark
     - 4
     - 6
   * - completion ring entries, descriptors per write
     - 2, 2
     - not modelled
   * - frames, frames per packet
     - 2, 1 or 2
     - not modelled
   * - descriptor queue per lane
     - 2
     - not modelled
   * - completion writes without B per master
     - 2
     - not modelled

The cache is kept at twice the read beat and the beat at twice the banks, as in the design, so a beat
still needs two cycles per bank and the refill rule still allows two reads only from a nearly empty
cache. Indices are modelled modulo twice their ring size, which keeps the ring occupancy and the
phase bit of the 10-bit indices. Two frames reach the completion ring's size, so the overwrite check
runs at the bound of the software contract.

Results
-------

Both models run with two threads and the verifier compiled with ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``ring_order.m``
     - 3,869,760
     - 15,151,712
     - 164 s
     - no error
   * - ``allocator.m``
     - 1,795,632
     - 26,501,760
     - 203 s
     - no error

About half of the message model's time is the liveness pass. Each property was seen to fail on a
deliberately broken copy of a model, run outside the repository. A first lap stamped with phase 0
fails the order check, a completion writer that ignores the B counts fails the data check, a
completion writer that no longer rotates deadlocks, and an update that drops a refill arriving in the
cycle of a grant breaks the count invariant. The liveness property itself was not seen to fail.

What is left out
----------------

The message model leaves out the following:

* Only socket 0 is disabled, recommitted, sees read errors, gets two-frame packets and picks either
  master. Socket 1 holds one frame, sends single-frame packets through master 0 and serves only to
  collide with socket 0 in the lanes, the masters and the read queue.
* A frame is written by one burst, and a packet's completion writes use the packet's own master.
* A packet dropped at its first beat changes nothing and is not an event.
* The stream input's truncation at 9,600 bytes, the staging buffer, the ring state memory, APB timing
  and the read-error status bit are not modelled.
* Doorbells of one socket are merged into one pending doorbell that carries the latest producer
  index.

The allocator model leaves out socket enables, read errors, the flush of a disabled socket, the
doorbell (the producer index shows only as the size of each read), the lanes (a continuation request
is an input of the cycle) and the fill cache read data after the grant. Neither model covers the two
ECOs.

Decisions
---------

The models forced two decisions, and writing them needed several more. The RTL and the driver must
follow all of them.

Late doorbells
  The block cannot tell a doorbell that was on its way before a disable from one for the new
  configuration. Software must therefore not commit a socket until every doorbell that it rang for
  that socket has been accepted at the doorbell port. The doorbell source is outside the block, so
  the driver has to learn this from the source.

Fill cache bank conflicts
  A grant reads one fill cache bank in the grant cycle, and a refill beat writes every bank. The
  grant's read has priority. The refill writer writes, in each cycle, one pending entry of every bank
  that the allocator is not reading, so a beat can take a third cycle. The count rises in the cycle in
  which the last entry is written, and R is not accepted while a beat is being written.

Entries in flight
  A beat's entries count as in flight until the cycle in which the count rises, and leave the
  in-flight total in that same cycle. The refill rule then sees count + in flight unchanged by a
  completing write.

Write position
  The write position head + count is taken when the beat is accepted. Grants during the write do not
  move it, because each grant adds 1 to the head and takes 1 from the count.

No count bypass
  A header in the cycle in which a refill write completes sees the count before the write. If that
  count is 0 the packet is dropped.

Continuation grants
  A continuation request is granted from the cache whether or not the socket is still enabled, so a
  packet in progress at a disable completes, or is truncated if the cache is empty.

Burst counts
  Each write master counts B responses per lane. A packet is ready when the bursts of its lane still
  outstanding on its master are no more than the bursts of that lane issued on that master after its
  last burst. The counters must be wide enough that they never wrap over the bursts a lane can have
  outstanding, which is bounded by its descriptor credits times the bursts per frame.

Busy status
  The message model keeps an exact busy status and bounds the completion writes without B response at
  two per master, holding a post while that bound is reached. A busy status that is conservative, and
  is never 0 while the socket has a packet unposted, a refill in flight or a completion write without
  its response, only delays the commit and keeps every property above.

Phase bit
  Software clears the completion ring to phase 0 before it enables the socket. A descriptor written
  at completion producer index p carries phase 1 when p divided by the ring size is even, and 0
  otherwise.

Reclaimed frames
  Frames left in the cache when a disabled socket goes idle, frames of a read that ended with an
  RRESP error, and frames still on the fill ring return to software when its commit is accepted. The
  block keeps none of them.

Cases for the testbench
-----------------------

Each counterexample found by the models is a directed case for the testbench.
Both run at the start of the bench's rings run (``+test=rings``), each on
sockets that it commits fresh and leaves disabled and drained.

Doorbell in flight across a recommit
  Socket S is enabled with empty rings. Software places one frame at fill index 0 and rings the
  doorbell with producer index 1. Before the doorbell is accepted, software disables S, polls busy
  until 0 and commits a new configuration. The doorbell is then accepted. Without the driver rule
  above, the fill producer index becomes 1 and the block reads fill entry 0 of the new ring, which
  software never wrote. With the rule, software waits for the doorbell to be accepted and discarded
  before it commits, the indices stay at 0 and no entry is read from the new ring.

Grant read and refill write in the same bank
  Socket 1 holds one cached entry in bank 0. Socket 0 has an empty cache and a refill beat whose first
  entry goes to its bank 0 slot. The beat is accepted in the same cycle as a continuation grant for
  socket 1. The grant reads bank 0 and gets socket 1's entry. The write of socket 0's bank 0 entry
  waits one cycle, socket 0's count rises only when that entry is written, and every entry of the
  beat is later granted once, in fill order. The bench releases the beat at
  16 delays after the grant's packet. Since the fetcher has two R beat
  registers, ``rready`` no longer shows how long a beat is written, so the
  bench cannot see from the ports in which trials the collision occurred.
