Top insert queues
=================

The top gained an 8-entry insert queue per tile and a dispatcher that chooses insert and
extract tiles jointly (Sapele-PQS Design Review, item 21; Sapele-PQS Insert Queues). This record
covers the RTL's bench figures, the layout runs that the fuller centre hub needed, and the whole
sign-off run of the result. The tile and its views did not change.

Benches and synthesis
---------------------

The top bench (signoff run with --only lock,design,bench,coverage,mutants) gave::

   figures: bench_mops=6802.7 bench_mops_random=6801.7 rtl_simulation_s=20.4
   lines 100 % (807 of 807), branches 100 % (299 of 299)

The random-vertex run gave 5,912.6 Mops before the change (run Top workload over seeds). The
unit testbench of the queues and the dispatcher (make unit-bench) passed at seed 1 with every
coverage case of the plan reached (four writes to one queue in a cycle 37 times, a full queue,
the mark, 1,438 deferred and 999 forced inserts, 590 yields, 3,366 cycles with fewer than four
open tiles).

Synthesis gave 27,330 cells with each queue entry selecting among the four heads (worst slack
-42.0 ps at synthesis, the register block's configuration paths and a queue's at_mark flop).
Writing the entries through four banks of two, where the up to four consecutive entries of a
cycle lie in different banks, gave 25,416 cells, 267 um2 less and +5.6 ps, with the same
behaviour at every register.

Global route
------------

With the settings of run Top third sign-off the global route failed::

   [WARNING GRT-1285] 1289 nets must cross the edge of the area from (147.1, 0.0) to
   (322.6, 156.6) um, but at these settings the router counts 941 tracks across it
   Total          4414333       1100755           24.94%            15 / 10 / 35456

The overflow lay in the spine between the hubs, about 10 tracks over in each gcell. No new
signal crosses the spine in the design, but the centre hub had filled to the placement density
of 0.55, and its logic spilled westward: 232 queue and 113 dispatcher cells stood in the west
spine and 336 queue cells in the channels beside the west hub. The head buses and queue outputs
that followed them crossed the spine. The old final top had 714 such crossing nets by the same
count.

Fences did not help. The global placer keeps every other cell out of a region whatever its type,
so a fence of the queues, the dispatcher and the insert ports over the centre hub pushed the
extract FIFOs out (108,725 overflow), and a fence of all the centre's logic overfilled the hub
(211,523).

The notch bands held their notch cells at 11%, so narrowing them from 10.8 to 6.0 um gave the
hub's logic room, and a placement density of 0.65 let it stay in the hub. Each alone helped
(23,793 and 27,088), and together they left 457. The banked queue writes then took the overflow to
5. The remaining gcells lay at the two band-end corners of the west hub; keeping the old depth
of the band-end caps moved the overflow to the centre hub's east mouth instead (79), where the
hub's densest cells met the spine. Caps at 20% density that reach 8 um from the spine into the
centre hub at both mouths left 4, and 100 negotiation rounds instead of the flow's 30 left 0 in
the flow's route. The report's fresh route of the repaired netlist leaves 3 gcells one track
over below the spine in the centre hub (x 276 to 282 um, y 69.5 um), which detailed routing
cleared.

Overflow in the table is that of the report's fresh route of the repaired netlist where the
stage finished, else that of the flow's own route.

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow
   * - before (density 0.55, bands 10.8 um)
     - 35,456
   * - fence of the queues, dispatcher and insert ports
     - 108,725
   * - fence of all the centre's logic and the middle channels
     - 211,523
   * - density 0.65
     - 27,088
   * - bands 6.0 um
     - 23,793
   * - density 0.65 and bands 6.0 um
     - 457
   * - as above, spine caps at 5%
     - 763
   * - as above with banked queue writes
     - 5
   * - as above, band-end caps 16.8 um deep
     - 79
   * - as above, band-end caps 16.8 um deep and mouth caps
     - 166
   * - banked writes, mouth caps 8 um
     - 4
   * - as above, band-end caps at 5%
     - 929
   * - as above, band-end reach 9 um
     - 8
   * - as above, mouth caps 12 um
     - 45
   * - as above, density 0.62
     - 131
   * - mouth caps 8 um, 100 routing rounds (this run)
     - 3

Runs with the same settings gave the same overflow at 3 and at 6 threads. Detailed routing ended
with 0 violations, so the route's gate (TOP_ROUTE_OVERFLOW) stands at 3 for this top. The scan
stitch stopped once on a chain that ended on the core reset synchronizer's first stage, whose
second stage lay in the next slice; the stitch now moves a second stage into its first stage's
chain. The seven clk chains hold 1,328 or 1,329 flops.

ECO
---

The first routed top read setup +36.3 ps and hold +3.0 ps at FF in the sign-off command's
slack check, and its electrical check failed::

   slew/func/SS 313 pins over; worst u_notch_1/u_stage/u_spill/tail_data[40]$_DFF_P_/SE
   0.3687 ns (at most 0.32)

The scan enable net of 431 loads met 320 ps in the flow's own extraction, and the ECO split only
nets over the limit there. It now splits nets whose loads pass 256 ps, repairs slew with a 20%
margin (a 139 um wire behind an inverter read 322 ps at sign-off) and pads hold to 12 ps, since
legalizing and routing the new cells had cost 6 ps (9.1 ps padded, 3.2 ps routed). The ECO
inserted 3,159 hold buffers, against 1,530 at a margin of 8 ps. Sign-off's slack and electrical
checks then passed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   figures: period_ns=1.176 setup_slack_ns=0.037034 hold_slack_ns=0.008204

Whole sign-off run
------------------

A whole sign-off run of the top (signoff run signoff/pqs_top.toml -j 8 --record) on this layout
and commit d6b04bc took 33 minutes, with the sign-off command 1.6d and the tile views of run Tile
first sign-off::

   SIGNOFF OPEN pqs_top (not signed off): 27 passed; open: placement, macros;
   not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0.037034 ns, ins2_data[11] to g_insert[2].u_insert.u_skid/head_data[32]
   slack hold/func/FF 0.008204 ns, g_extract[2].u_fifo/g_entry[5].data[26] to .../g_entry[4].data[18]/SI
   drop/VDD 0.995 % (at most 1.8), 6.96 mV at clkbuf_leaf_336_clock_top_net (252.126, 83.97)
   drop/VDD_PQ 0.86629 % (at most 1.8), 6.06 mV at u_tile_5 (157.759, 117.107)
   drop/VSS 0.65614 % (at most 1.8), 4.59 mV at clock_root (235.008, 78.3)
   note: survivor 3 (all): rtl/pqs_intake.sv:182: u_tile_0.u_intake.older_extract_due stuck at 0
   note: survivor 13 (all): rtl/pqs_ahb_slave.sv:89: ... in the logic of u_ahb_slave.request_write
   note: survivor 92 (control): rtl/pqs_intake.sv:223: u_tile_0.u_intake.buffer_valid inverted

The two open checks take each tile as its bounding box and stand in signoff/pending as rows of
the sign-off command (265 placement faults, 84,417 overlaps, all top cells and fill in the
notches). They were tried again in this run and read the same. The notch check on the same
final DEF found 0 of 134,746 cells on a tile's L and 0 off a row. The record was written to
runs/signoff.csv by --record. The mutant draw renumbered the three survivors of run Top third
sign-off, which are the same mutants. The four-state run of the top RTL (make sim-xcheck) then
failed on the queues' room assertion, which fired while the core reset was still unknown at the
start. The assertion now waits for a known reset (commit 8ec29e5), the synthesized netlist is
the same byte for byte, and the run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top third sign-off
     - This run
   * - Setup at SS, worst mode
     - +54.9 ps
     - +37.0 ps (func; func_off +39.4 ps)
   * - Hold at FF
     - +6.4 ps
     - +8.2 ps
   * - IR drop VDD, VDD_PQ, VSS
     - 0.808%, 0.866%, 0.661%
     - 0.995%, 0.866%, 0.656%
   * - Port registers from the mean arrival, worst
     - 12.8 ps
     - 19.7 ps (clk, FF)
   * - Power, workload at TT
     - 43.60 mW
     - 45.68 mW
   * - Synthesized cells (sign-off's count)
     - 18,736
     - 25,408
   * - Placed cells without taps, fill and decap
     - 27,447
     - 40,850 (5,425 hold buffers, 1,368 clock buffers)
   * - Cell area
     - 4,466 um2
     - 6,350 um2
   * - Block throughput, shaped and random vertices
     - 6,802.7 and 5,912.6 Mops
     - 6,802.7 and 6,801.7 Mops
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Not run here: the tile, whose layout and views did not change; the clean-checkout build, which
is the run Release run.
