Tile first placement
====================

The tile was placed on its L at 850 MHz from the first run, with scan flops swapped in
after the floorplan, four chains stitched by location after global placement and the RTL's
clock gates in place. The outline comes from the synthesized area at 58% of the L, snapped
to rows and sites::

   Tile die 108.540 x 72.360 um, notch 54.270 x 36.180 um, utilization of the L 57.85%

The banks are fenced into their arms, the roots near the inner corner. Placed timing at SS
with 5% OCV and 35 ps uncertainty, placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - +39.8
     - u_intake count difference to the bank 0 root entry
     - bank choice feeds stage 0's compares and the root write select in one cycle
   * - +46.9
     - u_spill bucket counts to the request slot
     - lowest non-empty bucket search
   * - +72.5
     - bank level-4 position to the level-4 entry write
     - deepest level's read mux and compares

No RTL change was needed for the 5% target (worst slack at least -59 ps).

Tile placement, 5,938 flops
---------------------------

After the flop reduction the same flow gave +37.9 ps, TNS 0 and hold +16.6 ps, with cell area 3,473 um2
(59.0% of the L's 5,890.5 um2), RVT 97.4% and LVT 2.6% of cells, no SLVT, and four chains of
1,484 and 1,485 flops. The floorplan check passes on that DEF. Not yet run: the clock tree,
routing, the fast corner and the power grid's drop.
