Top workload over seeds
=======================

The top bench's workload run filled every tile with 170 entries (260 since the change in
section Deeper prefill), then offers 4 inserts and 4
extracts in every cycle and counts the transfers at the ports over a steady window of 4,000
cycles at 1.176 ns. Eight transfers a cycle give 32,000 transfers and 6,802.7 Mops, so the goal
of 6,800 Mops allows 12 lost slots in the window. The run steers the four inserts of each cycle
to four different tiles, as the Sapele-PQS Specification, section Verification, defines the
steady window. A second run, random_vertices, offers the same load with vertices drawn
uniformly, as a traffic engine gives them. It prints FIGURE mops_random, which sign-off reports
as bench_mops_random and no goal reads.

Both runs print where the window lost its slots:

.. list-table::
   :header-rows: 1

   * - Line
     - What it counts
   * - insert stalls
     - Stream cycles with insN_valid high and insN_ready low. A stalled stream's skid buffer is
       full, so the insert that waits is the older of the stream's last two accepted inserts.
       The stall is counted as shared when another stream presents an insert for that tile or
       holds one among its own last two, and as not shared otherwise.
   * - extract gaps
     - Stream cycles with extN_ready high and extN_valid low.
   * - memory link
     - Spill writes and refill reads taken on mem_req, refill responses taken on mem_rsp, and
       cycles in which a request waited for mem_req_ready.
   * - fewest entries outside memory
     - For each tile, the fewest entries that the bench held for it outside its buckets during
       the window, with inserts and extracts in flight included.

rsp_none is not counted. The top drops such a response and dispatches the stream again, so
the ports never show it, and the bench does not reach inside the block, which the sign-off
command's bench rules forbid. An rsp_none shows only as one more extract gap.

Results
-------

The figures below come from two simulators: the team's simulator (tools/README.rst), with the
SIMULATE command of tools/tools.mk, and Verilator, which the sign-off command runs the bench
on. The Verilator figures are from the bench that
``signoff run signoff/pqs_top.toml --only lock,design,bench,coverage`` built, run once for each
seed with ``+test=NAME +seed=N +period_ns=1.176``. The two simulators draw different random
sequences from the same seed. Counters are from Verilator. Sign-off keeps seed 1 for both runs.

.. list-table:: Workload run, four different tiles in each cycle
   :header-rows: 1

   * - Seed
     - Mops, the simulator
     - Mops, Verilator
     - Lost slots
     - Extract gaps
     - Insert stalls
     - Spill writes
     - Refill reads
     - Fewest entries (tile)
   * - 1
     - 6,802.7
     - 6,802.7
     - 0
     - 0
     - 0
     - 447
     - 380
     - 48 (6)
   * - 2
     - 6,802.7
     - 6,802.7
     - 0
     - 0
     - 0
     - 509
     - 417
     - 54 (6)
   * - 3
     - 6,802.7
     - 6,802.7
     - 0
     - 0
     - 0
     - 445
     - 416
     - 75 (7)
   * - 4
     - 6,802.7
     - 6,801.0
     - 8
     - 8
     - 0
     - 481
     - 367
     - 6 (2)
   * - 5
     - 6,796.8
     - 6,799.5
     - 15
     - 15
     - 0
     - 449
     - 341
     - 6 (2)

.. list-table:: random_vertices run, vertices drawn uniformly
   :header-rows: 1

   * - Seed
     - Mops, the simulator
     - Mops, Verilator
     - Lost slots
     - Insert stalls, shared
     - Insert stalls, not shared
     - Cycles with two streams on one tile
     - Extract gaps
     - Fewest entries
   * - 1
     - 5,735.3
     - 5,729.4
     - 5,049
     - 2,961
     - 0
     - 2,387
     - 2,088
     - 0 to 3
   * - 2
     - 5,714.7
     - 5,690.3
     - 5,233
     - 3,036
     - 0
     - 2,370
     - 2,197
     - 0 to 2
   * - 3
     - 5,731.5
     - 5,716.4
     - 5,110
     - 2,984
     - 0
     - 2,328
     - 2,126
     - 0 to 2
   * - 4
     - 5,723.6
     - 5,709.6
     - 5,142
     - 3,006
     - 0
     - 2,364
     - 2,136
     - 0 to 3
   * - 5
     - 5,733.4
     - 5,763.0
     - 4,891
     - 2,875
     - 0
     - 2,395
     - 2,016
     - 0 to 2

Seed 5
------

In the team's simulator seed 5 loses 28 slots, all of them extract gaps, and no insert stalls::

   [6377] steady window: 31972 transfers in 4000 cycles, 28 slots lost
   [6377] extract gaps: 28 cycles with a sink ready and no entry
   [6377] fewest entries outside memory by tile: 104 6 90 88 98 87 84 54
   FIGURE mops 6796.8

Tile 1 fell to 6 entries, while every other tile kept at least 54. In the window the bench
steered 1,915 inserts to tile 1, against 2,000 on average, and 2,056 of its entries came out,
so it lost 141 entries. A debug build of the bench with probes inside the block, which the
bench itself does not contain, showed that tile 1's buckets were already empty, and found 27
cycles from cycle 4,729 on in which a stream with a credit got no tile. In each of them the four
tiles that took no insert included tile 1, whose sts_count (1 to 8) did not exceed its
outstanding extracts (2 to 7). An rsp_none from tile 1 in cycle 4,811 gave the 28th gap.
In Verilator, seeds 4 and 5 show the same with tile 2, which fell to 6 entries.

The design does what the Sapele-PQS Specification, section Dispatcher and credits, asks, as
it gives a tile an extract only while the tile's sts_count exceeds the extracts outstanding
at it. The slots are lost to the stimulus. In every cycle each tile takes either an insert or
an extract, so the entries of a tile follow a random walk of one entry a cycle, about 63
entries of standard deviation over the window. The 170 entries of the prefill do not always
cover it, and a drained tile no longer has the full heaps and spill traffic that the steady
window calls for.

Random vertices
---------------

With vertices drawn uniformly, two or more streams present inserts for one tile in about 59%
of the cycles. A tile takes one insert a cycle, so the streams stall about 3,000 times in the
window, and every stall is one that another stream can share. Inserts then arrive at about
3.25 a cycle while the dispatcher can give 4 extracts, so the tiles drain to a few entries
and the extract side loses about 2,100 slots. The window still takes some of the prefilled
entries, and a window of 16,000 cycles (seed 1, the team's simulator, a one-off change of the
window length) gave 5,589.6 Mops, near twice the insert rate. The goal of 6,800 Mops therefore
holds only for inserts that reach four different tiles in each cycle.

Deeper prefill
--------------

Following this diagnosis the workload run now prefills 260 entries a tile, 134 past the 126
that its two heaps hold. Run again in the team's simulator at seeds 1 to 5 (SIMULATE of
tools/tools.mk, +test=NAME +seed=N), and once at seed 1 by the sign-off command
(signoff run signoff/pqs_top.toml --only lock,design,bench --record, which runs Verilator):

.. list-table::
   :header-rows: 1

   * - Seed
     - workload, the simulator
     - Lost slots
     - Fewest entries
     - random_vertices, the simulator
     - Insert stalls
     - Extract gaps
   * - 1
     - 6,802.7
     - 0
     - 84
     - 5,885.8
     - 2,950
     - 1,363
   * - 2
     - 6,802.7
     - 0
     - 88
     - 5,890.3
     - 2,927
     - 1,365
   * - 3
     - 6,802.7
     - 0
     - 82
     - 5,901.1
     - 2,910
     - 1,331
   * - 4
     - 6,802.7
     - 0
     - 82
     - 5,863.1
     - 2,986
     - 1,434
   * - 5
     - 6,802.7
     - 0
     - 80
     - 5,894.3
     - 2,903
     - 1,370

The sign-off command's run at seed 1 gave 6,802.7 Mops with no slot lost (fewest entries 85
to 100 a tile, 453 spill writes and 446 refill reads in the window) and 5,912.6 Mops for random
vertices (2,882 insert stalls, 1,305 extract gaps, no spill write, every tile down to 2 or 3
entries). The workload figure no longer depends on the seed, and the open item
top-workload-seed was closed. The random-vertex figure still drains the block, since inserts
arrive at about 3.3 a cycle against 4 extracts, and it is given beside the goal with that
cause. rsp_none is not available at the ports.
