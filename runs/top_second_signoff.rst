Top second sign-off
===================

The top's first whole sign-off run failed on router markers at the tiles' edges, on 32 loops
through the clamped scan outputs and on unlisted port bits and crossings. This run took the
top through the flow three more times and ended with a whole sign-off run that failed only
on items already decided.

The tile's abstract blocked each pin layer solidly up to the pins, which left strips 168 nm
wide between them. The kit's spacing table asks 72 nm from any shape 25 nm wide or more, so
no top wire on a pin's own track could reach its pin, and sign-off's router check read
3,828 markers. The abstract now holds the tile's own shapes in a band 0.3 um deep behind the
pins, and the top routes against the same LEF. With the band's shapes cut 24 nm short of
each pin, the check then read 1,760 end-of-line keep-out markers (816 on M4, 944 on M5), all
at the pins' inner ends. The shapes joined to a pin carry the pin's own net, so the band now
leaves them out, and the same check on the same routed top found no marker.

The clamp buffer step moved each clamped scan output's port onto a new net, and the written
netlist then joined the old net's port name to the clamp. The clamp now moves instead, and
the structure, equivalence and RTL checks find no loop.

The flow run after the LEF change read -77.8 ps of setup at global route. The legalizer had
pulled a glue inverter back 119 um into the west hub's fence, which it had joined at global
placement, after repair had moved it to the centre hub logic it serves. Cells that joined a
fence now leave it once repair moves them out. Repair on the routed top also gave up on one
skid register's hold (-1.1 ps on the flow's extraction, -5.7 ps at sign-off) although its
setup had 104 ps to spare, so the ECO stage now pads each endpoint left under its margin of
8 ps with a buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top first sign-off
     - Band with 24 nm cuts
     - This run
   * - Global-route overflow
     - 1
     - 1
     - 0
   * - Setup at global route, SS
     - \-
     - +30.5 ps
     - +50.1 ps
   * - Sign-off setup, func, SS
     - +73.1 ps
     - \-
     - +77.4 ps
   * - Sign-off hold, FF
     - +4.6 ps
     - -5.7 ps
     - +8.9 ps
   * - Router markers at the tiles' edges
     - 3,828
     - 1,760
     - 0
   * - Loops through scan_out
     - 32
     - 0
     - 0
   * - Cells (placed, sign-off's count)
     - 26,632
     - \-
     - 27,843

The whole run (build/signoff/pqs_top, sign-off 1.6d) passed 26 checks, among them slack in
every mode and corner, clocks, electrical, IR, DRC, LVS, routing, crossings, equivalence,
gate simulation of every bench run on the final netlist, coverage and mutants::

   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           drop/VDD 0.870 %, drop/VDD_PQ 1.783 %, drop/VSS 0.562 % (at most 1.8)
   PASS  clocks       port_skew/func/SS/clk 9.8 ps (at most 58.8), 0 of 636 port registers over
   PASS  coverage     lines 100 %, 749 of 749; branches 100 %, 287 of 287
   PASS  mutants      28 of 30 caught; control 18 of 20
   OPEN  placement    check_placement: overlap (264) ... [open: tool: ...]
   OPEN  macros       76282 overlaps: u_tile_0 and FILLER_136_1017 ... [open: tool: ...]
   OPEN  record       runs/signoff.csv has no row for pqs_top
   SIGNOFF FAIL pqs_top (not signed off): 26 passed; failed: gatesim; open: placement,
   macros, record

The gate simulation failed only because its pending row for the test_mode run found
nothing left to fail, and that row is gone. The placement and macro checks compare the
tiles' bounding boxes, inside which the top's cells sit in the notches by design, and stay
as tool rows. VDD_PQ's drop of 1.783% is within 0.017 points of the top's share and is the
figure to watch. The run's bench had the coverage runs of the refill mark of 0 and of
back-to-back register transfers.

Both levels were then built again from a clean clone of the repository. The tile's DEF,
netlist, LEF and Liberty views and the top's DEF and netlist came out byte for byte the same
as those of this run. That clean build also showed that the global route report stopped
when the router found no congestion to write, which a build folder had hidden with the
markers of an earlier route, and the report now starts from no marker file.

A last whole run on that rebuilt layout, with --record, passed 27 checks with the same
figures (setup +77.4 ps, hold +8.9 ps, 43.97 mW) and wrote the top's row of the sign-off
figures. Its record check failed only on the pending row that waited for that row, which is
now gone, so every check left open is a tool row::

   SIGNOFF FAIL pqs_top (not signed off): 27 passed; failed: record; open: placement, macros
