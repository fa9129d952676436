Release 1.2
===========

The release 1.2 run is one ``make signoff`` and then one ``make handoff`` of a clean checkout of
commit a8df969, in an empty build folder, with the sign-off command 1.6d. It rebuilt both
levels of release 1.1 from the frozen RTL, ran their whole sign-off runs and project checks,
built the ECO from its patches (run Top ECO tile reset), ran the ECO top's whole sign-off run,
the gate simulation of the locked crossing run on the ECO's netlists and the ECO top's project
checks, and wrote the hand-off. The final DEFs of the tile and of the release 1.1 top are
identical byte for byte to those of run Release 1.1, and the ECO's synthesized netlist and final
DEF to those of run Top ECO tile reset. ``make signoff`` took 125 minutes and ``make handoff`` then found every view up to date::

   SIGNOFF PASS pqs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults
   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: gatesim, placement, macros; not
   applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pqs_top_eco (not signed off): 30 passed; open: placement, macros; not
   applicable: antenna, rebuilt
   SIGNOFF PARTIAL pqs_top_eco (not signed off): 3 passed (design, bench and gate simulation
   of the locked crossing run, -D runs=_crossing)

The ECO top's two open checks stand in signoff/pending as rows of the sign-off command (264
placement faults, 81,425 overlaps, all top cells and fill in the tiles' notches), and so do the
frozen top's, with its gate simulation of the locked test_mode run from random start 1, which
the ECO mends. The record check passed at every level against runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile
     - pqs_top_eco
     - pqs_top (release 1.1)
   * - Setup at SS, worst mode
     - +66.1 ps
     - +64.3 ps (func_off; func +67.6 ps)
     - +64.3 ps (func_off; func +68.7 ps)
   * - Hold
     - +8.7 ps at FF
     - +10.4 ps at FF, +9.1 ps at SS
     - +10.4 ps at FF, +9.1 ps at SS
   * - Static IR drop
     - 0.164% (VDD), 0.150% (VSS)
     - VDD 0.964%, VDD_PQ 0.866%, VSS 0.633%
     - the same
   * - Power, workload at TT
     - 4.308 mW
     - 44.67 mW for the block
     - 44.67 mW
   * - Cells, synthesized and placed
     - 16,628 and 19,096
     - 25,238 (sign-off's count) and 32,823
     - 25,408 and 32,807
   * - ECO: cells added, removed, moved; nets rerouted
     -
     - 24, 8, 0; 52
     -
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Workload
     - 850.3 Mops
     - 6,802.7 Mops; random vertices 6,801.7 Mops
     - the same

Project checks
--------------

Every project check that ``make signoff`` runs passed on the tile and the release 1.1 top as in
run Release 1.1, and each refused its bad cases in tests/cases. On the ECO top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clamps against the UPF, ECO final netlist
     - 936 tile outputs, one AND2 each on VDD, 0 faults
   * - Targets, clock, IR shares
     - passed, as in release 1.1
   * - Notch
     - 0 of 129,278 cells on an L or off a row, 81,425 in the notches
   * - Scan shift, ECO final netlist
     - all 40 chains; the tile resets follow the core reset synchronizer through the shift; the
       release 1.1 netlist refused as the rule's bad case
   * - Four-state runs, patched RTL, ECO synthesis and final netlist
     - no unknown at any control output after reset
   * - Power-down and restart, ECO final netlist
     - passed
   * - Flat timing, every mode
     - func SS setup +49.2 ps, func_off SS +49.1 ps, FF hold +1.5 ps on ext1_data[32]
   * - Tile resets in shift from the synchronizer, flat
     - worst setup +8,523 ps at SS, worst hold +216.1 ps at FF; release 1.1's top refused as the
       check's bad case

CI (.ci/run on a clean clone of commit dc419fe with an empty HOME) passed 10 of 10 steps in 17
minutes, the ECO bench on the patched RTL among them. The commits from dc419fe to a8df969 add
documents, the run records and the ECO top's recorded figures.

Hand-off
--------

``make handoff-files``, the last step of ``make signoff``, wrote the tile's views and the ECO
top's views with a manifest each (the Sapele-PQS Hand-off Views list them): GDS, netlist and
layout-flow SPEF from the ECO's final files, LEF, Liberty and per-mode SDC from its final
database, SPEF per corner and IR results from its sign-off run, and the clamp and power-down
logs of its own checks. ``make handoff`` then found every view up to date.

Not run: DRC of the top's windows that sign-off did not draw (154 of 768 were judged), a scan
capture simulation, and a second mutant draw.
