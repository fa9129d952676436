====
Runs
====

Each row is one run of the flow that decided something. Slack is setup slack at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, on the stage's own
parasitics (placement or global-route estimates, ideal clocks unless the stage has a
tree). Overflow is global-route overflow in gcells. Area is standard-cell area without
taps or fill. A dash means the stage did not produce the figure.

runs/signoff.csv holds the figures of the last recorded whole run of each level. It is
written by the sign-off command (signoff run with --record), not by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `Tile first synthesis`_
     - pqs_tile
     - synthesis
     - met (estimate)
     - \-
     - \-
     - \-
     - \-
     - 16,920
     - 2,962
   * - `Tile first placement`_
     - pqs_tile
     - detailed placement
     - +39.8
     - 0
     - +16.1
     - \-
     - \-
     - \-
     - 3,512
   * - `Tile placement, 5,938 flops`_
     - pqs_tile
     - detailed placement
     - +37.9
     - 0
     - +16.6
     - \-
     - \-
     - 17,499
     - 3,473
   * - `Top first sign-off`_
     - pqs_top
     - GDS, whole sign-off run
     - +73.1
     - 0
     - +4.6 (FF)
     - 1
     - 3,828 (sign-off's router check)
     - 26,632
     - 4,431
   * - `Tile first sign-off`_
     - pqs_tile
     - GDS, whole sign-off run
     - +66.1
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 16,628 (synthesized)
     - 3,647
   * - `Top first placement and global route`_
     - pqs_top
     - global route
     - -19.4
     - -19.4
     - +20.2
     - 174
     - \-
     - 24,348
     - 4,083
   * - `Top second sign-off`_
     - pqs_top
     - GDS, whole sign-off run
     - +77.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 27,843
     - 4,506
   * - `Top VDD_PQ drop`_
     - pqs_top
     - GDS, sign-off power, IR, timing, grid and DRC
     - +54.9
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 27,116
     - 4,466
   * - `Top third sign-off`_
     - pqs_top
     - GDS, whole sign-off run
     - +54.9
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 27,447
     - 4,466
   * - `Top insert queues`_
     - pqs_top
     - GDS, whole sign-off run
     - +37.0
     - 0
     - +8.2 (FF)
     - 3
     - 0
     - 40,850
     - 6,350
   * - `Release run`_
     - both levels
     - GDS, whole sign-off runs, project checks, hand-off
     - tile +66.1, top +37.0
     - 0
     - tile +8.7, top +8.2 (FF)
     - tile 0, top 3
     - 0
     - 19,096 and 40,850
     - 3,647 and 6,350
   * - `Top buffer overhead`_
     - pqs_top
     - GDS, whole sign-off run
     - +64.3
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 32,807
     - 5,670
   * - `Release 1.1`_
     - both levels
     - GDS, whole sign-off runs, project checks, hand-off
     - tile +66.1, top +64.3
     - 0
     - tile +8.7, top +10.4 (FF)
     - tile 0, top 0
     - 0
     - 19,096 and 32,807
     - 3,647 and 5,670

   * - `Top ECO tile reset`_
     - pqs_top (ECO of release 1.1)
     - GDS, sign-off run in parts, project checks
     - +64.3
     - 0
     - +10.4 (FF)
     - \-
     - 0
     - 32,823
     - 5,671

   * - `Release 1.2`_
     - both levels and the ECO top
     - GDS, whole sign-off runs, project checks, hand-off
     - tile +66.1, ECO top +64.3
     - 0
     - tile +8.7, ECO top +10.4 (FF)
     - tile 0, top 0
     - 0
     - 19,096 and 32,823
     - 3,647 and 5,671

   * - `Grade first layout`_
     - pqs_tile_1000 and pqs_top_1000
     - GDS, flow reports
     - tile +29.5, top +20.6
     - 0
     - tile +9.9, top +6.6 (FF)
     - tile 0, top 1 (gate 1)
     - 0
     - 18,393 and 33,035
     - 3,608 and \-

   * - `Grade first sign-off`_
     - pqs_tile_1000 and pqs_top_1000
     - whole sign-off runs, project checks
     - tile +42.9, top +22.9
     - 0
     - tile +9.6, top +9.0 (FF)
     - \-
     - 0
     - \- and 33,366
     - 3,609 and 5,710

   * - `Release 1.3 attempt`_
     - both grades, clean checkout
     - 1 GHz lane whole; 850 MHz lane cut short
     - tile +42.9, top +22.9 (1 GHz)
     - 0
     - tile +9.6, top +9.0 (FF)
     - \-
     - 0
     - as Grade first sign-off
     - as Grade first sign-off

   * - `Grade tile timer comparison`_
     - pqs_tile and pqs_tile_1000
     - tile timing in both timers, project check
     - tile +42.9 (both timers, 1 GHz)
     - 0
     - tile +9.7 (FF, registers)
     - \-
     - \-
     - as Grade first sign-off
     - as Grade first sign-off

   * - `Release 1.3`_
     - both grades, clean checkout
     - GDS, whole sign-off runs, project checks, hand-off
     - tile +42.9, top +22.9 (1 GHz); tile +66.1, ECO top +64.3
     - 0
     - tile +9.6, top +9.0; tile +8.7, ECO top +10.4 (FF)
     - tile 0, top 1 (1 GHz); tile 0, top 0
     - 0
     - 18,410 and 33,366; 19,096 and 32,823
     - 3,609 and 5,709; 3,647 and 5,671

   * - `Grade mutant trace`_
     - pqs_top_1000 bench, probe copy
     - simulation of one mutant, fabric clock offset swept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `Grade spares`_
     - pqs_tile_1000 and pqs_top_1000
     - GDS, whole sign-off runs, project checks
     - tile +41.6, top +17.6; flat +10.2 (func_off)
     - 0
     - tile +9.0, top +10.8 (FF); flat +9.3
     - tile 0, top 0
     - 0
     - 18,949 and 35,090
     - 3,665 and 5,836

   * - `Sustained random vertices`_
     - all five levels
     - RTL benches over seeds 1 to 64, reference model; GDS and whole sign-off of a clean checkout
     - tile +66.1, ECO top +64.3; grade tile +41.6, top +17.6
     - 0
     - tile +8.7, ECO top +9.1; grade tile +9.0, top +10.8
     - 0
     - 0
     - \-
     - \-

   * - `Ready bound condition`_
     - pqs_top and pqs_top_1000
     - RTL bench probe over seeds 1 to 64; bounding-box checks of the three tops tried again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

.. include:: tile_first_synthesis.rst
.. include:: tile_first_placement.rst
.. include:: top_first_placement.rst
.. include:: tile_first_signoff.rst
.. include:: top_first_signoff.rst
.. include:: top_second_signoff.rst
.. include:: top_ir_vdd_pq.rst
.. include:: top_scan_enable.rst
.. include:: top_workload_seeds.rst
.. include:: top_third_signoff.rst
.. include:: top_insert_queues.rst
.. include:: release_run.rst
.. include:: top_buffer_overhead.rst
.. include:: release_1_1.rst
.. include:: top_eco_tile_reset.rst
.. include:: release_1_2.rst
.. include:: grade_first_layout.rst
.. include:: grade_first_signoff.rst
.. include:: release_1_3_attempt.rst
.. include:: grade_tile_timer.rst
.. include:: release_1_3.rst
.. include:: grade_mutant_trace.rst
.. include:: grade_spares.rst
.. include:: sustained_random_vertices.rst
.. include:: ready_bound_condition.rst
