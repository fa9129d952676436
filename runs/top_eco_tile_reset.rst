Top ECO tile reset
==================

Release 1.2 changes the routed top of run Release 1.1 by a functional ECO, so that a core
reset given in test mode also resets the tiles (Sapele-PQS ECO: Tile Reset in Scan). The
frozen RTL, constraints and scripts still rebuild release 1.1, and the ECO runs on its routed
database: ``make eco-final`` patches a copy of the RTL and the testbench (eco/), synthesizes the
patched RTL with the top's own script, traces the cones of the eight tile resets in that netlist
(flow/pqs_top_eco/cones.tcl) and builds them in the routed top beside each notch
(flow/pqs_top_eco/eco.tcl). The layout flow's own final stage then extracts and writes the
ECO's database, DEF, netlist, SPEF and GDS. Its sign-off configuration is
signoff/pqs_top_eco.toml.

First attempt: one OA222 per tile
---------------------------------

The patch first wrote the reset as a conditional assignment, and synthesis gave each tile one
OA222x2 with a consensus term, fed by test_mode, an inverter of test_mode shared by all tiles,
the core reset and reset_hold's output. The ECO built it with one inverter per notch (16 cells
added, 8 removed, none moved) and routed it clean. Sign-off then read setup at SS in both
functional modes 231 ps short, on five tiles::

   fail setup/func/SS: -0.2312 ns (at least 0), u_core_reset_sync.g_bit[0].u_sync_stage2/QN to
        u_tile_7/rst_n; 5 of 19650 endpoints miss, by 0.6361 ns in all

With test_mode held low the timer sees the OA222 as hold_n & (rst_n | hold_n), cannot tell that
both hold_n pins are one net, and keeps the arc from the core reset. The path runs 580 ps through
the core reset's buffer tree to the far notches and meets the tile's 422 ps setup at its rst_n
pin. No functional input can sensitize it, and the fresh review of the plan had predicted it
(Sapele-PQS Design Review, item 24). The patch now keeps test_mode's inverse as a net and writes
the reset as an AND-OR. Synthesis gives one AO21x1 per tile and one AND2x2 of test_mode and the
core reset, and with test_mode low the AND2's output is a constant, which removes every arc from
the core reset.

The ECO
-------

The cones read from the patched synthesis are one AO21x1 per tile (inverse of test_mode,
reset_hold's output, and the AND2) and the shared AND2x2. The ECO takes each input from the
nearest net of the routed top that carries it in the same sense within 10 um of the old OR gate,
and adds an inverter where only the other sense is in reach. The nearest inverted test_mode lies
47 um or more from every notch, so each notch gets an INVx1, and the AND2 is cloned into each
notch. Fill and decap within 1.5 um of the old gate in its own and the next rows (55 cells) are
taken out, every start cell is locked, the detailed placer places the new cells (all within
0.65 um of the old gate), and the gaps are filled again (63 fill cells).

.. list-table:: Cells and nets of the ECO (eco_changes.txt and sign-off's frozen check)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 24: 8 AO21x1, 8 AND2x2 and 8 INVx1 (sign-off's cells_added, which leaves fill out)
   * - Cells removed
     - 8 OR2x2 (the release 1.1 tile reset gates), besides 55 fill and decap cells
   * - Cells moved
     - 0
   * - Nets rerouted
     - 52: the 44 nets whose pins the ECO changed (8 tile reset nets, 8 inverter and 8 AND2
       outputs, 8 reset_hold outputs, 4 test_mode buffer nets and 8 nets of the core reset's
       tree) and the 8 old tile reset nets that it removed
   * - Other nets that the router touched
     - none (the first attempt's route also rewired _07185_, net6172, net6200 and scan_in[16],
       neighbours that it ripped up to clear its own markers)
   * - Router markers
     - 12, 2, 1, 1, 1 and 0 over the detailed router's rounds

Sign-off's cells_added and cells_removed leave fill and decap out: a frozen.except entry for the
fill cells matched no change and failed as unused, so the configuration lists only the eight OR
gates.

Before and after
----------------

.. list-table:: Release 1.1 against the ECO (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Setup at SS, func / func_off / shift
     - +68.7 / +64.3 / +392.5 ps
     - +67.6 / +64.3 / +392.5 ps
   * - Hold at SS, func / func_off
     - +13.1 / +9.1 ps
     - +12.1 / +9.1 ps
   * - Hold at FF, every mode
     - +10.4 ps
     - +10.4 ps
   * - Static IR drop, VDD / VDD_PQ / VSS
     - 0.964 / 0.866 / 0.633%
     - 0.964 / 0.866 / 0.633%
   * - Power, workload at TT
     - 44.672 mW
     - 44.672 mW
   * - Placed cells without taps and fill
     - 32,807
     - 32,823 (24 added, 8 removed)
   * - Cell area
     - 5,669.8 um2
     - 5,670.8 um2
   * - Wire length
     - 430,752 um
     - 430,784 um
   * - DRC, LVS, routing, antenna
     - 0, pass, pass, N/A (no kit rules)
     - 0, pass, pass, N/A
   * - Flat timing at FF, hold
     - +1.3 ps (ext1_data[32])
     - +1.5 ps (ext1_data[32])
   * - Tile reset paths in shift, flat (new)
     - fails: the pins stay high
     - worst setup +8,523 ps (SS), worst hold +216.1 ps (FF)

The ECO's sign-off run in parts (``--only`` with its own folders, on the layout above) passed
size, structure, frozen, equivalence with the patched synthesis, RTL, grid, crossings,
electrical, parasitics, corners, slack in every mode and corner, LVS, routing, power, IR, SDC,
constraints, exceptions, clocks and DRC (0 violations on 154 of 768 windows), and failed only the
two bounding-box checks that stand in signoff/pending for the frozen top too (264 placement
faults, 81,425 overlaps, all top cells and fill in the notches).

Testbench
---------

The new run leave_scan (eco/leave_scan_bench.patch) backs spills up in every tile behind a
stalled memory link, raises test_mode, shifts random data for 3,000 cycles, gives one pair of
resets with test_mode high and judges every port from the cycle after rst_n rises: until the
block is enabled only the fence read may go on the memory link, and no extract transfer and no
insert ready may show. It then lowers test_mode, checks the reset values, the empty tiles and
the counters with no second reset, and runs traffic with spills and refills. On release 1.1 it
fails from every start. On the RTL (Verilator, seed 1)::

   leave scan: mem_req transfer 2 at edge 29 after rst_n rose, a spill write of tile 0 at
   00002000, where only one fence read may go before the block is enabled

and on release 1.1's final netlist, from every random start and all ones::

   ERROR cycle 5489 (6483.242 ns): empty tile in test_mode after the reset: register 020 reads
   00000376, expected 00000300

.. list-table:: Function checks of the ECO configuration (run on the ECO layout)
   :header-rows: 1

   * - Check
     - Result
   * - bench, patched RTL
     - 12 of 12 runs pass: eleven locked runs and leave_scan from a random start
   * - gate simulation, ECO synthesis and final netlists
     - 24 of 24 pass from three random starts and all ones, the locked test_mode run included
   * - crossing alone (-D runs=_crossing)
     - passes on the RTL and on both netlists from every start
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 28 of 30 and 19 of 20, the same survivors as the frozen top (3 and 92 in u_tile_0's
       intake, 13 in the AHB-Lite slave); the one mutant drawn in the changed notch logic
       (reset_hold stuck at 1) is caught
   * - fault: the release 1.1 tile reset put back into the ECO's RTL copy
     - the bench fails, as it must

Project checks
--------------

``make eco-project-checks`` on the ECO layout passed: clamps (936 outputs, 0 faults), targets,
clock, IR shares, notch (0 of 129,278 cells on an L or off a row), scan shift through all 40
chains with the tile resets following the core reset synchronizer, four-state runs of the
patched RTL, the ECO synthesis and the final netlist, power-down and restart, flat timing in
every mode (func SS setup +49.2 ps, FF hold +1.5 ps) and the shift timing of every tile reset
from the synchronizer. The scan check's new rule refused release 1.1's final netlist (2,196
faults, the tile resets held high while the synchronizer shifts), and the reset timing check
refused release 1.1's top, whose tile reset pins are constant in shift.

What was not run
----------------

The crossing run is not in the ECO's bench, whose twelve runs are the command's most; its gate
simulation runs in the configuration variant above. No scan capture was simulated or timed, as
in release 1.1. The tile was not touched and was not signed off again beyond the release run.
