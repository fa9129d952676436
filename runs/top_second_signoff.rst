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

The first whole run (sign-off 1.6d) passed 26 checks, among them slack in every mode and
corner, clocks, electrical, IR, DRC, LVS, routing, crossings, equivalence,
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

That last run's report (build/signoff/pqs_top/report.json) repeats the slack, routing, IR,
clock, coverage, mutant, placement and macro lines quoted above for the first run, and the
figures below are taken from it. Its DRC deck judged 154 of
the die's 768 windows.

The clock insertion delay is measured from each clock pin to the mean clock arrival at the
registers, as the report's clock_arrival figures give it. In the functional mode it is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 411.9 ps
     - 291.6 ps
     - 223.7 ps
   * - fabric_clk
     - 212.1 ps
     - 146.2 ps
     - 108.1 ps

The shift mode gives the same figures, and func_off gives clk at most 0.2 ps later
(412.1 ps at SS).

The scan shift simulation ran on the netlists of this layout (``make sim-scan``, run
top_routed, log build/sim/scan/top_routed/scan_top_tb.log), whose files are byte for byte
the final top and tile netlists. It traced each chain from its scan input to its scan output
in the netlist and then shifted all 40 chains for 1,741 cycles of 10 ns with test_mode and
scan_en high. Every chain delivered its bits in order:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Flops
     - Polarity
   * - scan_in[4i+j], scan_out[4i+j]
     - chain j of u_tile_i
     - 1,484 for j = 0 and 2, 1,485 for j = 1 and 3
     - true for j = 0 and 2, inverting for j = 1 and 3
   * - scan_in[35] and [38], scan_out[35] and [38]
     - top chains on clk
     - 1,022
     - true
   * - scan_in[32] to [34], [36] and [37], and the same scan_out bits
     - top chains on clk
     - 1,021
     - inverting
   * - scan_in[39], scan_out[39]
     - top chain on fabric_clk
     - 94
     - true

From the output of ``make sim-scan`` for that run::

   pqs_top: 7243 of 7243 scan flops on 40 chains, synthesis has 7243 registers
   PASS chain 32: 1021 flops, inverting, 720 bits arrived in order
   PASS chain 35: 1022 flops, true, 719 bits arrived in order
   PASS chain 39: 94 flops, true, 1647 bits arrived in order
   PASS pwr_req held high: 0 faults
   SCAN PASS

Flat timing of the block (``make flat-timing``, log build/flat/top.log) read the top and tile
netlists and parasitics that sign-off wrote for this layout and timed func, func_off and
shift at SS and FF. It passed, with worst setup +63.8 ps (func_off at SS, from ins1_data[13]
into its skid buffer) and worst hold +8.7 ps (FF, inside the tiles). Sign-off's own timing of
the top gives that input path +77.4 ps in func and +77.6 ps in func_off at SS, and the
difference of about 14 ps has not been traced.

Not checked on this layout: the 614 DRC windows that the deck did not judge, scan capture,
which no mode times and no simulation runs, the rule on changing scan_en and test_mode, and
the memory latency bound, which the top bench stays within but does not assert.
