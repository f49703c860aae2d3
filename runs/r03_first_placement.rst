r03: first placement of the full-size block
===========================================

Commit 34bba55 was taken through synthesis, floorplan, power grid, scan swap
and stitch, placement and repair, with 8 threads.

The outline is 209.9 x 335.9 um (1.6:1), sized for 56% from 20,410 um2 of
scan-netlist cells and 18,410 um2 of macros. The staging wall stands in three
columns on the west side, the fill cache pairs in the north band, the ring
state macro below the north-east keep-out and the completion macros in the
south-east. 31,786 flops were stitched into 16 chains of 1,986 to 1,987.

.. image:: r03_place.png

Setup is met in both modes with ideal clocks. The worst functional path runs
from the stream input's write pointer through the staging buffer's release
logic (the consumed-flag scan) to ``u_staging.stage_rel_ptr``:

::

   Startpoint: u_stream_in.write_pointer[4]$_SDFFE_PP0P_
   Endpoint: u_staging.stage_rel_ptr[1]$_SDFF_PP0_
                                656.0   data arrival time
                                693.9   data required time
                                 37.9   slack (MET)

The hold misses of up to 8.2 ps are on port input flops (``u_stream_in.in_keep``,
``u_refill.beat_frames``), whose minimum input delay is 0 under ideal clocks;
they belong to the clock tree stage, where the tree's insertion delay and hold
repair act. Global routing after placement reached no overflow in three extra
iterations, with 19.3% of the routing resources used and the tightest spot at
115% of what detailed routing can fill, near the east edge at
(204, 157) um, where the write master pins enter.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - +37.9
     - 0
     - -8.2
     - -4,096
   * - shift
     - +338.3
     - 0
     - -8.2
     - -4,096

The SLVT share after placement was 7.4% (9,079 of 122,834 logic cells, taps
and fill excluded), against the limit of 25%. Not run: clock tree, routing,
extraction and sign-off timing.
