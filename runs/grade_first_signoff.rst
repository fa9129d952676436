Grade first sign-off
====================

Whole sign-off runs of both levels of the 1 GHz grade on the layouts of run Grade first layout,
with ``--record`` (signoff/pqs_tile_1000.toml and signoff/pqs_top_1000.toml), then the grade's
crossing variant and the project's checks of the grade (``make grade-project-checks``). The
same runs also restate release 1.2's power and drop over the workload's steady window.

Verdicts
--------

::

   SIGNOFF PASS pqs_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pqs_top_1000 (not signed off): 28 passed; failed: placement, macros; not applicable: frozen, antenna, rebuilt, record

The top fails only the two checks that take each tile as its bounding box, as release 1.2
does. Both are now listed as 'tool:' rows for pqs_top_1000, so its next whole run gives OPEN.
The notch check stands in for them on the grade's final DEF::

   fail legal: check_placement: overlap (264): u_tile_0 (pqs_tile) overlaps FILLER_267_1997 (DECAPx10_ASAP7_75t_R), ...
   fail overlap: 81432 overlaps: u_tile_0 and FILLER_136_1017 at (54.918, 36.72), ...

Figures against the grade's targets
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile_1000
     - pqs_top_1000
     - Bar
   * - Setup at SS, every mode
     - +42.9 ps
     - +22.9 ps
     - at least +10 ps
   * - Hold at FF
     - +9.6 ps
     - +9.0 ps
     - at least +5 ps
   * - Throughput
     - 1,000 Mops
     - 8,000 Mops, random vertices 7,999.8
     - 1,000, 8,000 and 7,991
   * - Power at TT, steady window
     - 4.90 mW
     - 55.25 mW (own cells 16.04, tiles 39.21)
     - recorded
   * - Drop per rail
     - VDD 0.231%, VSS 0.208%
     - VDD 1.475%, VDD_PQ 0.985%, VSS 0.979%
     - 0.6% tile, 1.8% top, VDD_PQ 1.62%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 85% and 70%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 90%

Power and energy
----------------

Release 1.2's figures are given by both windows, since its sign-off now takes the steady one.

.. list-table::
   :header-rows: 1

   * - Part
     - Window
     - Block power
     - Energy per operation
     - Leakage, top's own cells (RVT, LVT, SLVT)
     - Leakage, one tile (RVT, LVT)
   * - Release 1.2
     - whole run (as recorded)
     - 44.67 mW
     - 6.57 pJ
     - \-
     - \-
   * - Release 1.2
     - steady
     - 47.98 mW
     - 7.05 pJ
     - 4.9, 2.5, 0 uW
     - 3.0, 2.6 uW
   * - 1 GHz grade
     - steady
     - 55.25 mW
     - 6.91 pJ
     - 4.8, 2.0, 18.4 uW
     - 3.0, 2.2 uW

Leakage is at TT, where sign-off takes power, and is a small part of the total there. The
top's SLVT cells, 1,583 logic cells and the SLVT fill and decap beside them (3,934 in all), leak
18.4 uW, nearly three times the rest of the top's cells. The cause
of the 2% lower energy per operation at 1 GHz was not traced.

Project checks of the grade
---------------------------

``make grade-project-checks`` ran the ECO top's checks on the grade's top and the tile's own
simulations and timing on the grade's tile. Its first run stopped the scan, X and power-down
simulations of the top at a make variable that named itself; after the fix they ran alone, as
below. Every check passed but the tile's timer comparison.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clamps against the UPF, final netlist
     - 936 outputs, 0 faults
   * - Targets
     - SLVT: tile 0 of 17,494 cells, top 1,583 of 33,366 (4.74%), block 0.91%; channels 11.940 to
       11.952 um; 0 of 18,405 tile cells in the notch; tile utilization of the L 59.12%
   * - Clock
     - tile insertion at most 196.4 ps at SS (bar 212 ps); top port registers within 15.2 ps of
       the mean on clk and 2.6 ps on fabric_clk (bar 25 ps)
   * - IR shares, notch
     - pass
   * - Added cells (``make GRADE=_1000 top-buffer-report``)
     - 33,366 standard cells without taps, fill and decap (bar 37,000), 1,071 hold buffers in
       932 chains (bar 2,700), the worst chain's hold slack 5.2 ps on ins1_data[10]; the report
       first stopped on one capacitance repair buffer (max_cap) of a name it did not know
   * - Scan shift through all 40 chains, final netlists
     - 9,395 top and 5,938 tile flops, tile resets follow the core reset synchronizer
   * - Four-state runs
     - top RTL, synthesized and final netlists; tile synthesized, placed and final netlists
   * - Power-down and restart
     - 3,404 inserts, 3,404 delivered, no unknown at a top flop or output
   * - Flat timing, every mode
     - setup +5.3 ps at SS (ins2_data[7], from the block's mean arrival), hold +9.7 ps at FF
       inside the tiles, +32.1 ps into them and +54.1 ps out of them; scan_en paths and the tile
       resets in shift pass
   * - Tile timing against sign-off's timer
     - fails: register setup reads 37.8 ps in the layout tool and 42.9 ps in sign-off's timer
       at SS, 5.0 ps apart where the check allows 1 ps; the difference lies on one arc,
       OA331x1_ASAP7_75t_L from A1, at the same slew and load (57.2 against 52.4 ps); hold agrees
       within 0.01 ps

The timer comparison passed on the 850 MHz tile, whose worst register path has no such arc.
The cause inside the layout tool's reading of that cell was not found. The flat timing of the
top takes the layout tool's figure, which is the more pessimistic one for setup here.

The grade's crossing variant (``-D runs=_crossing``) passed design, bench and gate simulation.
Not run here: make signoff of a clean checkout with both grades (release 1.3), and the grade's
hand-off views in build/ (the hand-off was made in scratch folders only).
