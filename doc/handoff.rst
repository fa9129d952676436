===========================
Sapele-PQS Hand-off Views
===========================

Sapele-PQS is delivered as two hardened levels: the heap tile pqs_tile, placed
eight times, and the block pqs_top that holds them. Each level is handed off as
its layout, abstract, timing models, netlist, parasitics and constraints. The
top adds its power intent, its IR results and the results of the clamp check
and of the power-down simulation, and the tile adds its own IR results. None of
these files is committed. Every one is made by make from the committed sources
and from the layout and sign-off runs in build/.

From release 1.2 the top is handed off as the ECO top, which is the routed top
of release 1.1 with the tile reset changed in test mode (Sapele-PQS ECO: Tile
Reset in Scan). Its views are made from the ECO's final database and netlist,
from its own sign-off run and from the project's checks of it. The ECO leaves
the tile as it was, so the tile views are those of release 1.1.

Making the hand-off
===================

``make handoff`` brings both levels' layouts up to date and then runs ``make
handoff-files``, which writes the views to ``build/handoff/pqs_tile`` and
``build/handoff/pqs_top``. ``make handoff-files`` starts no layout step. It reads
the files that the layout flows, the sign-off runs and the checks left in
build/, writes the views that are made from the routed databases, and closes
each level with ``manifest.txt``, which lists every file with its size and
SHA-256 checksum. A step runs again only when the checksum of one of its inputs
changes.

``make handoff`` builds the ECO top with ``make eco-final``. Before ``make
handoff-files`` you need:

#. the whole sign-off run of the tile and of the ECO top, ``signoff run
   signoff/pqs_tile.toml`` and ``signoff run signoff/pqs_top_eco.toml``, in
   their default folders ``build/signoff/pqs_tile`` and
   ``build/signoff/pqs_top_eco``,
#. ``make eco-sim-powerdown`` on the ECO's final netlist, which keeps the
   check's verdict in ``build/sim/eco/powerdown/verdict.log``,
#. ``make eco-checks`` on the ECO's final netlist, whose clamp check keeps its
   output in ``build/checks/eco/check-clamps.log``.

``make eco-project-checks`` runs both checks with the ECO top's other checks,
and ``make signoff`` runs all of these before ``make handoff-files-850``.

The 1 GHz grade
---------------

``make handoff`` also brings the 1 GHz grade's layouts up to date, and ``make
handoff-files`` runs ``make handoff-files-850`` and ``make
handoff-files-1000``. The second writes the grade's views to
``build/handoff_1000/pqs_tile`` and ``build/handoff_1000/pqs_top``, with the same
files as the 850 MHz part's, made from the grade's layouts in
``build/pqs_tile_1000`` and ``build/pqs_top_1000``. Its constraints are resolved
at 1.000 ns with the grade's port budgets, and its sessions read the SLVT
libraries that the grade's top uses. Each of its manifests begins with a line
that names the grade, its core period and the level, for example::

   grade: 1 GHz (core period 1.000 ns), level pqs_top_1000

Before ``make handoff-files-1000`` you need the whole sign-off runs
``signoff run signoff/pqs_tile_1000.toml`` and ``signoff run
signoff/pqs_top_1000.toml`` and ``make grade-project-checks``, which keeps the
clamp check's output in ``build/checks_1000/eco/check-clamps.log`` and the
power-down verdict in ``build/sim_1000/eco/powerdown/verdict.log``. ``make
signoff`` runs them in the grade's lane. The tile cell is called pqs_tile in
both grades, so keep each grade's views in its own folder.

The grade's levels carry spare cells, and each of its folders adds the level's
spare list, ``pqs_tile_spares.csv`` or ``pqs_top_spares.csv``.
scripts/spare_list.py writes it from the level's final DEF and says so in its
first lines. Each row gives a spare's instance, cell, cluster, placement point in
um, orientation, supply and tie net. The tile's supply is its VDD, which the top
joins to VDD_PQ, and the top's spares are on VDD. The grade's views with spares
were made by ``make handoff-files-1000`` from the layouts and sign-off runs of run
Grade spares; the tables below still name the released files of run Release 1.3.

Set these variables in the environment rather than on make's command line,
where they would also reach the layout flow's stage settings under ``make
handoff``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - HANDOFF_CPUS
     - the top flow's cores
     - cores that the hand-off is pinned to
   * - HANDOFF_THREADS
     - the top flow's threads
     - threads of each layout tool session that writes views
   * - HANDOFF_TILE_RUN, HANDOFF_TOP_RUN
     - ``build/signoff/pqs_tile``, ``build/signoff/pqs_top_eco``
     - sign-off run folders read for parasitics and IR results
   * - HANDOFF_TOP_RUN_NAME
     - ``pqs_top_eco``
     - configuration name that the top's sign-off report must carry
   * - HANDOFF_TOP_LIMITS
     - ``signoff/pqs_top.limits.toml``
     - limits file that gives the top's share of each rail's drop
   * - HANDOFF_TOP_RESULTS
     - ``build/pqs_top_eco/orfs/results/asap7/pqs_top/base``
     - folder of the top's final database and the layout flow's parasitics
   * - HANDOFF_TOP_FINAL
     - ``build/pqs_top_eco/final``
     - folder of the top's final GDS, DEF and netlist
   * - HANDOFF_CLAMPS_LOG
     - ``build/checks/eco/check-clamps.log``
     - saved output of the clamp check
   * - HANDOFF_POWERDOWN
     - ``build/sim/eco/powerdown/top``
     - run folder of the power-down simulation
   * - HANDOFF_POWERDOWN_VERDICT
     - ``build/sim/eco/powerdown/verdict.log``
     - saved output of the power-down check

Tile views
==========

The Run column names the record in the run table (Runs) whose layout and
sign-off run the current files carry. When a level is built and signed off
again, the new record takes its place. Run Release 1.3 rebuilt the 850 MHz
layouts byte for byte as in run Release 1.2 and made every view of both grades;
the 1 GHz grade's views carry the same run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Run
   * - Layout
     - ``pqs_tile.gds``
     - ``make tile-final``
     - Release 1.3
   * - Abstract
     - ``pqs_tile.lef``
     - ``make tile-views``
     - Release 1.3
   * - Timing models
     - ``pqs_tile_SS.lib``, ``pqs_tile_TT.lib``, ``pqs_tile_FF.lib``
     - ``make tile-views``
     - Release 1.3
   * - Clock insertion delay per corner
     - ``pqs_tile_insertion.txt``
     - ``make tile-views``
     - Release 1.3
   * - Netlist
     - ``pqs_tile.v``
     - ``make tile-final``
     - Release 1.3
   * - Parasitics per corner
     - ``pqs_tile_SS.spef``, ``pqs_tile_TT.spef``, ``pqs_tile_FF.spef``
     - ``signoff run signoff/pqs_tile.toml``
     - Release 1.3
   * - Parasitics of the layout flow
     - ``pqs_tile.spef``
     - ``make tile-final``
     - Release 1.3
   * - Constraints, one file per mode
     - ``pqs_tile_func.sdc``, ``pqs_tile_shift.sdc``
     - ``make handoff-files``
     - Release 1.3
   * - IR drop per rail
     - ``pqs_tile_ir.csv``, ``pqs_tile_ir.txt``
     - ``make handoff-files``, from the sign-off run
     - Release 1.3
   * - Drop maps
     - ``pqs_tile_ir_VDD.svg``, ``pqs_tile_ir_VSS.svg``
     - ``make handoff-files``, from the sign-off run
     - Release 1.3

Top views
=========

Every top view comes from the ECO top. The Made by column names the target or
run that writes the file that the hand-off copies or reads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Run
   * - Layout
     - ``pqs_top.gds``
     - ``make eco-final``
     - Release 1.3
   * - Abstract
     - ``pqs_top.lef``
     - ``make handoff-files``, from the ECO's final database
     - Release 1.3
   * - Timing models
     - ``pqs_top_SS.lib``, ``pqs_top_TT.lib``, ``pqs_top_FF.lib``
     - ``make handoff-files``, from the ECO's final database
     - Release 1.3
   * - Netlist
     - ``pqs_top.v``
     - ``make eco-final``
     - Release 1.3
   * - Parasitics per corner
     - ``pqs_top_SS.spef``, ``pqs_top_TT.spef``, ``pqs_top_FF.spef``
     - ``signoff run signoff/pqs_top_eco.toml``
     - Release 1.3
   * - Parasitics of the layout flow
     - ``pqs_top.spef``
     - ``make eco-final``
     - Release 1.3
   * - Constraints, one file per mode
     - ``pqs_top_func.sdc``, ``pqs_top_func_off.sdc``, ``pqs_top_shift.sdc``
     - ``make handoff-files``, from the ECO's final database
     - Release 1.3
   * - Power intent
     - ``pqs_top.upf``
     - ``make handoff-files``, a copy of ``upf/pqs_top.upf``
     - none
   * - IR drop per rail
     - ``pqs_top_ir.csv``, ``pqs_top_ir.txt``
     - ``make handoff-files``, from the ECO's sign-off run
     - Release 1.3
   * - Drop maps
     - ``pqs_top_ir_VDD.svg``, ``pqs_top_ir_VDD_PQ.svg``,
       ``pqs_top_ir_VSS.svg``
     - ``make handoff-files``, from the ECO's sign-off run
     - Release 1.3
   * - Clamp check
     - ``pqs_top_clamps.log``
     - ``make eco-checks``
     - Release 1.3
   * - Power-down and restart simulation
     - ``pqs_top_powerdown.log``
     - ``make eco-sim-powerdown``
     - Release 1.3

Timing views
============

Each Liberty file is written from the routed database in a session of its own,
with that corner's cell libraries and the layout flow's parasitics, and with the
functional constraints less the driving cell, derates and uncertainty, which
are left to the chip. Each SDC holds the constraints of one mode as resolved on
the routed database at SS. The abstract keeps the block's real shapes in a
0.3 um band behind the signal pins, so that a wire on a pin's own track can
reach it.

The timing models leave out the exceptions that name a -through or -to point,
so the pwr_req bound and the bounds on the register handshake are not in them.
Ports that only a test mode or a constant uses (scan_en, test_mode and the
listed fixed bits) have no arcs. Where these paths matter, time the block flat
with both levels' netlists and the parasitics per corner.

Parasitics
==========

The files with a corner in their name are sign-off's own extraction of the
routed layout, on which sign-off judged the level's timing. Use them to time
the block flat. ASAP7 has one set of RC rules, so the three files of a level
are the same extraction, as their checksums in the manifest show. The file
without a corner is the layout flow's extraction, from which the timing models
and the SDC were made. The two extractions are set up apart and their files
differ, so keep each with the views made from it.

IR results
==========

Each level's table lists, for each of its supply rails, sign-off's worst static
drop, the instance where it occurs, that instance's supply pin location, the
level's share of the rail's drop limit and sign-off's status of the item. The
Sapele-PQS Specification, section Power, derives the shares. The tile's VDD pin
joins VDD_PQ in the top, so the tile's table names the rail VDD_PQ and the pin
VDD. The drops of the two levels on VDD_PQ and VSS add, and ``make check-ir``
checks their sums.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - level, rail, pin
     - the level, the rail's net in the top and the level's own supply pin
   * - worst_pct, worst_mv
     - the worst drop, in percent of the supply and in mV, as sign-off reports it
   * - instance, x_um, y_um
     - the instance with the worst drop and its supply pin location
   * - share_pct, share_mv
     - the level's share of the drop, from the level's limits file
   * - signoff
     - the item's status in the sign-off run
   * - map
     - the drop map of the rail

The text table adds the sign-off run's folder, version and verdict and its
note on how the supplies were modelled. Each drop map shows the die with the
worst drop of the cells in each bin, on a scale from zero to the level's share,
and marks sign-off's worst instance. Bins over the share are red. VDD_PQ
reaches only the tile pins at the top, so on that map each tile is coloured
whole by the drop at its pin. The maps are SVG files, and a web browser shows
them in full.

Clamp and power-down results
============================

The clamp check traces every tile output to its clamp and checks the supply of
every cell against the power intent. The power-down simulation runs the ECO
top's final netlist with the routed tiles through two sleeps and wakes, with
the tile outputs forced unknown while VDD_PQ is off. The hand-off copies their logs as
they are, so you can read every line the check or the simulator wrote.

When the hand-off stops
=======================

``make handoff-files`` stops, and leaves the level without a manifest, when:

* a file that it reads is missing or empty,
* the sign-off run judged another GDS than the one handed off,
* the run's IR section lacks one of the level's rails, holds another rail, or
  has an item that cannot be read,
* a rail's limit in the run differs from the level's limits file, or the
  rail's voltage file does not hold the worst instance at its reported place,
* an IR item did not pass in the sign-off run,
* the clamp log names a netlist or tile abstract that differs from the ones
  handed off or is newer than the log, or its last line is not
  ``Clamp check passed``,
* the netlists that the power-down simulation copied differ from the ones
  handed off, its log does not end with ``POWERDOWN PASS``, or the log holds
  an error line.

Run ``make handoff-files`` after the power-down simulation and the clamp
check, because it reads their logs. The hand-off does not judge the sign-off
verdict. Read it in each text table, and read the run record for the items
left open.
