r01: first synthesis at full size
=================================

The first drafts of all eleven units, at LANES = 4, were synthesized flat and
with hierarchy kept, before the RTL was first committed. The netlist had
203,985 cells and 46,366 registers against the planned 85,000 cells, and the
sign-off command fits this machine only up to about 110,000 synthesized cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - lane with rotator, each of 4
     - 23,258
     - 5,512
   * - completion writer
     - 39,132
     - 9,846
   * - refill fetcher
     - 18,426
     - 2,699
   * - stream input
     - 14,690
     - 4,035
   * - allocator
     - 9,755
     - 1,356
   * - write master, each of 2
     - 6,500
     - 1,572

The registers showed where the size went: packet record queues of 32
entries a lane (2,816 flops), a four-beat completion buffer and an
eight-entry descriptor buffer (3,072), per-socket write tags (1,024), header
and end queues of 64 entries (3,264), a four-beat lane FIFO with 64 strobe
bits an entry, and rotator stages with hold multiplexers on every bit. The
allocator and refill fetcher also carried 64 parallel copies of their
per-socket update logic.

The fix kept every function and rate: queues cut to what the rates need,
strobes stored as byte bounds, the rotator as a two-stage log shifter that
writes the FIFO directly, clock gates on wide register groups in place of
hold multiplexers, one update port on the selected socket, and busy tracking
by epoch. The synthesis of commit 3b843ea gave 118,534 cells and 31,790
registers (r02).
