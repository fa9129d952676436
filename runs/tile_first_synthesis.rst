Tile first synthesis
====================

The first synthesis of the complete tile RTL at SS, with flops mapped only to scan-swappable
DFFHQN cells and registers kept by name, gave these counts. The BANKS = 1 count came from a
parameter override in a scratch build folder.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Cells
     - Flops
     - Area (um2)
   * - 2
     - 16,920
     - 5,984
     - 2,962
   * - 1
     - 10,915
     - 3,578
     - 1,830

Both counts are below the planned 27,000 cells a tile, because ASAP7's flops and muxes map
to fewer cells than the plan assumed. Two banks come nearer 27,000, so BANKS stays at 2, and
the tile bench's workload gives 850.3 Mops with it against about 740 with one bank. No logic
was added to reach the planned size. The tile outline is derived from this area instead of
the plan's estimate (see the first placement).

The RTL then grew to 6,006 flops, one over the 6,000 that four chains of 1,500 can hold, and
the layout flow's stitch stopped::

   [ERROR FLW-0921] Chain 3 has 1501 flops, over 1500

The spill queue's bucket field was removed (the bucket is computed from the key when the
queue head is loaded) and a redundant write pointer derived, which gave 5,938 flops and
16,628 cells. The synthesis estimate still meets 1,176 ps, with no time to spare.
