Integration notes
=================

The chip carries two instances of ``rxe``, one per 400 GbE port. Each is a
flat hard block with its own copy of the 25 SRAM macros. This chapter gives
what the chip's top level must provide and may rely on. Figures name the
run that made them. Run r10 is the sign-off of revision A0 (commit 2100d6a),
and the A0 views are the hand-off views that ``make views`` wrote from the
routed A0 layout of the same commit.

Clocks and resets
-----------------

``core_clk`` runs at 1.35 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 200 MHz in phase. Both resets are active
low, asserted asynchronously and released through synchronizers inside the
block, and each must stay asserted for at least 40 ns with both clocks
running. The parser, the host interface and the doorbell source must be
reset together with ``core_rst_n``, and the APB master with ``presetn``.

The pulse widths and the insertion delay below are those of the timing
models (A0 views), at an ideal transition at the clock port. The insertion
delay runs from the port to the registers' clock pins, and the top's clock
tree must be balanced against it.

.. list-table::
   :header-rows: 1

   * - port
     - period
     - shortest high and low pulse, SS
     - shortest high and low pulse, FF
     - insertion delay of a rising edge, SS (FF)
   * - ``core_clk``
     - 740.7 ps (the block alone needs 729.7 ps at SS)
     - 108.0 and 134.5 ps
     - 63.2 and 77.0 ps
     - 358 to 409 ps (228 to 265 ps)
   * - ``pclk``
     - 10 ns (the block alone needs 825.5 ps at SS)
     - 58.9 and 110.3 ps
     - 42.1 and 52.5 ps
     - 268 to 298 ps (171 to 191 ps)
   * - ``core_rst_n``, ``presetn``
     - 
     - asserted for at least 40 ns (four ``pclk`` cycles) with both clocks running
     - 
     - 

Port timing
-----------

Every input is registered inside the block. The ready and valid outputs of
the stream, doorbell and AXI ports come from a flip-flop through one AND
gate with the synchronized core reset, and every other output comes straight
from a flip-flop. The budgets below are the input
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
output loaded with 4 fF. In the hand-off SDC the mean clock arrival is
written as a ``-reference_pin`` on the port register whose clock arrival is
nearest the mean, chosen on the extracted parasitics at SS.

The timing models were written without drivers at the inputs, so each arc
takes the transition that the top's own driver gives. Their constraints are
those of the functional mode. The model writer leaves out exceptions given
with ``-to`` or ``-through``, so the one-cycle bound on ``scan_out`` and its
exemption from hold are not in the models, which are tighter than the block
there. The 123
inputs that the block never reads and outputs that it ties to a constant
(the sign-off configuration lists them) have no arc. No model is written
for scan shift, whose timing at the top uses the shift SDC with the netlist
and SPEF.

Read in OpenROAD from the netlist, SPEF and functional SDC of the A0 views,
the block's worst slack is below. Those parasitics are the flow's own
extraction, which reads the worst setup path at SS about 4 ps under
sign-off's (r10).

.. list-table::
   :header-rows: 1

   * - functional mode
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - A0 views in OpenROAD
     - +11.1 ps
     - +29.4 ps
     - +172.2 ps
     - +10.6 ps
   * - sign-off (r10)
     - +15.2 ps
     - +29.3 ps
     - +159.6 ps
     - +11.6 ps

In shift mode OpenSTA passes no clock edge through a kit clock gate whose
``SE`` is held at 1, so with the kit's Liberty the registers behind the unit
clock gates are left untimed and the shift SDC reads a worst setup slack of
+4.2 ns. The sign-off command times them (+298.2 ps at SS, r10). A top that
times shift through the block needs a clock gate model that passes the clock
while ``SE`` is high, as sign-off uses.

Pins
----

Pins are placed on the die edge, one shape each, on the layers below (A0
views, from the final DEF). Positions are the pins' centres in um from the
die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - pins
     - layers
     - span along the edge
   * - ``s_axis_*``
     - west
     - 585
     - 376 on M4, 209 on M6
     - y 71.2 to 262.3
   * - ``m_axi_wr0_*``
     - east
     - 668
     - 386 on M4, 282 on M6
     - y 154.64 to 246.3
   * - ``m_axi_wr1_*``
     - east
     - 668
     - 408 on M4, 260 on M6
     - y 62.9 to 154.57
   * - ``m_axi_rd_*``
     - north
     - 602
     - 349 on M5, 253 on M7
     - x 0.8 to 171.3
   * - ``db_*``
     - north
     - 18
     - 8 on M5, 10 on M7
     - x 144.4 to 148.8
   * - ``apb_*``
     - north
     - 85
     - 53 on M5, 32 on M7
     - x 150.1 to 171.4
   * - ``pclk``, ``presetn``
     - north
     - 2
     - M7, M5
     - x 159.6, 160.5
   * - ``core_clk``, ``core_rst_n``
     - south
     - 2
     - M7, M7
     - x 124.0, 161.3
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 34
     - 33 on M5, 1 on M7
     - x 6.6 to 205.8
   * - ``VDD``, ``VSS``
     - over the whole block
     - 29 straps each
     - M9
     - 1.9 um wide, y 1.07 to 337.24

Floorplan
---------

The outline is 211.41 x 338.31 um (71,522 um2, r10), 1.6 times as tall as
it is wide. The stream input's pins lie on the west edge, the write
masters' on the east (master 0 above master 1), and the read master,
doorbell, APB, ``pclk`` and ``presetn`` on the north. ``core_clk``,
``core_rst_n`` and the scan ports lie on the south edge. Signals route on M2
to M7. The power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9
mesh, whose M9 straps are the supply pins.

The north-east 40 x 40 um corner is a keep-out that belongs to the top
level. The die's process and voltage monitor and its sense lines are placed
there by the top-level floorplan. The block keeps the corner free of cells
and of M1 to M4 wiring, and no pin lies within 40 um of the corner on the
north or the east edge. M5 and the layers above are not kept free there, so
the monitor and its sense lines must stay on M1 to M4 inside the corner. The
lines can enter it across the north and the east edge.

The abstract blocks every layer from M1 to M9 over the whole outline, apart
from M1 to M4 in the keep-out, so that no top-level wire crosses the block.
The top routes to the pins and around the block in channels of its own.

Placing the two instances
~~~~~~~~~~~~~~~~~~~~~~~~~

Each instance is placed with its west edge towards its port's parser,
because the stream budget assumes an adjacent parser, and its east edge
towards the host interface, whose budget allows a crossing of the die. The
two instances are stacked one above the other in R0, each with its own
parser to the west. The north edge carries 707 pins and the south edge only
36, so the channel above each instance takes its read master, doorbell and
APB wiring, and the channel between the two instances serves the lower
one's north pins and the upper one's clock, reset and scan pins. The keep-out
of the lower instance opens into that channel, and the upper one's into the
channel above it.

An instance whose parser lies to its east is mirrored about its vertical
axis (MY). Its stream pins are then on the east edge, its write masters on
the west, and its keep-out in the north-west corner, where the top places
the monitor. Either orientation keeps the keep-out on the north edge, beside
the channel of the north pins.

The block's feed points (see Power) are fixed to its outline, so the bump
grid sets where an instance may stand. In R0 its lower-left corner lies
25 um left of and 25 um below a ``VDD`` bump, and in MY its lower-right
corner lies 25 um right of and 25 um below one. Two stacked instances are
therefore a multiple of 50 um apart, for example 400 um, which leaves a
channel of 61.7 um between them.

Power
-----

The block's supply pins are the M9 straps of its mesh, 29 for ``VDD`` and
29 for ``VSS``, each 1.9 um wide over the block's height. The parent feeds
each rail at bumps 50 um apart in both directions, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` at (25 + 50i, 50 + 50j) um from the
die's lower-left corner, wherever the whole pad lies on the die, which gives
28 ``VDD`` and 24 ``VSS`` pads. A pad is taken as 16 um square and joined to
every M9 strap of its net that it covers, two or three straps. The sign-off
configuration holds these feed points (448 for ``VDD`` and 384 for ``VSS``),
written from the floorplan and compared with it in the flow's checks. A
bump pattern that differs from this one needs a new drop analysis of the
block.

The block's static IR drop is judged from those feed points, at the typical
corner (0.70 V) with the workload's activity (218.1 mW, r10), 2.5 mW for
each 256x64 macro and 4 mW for the 64x256 macro. Because the drops of the
levels add, the limit of 3% per rail (21 mV) is shared between the block and
the chip's grid, package and bumps above it.

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - the block's drop (r10)
     - left for the chip, up to the feed points
   * - ``VDD``
     - 3% (21.0 mV)
     - 1.77% (12.4 mV)
     - 1.23% (8.6 mV)
   * - ``VSS``
     - 3% (21.0 mV)
     - 2.31% (16.2 mV)
     - 0.69% (4.8 mV)

Software
--------

Software must keep the contracts of the interface chapter: at least one
fill-ring entry unused, frames outstanding at most the completion ring's
size, reconfiguration only while a socket is disabled and not busy, and a
commit after every core reset before a socket is enabled.

Hand-off views
--------------

``make views`` writes the views of A0 (``build/rxe``) and of B0
(``build/b0``), each into the ``views`` folder of its layout, and reads
each set back in a fresh OpenROAD session, failing on any item. One layout
alone is ``make check-layout-views VIEWS_LAYOUT=folder``. Each view is
remade only when the content of its inputs changes. The place-and-route
tool writes every view but the GDS from the final database
(``6_final.odb``). The figures of this chapter are those of the A0 views.
B0's views, built from run r15's layout (``build/b0q``), pass the same 33
items; the chain view was added after that check ran on A0's and B0's
views, and was written for both (r15).

.. list-table::
   :header-rows: 1

   * - view
     - built from
     - checked against
   * - ``rxe.gds``
     - the layout's ``final.gds``, copied
     - equal to ``final.gds``, which r10 signed off
   * - ``rxe.lef``
     - abstract of the final database, every layer in use blocked over the
       outline, M1 to M4 opened again in the keep-out
     - each port a pin on the final DEF's side and layer, the DEF's outline,
       the supply pins on the DEF's layer, the blockage as stated
   * - ``rxe.v``
     - the final netlist without the cells that have only supply pins, which
       are fill and taps (the layout has no decaps)
     - links against the kit's LEF and slow Liberty with no warning, and for A0
       is byte for byte equal to ``6_final.v``, which r10 proved equal to the RTL
   * - ``rxe_physical.v``
     - the final netlist with fill and taps (791,891 instances), with supply
       connections
     - written from the same database as ``rxe.v``
   * - ``rxe.spef``
     - extraction of the final database with the kit's rules, which hold one
       model, so there is one extraction corner
     - reads onto ``rxe.v`` with no warning and annotates every net that has
       a load (131 outputs that drive nothing have no wire)
   * - ``rxe_func.sdc``, ``rxe_shift.sdc``
     - each mode's constraints, read on the final database with its
       extracted parasitics and the clock tree built, written back with every
       object named
     - read in plain OpenROAD on ``rxe.v`` with no warning, so no constraint
       matches nothing, and use none of the project's Tcl procedures
   * - ``rxe_ss.lib``, ``rxe_ff.lib``
     - the functional constraints without ``set_driving_cell``, on
       ``rxe.spef``, with that corner's Liberty alone in a session of its own
     - read with no warning, a pin for each port of ``rxe.v``, and an arc to
       ``core_clk`` or ``pclk`` for every port that ``rxe_func.sdc`` times
       against that clock and that reaches or leaves a register
   * - ``rxe_scan_chains.txt``
     - the 16 chains traced in the final database from each ``scan_in``
       port through SI pins, repeaters and the lockup latch to its
       ``scan_out`` port: a header line a chain, then each chain's flops in
       shift order (``scripts/write_scan_chains.tcl``)
     - its writer stops on a forked chain, a loop, a chain that ends at
       another port, or a scan flop off the chains; not read back by the
       views' check. The flow's own ``scan_chains.txt`` beside A0's layout
       has the same members and lengths in the order of the first stitch,
       from before the clock tree step reordered the chains, so this view,
       not that file, gives the shift order
