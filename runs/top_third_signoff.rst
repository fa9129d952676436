Top third sign-off
==================

A whole sign-off run of the top (signoff run signoff/pqs_top.toml -j 8 --record) on the layout
of the run Top VDD_PQ drop, rebuilt in the project's own build folder from the committed grid
with a final DEF identical byte for byte to that run's. The top bench held the random-vertex
run and the per-bank order check of the record Top workload over seeds, and the tile views were
those of Tile first sign-off. The run took 33 minutes on 11 cores::

   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: placement, macros;
   not applicable: frozen, antenna, rebuilt, faults, record

   drop/VDD 0.80771 % (at most 1.8), 5.65 mV at clock_root (235.008, 78.03)
   drop/VDD_PQ 0.86629 % (at most 1.8), 6.06 mV at u_tile_5 (157.759, 117.107)
   drop/VSS 0.661 % (at most 1.8), 4.63 mV at clkbuf_1_1__f_clock_top_net (311.202, 83.7)
   note: survivor 4 (all): rtl/pqs_intake.sv:182: u_tile_0.u_intake.older_extract_due stuck at 0
   note: the design's goal.claimed (6800) is not judged; this run gives 6802.7

The two open checks take each tile as its bounding box and stand in signoff/pending as rows of
the sign-off command (267 placement faults, 76,444 overlaps, all top cells and fill in the
notches). The notch check on the same final DEF found 0 of 124,469 cells on a tile's L and 0
off a row. The mutant that turned a heap child choice in u_tile_4 (listed before as surviving)
is now caught by the bench's per-bank order check, so the top's mutant scores are 28 of 30 and
19 of 20. The record was written to runs/signoff.csv by --record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top second sign-off
     - This run
   * - Setup at SS, worst mode
     - +77.4 ps
     - +54.9 ps (func_off; func +57.7 ps)
   * - Hold at FF
     - +8.9 ps
     - +6.4 ps
   * - IR drop VDD, VDD_PQ, VSS
     - 0.870%, 1.783%, 0.562%
     - 0.808%, 0.866%, 0.661%
   * - Power, workload at TT
     - 43.97 mW
     - 43.69 mW
   * - Placed cells (logic cells)
     - 27,843
     - 27,447 (18,664)
   * - Port registers from the mean arrival
     - 9.8 ps
     - 12.8 ps
   * - Clock insertion at SS (clk, fabric_clk)
     - 411.9 ps, 212.1 ps
     - 420.0 ps, 210.5 ps
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Block workload, shaped and random vertices
     - 6,802.7 Mops, not run
     - 6,802.7 Mops, 5,729.4 Mops

The project's own checks ran on this layout after the run (make checks sim-scan sim-xcheck
sim-powerdown flat-timing): clamp, target, clock, IR share and notch checks passed, the scan
shift passed on every chain, the four-state runs and the power-down and restart run passed, and
the flat timing passed in every mode (func SS setup +53.7 ps, FF hold +8.7 ps inside a tile) with
the scan_en reading (SS setup +3,052.4 ps, hold +72.3 ps; FF hold +35.3 ps). DRC ran on the 154
windows that sign-off draws out of 768.
