r02: LANES against size
=======================

The RTL of commit 3b843ea was synthesized at each accepted LANES value, flat,
at the slow corner.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - packet rate at 1.35 GHz
   * - 2
     - 82,135
     - 22,635
     - 338 Mpps
   * - 3
     - 99,175
     - 27,225
     - 506 Mpps
   * - 4
     - 118,534
     - 31,790
     - 675 Mpps
   * - 5
     - 131,104
     - 36,380
     - 844 Mpps

Two lanes come nearest the planned 85,000 cells, but only four or more meet
the minimum-frame rate of 400 GbE (595 Mpps), which is the block's function.
LANES stays at 4, and the planned size is corrected to the measured count of
about 118,000 cells. The lanes are 54,000 of those cells. The locked planned
size in the limits (170,000 cells) differs from the requirements' 85,000 and
is listed in signoff/pending.
