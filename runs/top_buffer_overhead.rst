Top buffer overhead
===================

Release 1.0 synthesized the top to 25,408 cells, and its routed layout held 40,850 standard
cells without taps, fill and decap. This record classifies every cell that the layout adds,
finds the cause of each large class, and gives the layout runs that removed them. The RTL, the
constraints, the floorplan and the tile did not change.

Classification of release 1.0
------------------------------

``make top-buffer-report`` names every cell of the final database by the first stage database
that holds it, follows each hold buffer's chain to the path that needed it, and puts each
repair buffer into the buffer tree of its net (flow/pqs_top/report_buffers.tcl,
flow/pqs_top/buffer_classes.py). It was run on the working build whose final DEF is the one of
run Release run. Skew is the capture clock's late arrival less the launch clock's early arrival
on the chain's worst hold path at FF, with 5% OCV; the second skew column adds back the clock
reconvergence pessimism that the common clock path removes.

.. list-table:: Added cells of release 1.0 by class and the stage that added them
   :header-rows: 1

   * - Class
     - Global placement
     - Placement repair
     - Setup repair
     - Clock tree
     - Global route
     - ECO
     - Total
   * - hold buffers
     -
     -
     -
     - 1,766
     - 489
     - 3,162
     - 5,417
   * - placer's and repairs' buffers (rebuffer, load_slew, wire, split)
     - 5,740
     - 1,098
     - 626
     - 61
     - 319
     - 97
     - 7,941
   * - rebuilt logic (remap)
     -
     -
     - 254
     - 223
     - 155
     -
     - 632
   * - clock tree, trunk and balance buffers
     -
     -
     -
     - 1,360
     -
     -
     - 1,360
   * - port, clamp enable, clamped output and scan port buffers
     - 556
     -
     -
     -
     -
     -
     - 556

The synthesized cells that survive number 24,944, so the layout added 15,906 cells.

.. list-table:: Hold chains of release 1.0 at FF
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Skew median (ps)
     - Skew p10 to p90 (ps)
     - Median less CRPR (ps)
   * - scan shift neighbour
     - 3,782
     - 4,230
     - 34.8
     - 30.8 to 39.0
     - 13.7
   * - scan port
     - 6
     - 16
     - 37.3
     - 24.6 to 40.0
     - 37.3
   * - port
     - 291
     - 637
     - 38.3
     - 33.7 to 40.9
     - 38.3
   * - functional top to top
     - 445
     - 534
     - 39.8
     - 31.0 to 48.1
     - 25.1
   * - top register to tile pin, tile pin to top register
     - 0
     - 0
     -
     -
     -

Of the 3,782 scan shift chains, one had launch and capture flop on the same clock leaf net.

.. list-table:: Repair buffers of release 1.0 by net class
   :header-rows: 1

   * - Class
     - Buffers
     - Largest trees
   * - high fanout (32 sinks or more)
     - 5,733
     - scan_en 3,036 (9,580 sinks over 514 um); the skid and spill registers' tail_valid
       selects, 29 to 84 each (74 to 181 sinks); the core reset 116 (722 sinks); the clamp
       enables behind their buffers, 26 to 51 each (117 clamps)
   * - long net (half-perimeter over 60 um)
     - 2,137
     - relays between the outer hubs and the centre, the memory arbiter's spill data, the
       dispatcher's ops and the insert ports
   * - port
     - 169
     -
   * - tile pin
     - 46
     -
   * - functional
     - 358
     -

Causes and fixes
----------------

Scan shift neighbours
   The chains were stitched by place after global placement, before the tree existed, so a
   flop's scan neighbour hung on another leaf: the chains changed leaf 6,000 times. The tree's
   common path ends high above such pairs, and the capture flop saw the clock 13.7 ps after the
   launch flop in the median, beyond what the QN to SI path gives. The chains are now reordered
   after the tree (flow/pqs_top/scan_reorder.tcl). Each chain keeps its flops, its first and its
   last, takes each leaf's flops nearest first and goes on to the leaf with the nearest flop,
   and each synchronizer's second stage stays behind its first. The chains change leaf 623
   times. 330 hold buffers in 310 chains remain on the leaf changes. The chains' lengths come
   from the stitch after global placement, where two synchronizer pairs of the new placement
   straddled two chains and joined the chain of their first stage, so the seven chains on clk
   hold 1,328 to 1,330 flops (1,328 and 1,329 before) and only the chain on scan_out[33]
   inverts.

Hold margins set on estimates
   Hold was padded three times: behind the tree on placement estimates with 5 ps of margin
   (1,766 buffers), on global route wires for misses over 1 ps (489), and on the extracted
   wires of the routed database to 12 ps (3,159 buffers for 470 endpoints, 6,873 cells moved
   or new, after which the worst end had lost 3.9 ps at sign-off). Hold is now repaired once,
   on the extracted wires of the routed database (flow/pqs_top/eco.tcl), with the kit's delay
   cells HB1xp67 to HB4xp67, which only this repair may use, since the placer and the other
   repairs took them as weak buffers when they were free. The margin is the 5 ps that hold
   keeps at FF plus 3 ps: with 550 to 1,150 cells new or moved, the final layout's own report
   read 2.4 to 2.6 ps below the padded figure, and sign-off read 1.0 ps above it. The setup
   repair behind the tree still pads 44 ends that miss hold by up to 59 ps, the first flops of
   the scan inputs.

Scan enable tree
   The timing-driven placer buffered scan_en's 9,580 pins with 3,036 small buffers, a few pins
   each. The net is now held during global placement and then built by place
   (flow/pqs_top/scan_enable_tree.tcl): 400 groups of up to 24 pins, each behind a BUFx4f at its
   centre, and 34 groups of up to 12 of these behind a BUFx8. Repair adds 24 buffers between the
   port and the branches.

Port hold
   The input ports' paths into the insert skid registers need hold buffers because their input
   delay counts from the registers' mean clock arrival, so the derate alone opens some 35 ps.
   The port budgets are the specification's, so this class stays (375 buffers in 292 chains).

Long nets
   The long nets come from the floorplan: the centre hub serves all eight tiles, whose ports sit
   on the notch edges, and the outer hubs relay over the spine to it. Their trees have a median
   half-perimeter of 110 um (205 um at p90). The insert, extract and memory ports on the top
   edge add 210 trees of 260 buffers, which pins nearer the centre hub would shorten, but the
   pin plan is fixed for integration (Sapele-PQS Integration Notes), so it was left.

High-fanout selects
   The tail_valid selects of the skid and spill registers are timing paths, and the placer buffers
   them for setup. They were left as they are.

The clock tree fell from 1,347 to 719 buffers with the same settings. This was not analysed.

Global route
------------

Release 1.0 ended its fresh global route 3 gcells over, with the gate of detailed routing at 3.
With the scan enable tree and the reordered chains, the route overflowed in a column of gcells
along the inner edge of the spine's mouth caps (up to 18 gcells). Three changes were tried, each
at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Fresh route overflow (gcells)
   * - density of 50% for 8 um past each mouth cap
     - the placement picture showed the hub's cells packed against the cap's edge
     - 3 (kept)
   * - routability target of 0.9 in global placement
     - more room for the cells that repair adds after placement
     - 2 (dropped)
   * - M5 strap pitch of 10.8 um in place of 5.4 um
     - every overflowing gcell stood on a column of M5 straps, whose via stacks take M4
       tracks
     - 1 (dropped, since it halves the straps that feed the hubs' rails)
   * - hold repaired only on the routed database
     - the 500 hold buffers that the tree's repair had placed crowded the centre hub at
       global route
     - 0 (kept)

The flow's gate is back at 0 (flow/top.mk).

Before and after
----------------

Figures of release 1.0 are those of run Release run. Those after come from the working build of
commit f5d3dc7 at the flow's default of 6 threads, through a whole sign-off run of the top
with --record. The 1.0 documents gave 3,159 hold buffers (the README, the ECO's repair alone)
and 5,425 (the specification). Counted by name, release 1.0 held 5,417, of which the ECO gave
3,162.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After
   * - synthesized cells
     - 25,408
     - 25,408
   * - routed cells without taps, fill and decap
     - 40,850
     - 32,807
   * - hold buffers (of which the ECO's)
     - 5,417 (3,162)
     - 922 (878)
   * - repair buffers on placement and route
     - 7,941
     - 4,549
   * - clock buffers
     - 1,360
     - 729
   * - scan enable tree
     - 3,036 repair buffers
     - 433 built, 24 repair buffers
   * - global route overflow, gate
     - 3 gcells, 3
     - 0, 0
   * - cell area without taps, fill and decap
     - 6,349.7 um2
     - 5,669.8 um2
   * - wire length
     - 538,853 um
     - 430,752 um
   * - setup at SS, func and func_off
     - +37.0 and +39.4 ps
     - +68.7 and +64.3 ps
   * - hold at FF, and worst over corners
     - +8.2 ps, +8.2 ps
     - +10.4 ps, +9.1 ps (func_off at SS)
   * - block power, workload at TT
     - 45.68 mW
     - 44.67 mW
   * - the top's own share of it
     - 11.21 mW
     - 10.21 mW
   * - static IR drop, VDD, VDD_PQ and VSS
     - 0.995%, 0.866%, 0.656%
     - 0.964%, 0.866%, 0.633%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The hold buffers of the new layout, by the same classification:

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Skew median (ps)
     - Median less CRPR (ps)
   * - scan shift neighbour
     - 310
     - 330
     - 34.2
     - 14.3
   * - scan port
     - 2
     - 2
     - 26.8
     - 26.8
   * - port
     - 292
     - 375
     - 35.4
     - 35.4
   * - functional top to top
     - 214
     - 215
     - 37.5
     - 22.7

The top's own share is the block's power less the eight tiles' 34.47 mW, which sign-off takes
from the tile's own run (4.308 mW each). The whole sign-off run of the top gave::

   SIGNOFF FAIL pqs_top (not signed off): 26 passed; failed: gatesim; open: placement, macros;
   not applicable: frozen, antenna, rebuilt, faults, record
   fail final/test=test_mode,seed=6: fails from seed1: BENCH FAIL, after: ERROR cycle 4759
   (5632.452 ns): tile 7 spilled vertex 218501 that it does not hold (state 0)

The bench's test_mode run shifts random data through every chain, lowers test_mode and judges
the memory link for two cycles before both resets. With the chains in their new order, the
data of random start 1 leaves spill traffic of tile 7 on the link in those cycles. The
specification leaves the block's outputs undefined until both resets after scan (section
Scan), and the bench is locked, so the item stands in signoff/pending. The other two random
starts, the all-ones start and the synthesized netlist pass. The record check wrote the new
figures to runs/signoff.csv.

Flat timing of the top (make flat-timing) passed in every mode, with setup +47.5 ps at SS and
hold +1.3 ps at FF, against +29.3 and +8.2 ps in release 1.0. The worst hold path runs from an
extract FIFO's register to the port ext1_data[32]. Flat timing counts the ports from the
block's mean clock arrival, which lies among the tiles' registers, and these now see the clock
13 to 18 ps after the top's at FF, against 3 to 5 ps at SS. The top's clock tree has fewer
buffers and gained less delay from SS to FF than the trunk to the tiles. Two changes were tried
and dropped. A hold margin of 12 ps in the ECO gave +1.9 ps flat with 344 more delay cells,
because the port path met the margin in the level's own timing. Balancing the tiles against
the mean of SS and FF (+8.7 ps) needed a buffer ahead of the top's tree, which moved the offset
by 24 ps at SS and 13 ps at FF, past the other side (-10.0 ps), and the balance step took it out
again.

What was not checked: the route at other thread counts than the flow's default of 6 (at 8
threads an earlier layout of this series ended its fresh route 3 gcells over), the reasons for
the smaller clock tree, and whether a pin plan nearer the centre hub would pay.
