Top first sign-off
==================

The second top run started from the RTL with the notch registers for configuration and
clamp enable and the register hold-off, and from the tile views of the routed tile. Its
first placement overflowed 1,643 gcells in global route, against 174 in the first run. The
fences of the notches and hubs were exclusive, so every cell that serves a hub but belongs
to no fence (about 110 clock buffers, repair buffers and the tie cells of each tile's unused
refill bits) was pushed into the spine's first free rows, and 569 nets crossed the west
hub's mouth against about 500 tracks. The fences now turn inclusive after global placement
and the tie cells join their notch's fence. That left 383 nets at the west mouth and one
overflowing gcell at u_tile_1's notch corner, and the router then finished with no
violation of its own.

A buffered trunk runs from the spine to the eight tile clock gates, and the top's own tree
is balanced so that each tile's pin leads the top's registers by the tile's insertion delay.
An ECO stage on the routed database splits the wide scan-enable nets and adds hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Placed setup slack, SS
     - -19.4 ps
     - -3.2 ps
   * - Global-route overflow
     - 174
     - 1
   * - Sign-off setup, func, SS
     - \-
     - +73.1 ps
   * - Sign-off hold, FF
     - \-
     - +4.6 ps
   * - Port registers from the mean, SS
     - \-
     - -3.4 to +9.3 ps
   * - Cells (final)
     - \-
     - 26,632, with 876 clock-tree cells and 1,727 hold buffers
   * - Power, workload
     - \-
     - 43.8 mW

The whole sign-off run passed 21 checks, among them slack, clocks, electrical, IR, DRC, LVS,
levels and goals, and failed on these::

   FAIL  placement    check_placement: overlap (267): u_tile_0 (pqs_tile) overlaps FILLER_267_1997
   FAIL  macros       75768 overlaps: u_tile_0 and FILLER_136_1017 at (54.918, 36.72)
   FAIL  structure    32 combinational loops not listed: (clamped_output_0), ...
   FAIL  routing      rules/Metal_Spacing/M4: 2276 ... _0886_ and inst:u_tile_2 at 295.217 66.972 um
   FAIL  gatesim      final/test=test_mode,seed=6: ext3 returned vertex 58450 key 5330 in state 0
   SIGNOFF FAIL pqs_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, routing, record

The overlaps are the top's cells in the notches, which the check reads against the tiles'
bounding boxes. The loops come from the clamp buffer step, which leaves the port names of
the clamped scan outputs on inner nets. The router markers lie on the tiles' edges, where the
flow routed against its run-time copy of the tile LEF and sign-off checks against the tile
LEF itself. The gate simulation failure is the bench's: its test_mode run raises scan_en with
the clocks running and expects the queue to survive. Each stands in the pending list.
