=====================================
Sapele-PQS 1 GHz Speed Grade
=====================================

The 1 GHz grade is the release 1.2 scheduler built again for a part whose core
clock runs at 1.000 ns instead of 1.176 ns. It has two sign-off levels,
pqs_tile_1000 and pqs_top_1000, beside the 850 MHz levels pqs_tile and
pqs_top_eco. The function, the testbench, the floorplan and the names are those
of release 1.2. The grade gets its speed from the threshold mix, sizing,
placement, the clock tree and repair, not from new logic.

What the grade keeps
====================

.. list-table::
   :header-rows: 1

   * - Item
     - 1 GHz grade
   * - RTL
     - rtl/ with the ECO patch eco/tile_reset.patch applied to a copy by make,
       as the ECO top's synthesis does. The tile is rtl/ as it stands.
   * - Testbench
     - The tile bench and the ECO top's bench (eleven locked runs and
       leave_scan, the crossing run in its variant) at +period_ns=1.0
   * - Names
     - Clocks clk and fabric_clk, modes func, func_off and shift, port
       prefixes, tile instances u_tile_0 to u_tile_7. The tile cell is still
       called pqs_tile.
   * - Floorplan
     - The 850 MHz outlines (tile 108.540 x 72.360 um, top 470.016 x
       156.600 um), tile places, 12 um channels and spine, notch, pin sides and
       order, bump map, rails and grid, but for the rail vias that the top's
       grid leaves out in the spine (section Thresholds)
   * - Fabric clock and scan shift
     - 2.5 ns and 10 ns
   * - Spare cells
     - none at 850 MHz; the grade's tile and top carry spare clusters for
       fixes in metal alone (the Sapele-PQS Spare Cells, 1 GHz Grade)

The tile's die is sized from its netlist by the floorplan script. The grade's
netlist comes out within the same snapping step, so the die is the same; the
die_area_um2 goal of 7,854.0 um2 fails the level if it ever grows.

Period and budgets
==================

Every budget below is counted from the mean clock arrival at the level's
registers, as in the 850 MHz part.

.. list-table::
   :header-rows: 1

   * - Budget
     - 850 MHz
     - 1 GHz
     - Derivation
   * - Core period
     - 1.176 ns
     - 1.000 ns
     - the grade
   * - Insert streams
     - 640 ps
     - 545 ps
     - 640 x 1.000 / 1.176 = 544.2, rounded up
   * - Extract streams
     - 590 ps
     - 502 ps
     - 590 x 1.000 / 1.176 = 501.7, rounded up
   * - Memory link, each way
     - 530 ps
     - 451 ps
     - 530 x 1.000 / 1.176 = 450.7, rounded up
   * - AHB-Lite
     - 1.0 ns
     - 1.0 ns
     - fabric clock unchanged
   * - Tile ports, each way
     - 300 ps
     - 255 ps
     - 300 x 1.000 / 1.176 = 255.1
   * - Scan ports, shift
     - 40% of 10 ns
     - 40% of 10 ns
     - shift period unchanged

The tile's budget is the time left outside the tile for the top's notch
registers, clamps and wires, which need about 100 ps at SS. At 255 ps that
leaves 155 ps of margin for the top and 745 ps inside the tile, against 876 ps at
850 MHz. The top's budgets are rounded up, which gives the chip integrator the
extra picosecond. The tile's budget splits time between two levels that are
both signed off against it, so it is rounded to the nearest picosecond.

The grade's settings stand in flow/pqs_tile_1000/config.mk and
flow/pqs_top_1000/config.mk. The constraints read the period and budgets from
them (PQS_CORE_PERIOD, PQS_TILE_PORT_BUDGET, PQS_INSERT_BUDGET,
PQS_EXTRACT_BUDGET, PQS_MEMORY_BUDGET), and the 850 MHz values stand as
defaults in the constraints themselves. Sign-off passes the same values through
the modes' vars in signoff/pqs_tile_1000.toml and signoff/pqs_top_1000.toml.

Clock insertion and skew
========================

The specification bounds the tile's insertion from its clock pin to its
registers at 250 ps at SS, and keeps every register on a port path within 30 ps
of the mean arrival that the port budgets count from. Both bounds scale with the
period, rounded down: 212 ps and 25 ps for the grade, at SS, which the project's
clock check applies to pqs_tile_1000 and pqs_top_1000. The 5% OCV derate acts on
the clock paths beyond their common point, so a deep tree also costs setup; the
sign-off timing carries that derate.

The tile's tree is built of LVT buffers with a skew bound of 25 ps, as at
850 MHz. The first layout's tile reached its registers 149.6 to 162.6 ps after
the clock pin at SS and 85.5 to 97.2 ps at FF by its timing views (run Grade
first layout), 20 ps and 12 ps less than the 850 MHz tile. The top reads the
insertion from the views and balances each tile's registers to within 8 ps of
its own mean arrival at SS. Its port registers were within -7.3 to +8.3 ps of
that mean at SS.

The views first measured the insertion from an ideal edge at the tile's clock
pin. In the block the notch's clock gate, an ICGx1, drives that pin with about
50 to 70 ps of slew at SS, which makes the tile's tree 10 to 12 ps slower than
the views said. The top's balance then left the tiles' registers that much
later than its own, and flat timing, which counts the ports from the mean
arrival of all the block's registers, most of them in the tiles, read the
insert ports 18 ps worse than the top's own sign-off (+4.3 against +22.9 ps, run
Release 1.3). The grade's views now measure the insertion behind an ICGx1 on the
pin (TILE_CLOCK_DRIVER): 164.6 ps at SS for the tile of run Grade spares,
against 154.3 ps from an ideal edge on the tile of run Release 1.3.

The balance buffers also move the two sides in coarse steps: one BUFx16f
ahead of every trunk moves the tiles' registers some 30 ps. With the corrected
insertion the balance stopped at +8.2 ps at the placement's estimate, and flat
timing read the insert ports 12 ps worse than the top's own sign-off. The
grade's balance tries five buffer sizes on every trunk, on one trunk and on two
(TOP_CLOCK_BALANCE_CELLS) and stops within 4 ps (TOP_CLOCK_BALANCE). It reached
-0.4 ps with a BUFx12f ahead of the west and centre trunks, and the final
layout's tiles lie from -18.7 ps (east) to +16.0 ps (west) of the top's mean at
SS by the flow's report, +0.7 ps on average. Flat timing then reads the insert
ports at +13.1 ps (func) and +10.2 ps (func_off) at SS, against +17.6 ps at the
top's own sign-off (run Grade spares).

At FF the tiles' registers are clocked 8 to 17 ps after the top's mean, because
the balance is set at SS, where the top's deeper tree has more delay than the
tile's. A path from the top into a tile is captured that much later and loses
that much hold at FF; a path out of a tile gains it. The top is timed with the
tile's FF view, whose arcs carry the tile's own insertion, so the top's hold
repair sees the loss. The project's flat timing across the hierarchy judges it
again on the final netlists of both levels, path by path, and the hold of paths
into the tiles is read from it at FF.

Hold
====

Faster cells shorten both clock-to-output and the data paths, so hold at FF
does not improve with the period. Hold is repaired as at 850 MHz: in the tile
with a margin of 10 ps at both corners behind the tree and on the global route,
because hold inside a tile reads a few picoseconds worse in flat timing than in
the tile alone; at the top once, on the routed and extracted wires. The grade's
margin is +5 ps at FF at both levels, and hold at least 0 in flat timing across
the hierarchy in every mode.

The top's repair on the routed wires read the constraints before the wires, so
the register that its port budgets counted from was another than sign-off's.
With the spare clusters fixed among the new cells, it padded hold to 8 ps and
sign-off read +3.3 ps. The grade's repair reads the constraints again after the
wires (TOP_SDC_ON_WIRES) and pads to 15 ps (TOP_ECO_HOLD_MARGIN), and sign-off
reads +10.8 ps at FF with 1,734 hold buffers by the added-cell report (run
Grade spares).

Thresholds
==========

The tile keeps the 850 MHz mix: RVT first, so that flops and clock cells come
from it, and LVT for synthesis and repair. With it, the tile's first layout at
1.0 ns met setup by 29.5 ps at SS after routing (the grade's margin is 10 ps),
with 94% RVT, 6% LVT and no SLVT.

The top adds SLVT for synthesis and repair, behind RVT and LVT. With RVT and LVT
alone its setup after global route was 3.1 ps at SS, and repair's buffers on the
long paths between the west and centre hubs overflowed 29 gcells of the spine
at the centre hub's mouth. With SLVT, repair speeds those paths by threshold
rather than by buffers: setup after global route was 17.1 ps, and one gcell edge
stayed a track over its adjusted capacity, on which the global router reports
free tracks. Detailed routing of that layout ended with no violation, so
release 1.3 started the grade's detailed routing at an overflow of at most 1.
Flops stay RVT at both levels: LVT flops were tried at the top and gave 5.8 ps
after global route and an overflow of 10.

The overflowing edges lie on the columns of the top's M5 straps in the spine.
Each strap carries a via stack down to the rails at every row, and its M3 and
M4 pads take about a third of the M4 tracks across the column. Every horizontal
wire between two hubs crosses each column, so the column next to a hub's mouth,
where the hub's whole fan of wires turns, overflowed (45 gcells on the netlist
of run Grade spares). The grade's grid takes the rail vias off the M5 straps in
the spine within 12 um of each hub's edge, and off every other rail further
in, so that each rail is still fed every 10.8 um. The global route of both
levels then has no overflow, and the grade starts detailed routing at 0
(PQS_ROUTE_OVERFLOW), as the 850 MHz part does.

The project's target check holds SLVT to at most 28% of the cells at each level
and for the block. The first top layout used SLVT for about 4% of its cells.
The release 1.1 bounds on the top stay: at most 37,000 cells without taps, fill
and decap, and at most 2,700 hold buffers. The first top layout had 33,366 such cells
and 1,071 hold buffers by the added-cell report (run Grade first sign-off), and
the layout with spares 35,090, of them 1,044 spares and ties, and 1,734 hold
buffers (run Grade spares).
By the kit's TT Liberty an SLVT inverter leaks about 100 times as much as an
RVT one and 10 times as much as an LVT one, so leakage per threshold is
recorded beside the power.

Power and drop
==============

Release 1.2 recorded 44.67 mW at TT for the block, 6.57 pJ per operation at
6,800 Mops. That figure is the mean of the whole workload run, register set-up
and prefill included. Over the workload's steady window, which the top's
sign-off now takes, the released ECO top draws 47.98 mW (its own cells
13.52 mW, the eight tiles 34.47 mW), 7.06 pJ per operation. At 1.000 ns dynamic
power scales by 1.176, which gives about 56 mW before the SLVT cells' leakage.
The grade's run record gives its measured power for each level and the block,
the energy per operation, and the leakage per threshold, beside release 1.2's
figures by both windows.

The drop limits are the shares of 2.4% that 3% at 1.25 times peak power leaves
at peak: 0.6% in the tile, 1.8% per rail at the top, and 1.62% for VDD_PQ at the
top by the project's own 10% margin on its share. The 850 MHz tile drops 0.164%
on VDD and 0.150% on VSS over its steady window. At the top over the steady
window the released ECO drops 1.27% on VDD, 0.87% on VDD_PQ and 0.78% on VSS.
Scaled by 1.176 these become about 0.19% and 0.18% in the tile and 1.49%, 1.02%
and 0.92% at the top, inside every share, so the grid stays as it is. VDD keeps
the least headroom, a factor of 1.21, and the grade's leakage comes on top. The
drops are judged at the grade's own measured power, leakage included.

Both levels take power and drop over the workload's steady window. The tile's
steady traffic runs from cycle 843 to 6,848, which is 843 to 6,848 ns at 1.0 ns,
and its window is 850 to 6,840 ns. The top's window is named by the bench's own
figures steady_start_ns and steady_end_ns.

Throughput
==========

The bench counts operations per cycle, so the throughput bars scale with the
clock: bench_mops of at least 1,000 for the tile and 8,000 for the block, and
bench_mops_random of at least 7,991 for the block. One operation per cycle and
tile is 8 / 1.176 ns = 6,802.7 Mops at 850 MHz, so the 850 MHz bar of 6,795
lets 0.11% of the random-vertex window's operation slots go unused, and the
same share at 8,000 Mops gives 7,991. The bench's random-vertex window is a
sustained 20,000 cycles, 160,000 slots. At 1.0 ns the tile and block workload
runs give 1,000 and 8,000 Mops at seed 1. The random-vertex goal is missed: over
seeds 1 to 64 the run gives 7,976.5 to 7,999.1 Mops in the sign-off command's
bench build, under 7,991 at 18 seeds, for the cause that the Specification gives
in section Verification (run Sustained random vertices); seed 1, which sign-off
runs, gives 7,998.5. The tile bench's periodic and refill runs keep their bars of
850 Mops, which at 1 GHz are weaker than one operation per cycle. Those runs
hold the tile at full strength only through the 850 MHz level on the same RTL.

Checks
======

Every check of the 850 MHz levels runs on the grade too: sign-off of both
levels in every mode, the clamp check on the grade's final netlist against the
UPF, the power-down and restart simulation, the four-state run, scan shift
through all 40 chains, coverage, mutants, flat timing across the hierarchy in
every mode, and the notch, layer and channel checks. The grade's top is judged
against its own tile run (the macro's report), so that the levels check reads
pqs_tile_1000 and not pqs_tile.

Verdicts
========

pqs_tile_1000 must give SIGNOFF PASS. pqs_top_1000 must give SIGNOFF PASS, or
OPEN on nothing but the two 'tool:' rows of release 1.2 (placement and macros,
which compare the tiles' bounding boxes while the top's cells stand in the
notches by design), shown to hold for the grade's layout as for release 1.2.

Both grades' tiles are the cell pqs_tile, because the top's RTL instantiates the
module by that name. Each grade's flow reads its own tile's views and GDS from
its own build folder, and the grade's top names the pqs_tile_1000 views, GDS and
sign-off report in its sign-off configuration. The sign-off command's levels
check then fails the top unless the tile GDS that it merges is the one that
pqs_tile_1000 signed off.

Run time
========

The 850 MHz part's make signoff took 125 minutes (run Release 1.2), most of it
in the top's DRC and in the gate simulations. Layout of either level takes one
to five minutes. The grade adds one tile sign-off, one top sign-off and the
crossing variant, and its project checks. make signoff runs the two grades in
lanes side by side, and the grade's lane took 94 minutes beside the other (run
Release 1.3 attempt). A top's whole sign-off run needs up to 18 GB, and two of
them side by side were more than the machine's memory, so the lanes' whole
sign-off runs take turns while their layouts and checks overlap. So run, make
signoff took 168 minutes for both grades, the grade's lane 163 of them, and
make handoff then found every view up to date (run Release 1.3).
