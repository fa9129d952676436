=====================================
Sapele-PQS Spare Cells, 1 GHz Grade
=====================================

The 1 GHz grade's base layers are still open, so its tile and top carry spare
cells for later fixes in metal alone. The spares are added by the layout flow,
never to the RTL. The 850 MHz part has none: its base layers are fixed by the
release 1.2 ECO.

Clusters
========

The spares stand in clusters. Every cluster holds one cell of each kind below,
side by side in one row, so the nearest cluster can serve any fix.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
     - Use
   * - inv2
     - INVx2_ASAP7_75t_L
     - 0.058
     - inverter
   * - inv4
     - INVx4_ASAP7_75t_L
     - 0.087
     - inverter that drives a long new wire
   * - buf
     - BUFx4f_ASAP7_75t_L
     - 0.117
     - buffer, repeater on a long new wire
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 0.087
     - NAND
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 0.087
     - NOR
   * - and2
     - AND2x2_ASAP7_75t_L
     - 0.087
     - AND
   * - ao21
     - AO21x1_ASAP7_75t_L
     - 0.087
     - AND-OR, (A1 & A2) | B
   * - oa21
     - OA21x2_ASAP7_75t_L
     - 0.102
     - OR-AND, (A1 | A2) & B
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 0.160
     - XOR
   * - dff
     - DFFHQNx1_ASAP7_75t_R
     - 0.292
     - flop, output QN
   * - tiehi
     - TIEHIx1_ASAP7_75t_R
     - 0.044
     - a constant 1 for a fix
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 0.044
     - holds every spare input low

A cluster takes 1.254 um2 and 4.9 um of one row. The gates are LVT, because a
fix usually lengthens the path that it changes. The flop is RVT, as every flop
of the design is. The kinds and cells stand in SPARE_CELLS and SPARE_TIE of each
grade level's layout settings. The two tie cells are not counted as spares.

Distance
========

Every logic cell must lie within D of every cell of a cluster, measured
Manhattan between cell centres. The grade's setup margin is +10 ps at SS, and
the wire from a cell to its nearest cluster should cost a small part of it.
A new wire of length L costs the load it puts on its driver and its own RC
delay. With the kit's estimate values for signal wires (r = 32.3 ohm/um,
c = 0.173 fF/um) and a driver of output slope k,

.. math::

   t(L) = k c L + r c L^2 / 2

The cluster's strongest cells (inv4, buf) have k = 1.3 ps/fF at SS, so
t(L) = 0.225 L + 0.0028 L^2 ps with L in um. A third of the margin, 3.3 ps, is
reached at L = 13 um. The cluster's x1 gates (k = 5.2 ps/fF) reach it at 4 um,
so a fix drives every new wire longer than about 4 um from the cluster's inv4 or
buf.

The 2% area bar does not allow D = 13 um at either level. The site search on the
layouts behind the clock tree needs these clusters:

.. list-table::
   :header-rows: 1

   * - Placement radius
     - Tile clusters
     - Top clusters
   * - 10 um
     - 65 (2.2% of the cell area)
     - not run
   * - 12 um
     - 44 (1.5%)
     - not run
   * - 14 um
     - not run
     - none: logic at the spine's mouths lies out of reach of every site
   * - 18 um
     - 22 (0.7%)
     - 87 (1.9%)

The radius is the reach from a site to a logic cell. The final bar D adds half
a cluster (2.5 um) and 2.5 um for legalization and the cells that later stages
add. D is therefore the least that the area bar allows at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Radius
     - D
     - t(D) at x4 drive
     - Share of the +10 ps margin
   * - pqs_tile_1000
     - 12 um
     - 17 um
     - 4.6 ps
     - 46%
   * - pqs_top_1000
     - 18 um
     - 23 um
     - 6.7 ps
     - 67%

Neither share is small, so the rule is not met at either level, and the miss
stands in the sign-off pending list with these figures. A fix on a path whose
slack is near the margin cannot be made in metal alone at any D, since a spare
gate's own delay is 11 to 43 ps at SS. A fix inserted into an existing net can
add up to 2D of wire.

At the top, the buffers that repair puts on the channel and spine wires outside
the three hubs are left out of the distance rule, both in the site search and
in the check. They are the cells named rebuffer, load_slew, split, hold, wire
and max_length whose centre lies outside the hub boxes. A fix never changes such
a buffer's function, and a fix on such a wire takes its spares at the wire's end
in a hub.

Places
======

The clusters are placed by the layout flow's spare stage (flow/common/spares.tcl
with flow/common/spare_sites.py), from the data flow of each level. The stage
finds each unit's cells by name and seeds a cluster at their centre, at the top
once in each hub that holds at least 20 of the unit's cells. It then adds
clusters on the rows, each where it reaches the most logic cells still out of
reach, until none is left, and drops any cluster that the others make
redundant. Sites keep clear of tap cells, of each other, and at the top of the
spine within 16 um of a hub's edge, whose routing is the tightest of the die.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeded clusters
     - Then
   * - Tile
     - bank0 and bank1 over each heap bank's sift and control, root0 over the
       intake with its root selector, spill0 over the spill unit
     - c00 onward until every logic cell is within 12 um
   * - Top
     - notch0 to notch7, one in each tile's notch at the notch's own cells;
       dispatch1 (dispatcher), merge1 (the four extract FIFOs, which the
       extract merger's gates feed; the merger is too small to keep its name
       in synthesis), arbiter0 and arbiter1 (spill arbiter), regs1 (register
       block), power1 (power-state control); the digit is the hub, 0 west,
       1 centre, 2 east
     - c00 onward until every logic cell is within 18 um

Each notch cluster alone can make the release 1.2 tile reset change (an AO21,
an AND2 and an inverter) for its tile.

The clusters join the layout once the clock tree and the repair behind it
stand. Each cluster's cells are fixed at its site before the next
legalization, so that the placed cells make room and the cluster stays in one
row. Added after global placement instead, the clusters moved the tile's
placement enough that its tree came out 39 ps deeper at SS (210.2 against
171.4 ps by the flow's report), and 14 ps deeper when added after detailed
placement. Added behind the tree, they left the tile's mean clock arrival at
171.5 ps (run Grade spares).

Form
====

- Every spare is named spare_<cluster>_<kind>, and each cluster's tielo drives
  the net spare_<cluster>_tie.
- Every spare input, the flop's D and CLK included, is on that net. Every spare
  output is open, the tiehi's too.
- No spare is in a scan chain, and no scan port or clock net reaches one.
- Every spare, tie and tie net is dont_touch, so that repair neither sizes nor
  buffers them. The spares stand in a placement group of their own, which no
  fence bounds.
- The spares sit on the level's rows with taps and grid unchanged: the tile's on
  its VDD, which the top joins to VDD_PQ, and the top's on VDD, the always-on
  supply, in the notches as well.

Using a cluster in a metal-only fix
===================================

A fix clears dont_touch on the spares that it takes, moves their inputs off the
tie net onto the nets it needs, and routes their outputs to the loads. Only the
metal and via layers change, and the metal fill is drawn again. The unused
spares keep their ties. Every new wire longer than about 4 um is driven from the
cluster's inv4 or buf.

The grade's top already holds the release 1.2 change, because it is built from
the patched RTL. The change is worked through here on the release 1.1 netlist
form, to show that one notch cluster can make it. Release 1.1 drives
u_tile_3/rst_n from an OR2x2 of hold_n (u_notch_3/reset_hold QN) and a buffered
test_mode. The patched RTL gives tile_rst_n = (test_mode & rst_n) |
(test_mode_n & hold_n).

1. spare_notch3_inv2: A from the test_mode buffer net at the old OR2, Y onto a
   new net test_mode_n.
2. spare_notch3_and2: A from the nearest net of the core reset synchronizer's
   buffer tree that carries rst_n in its true sense, B from the test_mode net,
   Y onto a new net.
3. spare_notch3_ao21: A1 from test_mode_n, A2 from hold_n, B from the AND2,
   Y onto u_tile_3/rst_n.
4. The old OR2's output is taken off u_tile_3/rst_n and left open.

The fix loads three existing nets (test_mode, the core reset tree, hold_n),
drives the tile reset from a new gate and adds two nets. The notch3 cluster
stands among the notch's own cells, within the notch (52 by 35 um), so every
new wire stays inside it.

A spare flop takes its clock from a leaf net of the tree behind the same clock
gate as the registers that it joins, or of an ungated branch, within a few um,
never from a gated leaf of other logic. The new clock wire and pin load every
register on that leaf: at a BUFx4f leaf, 1.3 ps/fF times 0.173 fF/um plus the
pin's 0.45 fF, about 2.5 ps at 9 um and 5.3 ps at 21 um. The fix is therefore
timed for setup at SS and hold at FF before it is taken.

DFFHQNx1 has no reset and gives QN, so a reset is built on D from the cluster's
gates:

.. list-table::
   :header-rows: 1

   * - Flop output (QN) under reset
     - D
   * - 0, else the next value x
     - NAND2(x, rst_n)
   * - 1, else x
     - AND2(INV(x), rst_n)

A used spare flop is outside every scan chain. The fix can stitch it into a
chain in metal with the cluster's inverter, AND2 and AO21 as a scan mux
(SE & SI | !SE & d, the form of the tile reset fix), at the cost of those three
gates, a tap on scan_en and a chain one flop longer. Left out of the chains, the
flop can neither be loaded nor observed by scan, and its fan-in and fan-out
lose scan coverage. The unused spares' own faults cannot be tested while they
are tied: 31 pins a cluster, 62 stuck-at faults, which are counted as untestable
rather than detected.

Checks
======

scripts/check_spares.py judges each grade level's final layout (make
check-spares, run by make signoff): the count and area bars, one cell of each
kind per cluster, the distance D from every logic cell to every cell of a
cluster, every input on its own cluster's tie net, every output open, no spare
on any other net, the names, the notch clusters, and the supply. For the tile
it also prints the utilization of the L with and without spares, against the
specification's 58%. Its bad cases (a spare wired into logic, a cluster missing
a kind with logic out of reach) must fail it (make check-spares-case). CI runs
the same check on the grade tile's layout behind the clock tree, where its spares
join it (make GRADE=_1000 tile-ci-spares, about half a minute). The spare
stage itself stops the flow when the count or the area misses its bar.

scripts/spare_list.py writes each level's spare list for the hand-off and sums
the spares' leakage at TT.
