Release run
===========

The release run is one ``make signoff`` and then one ``make handoff`` of a clean checkout of
commit 9828861, in an empty build folder, with the sign-off command 1.6d. It rebuilt both
levels from the RTL, ran both whole sign-off runs, every project check and the hand-off. The
final DEFs of both levels are identical byte for byte to those of the runs Tile first sign-off
and Top VDD_PQ drop. The sign-off part took 48 minutes and the hand-off after it one second::

   SIGNOFF PASS pqs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, faults
   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: placement, macros; not applicable:
   lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clean checkout, which has no lock folder beside it. The
two open checks of the top take each tile as its bounding box and stand in signoff/pending as
rows of the sign-off command. The record check passed at both levels.

A first clean run of commit 5277065 gave the same sign-off verdicts, but ``make signoff`` did
not build the placed DEFs and netlists, so the target check and the scan and four-state runs
of the placed netlists failed for missing inputs. Commit 9828861 builds them, and this run is
the one recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile
     - pqs_top
   * - Setup at SS, worst mode
     - +66.1 ps
     - +54.9 ps (func_off)
   * - Hold at FF
     - +8.7 ps
     - +6.4 ps
   * - Static IR drop
     - 0.164% (VDD), 0.150% (VSS)
     - VDD 0.804%, VDD_PQ 0.866%, VSS 0.660%
   * - Power, workload at TT
     - 4.308 mW
     - 43.60 mW for the block
   * - Cells, synthesized and placed
     - 16,628 and 19,096
     - 18,736 and 27,447
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Workload
     - 850.3 Mops
     - 6,802.7 Mops; random vertices 5,912.6 Mops

Project checks
--------------

Every project check that ``make signoff`` runs passed, and each check refused its bad cases in
tests/cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clamps against the UPF, final netlist
     - 936 tile outputs, one AND2 each on VDD, 0 faults
   * - Targets (SLVT, L utilization, channels, pins)
     - passed
   * - Clock (tile insertion, top port registers)
     - passed
   * - IR shares per rail
     - passed
   * - Notch (top cells off the tiles' L, on rows)
     - 0 of 124,469 cells on an L, 0 off a row, 76,444 in the notches
   * - Scan shift, placed and routed, both levels
     - every chain: tile 1,484 and 1,485 flops, top 1,021 and 1,022 on clk and 94 on fabric_clk
   * - Four-state runs, RTL to routed, both levels
     - no unknown at any control output after reset
   * - Power-down and restart, routed top
     - passed
   * - Flat timing, every mode
     - func SS setup +53.7 ps, func_off SS +57.4 ps, FF hold +8.7 ps inside a tile
   * - Flat timing, scan_en reading
     - SS setup +3,052.4 ps, hold +72.3 ps; FF hold +35.3 ps
   * - Flat timing of the tile beside sign-off
     - within 0.01 ps in every mode and corner

Hand-off
--------

``make handoff-files`` wrote both levels' views with a manifest each: GDS, LEF, Liberty at SS,
TT and FF, netlists, SPEF (the flow's and sign-off's per corner), the SDC of every mode, the UPF,
the per-rail IR tables and drop maps, the clamp check's log and the power-down result (the
Sapele-PQS Hand-off Views list them). ``make handoff`` then found every view up to date.

Not run: DRC of the top's windows that sign-off did not draw (154 of 768 were judged), and a
scan capture simulation.
