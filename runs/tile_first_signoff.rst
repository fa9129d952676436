Tile first sign-off
===================

The tile was taken from placement to GDS and through a whole sign-off run. Two steps of
the flow needed changes before the layout looked closed.

The first clock tree, built of RVT buffers, reached its last register 272 ps after the
clock pin at SS, against the 250 ps budget. The tree now uses LVT buffers, is built with a
skew bound of 25 ps and a slew bound of 45 ps, and estimates its wires on M5. The bank
fences are removed before the tree is built, so the legalizer keeps new clock and hold
buffers next to the logic they serve.

The first detailed routes left 474 and then 711 violations, every one at a pin touching the
notch's routing obstruction. The obstruction now leaves two track pitches clear at each
pin's outer end on the pin's layer, and the router reports none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS
     - +66.1 ps, TNS 0
     - 0
   * - Hold slack, FF
     - +8.7 ps, TNS 0
     - 0
   * - Clock insertion from the clk pin, SS, sign-off's mean arrival at the registers
     - 188.5 ps (port registers 195.8 ps at the latest)
     - 250 ps
   * - Clock insertion from the clk pin, SS, all registers in the timing views (mean, range)
     - 173.8 ps (167.6 to 181.4)
     - 250 ps
   * - Clock skew
     - 13.5 ps
     -
   * - Clock slew at TT
     - 32.2 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 0.164%, 0.150%
     - 0.6%
   * - Power at TT, workload window
     - 4.31 mW
     -
   * - Router violations, global-route overflow
     - 0, 0
     - 0
   * - SLVT share of cells
     - 0% (RVT 94.1%, LVT 5.9%)
     - 28%
   * - Cell area at floorplan, flops at scan-flop area
     - 3,377.0 um2, 57.3% of the L
     - 58% target
   * - Cell area of the routed tile
     - 3,647.4 um2, 61.9% of the L
     -

From the run's report::

   PASS  slack        30 of 30 items passed, 238 s
   PASS  ir           2 of 2 items passed, 416 s
   PASS  drc          3 of 3 items passed, 594 s
           note: the deck ran on 36 of the die's 88 windows; --seed draws others
           note: 19556 markers lie in 10 rules that stock blocks break too, and are not judged
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pqs_tile (not signed off): 27 passed; failed: record

The run was made with ``--record`` and wrote the tile's rows of runs/signoff.csv, so its
only failure was the pending row that the record replaces. The DRC deck judged 36 of the
die's 88 windows, and the other 52 went unchecked. Hold at FF leaves 8.7 ps. Flat timing
across both levels, with this tile's netlist and parasitics in all eight places, was run
later and is recorded with Top second sign-off.

The whole run was repeated on the same layout with the tile bench's added run of a refill
mark of 0 (sign-off 1.6d, recorded with --record). It gave SIGNOFF PASS with 27 checks, the
same slack, 100% of 322 lines and 127 branches covered, and 30 of 30 and 19 of 20 mutants
caught. The survivor resets bit 3 of the spill queue's read pointer and is listed with the
project's weak points.

The repeated run's report (build/signoff/pqs_tile/report.json) gives the table's slack,
clock, IR, power and router figures unchanged. The two insertion figures are measured
apart. Sign-off takes the mean clock arrival at the registers with its own extraction and
5% OCV (clock_arrival_clk_func_SS_ns in that report). The timing views
(``make tile-views``, file pqs_tile_insertion.txt) take every register's arrival midway between
early and late on the layout flow's extraction, with no derate, and the top's flow
balances its tree with that figure. The floorplan area comes from the layout flow's
floorplan log, the threshold shares from its final summary, and the routed cell area from
sign-off.
