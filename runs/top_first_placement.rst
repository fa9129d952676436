Top first placement and global route
====================================

The top was placed with the tile's abstract views from the placed tile: eight tiles in two
mirrored rows, die 470.0 x 156.6 um, channels of 11.94 and 11.95 um and a spine of 11.88 um.
The placers treat a macro as its bounding box, so the rows are cut around each tile's L and
the tiles are taken out of the placers' view while they run. Fences hold every clamp bank
and notch register set inside its own notch, and the outer hubs' relays in their hubs.

Placed timing at SS with ideal clocks was -19.4 ps, on one endpoint::

   ext2_ready -> g_extract[2].u_fifo ring count

The extract FIFO's count adder follows ext_ready after the 590 ps port budget. Two other
causes were found in the RTL on the way: the configuration reaches all eight tiles from one
register over about 170 um (-70 to -180 ps), and one iso_n flop drives all 936 clamps
(-650 ps before a buffer per clamp bank was added in the layout). All three go back to the
RTL as register and select changes.

Global route of the spine, as the plan asks at the first top placement:

.. list-table::
   :header-rows: 1

   * - Part
     - Overflowing gcells
     - Overflow
   * - west hub
     - 38
     - 64
   * - spine, west to centre
     - 44
     - 106
   * - centre hub, east hub, spine east
     - 0
     - 0

Total overflow is 174 (M2 66, M4 56, M6 45), at 16.7% mean usage. The hotspot is the west
hub's exit into the spine, where both west tiles bring their spill and refill links to the
spine end of the notch's vertical edge. The next run moves those pins along the edge.
Timing after the clock tree from this run is not used: the placed tile's view shows about
820 fF on its clock pin, which gave a tree of 1.5 ns latency.
