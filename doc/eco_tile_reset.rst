=====================================
Sapele-PQS ECO: Tile Reset in Scan
=====================================

Release 1.2 changes the routed top of release 1.1 by a functional ECO, so that a
core reset given in test mode also resets the eight tiles. The tile layout, the
top's placement, clock tree and every wire that the change does not touch stay
as they are.

The fault
=========

In release 1.1 the notch drives each tile's reset as

.. code-block:: systemverilog

   assign tile_rst_n = !reset_hold | test_mode;

so test_mode holds every tile reset released. A core reset given while
test_mode is high clears the top and leaves each tile with its shifted state.
Between the end of that reset and the fall of test_mode the unclamped tiles send
traffic into the freshly reset top. From random start 1 of the release 1.1 final
netlist, tile 7's shifted state put spill requests on the memory link in the two
cycles after test_mode fell (bench run test_mode, 4 errors at cycles 4759 and
4760). The Sapele-PQS Integration Notes, section Leaving scan, asked for a
second pair of resets to clear it. The override also leaves no tile reset that a
port controls during capture.

The change
==========

With test_mode high each tile reset follows the top's synchronized core reset.
With test_mode low it is the notch's reset_hold register, as before.

.. code-block:: systemverilog

   assign tile_rst_n = test_mode ? rst_n : !reset_hold;

Here rst_n is the notch's reset input, the output of the top's core reset
synchronizer. One core reset in test mode therefore empties every tile and the
top. While rst_n is released in test mode the tile resets stay released. During
shift the synchronizer's flops are in a chain, so the tile resets carry their
shifted bits, but every flop then takes its scan input and no shifted bit
reaches a tile's logic. During capture the tile resets follow the
synchronizer's scan-loaded state, so a port controls them. The clamp, clock and
regulator overrides are unchanged: test_mode still holds pwr_req high, so
VDD_PQ stays on from the first shift, which the Sapele-PQS Integration Notes,
section Scan, start only after pwr_ack, to the fall of test_mode, and the
power-state control is in UP after the reset of step 2.

.. list-table::
   :header-rows: 1

   * - Step to leave scan
     - Release 1.1
     - Release 1.2
   * - 1
     - Lower scan_en, test_mode high
     - Lower scan_en, test_mode high
   * - 2
     - Both resets: top cleared, tiles keep shifted state
     - Both resets: top and tiles cleared
   * - 3
     - Lower test_mode: clamps close, tile resets asserted
     - Lower test_mode: clamps close, tile resets asserted
   * - 4
     - Both resets again, required; ports undefined until then
     - Not needed; a second pair of resets is allowed and harmless

From the end of the reset in step 2 no port carries a transfer that the block
starts but the fence read that every core reset issues, and the block is in the
state of a core reset with test_mode low: the power-state control in UP, the
tiles empty and clamped once test_mode falls.

The cones
=========

Release 1.1 has one OR2x2 gate per tile, fed by reset_hold's output (hold_n)
and a buffered copy of test_mode. The function of the change depends on
test_mode in both senses, and the kit has no 2:1 mux cell, so every form of it
needs test_mode's inverse.

The patched RTL keeps test_mode's inverse as a net of its own and writes the
reset as an AND-OR:

.. code-block:: systemverilog

   assign test_mode_n = !test_mode;
   assign tile_rst_n = (test_mode & rst_n) | (test_mode_n & !reset_hold);

Synthesis of it (the top's own synthesis script and constraints) gives each
tile reset one AO21x1 fed by the inverse of test_mode, hold_n and one AND2x2 of
test_mode and the core reset, which all tiles share. With test_mode held low,
the AND2's output is a constant, so the timer drops every arc from the core
reset and sees the AO21 pass hold_n alone, as the old OR gate did. A first
form, a conditional assignment, synthesized to one OA222x2 per tile,
(!test_mode | rst_n) & (test_mode | hold_n) & (rst_n | hold_n). With test_mode
held low the timer saw it as hold_n & (rst_n | hold_n), could not tell that the
two hold_n pins are one net, and timed a path from the core reset synchronizer
to each tile's reset at 850 MHz that no functional input can sensitize. It
missed setup by 231 ps at SS (u_tile_7), so the RTL was changed.

The ECO copies the patched synthesis' cone of each tile's rst_n pin into the
routed database. The registers and ports at the cone's inputs keep their names;
each input is taken from the nearest net of the routed database that carries
the same signal in the same sense through buffers and inverters, within 10 um
of the old gate. The routed top has no inverted test_mode near any notch (the
nearest is 47 um away), so each notch gets its own inverter, and the shared
AND2 is cloned into every notch, since one gate for all eight would need wires
across the die. Per tile the ECO adds one AO21x1, one AND2x2 and one INVx1 and
removes the OR2x2 that no longer drives anything: 24 cells added and 8 removed,
none moved.

.. list-table::
   :header-rows: 1

   * - Input
     - Source in the routed top
     - Distance to the old gate
   * - test_mode
     - the test_mode buffer net that feeds the old gate
     - 0.2 um
   * - core reset
     - nearest net of the core reset synchronizer's buffer tree
     - 0.8 to 7.5 um
   * - hold_n
     - reset_hold's output net
     - 0.3 um

Placement and routing
=====================

Every cell of the routed top is locked. The fill and decap cells on the free
sites beside each old gate are removed, only where the new cells go, and the
two new cells of each notch are placed there by the detailed placer, with the
old gate's site among them. The gaps left are filled again. No global placement,
clock tree or full routing runs.

The nets whose pins change are routed again and no others: each tile's rst_n
net, each reset_hold output net, the four test_mode buffer nets that feed the
old gates, the core reset nets that gain a load, and the eight new inverter
outputs. Their wires are removed, the global router routes them incrementally
and the detailed router completes them. The run record names every other net
that the router touches and why. The router's report, the antenna check and
the sign-off routing check judge the result.

Timing
======

In the functional modes test_mode is held low by case analysis. The AND2 then
gives a constant, and the AO21 passes only hold_n, as the old OR gate did, so
the functional modes time no path from the core reset to a tile. In shift mode
test_mode is high and the path runs from the core reset synchronizer through
its buffer tree, the AND2 and the AO21 to every tile's reset pin at the 10 ns
shift period, with hold at SS and FF. The Sapele-PQS Integration Notes, section
Leaving scan, ask for the resets of step 2 with the clocks still at the shift
period, where the shift mode times the release of the tile resets.

When test_mode changes while both the core reset and reset_hold are released,
the AND2's output can fall before the inverse of test_mode rises, and the tile
reset then pulses low for about one gate delay. The pulse resets nothing,
because the tiles reset synchronously and test_mode may change only with no
clock edge within five core periods (Sapele-PQS Integration Notes, section
Scan), which the top testbench asserts in every run. With both resets asserted
the output stays low.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - On
   * - The locked testbench, every run
     - patched RTL, ECO synthesis and final netlists (sign-off gate simulation
       from three random starts and all ones), crossing by a run of its own
       (see below)
   * - New run leave_scan: random shift data, one pair of resets in test mode,
       test_mode low, then traffic with no second reset; every port judged from
       the end of the reset
     - patched RTL from three random starts, ECO synthesis and final netlists;
       seen to fail on release 1.1 first
   * - Planted fault: the release 1.1 tile reset put back into the ECO's RTL
       copy
     - the testbench must fail
   * - Equivalence with the patched synthesis, frozen classes, cells added and
       moved
     - ECO final layout (sign-off configuration of the ECO)
   * - Setup, hold, slew, IR drop per rail, power, routing, antenna, DRC, LVS
     - ECO final layout, against release 1.1's figures
   * - Flat timing in every mode, scan shift through all 40 chains, four-state
       run, power-down and restart, clamp check, notch check, IR shares,
       targets
     - ECO final layout

The sign-off command takes twelve runs of a testbench at most, and the locked
bench has twelve. The ECO's bench therefore holds the eleven locked runs other
than crossing, and leave_scan from one random start. crossing and two more
random starts of leave_scan run on the patched RTL as an extra bench, which
coverage and the mutant draw use. The configuration's variable runs gives the
bench crossing alone (signoff run signoff/pqs_top_eco.toml -D runs=_crossing
--only design,bench,gatesim), and make signoff runs it so for crossing's gate
simulation on the ECO's netlists.

Targets
=======

The ECO adds at most 24 cells and moves none, with fill, tap and decap cells
left out. Setup at SS keeps at least 30 ps and hold at least 5 ps at SS and FF
in every mode. IR drop per rail stays inside its share (VDD_PQ at most 1.62%),
and power stays within 1% of release 1.1's 44.67 mW.
