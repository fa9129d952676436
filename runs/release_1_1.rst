Release 1.1
===========

The release 1.1 run is one ``make signoff`` and then one ``make handoff`` of a clean checkout of
commit 4f0f132, in an empty build folder, with the sign-off command 1.6d. It rebuilt both
levels from the RTL, ran both whole sign-off runs, every project check and the hand-off. The
final DEFs of both levels are identical byte for byte to those of run Top buffer overhead and,
for the tile, of run Release run. Both parts together took 58 minutes::

   SIGNOFF PASS pqs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, faults
   SIGNOFF OPEN pqs_top (not signed off): 26 passed; open: gatesim, placement, macros; not
   applicable: lock, frozen, antenna, rebuilt, faults

The two bounding-box checks stand in signoff/pending as rows of the sign-off command (264
placement faults, 81,408 overlaps, all top cells and fill in the tiles' notches). The gate
simulation of the bench's test_mode run from random start 1 of the final netlist stands there
too (run Top buffer overhead gives its cause). The record check passed at both levels against
the figures that run Top buffer overhead wrote.

A first run of commit 9015238 gave the same sign-off verdicts and figures, and the same final
DEFs, but ``make signoff`` ended with an error: the bad case of the flat scan_en check no
longer showed its expected setup failure at FF, because scan_en's new tree meets one core
period there (+130.5 ps), while the case still failed at SS (-413.3 ps). Commit f6ba8ee takes
that line out of the case's expected refusals, and this run is the one of the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile
     - pqs_top
     - pqs_top in release 1.0
   * - Setup at SS, worst mode
     - +66.1 ps
     - +64.3 ps (func_off; func +68.7 ps)
     - +37.0 ps
   * - Hold
     - +8.7 ps at FF
     - +10.4 ps at FF, +9.1 ps at SS
     - +8.2 ps at FF
   * - Static IR drop
     - 0.164% (VDD), 0.150% (VSS)
     - VDD 0.964%, VDD_PQ 0.866%, VSS 0.633%
     - VDD 0.995%, VDD_PQ 0.866%, VSS 0.656%
   * - Power, workload at TT
     - 4.308 mW
     - 44.67 mW for the block, 10.21 mW in the top's own cells
     - 45.68 and 11.21 mW
   * - Cells, synthesized and placed
     - 16,628 and 19,096
     - 25,408 (sign-off's count) and 32,807
     - 25,408 and 40,850
   * - Cell area, placed
     - 3,647.4 um2
     - 5,669.8 um2
     - 6,349.7 um2
   * - Wire length
     - 100,170 um
     - 430,752 um
     - 538,853 um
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

Every project check that ``make signoff`` runs passed, and each check refused its bad cases in
tests/cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clamps against the UPF, final netlist
     - 936 tile outputs, one AND2 each on VDD, 0 faults
   * - Targets (SLVT, L utilization, channels, pins)
     - passed, 0 SLVT cells at either level, channels 11.94 to 11.95 um, spine 11.88 um
   * - Clock (tile insertion, top port registers)
     - top clk port registers within 14.8 ps of the mean, fabric_clk within 1.5 ps
   * - IR shares per rail
     - passed
   * - Notch (top cells off the tiles' L, on rows)
     - 0 of 129,248 cells on an L, 0 off a row, 81,408 in the notches
   * - Scan shift, placed and routed, both levels
     - every chain: tile 1,484 and 1,485 flops, top 1,328 to 1,330 on clk and 94 on fabric_clk
   * - Four-state runs, RTL to routed, both levels
     - no unknown at any control output after reset
   * - Power-down and restart, routed top
     - 3,404 inserts and as many entries back, two supply offs, no unknown in 9,395 top flops
   * - Flat timing, every mode
     - func SS setup +47.5 ps, func_off SS +47.2 ps, FF hold +1.3 ps on ext1_data[32] (+8.7 ps
       inside a tile)
   * - Flat timing, scan_en reading
     - SS setup +3,969.0 ps, hold +108.4 ps; FF hold +65.6 ps

The unit testbenches (make unit-bench) are not part of ``make signoff``. They passed in the CI
run (.ci/run on a clean clone with an empty HOME, 9 steps passed in 17 minutes) of commit
fffe776, which changes only documents from 4f0f132.

Hand-off
--------

``make handoff-files`` wrote both levels' views with a manifest each, as in release 1.0 (the
Sapele-PQS Hand-off Views list them). ``make handoff`` then found every view up to date.

Not run: DRC of the top's windows that sign-off did not draw (154 of 768 were judged), a scan
capture simulation, and a second mutant draw.
