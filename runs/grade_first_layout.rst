Grade first layout
==================

The first layout of the 1 GHz grade (Sapele-PQS 1 GHz Speed Grade) ran both levels from
synthesis to GDS at 1.000 ns with ``make GRADE=_1000 tile-final tile-views`` and then
``top-final``. Its settings stand in flow/pqs_tile_1000/config.mk and
flow/pqs_top_1000/config.mk, and the constraints read the grade's period and budgets from them.
The tile took about a minute from synthesis to views and the top about five minutes, at 8 and
6 threads.

Tile
----

Synthesis at 1.0 ns with the 850 MHz thresholds (RVT first, LVT) met the clock by its layout
estimate with 4 ps to spare and 16,723 cells, 95 more than at 1.176 ns. LVT flops (LVT first)
met it with 1 ps and LVT, RVT and SLVT with 0 ps, so the tile kept the 850 MHz mix. The die came
out at the 850 MHz outline, 108.540 x 72.360 um. The routed tile::

   clock at slow: 5938 registers, insertion mean 171.4 ps, 166.6 to 179.6 ps, skew 13.0 ps
   setup at slow: worst 29.5 ps, total 0.0 ps
   hold at fast: worst 9.9 ps, total 0.0 ps
   cells 18393, area 3608.3 um2, utilization of the L 61.3%
   threshold R: 17273 cells, 93.9%
   threshold L: 1120 cells, 6.1%
   router violations: 0

Top
---

The top's synthesis reads the patched RTL of release 1.2 and the grade tile's slow view. Its
first global placement stopped in the clamp buffer step: timing-driven placement had split
a bank's 117 clamp enables over repeaters. The enable nets are now held through global
placement and released when each bank gets its own buffer. The 850 MHz top and tile, rebuilt
with that change and the others of this run in a scratch folder, gave the same final DEFs byte
for byte.

.. list-table::
   :header-rows: 1

   * - Thresholds (flops first)
     - Placement WNS (ps)
     - Global route WNS (ps)
     - Overflow (gcells)
   * - RVT, LVT
     - -139.2
     - +3.1
     - 29
   * - RVT, LVT, SLVT
     - +10.5
     - +17.1
     - 1
   * - LVT, RVT, SLVT
     - \-
     - +5.8
     - 10
   * - RVT, LVT, SLVT, spine at 15% cells
     - \-
     - +23.3
     - 6

With RVT and LVT alone the worst placed path ran from the west hub's relay to the extract
FIFO of stream 3 in the centre hub, through four rebuffered INVx1 and INVx2 stages with up to
350 ps of slew. After global route the overflow lay in one gcell column at x = 172.7 um, at the
west mouth of the centre hub, where a VDD strap on M5 and its vias down to the rails take part
of the spine's horizontal tracks. With SLVT, repair speeds the hub-to-hub paths by threshold
rather than by buffers, 4.1% of the cells are SLVT, and one gcell edge at x = 129.4 um stayed a
track over its adjusted capacity. The router reported free tracks on that edge. LVT flops and a
lower cap on the spine's cells were tried once each and routed worse, so neither was kept.

The grade's flow starts detailed routing from an overflow of at most 1 (PQS_ROUTE_OVERFLOW in
the top's grade configuration). Detailed routing of that layout ended with no violation, and
the routed layout's hold repair then added its buffers and routed again clean::

   Padded slow: setup WNS 29.4 ps, hold WNS 27.3 ps, hold TNS 0.0 ps
   Padded fast: setup WNS 219.0 ps, hold WNS 9.1 ps, hold TNS 0.0 ps
   slow setup WNS 20.6 ps, TNS 0.0 ps; hold WNS 22.0 ps, TNS 0.0 ps
   fast setup WNS 215.3 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
   cells 33035, clock tree 742, hold buffers 1022

The fill step of that repair first stopped with no filler for the SLVT implant: the fill
cells now follow the top's thresholds.

The top's registers arrive 377.6 to 407.0 ps after the clock pin at SS, the port registers
-7.3 to +8.3 ps from their mean, and the tiles' registers -3.7 to +4.1 ps from it. At FF the
tiles' registers are 8.3 to 16.7 ps after the top's mean.

Not run here: sign-off of either level, flat timing and the project's checks, which the grade's
first sign-off covers.
