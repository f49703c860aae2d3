Integration notes
=================

The chip carries two instances of ``rxe``, one per 400 GbE port. Each is a
flat hard block with its own copy of the 25 SRAM macros. This chapter gives
what the chip's top level must provide and may rely on.

Clocks and resets
-----------------

``core_clk`` runs at 1.35 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 200 MHz in phase. Both resets are active
low, asserted asynchronously and released through synchronizers inside the
block, and each must stay asserted for at least 40 ns with both clocks
running. The parser, the host interface and the doorbell source must be
reset together with ``core_rst_n``, and the APB master with ``presetn``.

Port timing
-----------

Every port is registered inside the block. The budgets below are the input
and output delays outside the block, counted from the mean clock arrival at
the block's port registers. The top level must meet them with its own
registers and wires.

.. list-table::
   :header-rows: 1

   * - interface
     - neighbour
     - budget outside the block
   * - ``s_axis_*``
     - adjacent parser
     - 296 ps (40% of the period)
   * - ``m_axi_wr0_*``, ``m_axi_wr1_*``
     - host interface across the die
     - 370 ps (50%)
   * - ``m_axi_rd_*``, ``db_*``
     - host interface and doorbell source
     - 333 ps (45%)
   * - ``apb_*``
     - configuration bus
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - test controller, shift mode only
     - 2 ns

The block was timed with each input driven by a BUFx2_ASAP7_75t_L and each
output loaded with 4 fF.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide. The stream
input's pins lie on the west edge, the write masters' on the east (master 0
above master 1), and the read master, doorbell, APB, ``pclk`` and
``presetn`` on the north. ``core_clk``, ``core_rst_n`` and the scan ports
lie on the south edge. The north-east 40 x 40 um corner is kept free of
cells and of M1 to M4 wiring for the die's process and voltage monitor and
its sense lines, which the top-level floorplan places there. No pin lies
within 40 um of that corner. Signals route on M1 to M7. The block's supply
pins are on the M8 and M9 mesh.

Power
-----

The block's static IR drop is judged from the parent's feed points on the
M8 and M9 mesh, with 2.5 mW for each 256x64 macro and 4 mW for the 64x256
macro. Because the drops of the levels add, the limit of 3% per rail is
shared between the block and the chip's grid above it. The block's own
share is reported with each sign-off run.

Software
--------

Software must keep the contracts of the interface chapter: at least one
fill-ring entry unused, frames outstanding at most the completion ring's
size, reconfiguration only while a socket is disabled and not busy, and a
commit after every core reset before a socket is enabled.
