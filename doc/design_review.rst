=========================
Sapele-PQS Design Review
=========================

Before any design work the plan was reviewed by readers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show. A second review of the revised plan added five cases. Each fix below is
part of the Sapele-PQS Specification. A test is named by its bench (tile or top)
and run, and a layout or sign-off run by the title of its record in Runs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At one op a cycle the two-entry window always issues its oldest op. With
       insert, extract, insert, extract and both banks at 32, bank 0 fills to 63
       while bank 1 drops to 1. Inserts spill with 62 free places and extracts
       lose cycles, about 843 Mops against 850.
     - serious
     - The free bank takes an extract if it is the fuller bank and an insert if
       it is the emptier. An insert may wait two cycles and an extract one.
     - tile periodic and workload
   * - 2
     - Four refills return during sustained extracts and take op slots. The
       next extract is answered after five or six cycles, and a 5% spill rate
       caps a tile at 808 Mops.
     - serious
     - Returned entries wait in a four-entry buffer and ride extracts as
       replacements or enter in empty cycles.
     - tile refill
   * - 3
     - Refill space is reserved per tile but placed per bank, so refills can
       land on a full bank. A mark of 127 issues a read that can never fit.
     - serious
     - No heap space is reserved. The mark is max(1, min(cfg_refill_low, 126))
       and counts buffered entries and reads in flight.
     - tile mark, and for a mark of 0 tile drain and top random
   * - 4
     - The dispatcher's view of sts_count lags. Extracts sent to a tile with one
       heap entry and a full bucket wait more than eight cycles for memory and
       block the tile's inserts.
     - serious
     - A tile with no heap entry and no buffered refill answers rsp_none at
       once. The dispatcher counts outstanding extracts per tile and dispatches
       again on rsp_none.
     - tile drain, top drain
   * - 5
     - Outer tiles have two more relay registers than centre tiles, so two
       responses for one stream reach its FIFO in one cycle and one is lost.
     - serious
     - Every extract is answered exactly four cycles after it is accepted, and
       every tile's path has the same register depth.
     - the assertion in pqs_top that no stream gets two responses in a cycle,
       in top workload
   * - 6
     - An 11-cycle credit loop against about ten credits limits each stream to
       10/11 and the block to about 6,490 Mops.
     - serious
     - The FIFO depth and credits are 16, over the counted loop of 12.
     - top workload
   * - 7
     - With cfg_bucket_shift = 6, bucket 15 takes every key from 960 and fills.
       The next spill has nowhere to go. sts_ins_ok cleared at one free slot
       arrives after about ten inserts are already on their way.
     - serious
     - A full bucket spills to the nearest bucket with room, upwards first.
       sts_ins_ok clears at 16 free slots.
     - tile store
   * - 8
     - An insert accepted one cycle before a sleep request is still in the
       top when the tiles already look idle, and it is stranded by the clamps.
     - serious
     - DRAIN also waits for every skid buffer, relay, notch register, refill
       buffer and credit, then for a settle count longer than the status
       latency.
     - top sleep
   * - 9
     - Reads outstanding at a core reset return afterwards as stale entries or
       block mem_rsp.
     - serious
     - After a core reset the arbiter issues a marked fence read and drops
       every response until the marker returns.
     - top fence
   * - 10
     - In test mode the controller's scan flops can drive pwr_req low during a
       load, so the regulator switches VDD_PQ off under the tile chains.
     - serious
     - test_mode also forces pwr_req high.
     - top test_mode
   * - 11
     - Sixteen scan ports of at most 1,500 flops cannot hold 47,000 flops, so
       chains would reach 2,700 to 4,050 flops.
     - serious
     - Each tile chain has its own port and the top has one chain set per
       clock, 40 ports in all.
     - the floorplan check in CI (tile chains), the top's scan stitch (top
       chains), the scan shift simulation of the final top (Top second
       sign-off)
   * - 12
     - About 439 nets per outer hub must cross the 12 um spine, against about
       330 usable tracks.
     - serious
     - Each outer hub merges its tiles' spill and refill links, which brings
       the count to about 310.
     - Top first placement and global route (174 gcells of overflow at the
       west hub's exit), Top first sign-off (1), Top second sign-off and Release
       run (none)
   * - 13
     - A top insertion of about 400 ps would break the 640 ps output budget of
       insN_ready if budgets counted from the clock port.
     - no fault
     - None needed. Budgets count from the mean clock arrival at the top's
       registers, and port registers stay within 30 ps of it.
     - sign-off timing and clock checks of the top in Release run
       (insertion 420.0 ps at SS, port registers within 12.8 ps of the mean
       over every mode and corner)
   * - 14
     - A 110 x 73 um outline gives 62.8% utilization, over the 58% target.
     - minor
     - The outline is derived from the synthesized area, which gave
       108.540 x 72.360 um.
     - Tile first synthesis, Tile first placement

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - With one bank empty, an extract whose wait runs out while the other bank
       is busy has no bank to go to, and the four-cycle latency breaks.
     - serious
     - Such an extract is answered rsp_none at its fixed time, and the top
       dispatches again.
     - tile starve
   * - 16
     - With mem_req stalled, the spill queue fills from inserts already on
       their way, while sts_ins_ok still reports free slots.
     - serious
     - sts_ins_ok is also low while the spill queue and the inserts in the
       intake window hold 8 or more entries.
     - tile stall, top mem_stall
   * - 17
     - sts_count can reach 130 (126 heap entries and 4 buffered), which a
       7-bit count wraps, so the dispatcher stops sending extracts.
     - serious
     - sts_count and TILE_STATUS are widened to 8 bits.
     - tile mark (its mark 126 phase needs an sts_count of 128 or more)
   * - 18
     - A core reset during power-down leaves pwr_ack high for a while. The
       controller, starting in UP, takes it as VDD_PQ being on and releases
       the tiles while the supply goes off.
     - serious
     - After a core reset pwr_ack is ignored for 1,024 cycles, longer than the
       regulator's required response bound.
     - top power
   * - 19
     - In DRAIN insert ready is low. A consumer that stops extracting until its
       inserts are taken keeps the tiles from draining, and the block deadlocks.
     - serious
     - A wake request or an insert waiting at a port in DRAIN cancels the sleep.
     - top power

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 20
     - With the top allowed 8 cycles to stop inserts after sts_ins_ok falls,
       8 queued entries, up to 2 in the window and 8 more reach 18, over the
       16-entry spill queue.
     - serious
     - The top must stop within 5 cycles, which its register depths give with
       no extra status register. The bound is 13 entries.
     - tile stall, the reference model's margin test (queue alone, bound 15)

Found by the random-vertex run
==============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - With vertices drawn uniformly, two or more of the four insert streams
       present to one tile in about 59% of cycles. A tile takes one insert a
       cycle, so about 2,900 inserts stall in 4,000 cycles, inserts arrive at
       about 3.3 a cycle against 4 extracts, and the tiles drain. The block gives
       5,912.6 Mops against the 6,800 that the workload run reaches with inserts
       steered to four different tiles each cycle.
     - serious
     - Fixed. Each tile has an 8-entry insert queue in the centre hub, and the
       dispatcher chooses the insert tiles and the extract tiles jointly each
       cycle (Sapele-PQS Specification, sections Insert steering and Dispatcher
       and credits). A reader with no part in the design reviewed the plan,
       the Sapele-PQS Insert Queues, before the RTL changed and found eight
       minor faults and no serious one, and the fix of each is part of it. The
       block gives 6,801.7 Mops for random vertices and 6,802.7 for the shaped
       workload (run Top insert queues).
     - top random_vertices (goal and ready bound), the hot_tile and
       hot_tile_four phases, the unit testbench of the queues and the choice,
       and the reference model's steering checks (Spill and refill protocol
       model, section Top steering model)

ECO review
==========

Release 1.2 changes the routed release 1.1 top by a functional ECO. Its plan,
the Sapele-PQS ECO: Tile Reset in Scan, was reviewed by a reader with no part in
it who was given only the requirements and the plan. The first row is the
failing case that called for the ECO, and the others are that review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 22
     - test_mode holds every tile reset released, so a core reset in test mode
       clears the top and leaves the tiles with their shifted state. From random
       start 1 of the release 1.1 final netlist, tile 7 put spill requests on the
       memory link in the two cycles after test_mode fell (4 errors at cycles
       4759 and 4760), and leaving scan needed a second pair of resets.
     - serious
     - Fixed by the ECO. With test_mode high each tile reset follows the
       synchronized core reset, so one core reset clears the tiles and the top.
     - top leave_scan (RTL and gate simulation), top test_mode gate simulation
       of the ECO's final netlist, and the planted fault that puts the release
       1.1 tile reset back
   * - 23
     - With VDD_PQ off through the reset of step 2, the tiles are not reset,
       power up after it with reset_hold bypassed and their clamps open, and
       send traffic into the reset top.
     - serious
     - No change. test_mode holds pwr_req high, the Sapele-PQS Integration
       Notes, section Scan, start the shift only after pwr_ack, and the tile
       chains need VDD_PQ to shift at all, so VDD_PQ is on from the first shift
       to the fall of test_mode. A sleep request in test mode keeps pwr_req
       high too. The proposed form hold_n & (rst_n | !test_mode) would reset
       the tiles in test mode whenever reset_hold is set, which the
       specification rules out while the core reset is released. It would make
       hold_n testable by scan, which neither release is (a weakness in the
       README).
     - Sapele-PQS Integration Notes, section Scan; no testbench run, since the
       top testbench models no supply
   * - 24
     - As one OA222 per tile, (!test_mode | rst_n) & (test_mode | hold_n) &
       (rst_n | hold_n), the timer sees hold_n & (rst_n | hold_n) with test_mode
       held low and keeps the arc from the core reset, so the functional modes
       time a path from the reset synchronizer to every tile's reset at 850 MHz.
     - minor
     - Fixed. The first ECO layout missed setup by 231 ps at SS on that path
       (u_tile_7). The patch now keeps test_mode's inverse as a net and writes
       the reset as an AND-OR, which synthesizes to an AND2 and an AO21 per
       tile. A low test_mode makes the AND2's output constant, so no functional
       mode times the core reset to a tile.
     - sign-off slack of the ECO top in every mode (run Top ECO tile reset)
   * - 25
     - The plan did not say at which clock period the resets of step 2 are
       given. At 850 MHz with test_mode high, no mode times the release of the
       tile resets.
     - minor
     - Fixed. The Sapele-PQS Integration Notes, section Leaving scan, give the
       resets of step 2 with the clocks at the shift period, which the shift
       mode times. The plan's account of glitches when test_mode changes was
       also corrected.
     - sign-off slack of the ECO top in shift mode (run Top ECO tile reset)

1 GHz grade review
==================

The 1 GHz grade lays out the release 1.2 function again at 1.000 ns. Its plan,
the Sapele-PQS 1 GHz Speed Grade, was reviewed by a reader with no part in it
who was given only the requirements, the grade's targets and the plan. Rows 26
to 29 are faults found in the grade's targets before the plan, which its locked
limits and sign-off configuration now carry. Rows 30 to 38 are the review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - The top's limits had no bar on the random-vertex run, so a steering
       change that lost a tenth of the uniform-vertex throughput would still
       pass sign-off.
     - serious
     - Fixed. The grade's top carries the goal bench_mops_random of at least
       7,991, the 850 MHz bar of 6,795 scaled with the same 36 of 32,000 slots.
     - top random_vertices, goal bench_mops_random of pqs_top_1000
   * - 27
     - 640 ps x 1.000 / 1.176 = 544.2 ps. Rounded down to 544 ps, the insert
       budget would give the chip integrator less than the 850 MHz part's
       share of the period.
     - minor
     - Fixed. The grade's budgets are rounded up: insert 545, extract 502,
       memory link 451 ps.
     - port timing of pqs_top_1000 in func and func_off
   * - 28
     - The released tops' power set no window, so their power (10.21 mW of the
       top's own cells) was the mean of the whole run, set-up and prefill
       included, and the VDD drop of 0.964% was judged below the peak draw.
       Over the steady window the ECO top draws 47.98 mW and drops 1.27% on
       VDD. At 1 GHz the tile's window of 1,000 to 8,000 ns would run into the
       drain.
     - serious
     - Fixed. Both released tops and the grade's top take power and drop over
       the bench's steady window (steady_start_ns to steady_end_ns). The
       grade's tile window is 850 to 6,840 ns. Every rail stays inside its
       share, so the grid is unchanged.
     - power and ir of pqs_top, pqs_top_eco, pqs_tile_1000 and pqs_top_1000
   * - 29
     - A drop limit stated as the requirement's 3% at 1.25 times peak power,
       while sign-off judges the drop at the workload's peak power, would pass
       a drop of up to 3% at peak, where the requirement allows 2.4%.
     - serious
     - Fixed. The shares are stated at peak: 0.6% in the tile, 1.8% per rail
       at the top, and 1.62% for VDD_PQ by the project's 10% margin.
     - ir of every level, project IR check
   * - 30
     - The plan said paths from the top into a tile gain hold at FF, where
       the tiles' registers are clocked 8 to 17 ps after the top's mean. A
       later capture loses that much hold: a path at +10 ps in the tile alone
       reads -7 ps.
     - serious
     - Fixed in the plan. The top is timed with the tile's FF view, whose arcs
       carry the tile's insertion, so the top's hold repair sees the loss, and
       the flat timing judges every path across the edge at FF.
     - hold of pqs_top_1000 at FF, flat timing of the grade at FF
   * - 31
     - The plan restated the 850 MHz bounds of 250 ps tile insertion and 30 ps
       for port registers instead of deriving them for 1.0 ns (212.6 and
       25.5 ps scaled), and did not say at which corner they hold.
     - serious
     - Fixed. The grade's bounds are 212 ps and 25 ps at SS, set in its
       configuration and applied by the project's clock check.
     - project clock check of the grade
   * - 32
     - The plan scaled 47.98 mW, while release 1.2's figure is 44.67 mW and
       6.57 pJ per operation, and it named no energy per operation.
     - minor
     - Fixed. The plan gives both windows' figures and their source. The
       grade's record gives power per level and for the block, energy per
       operation and leakage per threshold beside release 1.2's.
     - run record of the grade's first sign-off
   * - 33
     - 6,800 x (1 - 36 / 32,000) = 6,792.4, not 6,795, so the same 36 slots
       cannot give both bars.
     - none
     - No change. One operation per cycle and tile is 8 / 1.176 ns =
       6,802.7 Mops, not 6,800, and 6,795 leaves 36 of 32,000 slots of it. The
       plan now gives the derivation.
     - goal bench_mops_random
   * - 34
     - The plan did not state the top's bounds of 37,000 cells without taps,
       fill and decap and 2,700 hold buffers.
     - minor
     - Fixed. The plan states both, with the first layout's counts.
     - run record of the grade's first sign-off
   * - 35
     - The plan gave no tile drop against the tile's 0.6% share and scaled the
       top's drops before the grade's leakage. VDD keeps a factor of 1.21.
     - minor
     - Fixed. The plan gives the tile's drops scaled, and the drops are judged
       at the grade's measured power, leakage included.
     - ir of pqs_tile_1000 and pqs_top_1000, project IR check
   * - 36
     - Both grades' tiles are the cell pqs_tile. A top merged with the 850 MHz
       tile's views would pass its own checks and ship slow tiles.
     - minor
     - No rename, since the top's RTL instantiates pqs_tile. Each grade's flow
       reads its tile from its own folder, and the grade's sign-off names the
       pqs_tile_1000 views, GDS and report, whose levels check fails on
       another tile's GDS.
     - levels check of pqs_top_1000
   * - 37
     - The tile budget of 255.1 ps is rounded down, against the plan's own rule
       of rounding in favour of the outside party.
     - minor
     - Fixed in the plan. The tile's budget splits time between two levels
       that are both signed off against it and is rounded to the nearest
       picosecond; the rule of rounding up is for the chip's ports.
     - port timing of pqs_tile_1000, slack of pqs_top_1000
   * - 38
     - The plan stated no verdicts for the grade.
     - minor
     - Fixed. pqs_tile_1000 must pass; pqs_top_1000 must pass or stay open on
       the two 'tool:' rows of release 1.2 alone.
     - sign-off of both grade levels

Spare cells review
==================

The 1 GHz grade's spare cells were planned in the Sapele-PQS Spare Cells, 1 GHz
Grade. The plan and the stage that places the clusters were reviewed by a reader
with no part in them, who was given the requirements and the work order's
spare-cell targets. Rows 39 to 51 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 39
     - D = 21 um counted only the wire's own RC delay (1.25 ps) and left out
       the load that the wire puts on its driver, the larger part: 6.0 ps at an
       x4 driver, 11 ps at x2. A small part of the +10 ps margin needs D of 5
       to 13 um, which the 2% area bar does not allow.
     - serious
     - Fixed in the plan. The cost counts the driver, a fix drives every new
       wire over 4 um from the cluster's inv4 or buf, and D is the least that
       the area bar allows at each level (tile 17 um, top 23 um), 46% and 67%
       of the margin. The miss stands in the pending list.
     - row spares-distance-1000 of the pending list
   * - 40
     - The plan gave no count, area or utilization figures, and only the final
       check held the bars.
     - minor
     - Fixed. The plan gives the site search's counts per radius. The spare
       stage stops the flow when the count or the area misses its bar.
     - spare stage of both grade levels, make check-spares (run Grade spares)
   * - 41
     - After legalization the trial clusters spread over three to seven rows,
       up to 4 um from their centre, while the check measured to the centre.
     - minor
     - Fixed. A cluster's cells are fixed in one row at its site before
       legalization, and the check measures to the farthest cell of a cluster.
     - make check-spares
   * - 42
     - A spare flop clocked from the nearest leaf could take a gated leaf, and
       D of clock wire adds about 5 ps to every register on the leaf.
     - serious
     - Fixed in the plan. The flop takes a leaf behind the clock gate of the
       registers it joins, or an ungated one, within a few um, and the fix is
       timed at SS and FF first.
     - plan, section Using a cluster in a metal-only fix
   * - 43
     - DFFHQNx1 gives QN, so AND2 on D resets its output to 1, not 0, and the
       cluster had no tie-high for a set.
     - serious
     - Fixed. The plan gives the reset forms for QN, and each cluster holds a
       TIEHI.
     - make check-spares (kinds per cluster)
   * - 44
     - The plan said a spare flop cannot join a chain in metal alone, and gave
       unsourced fault counts.
     - minor
     - Fixed. A fix can stitch the flop with the cluster's inverter, AND2 and
       AO21 as a scan mux. The unused spares' faults are counted per cluster
       from its pins.
     - plan, section Using a cluster in a metal-only fix
   * - 45
     - The worked example did not say that the grade's top already holds the
       release 1.2 change, and the core reset's sense was not given.
     - minor
     - Fixed. The example is made on the release 1.1 form, with the core reset
       in its true sense.
     - make check-spares (notch clusters with AO21, AND2 and inverter)
   * - 46
     - The extract merger has no named cells after synthesis, and units that
       span the hubs got one seed in the centre hub.
     - minor
     - Fixed. The merger's seed is the four extract FIFOs, which its gates
       feed, and each unit is seeded in every hub that holds 20 of its cells.
     - spare stage log of pqs_top_1000 (run Grade spares)
   * - 47
     - The plan did not say how sign-off would see the spares, and the top's
       two 'tool:' rows quote overlap counts that the notch clusters change.
     - minor
     - The sign-off runs of both grade levels are read for the spares, and the
       two rows are checked again on the new layout.
     - sign-off of pqs_tile_1000 and pqs_top_1000 (run Grade spares)
   * - 48
     - The flop was left free of dont_touch for a tree builder that no longer
       runs after the spares.
     - minor
     - Fixed. Every spare is dont_touch.
     - spare stage of both grade levels
   * - 49
     - The wire values were the flow's estimate, and some figures named no
       run.
     - minor
     - Fixed. The plan names the values as the kit's estimate for signal wires
       and names the runs.
     - plan
   * - 50
     - The stage covered the top's channel and spine repair buffers, which the
       check leaves out.
     - minor
     - Fixed. The stage leaves out the same buffers as the check.
     - spare stage log of pqs_top_1000
   * - 51
     - The hand-off list did not give the tile's supply at the top or the tie
       nets, and the plan did not say that a fix must clear dont_touch and draw
       the fill again. The spares' leakage was not stated.
     - minor
     - Fixed. The list names the tie net of each spare and the tile's supply at
       the top, the plan gives the fix's steps, and the leakage is recorded per
       level.
     - hand-off spare lists (make handoff), run Grade spares
