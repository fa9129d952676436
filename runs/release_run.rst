Release run
===========

The release run is one ``make signoff`` and then one ``make handoff`` of a clean checkout of
commit f2e1bbb, in an empty build folder, with the sign-off command 1.6d. It rebuilt both
levels from the RTL, ran both whole sign-off runs, every project check and the hand-off. The
final DEFs of both levels are identical byte for byte to those of the runs Tile first sign-off
and Top insert queues. Both parts together took 57 minutes::

   SIGNOFF PASS pqs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, faults
   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: placement, macros; not applicable:
   lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clean checkout, which has no lock folder beside it. The
two open checks of the top take each tile as its bounding box and stand in signoff/pending as
rows of the sign-off command (265 placement faults, 84,417 overlaps). The record check passed
at both levels. This is the release 1.0 run. The run of commit 9828861 recorded here before
was the same for the tile and had the top before the insert queues.

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile
     - pqs_top
   * - Setup at SS, worst mode
     - +66.1 ps
     - +37.0 ps (func; func_off +39.4 ps)
   * - Hold at FF
     - +8.7 ps
     - +8.2 ps
   * - Static IR drop
     - 0.164% (VDD), 0.150% (VSS)
     - VDD 0.995%, VDD_PQ 0.866%, VSS 0.656%
   * - Power, workload at TT
     - 4.308 mW
     - 45.68 mW for the block
   * - Cells, synthesized and placed
     - 16,628 and 19,096
     - 25,408 (sign-off's count) and 40,850
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Workload
     - 850.3 Mops
     - 6,802.7 Mops; random vertices 6,801.7 Mops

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
     - passed, 0 SLVT cells at either level
   * - Clock (tile insertion, top port registers)
     - tile 214.5 ps latest (at most 250); top clk port registers within 18.7 ps of the mean,
       fabric_clk within 3.7 ps
   * - IR shares per rail
     - passed
   * - Notch (top cells off the tiles' L, on rows)
     - 0 of 134,746 cells on an L, 0 off a row, 84,417 in the notches
   * - Scan shift, placed and routed, both levels
     - every chain: tile 1,484 and 1,485 flops, top 1,328 and 1,329 on clk and 94 on fabric_clk
   * - Four-state runs, RTL to routed, both levels
     - no unknown at any control output after reset
   * - Power-down and restart, routed top
     - 3,404 inserts and as many entries back, two supply offs, no unknown in 9,395 top flops
   * - Flat timing, every mode
     - func SS setup +29.3 ps, func_off SS +28.0 ps, FF hold +8.2 ps (+8.7 ps inside a tile)
   * - Flat timing, scan_en reading
     - SS setup +3,241.0 ps, hold +83.0 ps; FF hold +55.0 ps

The unit testbenches (make unit-bench) are not part of ``make signoff``. They passed in the CI
run (.ci/run on a clean clone with an empty HOME, 9 steps passed in 16 minutes) of commit
a05325e, which changes only documents and run records from f2e1bbb.

Hand-off
--------

``make handoff-files`` wrote both levels' views with a manifest each: GDS, LEF, Liberty at SS,
TT and FF, netlists, SPEF (the flow's and sign-off's per corner), the SDC of every mode, the UPF,
the per-rail IR tables and drop maps, the clamp check's log and the power-down result (the
Sapele-PQS Hand-off Views list them). ``make handoff`` then found every view up to date.

Not run: DRC of the top's windows that sign-off did not draw (154 of 768 were judged), and a
scan capture simulation.
