Release 1.3
===========

The release 1.3 run is one ``make signoff`` and then one ``make handoff`` of a clean checkout of
commit e3b58e1, in an empty build folder, with the sign-off command 1.6d. It rebuilt every level
of both grades from the sources: the tile and the release 1.1 top from the frozen RTL, the ECO
top of release 1.2 from its patches, and the 1 GHz grade's tile and top (pqs_tile_1000,
pqs_top_1000) from the grade's configuration. The two grades ran as lanes side by side, and
their whole sign-off runs took turns under a lock, at 8 jobs each. ``make signoff`` took
168 minutes (17:33 to 20:21), the grade's lane 163 of them; ``make handoff`` then found every
view of both grades up to date::

   SIGNOFF PASS pqs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: gatesim, placement, macros; not
   applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pqs_top_eco (not signed off): 30 passed; open: placement, macros; not
   applicable: antenna, rebuilt
   SIGNOFF PARTIAL pqs_top_eco (not signed off): 3 passed (design, bench and gate simulation of
   the locked crossing run, -D runs=_crossing)
   SIGNOFF PASS pqs_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults
   SIGNOFF OPEN pqs_top_1000 (not signed off): 29 passed; open: placement, macros; not
   applicable: frozen, antenna, rebuilt
   SIGNOFF PARTIAL pqs_top_1000 (not signed off): 3 passed (the same three, -D runs=_crossing)

The tops' open checks are the rows of the sign-off command in signoff/pending, tried again in
this run with the same result: placement (legal) reads 264 faults and macros (overlap) 81,408,
81,425 and 81,432 overlaps on the release 1.1, ECO and grade tops, all of them top cells, taps
and fill in the tiles' notches, where the tile's L outline leaves room. The frozen top keeps its
gate simulation row, which the ECO mends. The record check passed at every level against
runs/signoff.csv.

One project check failed in the run, by a fault of the commit's own change: the input check
that flat timing shares with the tile reset check read the new timer set-up argument, which the
reset check does not take, so the tile reset timing of the ECO top and of the grade's top, and
that check's bad case, stopped with a Python error (``eco-flat-timing failed``,
``flat-timing-resets-case failed``). Commit 90baf8a mends that one function and changes no
other file. On the same build folder, at 90baf8a, ``make eco-project-checks`` and
``make grade-project-checks`` then ran again in full and passed, and ``make handoff`` ran
again (section Hand-off). Every other step of ``make signoff`` passed at e3b58e1, among them
the tile's timing against sign-off's timer at both grades (run Grade tile timer comparison),
which the 850 MHz lane now runs too. Release 1.3 therefore stands at 90baf8a: its layouts and
sign-off runs are those of e3b58e1, which the one file changed by 90baf8a does not feed, and
its project checks of the tops and the hand-off's power-down logs are those of the second run.

Rebuilt layouts
---------------

The final DEFs of all five layouts came out byte for byte as in the working build, as did the
ECO's synthesized netlist: the tile and the release 1.1 top as in run Release 1.2, the ECO top as
in run Top ECO tile reset, and the grade's tile and top as in runs Grade first layout and Grade
first sign-off. The release 1.2 part is therefore unchanged by the grade.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pqs_tile_1000
     - pqs_top_1000
     - pqs_tile
     - pqs_top_eco
   * - Setup at SS, worst mode
     - +42.9 ps
     - +22.9 ps (func_off; func +24.2 ps)
     - +66.1 ps
     - +64.3 ps (func_off; func +67.6 ps)
   * - Hold, worst corner
     - +9.6 ps at FF
     - +9.0 ps at FF
     - +8.7 ps at FF
     - +9.1 ps at SS, +10.4 ps at FF
   * - Static IR drop, steady window
     - VDD 0.231%, VSS 0.208%
     - VDD 1.475%, VDD_PQ 0.985%, VSS 0.979%
     - VDD 0.164%, VSS 0.150%
     - VDD 1.269%, VDD_PQ 0.866%, VSS 0.784%
   * - Power, workload at TT, steady window
     - 4.90 mW
     - 55.25 mW for the block
     - 4.31 mW
     - 47.98 mW for the block
   * - Cells, synthesized and placed
     - 16,723 and 18,410
     - 25,452 and 33,366
     - 16,628 and 19,096
     - 25,238 and 32,823
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Workload
     - 1,000 Mops
     - 8,000 Mops; random vertices 7,999.8
     - 850.3 Mops
     - 6,802.7 Mops; random vertices 6,801.7

The frozen release 1.1 top read as in run Release 1.2 (setup +64.3 ps, hold +9.1 ps, 47.98 mW,
28 of 30 and 19 of 20 mutants). Sign-off's DRC ran on 154 of each top's 768 windows and on 36
of the grade tile's 88.

Project checks
--------------

On the 850 MHz part the checks of the tile and the release 1.1 top passed as in run Release 1.2
and refused their bad cases, and the flat timing bad cases now include the default reading of
the tile timing (run Grade tile timer comparison). The results of ``make eco-project-checks``
and ``make grade-project-checks`` at 90baf8a:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO top (pqs_top_eco) and tile
     - 1 GHz top (pqs_top_1000) and tile
   * - Clamps against the UPF, final netlist
     - 936 outputs, 0 faults
     - 936 outputs, 0 faults
   * - Targets
     - SLVT 0 of 17,516 tile cells, 0 of 32,823 top cells; channels 11.940 to 11.952 um
     - SLVT 0 of 17,494 tile cells, 1,583 of 33,366 top cells (4.74%), 0.91% of the block;
       channels as at 850 MHz
   * - Clock
     - tile insertion at most 214.5 ps (bar 250 ps); port registers within 14.8 ps of the
       mean on clk and 1.5 ps on fabric_clk (bar 30 ps)
     - tile insertion at most 196.4 ps (bar 212 ps); port registers within 15.2 ps on clk
       and 2.6 ps on fabric_clk (bar 25 ps)
   * - IR shares, summed over the levels
     - VDD 1.269%, VDD_PQ 1.031%, VSS 0.934% (at most 2.4%)
     - VDD 1.475%, VDD_PQ 1.216%, VSS 1.187% (at most 2.4%)
   * - Notch
     - passed
     - passed
   * - Scan shift through all 40 chains, final netlist
     - 9,395 top flops; the release 1.1 tile resets refused as the bad case
     - 9,395 top flops; tile placed and routed netlists, 5,938 flops on 4 chains
   * - Four-state runs
     - top RTL, synthesized and final netlists
     - the same, and the tile's synthesized, placed and final netlists
   * - Power-down and restart, final netlist
     - two supply offs, three tile restarts; 3,404 inserts, 3,404 delivered, 642 spill writes
     - the same
   * - Flat timing, every mode
     - setup +49.2 ps (func), +49.1 ps (func_off) at SS; hold +1.5 ps at FF on ext1_data[32]
     - setup +5.3 ps (func), +4.3 ps (func_off) at SS on ins2_data[7]; hold +9.7 ps at FF
       inside the tiles, +32.1 ps into them and +54.1 ps out of them
   * - Tile resets in shift from the synchronizer
     - setup +8,707.0 ps, hold +577.6 ps; release 1.1 refused as the bad case
     - setup +8,701.0 ps, hold +610.0 ps
   * - Tile timing against sign-off's timer (in make signoff)
     - within 0.10 ps one by one; default reading at most 0.22 ps below
     - within 0.02 ps one by one; default reading 5.03 ps below at SS

The grade top's flat setup at func_off, +4.3 ps, is its worst; runs Grade first sign-off and
Grade tile timer comparison quoted the func figure of +5.3 ps. Both count the port from the
block's mean clock arrival, and both lie below the grade's own +10 ps margin, which the targets
set for sign-off at each level (sign-off read +22.9 ps at the top).

Hand-off
--------

``make handoff-files-850`` and ``make handoff-files-1000``, the last steps of the two lanes,
wrote the views of both grades with a manifest for each level; the grade's manifests begin
``grade: 1 GHz (core period 1.000 ns), level pqs_tile_1000`` and ``... level pqs_top_1000``.
``make handoff`` then found every view up to date at e3b58e1. At 90baf8a, after the project
checks had run again, it took the new power-down logs into both tops' hand-off (each log holds
its own run time) and wrote their manifests again; every other view stayed as written at
e3b58e1.

CI (.ci/run on a clean clone of 90baf8a with an empty HOME) passed 12 of 12 steps in 16
minutes, the grade's lock check and its tile's early sign-off among them. The commits after
90baf8a add documents and this record.

Not run: DRC of the tops' windows that sign-off did not draw, a scan capture simulation, and a
second mutant draw at either grade.
