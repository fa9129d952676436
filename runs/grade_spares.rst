Grade spares
============

The 1 GHz grade's tile and top were laid out again with spare cells (Sapele-PQS
Spare Cells, 1 GHz Grade), and the grade's three open layout items of release 1.3
were worked in the same layouts: the flat timing of the insert ports, the
overflowing gcell edge of the top's spine, and the third mutant survivor (run
Grade mutant trace). Both levels then had a whole sign-off run, recorded with
--record, and the project's checks of the grade. The 850 MHz part keeps its
settings. Rebuilt with the changed scripts on the working build, its tile views,
the frozen top's final DEF (from synthesis on) and the ECO top's final DEF came
out byte for byte as in run Release 1.3.

Spares
------

The spare stage runs behind the clock tree and the repair behind it. Added after
global placement, the clusters moved the tile's placement so much that its tree
came out 39 ps deeper at SS (insertion 210.2 ps by the flow's report, against
171.4 ps in release 1.3), and 14 ps deeper when added after detailed placement.
Behind the tree the insertion was 171.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure (make check-spares, scripts/spare_list.py)
     - pqs_tile_1000
     - pqs_top_1000
   * - Clusters, spares, ties
     - 44, 440, 88
     - 87, 870, 174
   * - Spares per other cell (at least 1%)
     - 2.39% of 18,421
     - 2.56% of 34,046
   * - Spare and tie area (at most 2% of the cell area)
     - 55.2 um2, 1.51%
     - 109.1 um2, 1.87%
   * - Farthest logic cell from every cell of a cluster (D)
     - 13.7 um (17 um)
     - 19.5 um (23 um), 773 channel and spine repair buffers left out
   * - Utilization of the tile's L, with and without spares (58% planned)
     - 62.22% and 61.28% in the final layout
     - \-
   * - Leakage of spares and ties at TT
     - 0.626 uW
     - 1.238 uW

The top's first placement of the spares, with a site every 2 um, reached 2.00%
of the cell area on one layout and stopped at the stage's own bar; sites every
1 um took 87. Sign-off read no fault of the spares in any check: equivalence,
structure, crossings, the netlist against the RTL and the gate simulations
passed with every spare input tied and every output open. The project's clock
check first failed both levels on the spare flops' clock pins, which have no
clock arrival (44 in the tile, 87 at the top); it now lists a clock pin held by
a tie cell apart and passes it only on a spare flop, and its bad case holds a
functional flop's clock. The scan shift simulations of all 40 chains, the
four-state and power-down runs, the clamp, target, IR, notch and spare checks
passed on the final layouts (make grade-project-checks).

Spine overflow
--------------

The top's global route overflowed 45 gcells on this netlist, all on the spine's
M4 at the columns of the M5 straps, at x = 124.5, 129.9, 167.7 and 173.1 um and
so on, the column next to each hub's mouth the worst::

   capacity:15 usage:17 (172.7100, 81.5100) - (173.2800, 82.0800)
   VDD via VIA34_1_2_58_52 173.054 78.013 173.146 78.047
   VDD via VIA45_1_2_58_58 173.04 78.007 173.16 78.053

Each strap carries a via stack to the rails at every row, whose M3 and M4 pads
block about a third of the M4 tracks across the column. Release 1.3's single
overflowing edge, at x = 129.4 um, lies on the same kind of column. The grade's
grid now takes the rail vias off the M5 straps in the spine within 12 um of
each hub's edge and off every other rail further in (2,296 vias and pads), and
the global route of both levels ends with no overflow. The first form also took
the vias off 12 um into the hubs, and sign-off's IR check failed it (VDD 2.54%,
VSS 2.96% at the mouths); the hubs keep all their vias now.

Flat timing
-----------

The grade's flat timing read the insert ports 18 ps worse than the top's own
sign-off in release 1.3. Flat timing counts the port budgets from the register
nearest the mean clock arrival of the whole block, most of whose registers are
in the tiles, while the top's sign-off counts from its own registers. The
tiles' registers were later than the top's because the top's clock balance read
the tile's insertion from views that measured it from an ideal edge at the
clock pin. In the block the notch's ICGx1 drives the pin with 50 to 70 ps of
slew at SS, and the tile's mean insertion is 164.6 ps behind it, against
154.3 ps from an ideal edge. The balance buffers also moved the sides in steps
of about 30 ps and stopped within 8 ps.

The views now measure the insertion behind an ICGx1, and the balance tries
five buffer sizes on every trunk, on one and on two, within 4 ps. It reached
-0.4 ps at the placement's estimate with a BUFx12f ahead of the west and centre
trunks.

Hold
----

The routed repair padded hold to 8 ps at FF, and sign-off read +3.3 ps, then
+0.9 ps on a later layout. The repair had read the constraints before the
extracted wires, so its port budgets counted from another register than
sign-off's: on ins0_data[12] the reference arrived 4.7 ps later in the flow.
The grade's repair reads the constraints again after the wires and pads to
15 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Grade spares
   * - Tile setup and hold (sign-off, SS and FF)
     - +42.9 and +9.6 ps
     - +41.6 and +9.0 ps
   * - Top setup and hold (sign-off)
     - +22.9 and +9.0 ps
     - +17.6 and +10.8 ps
   * - Flat setup at SS, func and func_off
     - +5.3 and +4.3 ps
     - +13.1 and +10.2 ps
   * - Flat hold at FF
     - +9.7 ps
     - +9.3 ps
   * - Global route overflow, tile and top
     - 0 and 1
     - 0 and 0
   * - Top cells without taps, fill and decap; hold buffers
     - 33,366; 1,071
     - 35,090 with 1,044 spares and ties; 1,734 (make GRADE=_1000 top-buffer-report)
   * - Top IR drop, VDD, VDD_PQ, VSS
     - 1.475%, 0.985%, 0.979%
     - 1.59%, 0.99%, 1.04%
   * - Tile IR drop, power
     - 0.231%, 4.90 mW
     - 0.229%, 4.90 mW
   * - Top power at TT, steady window
     - 55.25 mW
     - 55.32 mW
   * - Tile insertion at SS, top port registers (project clock check)
     - 196.4 ps, 15.2 ps
     - 194.2 ps, 13.5 ps
   * - SLVT share, top and block
     - 4.74%, 0.91%
     - 5.17%, 1.04%
   * - Mutants caught at the top, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Verdicts: pqs_tile_1000 SIGNOFF PASS; pqs_top_1000 SIGNOFF OPEN on its two
'tool:' rows alone, with the same 264 placement faults and 83,093 overlaps (81,432
before), all top cells, spares and fill in the notches, where the notch check
found none on a tile's L. The top's figures were recorded with --record; the
tile's stayed within 2% of the record.

Not run here: a clean checkout's make signoff and make handoff of both grades,
which release 1.4 needs, and the hand-off views of the grade. Sign-off's DRC
ran on 36 of the tile's 88 windows and 154 of the top's 768, as it draws them.
