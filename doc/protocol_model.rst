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
