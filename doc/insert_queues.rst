=========================
Sapele-PQS Insert Queues
=========================

This is the revised plan for the top's insert steering and dispatcher, as it was
reviewed before the RTL changed. It has since been built. The Sapele-PQS
Specification and the Sapele-PQS Interface carry its sections, and section
Outcome below gives what the RTL, the benches and the layout made of it. It was
proposed because of the Sapele-PQS Design Review, item 21. With vertices drawn
uniformly the block gave 5,912.6 Mops, against 6,802.7 Mops with the inserts of
each cycle steered to four different tiles (run Top workload over seeds). The
plan gives each tile an insert queue in the centre hub and lets the dispatcher
choose, in one step each cycle, which tiles take an insert and which take an
extract, so that an insert that meets another stream's insert at its tile waits
in the queue while the extracts use the other tiles.

The block's ports and their protocols stay as they are, and so does pqs_tile with
its abstract and sign-off. Only the logic between the skid buffers and the
dispatch registers changes. The op, response, status, spill and refill paths
keep their registers, so the credit loop, the settle count and the spill margin
keep their values. A reader with no part in the design reviewed the plan and
found eight minor faults and no serious one, and the plan below includes the
fix of each.

The throughput figures come from an abstract cycle-level model of the steering
(section Expected throughput). The added area and the timing are estimates from
the ASAP7 cell areas and the present dispatcher's timing, without synthesis.

Insert steering
===============

This section replaces the section Insert steering of the Sapele-PQS
Specification.

Each of the four insert streams carries a key and an 18-bit vertex. The handle is
vertex[17:2]. With f the 3-bit XOR fold of the handle, the tile number is
{f[2], f[1:0] ^ vertex[1:0]}. Each vertex maps to one tile, the four vertices
that share a handle go to four different tiles, and so a tile never holds two
vertices with the same handle. The vertex is rebuilt on extract as {handle,
tile[1:0] ^ f[1:0]}.

Each stream has a two-entry skid buffer, whose ready comes from a flop. Behind
the skid buffers each tile has an insert queue of 8 entries, each holding a key
and a handle. The queue implies the tile, so an insert needs no stream number.

In every cycle the head of each skid buffer is written to its tile's queue if
that queue has room. Room is counted from the queue's occupancy at the start of
the cycle, so an entry that leaves in a cycle is free for a write only in the
next one, and the writes never wait for the dispatcher's choice. A queue takes
up to four writes in a cycle. When more heads target a queue than it has free
entries, they are written in round-robin order, starting after the stream that
wrote to it last. A head that is not written waits, and the stream's ready
falls when its skid buffer is full.

A stream's inserts for one tile reach the tile in the order in which the stream
presented them, because the skid buffer and the queue are both first in, first
out and a stream writes at most one entry a cycle. Two inserts of one vertex go
to one tile and therefore keep their order. The order between streams is that of
the writes and is free. Queued inserts go on to their tiles while enable is 0
and in DRAIN.

Dispatcher and credits
======================

This section replaces the section Dispatcher and credits of the Sapele-PQS
Specification.

Each extract stream has an output FIFO of 16 entries and 16 credits. A credit is
taken when an extract is dispatched and returned when its entry leaves on the
stream, or when its response is rsp_none. The op carries the stream number in
op_tag, and the response returns it in rsp_tag. A response with rsp_none frees
its credit, sends nothing, and the stream is dispatched again.

Each cycle the dispatcher chooses in one step which tiles take an insert and
which take an extract. It reads the queue occupancies, its deferral flags and
its room flags from flops, and each tile's sts_ins_ok and op_ready straight from
the relay register with no further register. sts_count reaches the choice only
through the room flag, which is set while sts_count exceeds the extracts
outstanding at the tile. As in the present dispatcher, the room flag is decided a
cycle ahead for either outcome of that cycle's dispatch. A tile takes at most one
op a cycle, by these rules:

1. A tile can take an insert while its queue holds one and its sts_ins_ok and
   op_ready are high.
2. A tile that can take an insert must take it in the cycle after it was given
   an extract while it could take an insert. The tile's deferral flag records
   that case.
3. A tile is open to an extract while extracts are open (CTRL.enable is 1 and
   the power state is ON or DRAIN), its op_ready is high, its room flag is set
   and rule 2 does not hold for it.
4. The open tiles are ranked in three groups, each in the rotating tile order.
   First come the tiles that cannot take an insert, then those that can and
   hold fewer than 4 queued inserts (the mark), then those that can and hold 4
   or more. The n-th ranked tile is given to the n-th stream that holds a
   credit, in the rotating stream order.
5. Every tile that can take an insert and is given no extract takes the oldest
   entry of its queue.

A tile with queued inserts therefore gives up an insert only when the tiles
ranked ahead of it cannot serve every stream that holds a credit, and never in
two cycles running. The tiles with the fullest queues give up their inserts
last. A tile whose sts_ins_ok is low keeps its queued inserts and ranks in the
first group. Once its queue is full, a stream whose head targets it waits for as
long as sts_ins_ok stays low, while the other streams' heads go on to their own
tiles.

The third group lets a tile at the mark yield to an extract, and rule 2 keeps
it from yielding in two cycles running. When every stream sends to one tile and
the other tiles run dry, that tile alternates an insert and an extract, so the
extract streams are not starved while the block still holds entries. A tile at
the mark that always took its insert would leave them with no entry for as long
as the streams kept sending to it.

While sts_ins_ok and op_ready stay high at the tiles concerned, these bounds
hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Bound
     - Value
     - Reason
   * - Cycles from a write into a queue to the choice of that entry
     - at most 16
     - At most 7 entries are ahead of it, and by rule 2 each entry is chosen
       within two cycles of the one before.
   * - Consecutive cycles with insN_ready low
     - at most 7
     - A full queue frees an entry at least every second cycle, and
       round-robin writes a waiting head with the fourth free entry at the
       latest. The skid buffer is full for at most the last seven of those
       eight cycles.
   * - Inserts of each stream when every stream targets one tile
     - at least one in every 8 cycles, and one in every 4 while the tiles
       ranked ahead serve every stream that holds a credit
     - Round-robin writes, and the tile takes an insert in at least every
       second cycle (every cycle when it never yields).
   * - Tile cycles not taken by inserts in any T cycles
     - at least 4T - 64
     - At most 4T inserts are written in T cycles and at most 64 were queued
       before, so at most 4T + 64 of the 8T tile cycles take an insert.

Changes to other sections
=========================

Hubs and relays
---------------

The insert queues and the dispatcher sit ahead of the dispatch registers. Every
op path therefore keeps its three registers and every response path its two, and
each stream's responses still come back in dispatch order, at most one a cycle.
The register table of the section is unchanged. An insert now passes its skid
buffer and its queue before the choice, so it reaches the tile at the earliest
in the fifth cycle after the cycle in which its port accepted it, one cycle
later than before. No tile path gains a register.

Power-state control
-------------------

The block is empty when every tile reports sts_idle with sts_count at 0, no
memory read is in flight, and every skid buffer, insert queue, dispatch
register, relay, notch register and extract FIFO of the top is empty with every
credit returned. Queued inserts keep entering their tiles in DRAIN, so a tile
whose sts_ins_ok stays low holds the block in DRAIN until its queue has emptied.
A core reset drops the queued inserts with the skid buffers.

Top layout
----------

The centre hub holds the steering, the insert queues, the dispatcher, the
extract FIFOs, the memory arbiter, the registers and the power-state control.
The queues stay in the centre hub because the one-step choice reads every
queue's occupancy and pops the chosen entries in the same cycle. Queues of the
outer tiles in the outer hubs would put that state and the pop across the spine
and back within the cycle. The spine itself would have room for them. With the
four skid heads sent once to both tiles of an outer hub, an outer hub's op
signals grow from 72 to about 148 (128 data bits, about 8 write strobes, 8
dispatch and 4 queue flags), which the 163 free tracks hold. With the queues in
the centre hub no new signal crosses the spine, and its count of 269 stays.

.. list-table::
   :header-rows: 1

   * - Item, block total
     - Flops
     - Cells
     - Area (um2)
   * - Queue entries, 8 tiles x 8 x 32 bits, clock gated per entry
     - 2,048
     - 2,112
     - 765
   * - Four-way write select per entry bit
     -
     - 6,144
     - 717
   * - Write position and round-robin per tile
     - 16
     - 700
     - 64
   * - Eight-way read select per tile
     -
     - 1,792
     - 208
   * - Pointers, counts and flags
     - 88
     - 500
     - 80
   * - Per-tile insert arbiters and the stream select of each op, removed
     - -16
     - -940
     - -100
   * - Net
     - 2,136
     - about 10,300
     - about 1,730

The flop areas are those of the scan flop SDFHx1 (0.3645 um2), the clock gate
areas those of ICGx1 and the select areas those of AO22x1 and OR2x2. The table
leaves out the third group of the ranking, which is expected to be small beside
the queue entries. In
the final top of run Top third sign-off the top's logic cells hold 4,466 um2, of
which 2,953 um2 lie in the centre hub's 10,150 um2 (29%). The queues take the hub
to about 46%. The synthesized top grows from 18,736 cells (Sapele-PQS
Specification) to about 29,000.

Test
----

The top's clk chains grow from 7,150 flops (run Top second sign-off) to about
9,290, so the seven chains hold about 1,330 flops each, within the limit of
1,500. The port map is unchanged.

Main sizes and margins
----------------------

Insert queue depth
   Four streams offer one insert a cycle each to eight tiles that each take one
   op a cycle. With vertices drawn uniformly, two or more streams target one
   tile in 1 - (8 x 7 x 6 x 5) / 8^4 = 59% of cycles. A tile then takes one
   insert and its queue holds the others, while the extracts go first to the
   tiles with nothing to insert. A backlog at enough tiles keeps every tile
   busy, and the deeper queues yield last, so the backlog seldom fills a queue
   and stalls a stream. Queues of 8 are chosen over queues of 4 because with 260
   entries a tile at the start the model gives 6,794.0 Mops with 8 entries and
   6,503.6 Mops with 4 (run main). The mark is half the depth.

Spill margin
   sts_ins_ok falls in the first cycle c in which the spill queue and the
   inserts waiting in the window together hold 8 entries. The tile's status
   register drives the port in cycle c, and the dispatcher sees it in cycle c+2
   through the notch and relay registers. An insert leaves its queue when the
   dispatcher chooses it, and an insert chosen in cycle d passes the dispatch,
   relay and notch registers and is accepted in cycle d+3. Choices in cycles
   c-3 to c+1 therefore reach the tile from cycle c on, which makes at most 5
   inserts, as before. Entries still in a queue are not committed to the tile
   and wait for sts_ins_ok. The bound stays at 8 + 5 = 13 entries, under the
   spill queue's depth of 16, and op_ready still never falls in correct use. No
   register may be added between the relay register's status output and the
   dispatch register, because one more would make 6 inserts, which the tile's
   interface does not allow.

Free-slot margin, credit loop, settle count and spine tracks
   Unchanged. The paths from the dispatch register on do not change, and the
   queues are top flops whose state DRAIN sees at once.

Timing at 850 MHz
-----------------

The risk is the one-step choice. In run Top third sign-off (func, SS) the
present dispatcher's worst setup paths start at a skid buffer's tile field and
pass the tile compare, the per-tile insert arbiter, the extract ranking and the
pairing. They end with +120.0 ps at an extract FIFO's credit count, +151.3 ps at
the outstanding counts, +191.5 ps at the room flags and +204.5 ps at op_valid.

The revised choice starts from flops instead (queue occupancies or the at-mark
and holding flags, the deferral flags, the room flags and the rotation masks)
and from the relay register's sts_ins_ok and op_ready. That removes the tile
compare and the arbiter, about three to four gate levels. It adds the
three-group ranking, in which a tile's rank is the size of the groups ahead of
it plus its rank within its own group, about three to four levels. The net is
expected to be about even, so the choice should close within the margin of the
present dispatcher.

If synthesis shows otherwise, the ranking and the pairing move onto registered
state. They then use sts_ins_ok and op_ready as the relay register showed them
a cycle earlier, held in a flop, and the relay register's present outputs only
cancel a chosen insert or extract at the end of the cycle. A cancelled extract
takes no credit and its stream is dispatched again, and a cancelled insert
stays in its queue. Because the present sts_ins_ok still cancels the insert,
the spill margin keeps its 5 inserts. A tile can then lose an op in a cycle in
which its status changes. The model holds both signals high, so it cannot show
that cost.

Two paths are new. The queue write runs from the skid heads' tile fields
through the per-tile round-robin and the write positions to 64 entry clock-gate
enables and the four-way selects, and does not depend on the choice. Each skid
head's 32 data bits fan out to 64 entry selects across the centre hub, about
120 um wide, and need buffering. The read side runs from the read pointer flops
through the eight-way select to the dispatch register, and the choice only
selects between the queue head and the extract tag at its end. The input paths
of the insert ports (the hash into the skid buffers, the top's worst path at
+57.7 ps in the same run) do not change.

Interface
---------

The ports and protocols stay, but two passages of the Sapele-PQS Interface
change. In section Insert streams, the stream waits, with its ready low once the
skid buffer is full, while its oldest insert cannot be written to its tile's
queue. That is the case while the queue is full, and also while the queue has
fewer free entries than there are streams whose oldest inserts target it. While
the tile's sts_ins_ok and op_ready stay high at its ports from four cycles before
the first cycle with ready low, ready is low for at most 7 cycles in a row, and a
stream that keeps presenting inserts for one tile has one taken in every 8
cycles at least. While the tile's sts_ins_ok is low, ready can stay
low throughout, and it can stay low until the 10th cycle after the one in which
sts_ins_ok rises at the tile's port. The dispatcher sees the rise two cycles
later, and the queue may then free one entry every second cycle for the four
waiting heads.

In section Where requests meet, three rows change:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more streams present inserts for one tile in one cycle
     - Each insert is written to the tile's queue once it heads its stream's
       skid buffer and the queue has room, in round-robin order among the
       heads that target the tile in that cycle. Inserts presented in one cycle
       can therefore enter the queue in different cycles. The tile takes them
       in the order written, at least one in every two cycles while its
       sts_ins_ok and op_ready stay high. The order between streams is free.
   * - One stream presents two inserts for one tile
     - The tile takes them in the order presented.
   * - An insert and an extract for one tile in one cycle
     - The tile takes one of them by the rules of the Sapele-PQS
       Specification, section Dispatcher and credits. A tile gives up a queued
       insert for an extract only when the tiles ranked ahead of it cannot
       serve every stream that holds a credit, and never in two cycles running.
       An insert waits at most 16 cycles in the queue while the tile's
       sts_ins_ok and op_ready stay high.

Verification
------------

The paragraph of the Verification section on the random_vertices run is
replaced by the measured figure and its goal once the bench has run. The
sign-off command catches mutants only with benches of the top, at a release with
the top bench alone, and it leaves the assertions out of the mutated RTL. Every
rule that a mutant could break must therefore change what the top bench sees at
the ports. The top bench already has twelve runs, the most that the sign-off
command takes, so the new cases are phases of existing runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or phase
     - What it checks at the ports
   * - workload
     - 6,802.7 Mops for the shaped workload, unchanged.
   * - random_vertices
     - Mops for uniform vertices against a goal, and insN_ready never low for
       more than 7 cycles in a row. The group order shows in this figure, since
       a tile with queued inserts that is ranked too early holds them back.
   * - arbiter_fairness, rewritten
     - Every stream sends to one tile with the sinks closed. Each stream gets an
       insert in every 4 cycles, and its ready is low for at most 3 cycles in a
       row.
   * - hot_tile, new
     - Every stream sends to one tile with the sinks open and every tile holds
       entries. The tile takes an insert every cycle, and the extracts keep 4 a
       cycle from the other tiles.
   * - hot_tile_four, new
     - Every stream sends to u_tile_0 with the sinks open, and only u_tile_0 to
       u_tile_3 hold entries, enough for the window. The block takes 0.5 inserts
       and gives 3.5 extracts a cycle, each stream gets an insert in every 8
       cycles, and ready is low for at most 7 cycles in a row. A tile that
       yields in two cycles running stops the inserts, and one that never
       yields leaves one extract stream with no entry.
   * - mem_stall with random vertices
     - A tile held at sts_ins_ok low by a stalled memory link stalls only the
       streams whose head targets it once its queue is full, and no entry is
       lost.
   * - sleep and drain_holds
     - A sleep request with queued inserts completes only after they reach their
       tiles, and queued inserts enter with enable at 0.
   * - core reset in traffic with full queues
     - Queued inserts are dropped with the skid buffers, ready is low in reset
       and the cycle after, and the first insert after reset is taken.

Both hot phases must end before the tiles that give the extracts run low. Their
refills share the memory link's one request a cycle, so with full heaps at the
start a window of a few hundred cycles at most is possible.

Three assertions go into pqs_top, as the one-response-per-stream assertion
does. No op reaches a tile port while its op_ready is low, no queue is written
beyond 8 entries, and no entry is taken from an empty queue. A unit testbench of
the queue and the choice, beside the heap bank's, checks each stream's order
into each tile, the round-robin writes, room counted at the start of the cycle,
the mark, the deferral flag and the bounds of 16 and 7 cycles. It does not count
toward the mutant check. Coverage needs four writes to one queue in a cycle, a
full queue, the mark, a deferred insert, an insert forced by the deferral flag,
a yield at the mark, a cycle with fewer than four open tiles and a queued insert
at a tile with sts_ins_ok low.

The reference model needs a steering part beside the tile model. It holds the
skid buffers, the queues with room at the start of the cycle and round-robin
writes, the rules of Dispatcher and credits with the room rule, the dispatch,
relay and notch registers and the two-cycle status path, and drives eight tile
models. Its checks need each stream's order into each tile, the two bounds, the
spill margin of 13 entries with the queues in the loop (and its failure with one
more status register, as the eight-cycle test fails today), and the throughput
below with refills. The Verification section's list of differences between the
model and the RTL is extended where they differ.

Design review
-------------

Item 21 keeps its failing case. Its fix becomes the insert queues of this plan,
covered by the top random_vertices run, the hot_tile_four phase, the unit
testbench of the queue and the reference model's steering test once they exist.
Until then the item stays open.

Expected throughput
===================

The steering model (model/steering_model.py) is an abstract cycle-level model in
Python. It has 4 streams, each with a two-entry skid buffer and a registered
ready, and 8 tiles that each take one op a cycle. A tile's entries are only
counted, with refills ignored. A tile is open to an extract while its entries
as they were 8 cycles earlier, capped at 130 as sts_count is, exceed the
extracts dispatched to it in the last 9 cycles, as an approximation of the
status path and the room rule. sts_ins_ok and op_ready stay high and credits
never run out. After 500 cycles of warm-up it counts the ops of every seed and
gives the mean in Mops at 1.176 ns, where 8 ops a cycle give 6,802.7. You can
repeat every
run below with ``make steering-model``, which takes about a minute and a half on
one CPU and writes its logs to build/steering_model.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Arguments of model/steering_model.py
     - Seeds, cycles
   * - main
     - none (random and shaped vertices, unlimited and 260 entries a tile)
     - 1 to 5, 20,000
   * - window
     - ``--cycles 4000 --prefill 260``
     - 1 to 5, 4,000
   * - calibration
     - ``--cycles 16000 --prefill 170 --traffic random --only present``
     - 1 to 5, 16,000
   * - hot
     - ``--traffic hot --seeds 1``
     - 1, 20,000
   * - hot_four
     - ``--traffic hot --seeds 1 --filled 4 --prefill unlimited``
     - 1, 20,000
   * - offer
     - ``--traffic random --prefill 260 --offer 0.95 0.85 0.75 --seeds 1 2 3``
     - 1 to 3, 20,000

.. list-table:: Mops, means of the seeds
   :header-rows: 1

   * - Vertices
     - Entries a tile at the start
     - Present design
     - This plan
     - Run
   * - random
     - unlimited
     - 6,175.3
     - 6,801.4
     - main
   * - random
     - 260
     - 5,617.9
     - 6,794.0
     - main
   * - shaped
     - unlimited
     - 6,802.7
     - 6,802.7
     - main
   * - shaped
     - 260
     - 6,801.8
     - 6,802.0
     - main
   * - random, window of 4,000 cycles
     - 260
     - 5,881.5
     - 6,801.4
     - window
   * - shaped, window of 4,000 cycles
     - 260
     - 6,802.7
     - 6,802.7
     - window

The plan loses 0.02% of the 8 ops a cycle with unlimited entries and 0.13% with
260 entries a tile, whose seeds range from 6,779.8 to 6,801.3. With unlimited
entries and random vertices the present design takes 3.262 inserts a cycle and
the plan 3.998, with 31 stalled stream cycles in 20,000 against 14,756 (means of
the seeds, run main). Over all runs of the plan the longest wait from a write to
the choice was 15 cycles and the longest run of a stream's ready low 7 cycles,
inside the bounds of 16 and 7.

.. list-table:: Every stream sending to u_tile_0, seed 1
   :header-rows: 1

   * - Case
     - Inserts a cycle
     - Extracts a cycle
     - Longest ready low
     - Run
   * - unlimited entries
     - 1.000
     - 4.000
     - 3
     - hot
   * - 260 entries a tile
     - 0.500
     - 0.500
     - 7
     - hot
   * - 260 entries a tile, without the yield at the mark
     - 1.000
     - 0.000
     - 3
     - hot
   * - only u_tile_0 to u_tile_3 hold entries, unlimited
     - 0.500
     - 3.500
     - 7
     - hot_four

With 260 entries a tile the other seven tiles run dry after about 7 x 260 / 4
= 455 cycles. The present design then gives no extract, like the plan without
the yield.

When the streams offer inserts in only part of the cycles, the tiles run dry and
the block can do no better than about twice the offered inserts in the long run.
The figures below include the drain of the prefill, in which extracts exceed
inserts (3.865 against 3.771 a cycle for the plan at 95%), so they lie above that
limit.

.. list-table:: Inserts offered in part of the cycles, 260 entries a tile, run offer
   :header-rows: 1

   * - Inserts offered
     - Present design (Mops)
     - This plan (Mops)
     - Twice the offered inserts (Mops)
   * - 95%
     - 5,500.6
     - 6,493.0
     - 6,462.6
   * - 85%
     - 5,187.1
     - 5,825.1
     - 5,782.3
   * - 75%
     - 4,779.6
     - 5,170.6
     - 5,102.0

The yield costs up to 0.8% here. Without it the plan gives 6,542.2, 5,859.7 and
5,174.0 Mops (same run), because as the tiles run dry the tiles at the mark
yield to extracts and their queues fill.

The model was checked against the top bench. In the bench's window of 4,000
cycles with 260 entries a tile it gives 5,881.5 Mops (5,862.0 to 5,896.0) for the
present design, with 2,993 insert stalls and about 1,340 extract gaps a seed
(run window). The simulator gave 5,863.1 to 5,901.1 Mops, 2,903 to 2,986 stalls
and 1,331 to 1,434 gaps, and the sign-off command 5,912.6 Mops (run Top workload
over seeds, section Deeper prefill). The bench's one-off window of 16,000 cycles
with 170 entries a tile gave 5,589.6 Mops (same run, section Random vertices),
and the model gives 5,598.1 (5,586.8 to 5,617.6) in that condition (run
calibration). The model's seeds are not the bench's.

The model leaves out spill and refill traffic, rsp_none, sts_ins_ok, op_ready
and the tile's intake window, and its status path is an approximation.

Open questions
==============

- Goal. The model leaves out refills, spill traffic, rsp_none and sts_ins_ok, so
  the goal for random vertices should be set from the bench's first measurement
  rather than from the model.
- Timing. The one-step choice is estimated to close with the present
  dispatcher's margin, and the write path into the 64 entry clock gates has not
  been timed. Only synthesis can show either. The fallback of section Timing at
  850 MHz has a throughput cost that has not been modelled.
- Mark. With the yield, the mark only orders the tiles with queued inserts among
  themselves, and no port-visible run has been found whose outcome a mutant of
  the mark compare changes. Such a mutant, if drawn, can survive the top bench.
- Bench time. The new phases must fit the top bench's budget of 40 seconds for
  all runs, which has not been checked.
- RTL and layout. The RTL is frozen, and item 21 is the reason that a change
  would give. The top then needs a new synthesis, layout and sign-off. The tile
  and its sign-off are not affected.
- The steering model. If the plan is taken up, the reference model should
  reproduce its figures with refills and the status path, and be cited instead.

Outcome
=======

The RTL follows the plan's rules. It departs from the plan's text in these
points:

- Each queue writes its entries through four banks of two entries (entry s in
  bank s mod 4). The up to four entries written in a cycle are consecutive and so
  lie in four different banks, and each bank's select serves both of its
  entries. A head then reaches 32 entry inputs instead of 64, and the top
  synthesizes to 25,416 cells instead of 27,330 (about 270 um2 less).
- The assertion that no queue is written beyond 8 entries sits in the queue
  module, which holds the occupancy, and compares the entries loaded in a cycle
  with the room at its start. The two others sit in pqs_top.

The answers to the open questions:

- Goal. The top bench's random_vertices run gave 6,801.7 Mops at its pinned
  seed over its 4,000-cycle window of then, and its goal is 6,795.0 (run Top
  insert queues). The reference model with refills gives 6,800.9 over the same
  window (Spill and refill protocol model, section Top steering model). Over the
  bench's sustained window of 20,000 cycles the goal is missed at a fifth to a
  third of the seeds (Sapele-PQS Specification, section Verification; run
  Sustained random vertices).
- Timing. The choice closed without the fallback. The routed top has setup
  slack of +37.0 ps at SS and hold slack of +8.2 ps at FF in the sign-off
  command's slack check (run Top insert queues).
- Mark. The reference model shows the mark at the ports: with the mark at 1,
  random vertices give 6,793.8 Mops against 6,800.9, which the bench's goal of
  6,795.0 would catch at its seed.
- Bench time. All twelve top bench runs take about 20.4 s together.
- Layout. The centre hub's logic spilled into the spine at the old placement
  settings and the global route overflowed. The layout settings that cure it
  are in run Top insert queues.
- The reference model now holds the steering, and its figures are those of the
  Spill and refill protocol model, section Top steering model. The abstract
  model of section Expected throughput stays as it was.
