Spill and refill protocol model
===============================

The spill and refill protocol between the tiles' bucket spill units, the top's
memory arbiter and memory is checked in two Murphi models. The message model
follows every entry through the tiles, the merged spill link, the centre
arbiter and memory, across core resets and sleep. The pipeline model follows
one spill unit cycle by cycle, with its count table and its two pipeline
registers. Both are explored exhaustively by the Rumur model checker at the
smallest size at which requests collide: two tiles, two buckets per tile and
stacks two deep.

The protocol itself is given in the Sapele-PQS Specification, sections Bucket
spill unit, Memory arbiter and fence, and Power-state control.

Running the models
------------------

You run both models with ``make model`` from the top of the repository. The
target generates each model's C verifier into ``build/murphi/``, compiles it,
runs it and fails if either verifier reports an error, a cover that was never
hit, a deadlock or a failed liveness property, or if it runs longer than five
minutes. A passing run leaves its log as ``build/murphi/<model>.log``, and a
failing one leaves ``build/murphi/<model>.log.part`` with the trace. The target
is not part of CI.

You need the Debian package ``rumur`` (version 2025.02.02 was used) and a C
compiler. The make fragment takes these settings:

=================== ============================ ============================================
variable            default                      use
=================== ============================ ============================================
``MURPHI_THREADS``  2                            verifier threads
``MURPHI_PIN``      ``taskset -c 0,1``           command that pins the verifier to its cores
``MURPHI_TIMEOUT``  300                          seconds before a run counts as failed
``MURPHI_CFLAGS``   ``-O2 -mcx16 -std=c11``      C flags of the verifier
=================== ============================ ============================================

Pin the run to cores that no other job is using. On two idle cores the
message model takes about 85 s, but on two cores shared with other jobs the
same state space took 273 s, close to the limit.

Message model
-------------

The message model (``model/murphi/spill_messages.m``) has the two tiles of one
outer hub. Their spill links are merged round-robin with the tile number
attached as the tag, and the centre arbiter sends the merged requests and the
fence read on to memory. Memory keeps a store per address and a queue of
accepted requests. It may carry out requests to different addresses in any
order, keeps the order of requests to one address and returns read responses
in request order. Responses go back to the tile named by their tag.

Each tile has a heap of one entry, a spill queue, the bucket counts, a count of
reads in flight, a refill buffer and one spill link register that carries
writes and reads. An insert fills the heap or joins the spill queue. An extract
returns the heap entry or the refill head, and a refill entry rides it as its
replacement. A refill entry also enters an empty heap on its own. Keys are
taken as their bucket number, so the model does not hold ``cfg_bucket_shift``.

The environment inserts entries, extracts them, requests sleep, wakes the
block and applies core resets at any time. A core reset empties the queue and
marks every request that memory still holds as stale. The arbiter then sends
the fence read first and drops responses until a fence marker returns. The
power-state control is reduced to ON, DRAIN, OFF and UP, where OFF stands for
CLAMP to OFF and UP for UP to RELEASE.

The tile's limits are scaled down as follows, keeping the margins of the tile:

=============================== ================= ===========
value                           tile              model
=============================== ================= ===========
tiles                           8                 2
buckets per tile                16                2
slots per bucket                1,024             2
heap entries                    126               1
spill queue                     16                2
sts_ins_ok low at spill queue   8                 1
sts_ins_ok low at free slots    16                2
inserts after sts_ins_ok falls  8                 1
refill buffer                   4                 2
refill low mark                 up to 126         3
memory request queue            (not bounded)     3
entries in the queue            (not bounded)     4
=============================== ================= ===========

The low mark of 3 never binds, because the heap and the buffer limit keep
entries plus buffer plus reads in flight at 2 or less. The buffer limit is
then the one that binds, as it is in the tile whenever the heaps hold fewer
entries than the mark less four.

The model checks these properties:

=============================== ==============================================================
property                        check
=============================== ==============================================================
conservation of entries         every live entry is in exactly one place (heap, spill queue,
                                spill link, memory queue, store, refill link or refill buffer)
                                and a returned entry is in none
bucket counts match the store   each count equals the stored entries of its bucket plus the
                                writes and less the reads still on their way
lowest-bucket refill            a refill read never passes over a bucket that holds an entry
tag routing                     a refill reaches the tile that read it and carries that
                                tile's entry
reservation                     refill buffer plus reads in flight never exceeds the buffer
fence                           no stale response and no fence response reaches a tile
unexpected messages             a refill with no read in flight or at a tile that is not
                                running, a response with no read outstanding, a current read
                                before the fence, a write over a stored entry and a read of an
                                empty slot are errors
power down                      at OFF the queue holds no entry and no read is in flight
deadlock                        every state has a move that changes it
quiescent sleep                 from every state, once inserts, resets and wakes stop, a path
                                to OFF exists
=============================== ==============================================================

Rumur checks a liveness property as reachability from every state. The
quiescent sleep property therefore shows that from every state some order of
the remaining moves finishes DRAIN. It does not show that every order does, so
a schedule that starves one move is not covered.

Pipeline model
--------------

The pipeline model (``model/murphi/spill_pipeline.m``) is one spill unit at
the clock edge. In the cycle an operation is selected it reads the count
table. A spill takes the head of the spill queue and chooses its bucket by
key, passing to the nearest bucket with room upwards and then downwards. A
refill takes the lowest non-empty bucket if the buffer and the reads in flight
leave room. The selection register passes the operation to the issue register,
which drives the spill link. The count table is written when the spill link
accepts the request, with the count that the selection computed.

Every input of an edge is free: ``spl_ready``, memory answering its oldest read,
the heap taking the refill head, a spilled entry arriving with either key and
the choice between a spill and a refill that are both waiting. Memory carries
out each request when the link accepts it, which is what the message model
shows the path keeps. Spilled entries arrive only while the store has room
for them, which is what ``sts_ins_ok`` gives.

The model checks that no spill overwrites a stored entry or finds the store
full, that no refill reads an empty slot or passes over a lower bucket, that
each bucket fills from slot 0 up to its count, and conservation and
reservation as in the message model. Covers show that spill then spill, spill
then refill and refill then spill to one bucket occur back to back.

Results
-------

Both models pass. The figures are from one ``make model`` run with two
threads on two idle cores.

================= ========== ============= ======== ==========
model             states     rules fired   time     result
================= ========== ============= ======== ==========
spill_messages    1,253,058  7,088,864     86 s     no error
spill_pipeline    38,963     385,626       2 s      no error
================= ========== ============= ======== ==========

Every cover of that run was hit:

======================================= ================= =========
cover                                   model             hits
======================================= ================= =========
both tiles request at once              spill_messages    81,840
spill passes to another bucket          spill_messages    220,688
read waits behind a write to its slot   spill_messages    234,436
stale read in flight during the fence   spill_messages    14,860
older fence in flight                   spill_messages    3,196
drain waits on a read in flight         spill_messages    360,132
refill buffer full                      spill_messages    10,592
spill then spill to one bucket          spill_pipeline    2,256
spill then refill of one bucket         spill_pipeline    4,916
refill then spill to one bucket         spill_pipeline    2,652
spill passes to the next bucket         spill_pipeline    12,952
======================================= ================= =========

Rules for the RTL
-----------------

Writing the models needed these rules, which the specification does not state
or states only in part. The models follow rules 1 to 7, 9 and 10, and a run
with the low mark at 0 shows why rule 8 is needed. The results hold only if
the RTL follows them all.

1. **Count bypass.** A selection reads the count table with the change of
   every operation already selected but not yet accepted on the spill link
   added, from both the selection and the issue register. The count table
   itself is written when the link accepts the request.
2. **Reads in flight count from selection.** The refill gate (buffer plus
   reads in flight below four) counts a read from the cycle it is selected
   until its data enters the refill buffer, not from its acceptance.
3. **Spill and refill arbitration is free.** When a spill and a refill both
   wait, either may go first. Both models explore both choices.
4. **One ordered path per tile.** A tile's writes and reads share its single
   spill link register in the order of their count changes. The hub merge
   and the centre arbiter never reorder one tile's requests, and memory keeps
   the order of requests to one address, including requests it accepted
   before a core reset.
5. **Fence responses are always dropped.** The top drops every response with
   the fence marker in every state. It never routes one to a tile and never
   counts one as a refill response. The first marker after a core reset ends
   the drop window.
6. **Memory latency bound.** Memory must present every read response on
   mem_rsp within 1,024 clk cycles, counted from when the request was
   presented on mem_req or from the end of a core reset, whichever is later,
   and hold it until mem_rsp_ready takes it. Tile requests reach the top no
   earlier than 1,042 cycles after a core reset (1,024 cycles in UP, 16 in
   RESET and 2 in RELEASE before iso_n rises), so every request sent before
   the reset and the fence itself have been answered by then. The one-bit
   marker cannot tell the top's own fence from one sent before an earlier
   reset, so without the bound an old marker ends the drop window early. The
   bound cannot ask for the transfer itself, because once a marker has ended
   the drop window mem_rsp_ready follows the tiles' refill links, which stay
   low until the tiles have powered up, up to about 1,050 cycles after the
   core reset. A fence that carried an identity surviving core reset would
   remove the bound. The Sapele-PQS Integration Notes, section Memory, state
   the bound.
7. **The fence read.** The fence reads spill_base with tag 0. It changes no
   bucket count and is not a read in flight of any tile.
8. **Refill low mark of zero.** A ``REFILL_LOW`` of 0 is taken as 1. With 0 no
   refill is ever issued, so spilled entries never return and DRAIN never
   finishes.
9. **Reads in flight keep DRAIN waiting.** ``sts_idle`` is low while a tile has
   a read in flight, and the top also counts its outstanding reads. Either
   alone keeps DRAIN waiting in the model. Removing both loses an entry.
10. **Refill ride tie.** When the refill entry's key equals the root's, the
    root is returned and the refill entry is carried down.

Counterexamples and test cases
------------------------------

Each counterexample below comes from a run of a copy of the model without the
matching rule. The old fence case was found by the first runs of the message
model. The others were expected from reading the specification and were
confirmed by those runs. Each is written as a test case for a bench below.

**Spill then spill (rule 1).** With no bypass, two entries spill to empty
bucket 0 in consecutive cycles while ``spl_ready`` is low. The second selection
still reads a count of 0, so both writes target slot 0. The second overwrites
the first, whose entry is lost, and the count ends at 1.

**Spill then refill (rule 1).** With no bypass, a refill selected in the cycle
that a spill to bucket 0 is accepted reads the count from before it. In one
trace bucket 0 is seen empty and the refill passes over it to bucket 1. In
another (eight cycles) the refill reads slot 0 below the new entry and later
writes a count of 0, which hides the entry in slot 1 and leaves the next refill
reading an empty slot. Bypassing only the issue register is not enough: a
refill selected as the selection register moves on misses that register's
write and passes over bucket 0.

**Reads counted at acceptance (rule 2).** A read still in the selection or
issue register is not counted, so the next refill can be selected before the
previous one is accepted. With spills and refills of bucket 0 alternating and
memory not answering, three reads end up outstanding against a buffer of two
(nine cycles).

**Old fence ends the drop window (rule 6).** The trace has 18 steps. The
power-on fence F1 is still in memory when a core reset comes. The arbiter
sends F2, and the tiles leave reset while memory is still slow. Tile 0 spills
an entry and refills it. F1's marker returns and ends the drop window, so the
write and the read are sent while F2 is still in memory. A second core reset
comes. F2's marker then ends the new drop window before the new fence has even
been sent, and the stale read response that follows is taken as current. The
top has no read outstanding and reports it, and had a tile been waiting on a
read, the stale entry would have reached it.

**Second marker forwarded (rule 5).** The trace has 7 steps. A core reset
comes while the power-on fence F1 is in memory, and the arbiter sends F2. F1
ends the drop window, and F2's marker then arrives with the window closed. A
top that treats it as a refill response finds no read outstanding. Had tile 0
been waiting on a read, the fence data would have reached it as a refill.

**Refill low mark of zero (rule 8).** With the mark at 0, an entry spills to
bucket 0, sleep is requested and the heap entry is extracted. No refill can
issue, so the model deadlocks in DRAIN with the entry still in bucket 0.

The tile cases belong on the tile bench and the top cases on the top bench,
each checked at the ports alone. Cases S1 to S3 use a spill link scoreboard
that replays each bucket's stack from spl_data, where a write pushes and a read
pops. It requires every write to carry the bucket's depth as its slot and
every read to carry the depth less one. Keys below 4,096 fall in bucket 0 at
the reset value of ``cfg_bucket_shift``. The column Run names the bench run
that holds the case, and the paragraphs after the table say how far the
benches go where none does.

.. list-table::
   :header-rows: 1
   :widths: 6 6 38 38 12

   * - case
     - bench
     - stimulus
     - expected outcome
     - run
   * - S1
     - tile
     - Fill both banks (126 entries). Insert two entries whose keys fall in bucket 0 in consecutive cycles with ``spl_ready`` low for three cycles, then extract all.
     - The two writes carry bucket 0 with slots 0 and 1, and the later reads carry slot 1 and then slot 0. The scoreboard passes and every entry is returned exactly once.
     - none
   * - S2
     - tile
     - Fill both banks and spill one entry to bucket 0. Insert a second bucket-0 entry and extract in the next cycle, so that a refill is selected as the spill is accepted. Repeat with ``spl_ready`` toggling every cycle.
     - The scoreboard passes whichever of the second write and the read goes first, so no read carries a slot at or above the bucket's depth. Both entries are returned once.
     - none
   * - S3
     - tile
     - With the heaps empty and six entries in bucket 0, hold ``spl_ready`` low for four cycles, then high, and answer each read 20 cycles later.
     - Reads sent on the spill link less refills received never exceed 4, ``rfl_ready`` stays high and the scoreboard passes. No entry is lost.
     - none
   * - S4
     - top
     - Memory answers reads after 64 cycles. Apply a core reset with reads outstanding and refill the tiles. With memory answering after 100 cycles, apply a core reset in traffic and another one 10 cycles after that reset's fence read was sent, while it is still in memory. Then, at 64 cycles again, insert enough entries that tiles spill and refill.
     - Every marker response is dropped. Each stream returns exactly the entries inserted after the last reset, once each, and no entry from before it.
     - fence
   * - S5
     - top
     - Memory answers reads after 200 cycles. With entries in buckets, request sleep while the extract streams drain.
     - PWR stays at DRAIN until the last refill has returned and been extracted. ``pwr_req`` falls only after that, and every entry comes out once.
     - none
   * - S6
     - top
     - Memory reorders requests to different addresses but keeps the order of requests to one address and returns responses in request order.
     - No entry is lost or repeated under the sustained workload with spill traffic.
     - none
   * - S7
     - tile
     - Set ``cfg_refill_low`` to 0, spill entries to two buckets, then extract until the tile is empty.
     - Every spilled entry is returned once the heaps are empty.
     - drain

Cases S1 to S3 are not written into the tile bench as directed sequences. Its
spill link scoreboard makes their checks on every request of every run: a
write carries its bucket's depth as its slot and never overwrites a stored
entry, a read takes the top slot of the lowest non-empty bucket, and at most
four reads are in flight. The refill, mark, drain, starve, stall, reset and
random runs stall spl_ready at random, and the stall run holds it low for 100
cycles with full heaps. Case S7 is the last phase of the tile drain run, and
the top random run also leaves REFILL_LOW at 0 while it refills.

Cases S5 and S6 are not in the top bench. Its sleep and power runs request
sleep with too few entries held for any tile to spill, and its memory model
carries out requests in the order it takes them.

Case S4 stays within the latency bound of rule 6. The 18-step trace needs a
memory slower than the bound, so no bench run can show it, and the fence run
shows instead a core reset that finds the previous reset's fence read still in
memory. The top bench's memory model answers every read after a set latency of
1 to 100 cycles, within the bound, but it does not assert the bound, although
the RTL cannot be correct beyond it.

Checks seen to fail
-------------------

Each check was seen to fail by breaking one rule in a scratch copy of a model
and running it with one thread, which gives the shortest trace. None of these
copies is kept in the repository. A step is one rule of the message model or
one clock edge of the pipeline model.

====================================================== ======================================= ======
change                                                 check that failed                       steps
====================================================== ======================================= ======
tiles leave reset with old requests in memory          response with no read outstanding       18
fence marker routed when the window is closed          response with no read outstanding       7
merge attaches tag 0 to every request                  bucket counts match the store           8
split sends a response to the other tile               refill with no read in flight           14
memory ignores the order of requests to one address    read of an empty slot                   11
refill gate lets buffer plus reads in flight reach 3   refill reservation                      22
DRAIN ignores reads in flight at tile and top          entry left in the queue at power down   13
refill low mark of 0                                   deadlock                                12
refill from the highest non-empty bucket               refill passes over a lower bucket       12
``sts_ins_ok`` without the spill queue term            spill queue overflow                    8
pipeline with neither rule 1 nor rule 2                spill overwrites a stored entry         5
pipeline without the count bypass                      spill overwrites a stored entry         5
pipeline bypassing only the issue register             refill passes over a lower bucket       4
pipeline counting reads from acceptance                refill reservation                      9
====================================================== ======================================= ======

What the models leave out
-------------------------

The models do not cover these parts of the protocol, which the benches must
cover instead:

- the heap banks, the intake and ``rsp_none``, since the heap is a single entry
  and every extract is answered at once
- the extract dispatch, the credits, the skid buffers and the op path
- the status path delay and DRAIN's settle count and second check, since DRAIN
  sees the tiles' true state
- the relay and notch registers and the hub's own register, which keep order
  and only add delay
- the four centre links of other tiles, whose requests carry other addresses
- ``cfg_bucket_shift``, since a key is taken as its bucket
- time, so the latency bound of rule 6 appears only as the condition that
  memory holds nothing from before the last core reset when the tiles leave
  reset
- the CLAMP, STOP, RESET and RELEASE states, the isolation clamps and the
  regulator handshake
- the heap in the pipeline model, where the low mark never binds

The ``sts_ins_ok`` thresholds are checked only at the scaled values in the
table above. At the tile's values the same margins hold. When free slots
fall to 16, the spill queue holds at most 7 entries and at most 8 inserts
follow, 15 in all. When the queue reaches 8, at least 17 slots are free and
at most 16 entries follow.

Top steering model
------------------

The reference model also holds the top's insert and extract steering as the
Sapele-PQS Insert Queues plans it, so that the plan's rules, bounds and figures
can be checked with real tiles, refills and the status path in the loop. The
class ``TopSteering`` in ``model/pqs_model.py`` clocks eight copies of the tile
model and everything between the insert ports and the tile ports, cycle by
cycle. An option gives the present design instead, with a round-robin insert
arbiter per tile on the skid heads and extracts for the tiles that take no
insert, which is used to compare the model with the top bench.

=========================== =====================================================================
part                        model
=========================== =====================================================================
insert ports                two-entry skid buffer per stream, ready from a flop that is high while
                            the buffer will hold at most one entry
insert queues               8 entries per tile, room counted from the occupancy at the start of the
                            cycle, up to four writes a cycle in round-robin order after the stream
                            written last
dispatcher                  rules 1 to 5 of the plan's section Dispatcher and credits, the mark at 4,
                            the deferral flags, and room flags decided a cycle ahead from sts_count
                            and the extracts outstanding, tile and stream orders rotating each cycle
op path                     dispatch, relay and notch registers
response and status paths   notch and relay registers, with the number of status registers a parameter
extract streams             16 credits, a 16-entry ring and an output register per stream, a
                            response with rsp_none returning its credit
spill links                 notch and relay skid buffers per tile, the outer hubs' merges, the
                            arbiter serving six links in turn into its choice and request stages
memory                      one request a cycle while mem_req_ready is high, a fixed read latency
                            (24 cycles) and the three refill registers
tiles                       eight tile models, with sts_ins_ok counted as the RTL counts it
=========================== =====================================================================

A workload fills each tile through the back door, the heaps first and then the
buckets, and then offers an insert on every stream in every cycle with the sinks
open. Vertices are drawn uniformly (random), drawn so that the four streams go
to four different tiles (shaped, as in the top bench's workload run), or all
sent to u_tile_0 (hot). The figures count, over a window after a warm-up, the
inserts accepted at the insert ports and the entries leaving on the extract
streams, in Mops at 1.176 ns, as the top bench does. mem_req_ready is high in
95% of cycles at random, as in the bench's steady runs.

In every cycle the model fails with ``ModelError`` if an op reaches a tile whose
op_ready is low, a queue is written beyond 8 entries, an entry is taken from an
empty queue, a stream's insert reaches its tile ahead of an earlier insert of
that stream for that tile, a stream gets two responses in one cycle, or a
stream's credits do not cover its FIFO and its extracts in flight. It also
records the longest wait from a write into a queue to the choice of that entry,
the longest run of insN_ready low, and the most inserts waiting at a tile (spill
queue and window together, as sts_ins_ok counts them).

Running the steering model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks run with ``python3 -m pytest -q -s model/test_steering.py`` (run
steering checks), which takes about 8 s on one CPU, and CI runs them with the
other model tests. The figures below come from ``make steering-reference``,
which writes each run's log to ``build/steering_reference/<run>.log`` and takes
about 2.5 minutes on one CPU. It is not part of CI. Set ``REFERENCE_PIN`` to the
command that pins the runs to your CPUs (``taskset -c 0`` by default). Each run
is ``python3 model/pqs_model.py`` with these arguments, and every run uses seeds
1 to 5 and the plan unless its arguments say otherwise:

================== ==================================================================== ================
run                arguments                                                            window (cycles)
================== ==================================================================== ================
window             none (random and shaped vertices, plan and present design, 260       500 to 4,500
                   entries a tile)
long               ``--cycles 20000``                                                   500 to 20,500
calibration        ``--cycles 16000 --prefill 170 --traffic random --design present``   500 to 16,500
hot                ``--traffic hot --design plan --warmup 30 --cycles 100               30 to 130
                   --hot-prefill 0``
hot_full           ``--traffic hot --design plan --warmup 30 --cycles 100``             30 to 130
hot_late           ``--traffic hot --design plan --warmup 130 --cycles 100              130 to 230
                   --hot-prefill 0``
hot_four           ``--traffic hot --design plan --warmup 30 --cycles 100 --filled 4``  30 to 130
hot_four_late      ``--traffic hot --design plan --warmup 130 --cycles 100 --filled 4`` 130 to 230
no_mark            ``--traffic random --design plan --mark 1``                          500 to 4,500
================== ==================================================================== ================

Steering checks
~~~~~~~~~~~~~~~

Each check of the Sapele-PQS Insert Queues, section Verification, is a test in
``model/test_steering.py``, and each was seen to fail on the bad case in the last
column, which is also a test. The results are those of run steering checks.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Check
     - Case
     - Result
     - Bad case and its outcome
   * - Each stream's order into each tile
     - Random vertices with 160 entries a tile, the memory link held for 150 of
       every 500 cycles and each sink ready in 90% of cycles, 3,000 cycles, then
       a drain. The hot case is checked as well.
     - In order throughout. Every stream reached every tile, sts_ins_ok was
       seen low in 548 tile cycles, and all 11,597 entries came out once.
     - With a queue that gives its newest entry first, the order check
       fails.
   * - Wait from write to choice at most 16 cycles, insN_ready low at most 7
       cycles in a row
     - Random vertices (1,500 cycles), hot and hot_four
     - Waits of 9, 7 and 15 cycles, ready low for 0, 3 and 7 cycles
     - Without the deferral flag, hot_four takes no insert and ready stays low
       for the whole window of 100 cycles, so both bounds fail.
   * - Spill margin of 8 + 5 = 13 entries
     - u_tile_0 with full heaps, every stream sending to it, extracts closed and
       the memory link held, 80 cycles. Random vertices with the link held for
       200 of every 400 cycles, 2,000 cycles.
     - 13 entries with the queues and 13 with the present design. 10 with
       random vertices.
     - With a third status register, 14 entries wait and the check fails.
   * - Throughput with refills
     - Random and shaped vertices, 260 entries a tile, seeds 1 to 3, 2,000
       cycles after 500, against 6,801.4 and 6,802.7 Mops within 0.5%
     - 6,800.5 and 6,802.7 Mops, with spill and refill traffic in every run
     - The present design gives 6,156.3 Mops with random vertices, and the
       check fails.
   * - Hot phases
     - hot and hot_four
     - 1.000 inserts and 4.000 extracts a cycle, and 0.500 and 3.500, each
       stream taken at least once in every 4 and every 8 cycles
     - Without the deferral flag, hot_four takes no insert, and the check
       fails.

Other tests check the round-robin writes, that an entry taken in a cycle frees
its place for a write only in the next cycle, the three groups of the ranking
with the forced insert of rule 2, and the room rule. The run also reaches every
case that the plan asks the queue's unit testbench to cover:

========================================== =====
case                                       hits
========================================== =====
four writes to one queue in a cycle        7
full queue                                 119
queue at the mark                          618
deferred insert                            1,337
insert forced by the deferral flag         1,335
yield at the mark                          67
fewer open tiles than streams with credit  67
queued insert held by sts_ins_ok low       56
========================================== =====

How the bounds are judged
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's bounds hold while sts_ins_ok and op_ready stay high, so the model
counts a wait against 16 only if the dispatcher saw the tile able to take
inserts in every cycle after the write. It counts a run of insN_ready low
against 7 only if the dispatcher saw the head's tile able to take inserts in
every cycle of the run and in the two cycles before it. The dispatcher sees the
flags two cycles after they leave the tile, so at the tile's ports that is from
four cycles before the run. The two cycles before the run are needed. A cycle in
which the dispatcher sees sts_ins_ok low leaves the deferral flag clear, so the
tile may yield to an extract in the next cycle, and it then goes two cycles
without an insert. Judged on its own cycles alone, a
run reached 9 cycles in the hot case over 400 cycles, against 7 with the two
cycles included (run steering checks). The random_vertices check of 7 cycles
that the plan gives the top bench takes no account of sts_ins_ok. In run window
the dispatcher saw
sts_ins_ok low in 10 tile cycles per seed, and the longest run of ready low was 6
cycles there and in run long.

Steering figures
~~~~~~~~~~~~~~~~

The reference model agrees with the abstract model of the Sapele-PQS Insert
Queues (section Expected throughput) within 0.06% in every condition that both
cover, and with the top bench for the present design. In the column Runs, the
first name is a run of ``make steering-reference`` and the second the abstract
model's run in that document.

.. list-table:: Mops, means of seeds 1 to 5, 260 entries a tile at the start
   :header-rows: 1

   * - Vertices
     - Window (cycles)
     - Design
     - Reference model
     - Abstract model
     - Runs
   * - random
     - 4,000
     - plan
     - 6,800.9 (6,799.7 to 6,802.5)
     - 6,801.4
     - window, abstract window
   * - random
     - 4,000
     - present
     - 5,900.7 (5,882.9 to 5,921.6)
     - 5,881.5
     - window, abstract window
   * - shaped
     - 4,000
     - plan and present
     - 6,802.7
     - 6,802.7
     - window, abstract window
   * - random
     - 20,000
     - plan
     - 6,797.8 (6,794.5 to 6,801.2)
     - 6,794.0
     - long, abstract main
   * - random
     - 20,000
     - present
     - 5,621.1 (5,610.1 to 5,639.2)
     - 5,617.9
     - long, abstract main
   * - shaped
     - 20,000
     - plan
     - 6,801.5
     - 6,802.0
     - long, abstract main
   * - shaped
     - 20,000
     - present
     - 6,801.2
     - 6,801.8
     - long, abstract main
   * - random, 170 entries a tile
     - 16,000
     - present
     - 5,597.6 (5,582.3 to 5,612.2)
     - 5,598.1
     - calibration, abstract calibration

For the present design in the bench's window, the model gives 2,954 insert
stalls and 1,289 extract gaps a seed (run window), against 2,903 to 2,986 stalls,
1,331 to 1,434 gaps and 5,863.1 to 5,901.1 Mops from the simulator (Sapele-PQS
Insert Queues, section Expected throughput). Its 5,597.6 Mops with 170 entries
compares with the bench's 5,589.6 (run Top workload over seeds).

The plan loses a little more in the reference model with 20,000 cycles and a
little less with 4,000, for two causes that the abstract model leaves out.
First, the plan keeps the tiles full, so about 750 spill writes and 730 refill
reads a seed share the memory link in the window. A tile's spill queue and
window then reach 8 now and then, sts_ins_ok falls, and its queued inserts wait,
which gives 8 stalled stream cycles a seed in the window and 76 in the long run.
Second, the room rule reads sts_count, which holds only the heaps and the refill
buffer, so a tile whose heaps run low waits for its refills while its buckets
still hold entries. The abstract model counts every entry of a tile as ready,
and the long run shows 40 extract gaps a seed that it does not.

.. list-table:: Every stream sending to u_tile_0, seeds 1 to 5
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Case
     - Inserts a cycle
     - Extracts a cycle
     - Longest ready low
     - Run
   * - u_tile_0 empty at the start, the others with 260 entries, cycles 30 to 130
     - 1.000
     - 4.000
     - 3
     - hot
   * - as above, cycles 130 to 230
     - 0.514
     - 4.000
     - 51
     - hot_late
   * - every tile with 260 entries, cycles 30 to 130
     - 0.472
     - 4.000
     - 62
     - hot_full
   * - only u_tile_0 to u_tile_3 with 260 entries, cycles 30 to 130
     - 0.500
     - 3.500
     - 7
     - hot_four
   * - as above, cycles 130 to 230
     - 0.500
     - 1.338
     - 7
     - hot_four_late

The runs of 51 and 62 cycles are runs with sts_ins_ok low. The hot phases give
the plan's figures only in short windows and with u_tile_0 nearly empty. A tile
that takes one insert a cycle with full heaps spills one entry a cycle, which the
memory link cannot carry beside the other tiles' refills, so its spill queue
reaches the sts_ins_ok threshold and the inserts stop. In hot_tile, u_tile_0 must
therefore start with fewer than 126 entries less the inserts of the phase. A tile
that gives one extract a cycle empties its heaps in about 126 cycles, and its
refills return at most four entries per round trip of about 31 cycles, so
hot_tile_four must end within about 130 cycles of the first extract.

With a mark of 1, which leaves the tiles with queued inserts in one group, the
model gives 6,793.8 Mops (6,790.2 to 6,797.2) and 42 stalls a seed with random
vertices, against 6,800.9 Mops and 8 stalls with the mark at 4 (runs no_mark and
window, same seeds). A mutant of the mark compare therefore shows at the ports
only as about 7 Mops in the random_vertices figure.

Differences from the plan, the RTL and the tile model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steering model follows the plan's rules as written. It differs from the
plan, from the RTL and from the tile model alone in these points:

* Its tiles count sts_ins_ok as the RTL does, from the spill queue and the
  window's inserts, less a spill write already in the link register. The tile
  model alone counts the spill queue and keeps that write in it. The other
  differences of the tile model, given in the Sapele-PQS Specification, section
  Verification, remain, among them sts_count one cycle early and a spill write
  presented ahead of a refill read.
* The tiles are filled through the back door, with random keys, instead of by
  inserts through the ports with the sinks closed.
* The power-state control, CTRL.enable, DRAIN, core reset, the fence read and the
  registers are left out. Extracts stay open unless a test closes them.
* Memory answers every read after a fixed latency, and mem_rsp_ready is always
  high. Requests to different addresses are carried out in order.
* The queue entries also carry the stream and its sequence number for the order
  check, where the RTL holds the key and handle alone.
* The present design's arbiter starts after the stream granted last.
* The choice uses the relay register's present outputs, so the fallback of the
  plan's section Timing at 850 MHz, and its cost, is not modelled.

The steering model does not check the interface's bound of 10 cycles after
sts_ins_ok rises, the share of tile cycles not taken by inserts, inserts offered
in part of the cycles, or sleep, drain and core reset with queued inserts.
