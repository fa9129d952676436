Release 1.3 attempt
===================

A first release run of both grades: one ``make signoff`` of a clean checkout of commit ef70ee5,
in an empty build folder, with the sign-off command 1.6d, started at 15:05. The two lanes ran
side by side with every whole sign-off run at 6 jobs. The run did not complete, so release 1.3
is not declared.

What happened
-------------

The frozen release 1.1 top's whole sign-off run (signoff/pqs_top.toml) was killed by the
kernel for memory at 18 GB, while the grade's top ran its own sign-off beside it. Later the disk
filled, since each top run's mutant and fault checks copy the project, and the rest of the
850 MHz lane was stopped by hand after the ECO top's run. The grade's lane had ended by then.
Since then ``make signoff`` lets the two lanes' whole sign-off runs take turns under a lock,
at 8 jobs each, while layouts and project checks still overlap.

The 1 GHz grade's lane ran through in 94 minutes::

   SIGNOFF PASS pqs_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pqs_top_1000 (not signed off): 29 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt
   SIGNOFF PARTIAL pqs_top_1000 (not signed off): 3 passed (design, bench and gate simulation of the locked crossing run)
   flat-timing-tile failed

Every other project check of the grade passed (clamps, targets, clock, IR shares, notch, scan
shift through all 40 chains, four-state and power-down runs, flat timing of the top in every
mode, the tile resets in shift), and ``make handoff-files-1000`` wrote both levels' views with
manifests that begin ``grade: 1 GHz (core period 1.000 ns), level pqs_top_1000``. The one failed
check is the tile's timer comparison listed in signoff/pending (run Grade first sign-off). The
record check passed at both grade levels against runs/signoff.csv.

Of the 850 MHz lane::

   SIGNOFF PASS pqs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pqs_top_eco (not signed off): 30 passed; open: placement, macros; not applicable: antenna, rebuilt

The ECO top's record check passed against the renewed power of 47.98 mW over the steady
window. With the frozen top's report missing, the IR share check failed for want of it, as it
should; the other checks of the frozen top and their bad cases ran. The ECO top's crossing
variant, project checks and hand-off did not run to an end in this attempt.

Rebuilt layouts
---------------

The final DEFs of all five layouts came out byte for byte as in the working build: the tile
and the release 1.1 top as in run Release 1.2, the ECO's synthesized netlist and DEF as in run
Top ECO tile reset, and the grade's tile and top as in runs Grade first layout and Grade first
sign-off. The grade's final netlist as sign-off exported it is also identical.

Not run: the 850 MHz part's project checks and hand-off, ``make handoff``, and the whole run
with the lock, which the next release run does.
