=========================
Sapele-PQS Specification
=========================

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator. It holds (key, vertex) entries ordered by a 16-bit
distance key in flip-flop heaps, spills what does not fit to 16 distance buckets
in memory, and returns small entries at one operation per cycle per tile. The die
has four schedulers, one per quadrant. Each is built in ASAP7 as two hardened
levels with no macros, in two speed grades: 850 MHz and 1 GHz (section Speed
grades). The figures below are the 850 MHz part's unless a section says
otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Instances
     - Planned cells
     - Placed cells
   * - pqs_tile
     - two heap banks, intake and root selector, bucket spill unit
     - 8 (u_tile_0 to u_tile_7)
     - 27,000 each
     - 19,096 each
   * - pqs_top
     - insert steering and queues, extract merge and dispatcher, hubs and
       relays, memory arbiter, AHB-Lite registers, power-state control,
       isolation clamps
     - 1
     - 15,000
     - 32,823
   * - block
     -
     -
     - 231,000
     - 185,591

The plan put the block at about 231,000 cells as placed. The final layouts hold
185,591 (run Release 1.2), counted without taps, fill and decap cells, of
which 158,440 come from synthesis and the rest are clock tree, buffers, hold
padding and the 16 cells that the ECO of release 1.2 adds net (24 added, 8
removed, section Test). The tiles are smaller than planned because ASAP7's flops and muxes map
to fewer cells than the plan assumed (16,628 synthesized, section Tile), and
BANKS is already at its largest value of 2. The top is larger than its 15,000:
it synthesizes to 25,416 cells (18,744 before the insert queues), and the
layout adds 7,391 more, among them 922 hold buffers (878 of them from the hold
repair of the routed layout, the rest from the setup repair behind the clock
tree), 729 clock buffers, the 433 buffers of the scan enable tree and the
repeaters along the spine and channels (run Top buffer overhead classifies
them). These are release 1.1's figures, which the ECO keeps. Nothing was added or taken away to reach a size. Order is exact within a heap
bank and relaxed across banks and tiles. Every port and register, with the
outcome wherever requests meet, is given in the Sapele-PQS Interface. This
document gives the structure behind them and derives the main sizes and margins.

Tile
====

The parameter BANKS sets the heap banks per tile. It is 2 by default and can be
1. The first synthesis gave 16,920 cells with two banks and 10,915 with one (run
Tile first synthesis). Both are below the planned 27,000, because ASAP7's flops
and muxes map to fewer cells than the plan assumed. Two banks come nearer it, so
BANKS stays 2. The throughput target assumes two banks.

Heap bank
---------

A bank is a six-level binary heap. Level L holds 2\ :sup:`L` nodes, 63 in all.
Each node holds a valid bit, key[15:0] and handle[15:0]. Each node at levels 0
to 4 also keeps the number of valid entries in its subtree, in 6, 5, 4, 3 and 2
bits. Between operations a valid node always has a valid parent, and no child
key is smaller than its parent's key. Keys are compared alone, and handles never
take part in a compare.

Pipeline stage L holds at most one token (operation, carried entry, node
position) and touches only levels L and L+1. The operations are these.

Insert at node p of level L
   An empty node takes the carried entry, and the token ends. Otherwise the node
   keeps the smaller of the carried and stored entries, and the other goes on to
   the child whose subtree count is lower. The node's count rises by one. On
   equal keys the stored entry stays, and on equal counts the left child is
   taken.

Extract
   The root's entry is the result. At stage L the hole is at node p. The smaller
   valid child moves up into p, and the hole moves to that child. With no valid
   child, p becomes empty and the token ends. Counts on the path fall by one. On
   equal keys the right child moves up.

Extract with replacement
   A refill entry R rides the extract. If R's key is smaller than the root's, R
   is the result, and the bank takes no token and is left as it was. Otherwise
   the root is the result and R is carried down. At stage L, R fills the hole
   and the token ends if R's key is smaller than the key of every valid child.
   Otherwise the smaller child moves up, the right one on equal keys, and the
   hole moves to it. A child whose key equals R's therefore moves up past R.
   Counts on the path do not change.

Stage L writes level L+1 and stage L+1 reads it, so a bank takes a new token at
most every second cycle. A bank is free in a cycle if it took no token in the
previous cycle. A token that enters stage 0 in cycle t has finished with levels
0 and 1 by the end of cycle t+1, so the next token, at t+2, needs no bypass.

The critical path is at the deepest level. It holds the 32-entry read mux, two
16-bit compares, the swap select and the write fanout to 32 entries. The node
position is carried one-hot, decoded one stage early and registered. The three
compares (C0 < C1, R < C0, R < C1) run in parallel and their results select, so
no compare waits for another.

Intake and root selector
------------------------

The tile takes at most one operation per cycle and holds it in a window of two
entries until a bank takes it. At most one token enters the banks in a cycle.
With one operation every cycle the free bank alternates, and a window that only
issued its oldest operation would send every insert of the pattern insert,
extract, insert, extract to one bank. The intake therefore chooses by type. An
insert may wait up to two cycles in the window, and an extract at most one, so
an extract can pass an insert. Each cycle the intake picks at most one
operation for the banks by these rules, in order:

#. An operation that has reached its wait limit is taken.
#. With both banks free, the oldest operation is taken.
#. With one bank free, the free bank takes the oldest extract if it holds more
   entries than the busy bank, and the oldest insert if it holds fewer. With
   equal counts it takes the oldest operation.
#. If none matches and the window is full, the oldest operation is taken, so
   that the window never overflows. A single operation that does not match
   waits.

Entry counts here include tokens still in flight, because a bank's count changes
in the cycle the token enters.

A taken insert goes to the free bank, or to the emptier one when both are free
(bank 0 on a tie). A bank that holds 63 entries takes no insert. Rules 2 to 4
pass over an insert that no free bank with room can take, so rule 4 then takes
the other operation, and when that is an insert too it goes to the spill queue.
A passed-over insert goes to the spill queue at its wait limit without using the
cycle's pick. A spilled insert takes no token.

A taken extract goes to a free bank that holds entries. With two such banks the
root selector picks the smaller root (bank 0 on a tie). If the refill buffer
holds an entry, its oldest entry rides the extract as the replacement. When
neither bank holds an entry the extract is answered from the refill buffer's
oldest entry, or with rsp_none if the buffer is empty, and takes no token. An
extract at its wait limit that finds no free bank holding entries while the
other bank does is answered with rsp_none. This happens only when one bank is
empty and the other took a token in the cycle before. rsp_none therefore means
that the tile did not serve the extract at that moment, not that it is empty,
and the top dispatches the stream again. Every
extract is answered at the tile's ports at a fixed latency, padded where it
issued early.

An extract answered without a bank, from the refill buffer or with rsp_none,
does not use the cycle's pick, and the other operation in the window is settled
in the same cycle:

* When an extract at its wait limit is answered without a bank, the insert
  behind it can enter a bank by the rules above.
* When neither bank holds an entry at the start of a cycle, an extract in its
  first cycle in the window is answered at once, from the refill buffer's
  oldest entry or with rsp_none if the buffer is empty. The older operation is
  picked by the rules above, so an older insert can enter a bank in the same
  cycle, and the extract cannot return that insert. Only an older extract that
  takes the buffer's oldest entry in that cycle makes the new extract wait.

In a cycle when the window is empty, the refill buffer's oldest entry enters as
an insert to a free bank with room (the emptier one when both are free, bank 0
on a tie). Refills therefore take no op slot.

With BANKS = 1 the single bank is free at most every second cycle, and op_ready
does not fall for it. When the window holds an insert with an extract behind it
and the bank is busy and holds entries, the insert goes to the spill queue, so that the extract
can still issue within its wait limit. An extract at its wait limit that finds
the bank busy is answered with rsp_none. The tile bench's workload gave about
740 Mops with one bank against 850.3 with two (run Tile first synthesis).

Bucket spill unit
-----------------

Each tile owns 16 buckets in memory. Each bucket is a stack of up to 1,024
entries of 8 bytes. The home bucket of an entry is min(15, key >>
cfg_bucket_shift). A spill writes the entry to its bucket's next slot and raises
the bucket's count. When the home bucket is full the entry goes to the nearest
bucket above it with room, and only when every higher bucket is full to the
nearest one below. A refill reads the top slot of the lowest non-empty bucket
and lowers its count.

The spill queue holds 16 entries of key and handle, and a spill write always
takes its oldest entry. The home bucket of that entry is computed from its key
when it becomes the head of the queue. Spill writes and refill reads share the
spill link, one request at a time. A request is issued when it is first
presented, and the bucket count changes at that moment. A presented request
stays until spl_ready takes it. When both could be presented, the refill read
goes first. If every bucket is full the write waits at the head of the queue
while refill reads still go.

Returned entries wait in a refill buffer of four entries. A read is issued only
while the entries in the buffer plus the reads in flight number fewer than four,
so every returning entry has a place and rfl_ready never needs to fall. A read
is also issued only while the heap entries, the buffer and the reads in flight
together number fewer than the mark, max(1, min(cfg_refill_low, 126)). A mark of
0 is taken as 1, because at 0 no refill issues and a drain never finishes, as
the Spill and refill protocol model shows. Buffered entries leave as
replacements on extracts or as inserts in empty cycles, as described above.

sts_ins_ok tells the top whether it may send inserts. The spill unit counts the
entries in the spill queue together with the inserts waiting in the intake
window. sts_ins_ok is low while that count is 8 or more, and while the free
slots of all 16 buckets less that count number 16 or fewer. op_ready falls only
when the count exceeds 16. The top may always send extracts. The section Main
sizes and margins derives the thresholds.

Top
===

Insert steering
---------------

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
----------------------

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
outstanding at the tile. The room flag is decided a cycle ahead for either
outcome of that cycle's dispatch. A tile takes at most one op a cycle, by these
rules:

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

The dispatcher sees sts_ins_ok and op_ready two cycles after they leave the
tile, through the notch and relay registers, and the bounds need it to see them
high from two cycles before the first cycle counted. At the tile's ports the
bounds therefore need the flags high from four cycles before the first cycle
counted; for the ready bound, from four cycles before the first cycle with
ready low. A cycle that the dispatcher sees low in those two cycles clears the
deferral flag, and the reference model then shows runs of 8 and 9 cycles with
ready low (Spill and refill protocol model, section Top steering model). The
top bench's random_vertices run checks 7 cycles without that condition. Over its
sustained window it shows longer runs at a quarter of the seeds at 850 MHz.
Traced in the project's simulator over seeds 1 to 64, each of them came with
sts_ins_ok low inside the run at the tile that the stalled stream's oldest
insert targets (run Ready bound condition).

Hubs and relays
---------------

Every tile's path through the top has the same number of registers in each
direction. The centre tiles get their relay stage as a register in the centre
hub.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers, in order
   * - op (centre hub to tile)
     - dispatch register, relay register, notch register
   * - response, status, spill (tile to centre hub)
     - notch register, relay register
   * - refill (centre hub to tile)
     - centre hub register, relay register, notch register

The relay register of u_tile_0, u_tile_3, u_tile_4 and u_tile_7 sits in the
outer hub, and that of u_tile_1, u_tile_2, u_tile_5 and u_tile_6 in the centre
hub. The dispatcher reads the relay register's status output directly, with no
further register. The insert queues and the dispatcher sit ahead of the dispatch
registers, so an insert passes its skid buffer and its queue before the choice
and reaches the tile at the earliest in the fifth cycle after the cycle in which
its port accepted it. With the tile's fixed latency, each stream's responses
come back in dispatch order, at most one a cycle.

The west hub serves u_tile_0 and u_tile_4, the east hub u_tile_3 and u_tile_7.
Each outer hub merges its two tiles' spill links into one link in round-robin
order, with the tile number attached, and splits one refill link back to them by
tile number. The merge saves 48 signals across the spine.

Memory arbiter and fence
------------------------

The centre arbiter serves six spill links (the two merged links and those of
u_tile_1, u_tile_2, u_tile_5 and u_tile_6) in round-robin order onto mem_req, one
request a cycle. A request carries the operation, the tile number as its tag,
the byte address spill_base + ((tile * 16 + bucket) * 1024 + slot) * 8, and for
a write the 64-bit word. Read data returns on mem_rsp in request order with its
tag, and the top sends it down that tile's refill path. The top counts its
reads in flight for the power-state control.

Reads issued before a core reset can still return after it. After each core
reset the arbiter therefore issues one fence read, marked by a spare request
bit, and drops every response until a response carrying the marker returns. No
spill or refill is sent before that.

Registers and clock crossing
----------------------------

A 32-bit AHB-Lite slave on fabric_clk holds control, power state, bucket shift,
refill low mark, spill base, per-tile status and three operation counters. Every
register lives in the core domain. The fabric side holds only the slave, the
address and the write data. A write reaches the core through a four-phase
request and acknowledge handshake, with a pqs_sync on each direction and the
data held in the fabric domain until the acknowledge returns. A read goes the
same way and returns the core's value. The slave inserts wait states until the
handshake completes. The write-data and address hold registers have no reset,
so a fabric reset cannot change the data of a write that the core is taking.

Power-state control
-------------------

The controller runs on clk and on VDD. It drives pwr_req and iso_n, and one
tile clock enable, one tile reset and one clamp enable for all tiles, each from
a register. Each tile's notch registers these three again, so every tile gets
its own copy one cycle after the state changes. Each tile has one
pqs_clock_gate in its notch, with test_en = scan_en | test_mode.

.. list-table::
   :header-rows: 1

   * - State
     - iso_n
     - Tile clocks
     - Tile resets
     - pwr_req
     - Leaves when
   * - ON
     - 1
     - on
     - released
     - 1
     - a sleep request arrives or is held (to DRAIN)
   * - DRAIN
     - 1
     - on
     - released
     - 1
     - the block has been empty for the settle count (to CLAMP), or a wake
       request or waiting insert cancels the sleep (to ON)
   * - CLAMP
     - 0
     - on
     - released
     - 1
     - after one cycle (to STOP)
   * - STOP
     - 0
     - gated
     - asserted
     - 1
     - after one cycle (to OFF)
   * - OFF
     - 0
     - gated
     - asserted
     - 0
     - pwr_ack is low and a wake request or waiting insert is present (to UP)
   * - UP
     - 0
     - gated
     - asserted
     - 1
     - pwr_ack is high (to RESET)
   * - RESET
     - 0
     - on
     - asserted
     - 1
     - after 16 cycles (to RELEASE)
   * - RELEASE
     - 0
     - on
     - released
     - 1
     - after two cycles (to ON)

In DRAIN the insert streams' ready is low and extracts are still dispatched.
The inserts already in the skid buffers and the queues keep entering their
tiles. The block is empty when every tile reports sts_idle with sts_count at 0,
no memory read is in flight, and every skid buffer, insert queue, dispatch
register, relay, notch register and extract FIFO of the top is empty with every
credit returned. A tile whose sts_ins_ok stays low therefore holds the block in
DRAIN until its queue has emptied. A core reset drops the queued inserts with
the skid buffers.
This condition must hold for the settle count of 8 consecutive cycles. Note that
with enable at 0 no extract is dispatched, so DRAIN then completes only if the
tiles are already empty.

A wake request or an insert waiting at an insert port in DRAIN cancels the sleep.
Without this, a consumer that stops taking extracts while its own inserts are
refused would keep the tiles from draining for good. A wake request that arrives
in CLAMP, STOP or OFF is held and acted on in OFF once pwr_ack is low.

A sleep request that arrives in UP, RESET or RELEASE is held and acted on when
the state reaches ON, which then lasts one cycle before DRAIN. A wake request
that arrives while a sleep is held clears it, and a core reset clears any held
request. A sleep request that arrives in DRAIN, CLAMP, STOP or OFF is ignored.

After a core reset the controller starts in UP with pwr_req high and ignores
pwr_ack for 1,024 cycles before it waits for pwr_ack high. A reset can arrive
while the regulator is still acting on an earlier pwr_req low, and an
acknowledge seen at once could then be stale. The integration notes require the
regulator's longest response, an off-then-on sequence included, to be under
1 us, and 1,024 cycles last 1.204 us.

test_mode forces pwr_req high, iso_n high and the tile clocks on, and hands
each tile reset to the top's synchronized core reset (the notch's rst_n) in
place of reset_hold. The controller's flops are scan flops and toggle during
shift, so without the override they could clamp the tile chains, switch VDD_PQ
off or reset the tiles under a scan load. With test_mode high a tile is
therefore in reset exactly while the top is, and with test_mode low its reset
is reset_hold alone, as the controller sets it.

Isolation clamps
----------------

Every tile output passes through a pqs_iso_clamp in the parent, scan_out
included. The clamp is an instantiated two-input AND gate on VDD enabled by
iso_n, so synthesis keeps it, and every output clamps to 0. A tile that is off
therefore looks not ready, silent, empty and not idle. The clamp banks sit in
the notches.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Levels
     - func and func_off
     - shift
   * - clk
     - tile and top
     - 1.176 ns (850 MHz), 1.000 ns in the 1 GHz grade
     - 10 ns
   * - fabric_clk
     - top only
     - 2.5 ns, asynchronous to clk
     - 10 ns

Setup uncertainty is 35 ps on clk and 75 ps on fabric_clk, and hold uncertainty
is 8 ps in every mode. Setup is met at SS (0.63 V, 100 C), and hold at SS and FF,
with extracted parasitics and 5% OCV.

The modes are func (tiles on, scan_en and test_mode low), func_off (top only,
tiles off with iso_n low, so every tile output is constant) and shift (scan_en
and test_mode high, both clocks at 100 MHz). The tile has func and shift.

No flop in the block has an asynchronous reset, because the kit's scan flops have
none. Each reset is used synchronously in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum asserted length
     - Clears
   * - rst_n (top)
     - asynchronous input, two-flop pqs_sync on clk
     - 4 clk cycles
     - every core-domain flop of the top, including the registers
   * - fabric_rst_n (top)
     - asynchronous input, two-flop pqs_sync on fabric_clk
     - 4 fabric_clk cycles
     - the AHB-Lite slave and the fabric half of the crossing
   * - rst_n (tile)
     - synchronous, from the power-state control
     - 1 clk cycle
     - every control flop and valid bit of the tile

Every control flop and valid bit clears at one reset edge, and heap key and
handle flops have no reset. For the top's resets one cycle can be lost where the
assertion meets a clock edge, so four cycles give at least three low samples at
the synchronizer and at least three reset edges at the logic two cycles later,
of which one is needed. The synchronizer also delays the end of a reset, so the
logic leaves reset at the third rising edge of its clock after the input rises.
Four fabric cycles (10 ns) also outlast the core's answer to a request that was
already on its way when the fabric reset arrived (two synchronizer cycles and one
to act, about 3.5 ns), so the fabric leaves reset seeing the core's real
acknowledge. The top holds each tile reset for 16 cycles in RESET, well above
the one cycle that the tile needs.

At power-up of VDD, assert both resets with both clocks running, and keep rst_n
asserted until fabric_rst_n has been asserted for at least 4 fabric_clk cycles.
Only the fabric reset clears the request that the fabric half of the crossing
holds from power-up, and the core serves a request that is high when it leaves
reset.

A reset of one domain alone has these effects.

Core reset alone
   The top's core logic returns to its reset state. The registers take their
   reset values, so enable is 0 and the configuration is at its defaults. The
   controller starts in UP, and the tiles lose their contents when it passes
   through RESET. Entries spilled to memory are abandoned, and the fence read
   keeps their late responses out. The fabric side is not reset. An access in
   progress at a core reset ends with one of two outcomes. If the core served it
   before the reset reached the logic, the access can end before the core leaves
   reset, a write is lost with the reset and a read returns the value from before
   it. The core raises its acknowledge as soon as the request is synchronized,
   and the fabric half ends the access on fabric_clk once it has seen the
   acknowledge, whether or not the core is in reset by then. Otherwise the core
   serves it after the reset: a write is applied to the reset registers, a
   second time if it was also served before, and a read returns a value read
   after the reset. Read the register back after the reset where the outcome
   matters.

Fabric reset alone
   The slave and the fabric half of the crossing return to idle, and traffic on
   clk goes on undisturbed. A write whose request had already reached the core is
   applied once with its own data, and one that had not is not applied. A read
   in progress is dropped. Out of reset, the fabric waits for the core's
   acknowledge to be low before it raises a new request, so the first access
   can take extra wait states.

Tile reset
   Only the power-state control drives it, in STOP, OFF, UP and RESET, when the
   tile holds nothing that the top still expects.

Floorplan
=========

Tile outline
------------

The tile is an L. Its bounding box is 3:2 with the top-right quarter notched out
for the top's clamp bank and port registers. The layout flow sizes it from the
netlist's cell area, with every flop counted at the area of the scan flop that
replaces it, at 58% of the area of the L, and snaps the box to row pairs and
sites. The plan's estimate stands beside the measured values.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Measured
     - Run
   * - Cells, BANKS = 2
     - 27,000
     - 16,920, and 16,628 after the flop reduction
     - Tile first synthesis
   * - Cells, BANKS = 1
     - \-
     - 10,915
     - Tile first synthesis
   * - Flops, BANKS = 2
     - 5,400 (a fifth of the cells)
     - 5,984, and 5,938 after the flop reduction
     - Tile first synthesis
   * - Cell area, flops at scan-flop area
     - 3,780 um\ :sup:`2`
     - 3,377.0 um\ :sup:`2` (57.3% of the L)
     - Tile first sign-off
   * - Area of the L
     - 6,517 um\ :sup:`2`
     - 5,890.5 um\ :sup:`2`
     - Tile first placement
   * - Bounding box
     - 114.2 x 76.1 um
     - 108.540 x 72.360 um
     - Tile first placement
   * - Notch
     - 57.1 x 38.1 um
     - 54.270 x 36.180 um
     - Tile first placement
   * - Utilization of the L at floorplan
     - 58%
     - 57.3%
     - Tile first sign-off
   * - Cell area of the routed tile
     - \-
     - 3,647.4 um\ :sup:`2` (61.9% of the L)
     - Tile first sign-off

The flop reduction took the bucket field out of the spill queue and derived its
write pointer, because the RTL had grown past the 6,000 flops that four chains
of 1,500 can hold (run Tile first synthesis). The 58% applies at the floorplan.
The clock tree and the buffers added with it and after it bring the routed
tile's cells to 61.9% of the L.

The ports sit on the notch's two inner edges, with the clock near the inner
corner. The intake, root selector and spill unit sit at the inner corner beside
the ports. Bank 0 fills the arm below the notch and bank 1 the arm beside it,
each with its root near the corner and its deepest levels farthest out.

.. list-table::
   :header-rows: 1

   * - Notch edge
     - Length
     - Pin layer
     - Ports
   * - horizontal (inner)
     - 54.27 um
     - M5
     - clk and rst_n near the corner, op channel, response, status,
       configuration
   * - vertical (inner)
     - 36.18 um
     - M4
     - spill link, refill link, scan

In the final abstract (run Tile first sign-off) the horizontal edge carries 96
pins against about 1,130 M5 tracks, and the vertical edge 141 pins against about
750 M4 tracks. The tile routes on M1 to M6.

Top layout
----------

The top has two rows of four tiles, the upper row mirrored about a horizontal
spine.

.. list-table::
   :header-rows: 1

   * - Row
     - Tiles, west to east
     - Orientations
     - Notches
   * - lower
     - u_tile_0, u_tile_1, u_tile_2, u_tile_3
     - R0, R0, MY, MY
     - top-right, top-right, top-left, top-left
   * - upper
     - u_tile_4, u_tile_5, u_tile_6, u_tile_7
     - MX, MX, R180, R180
     - bottom-right, bottom-right, bottom-left, bottom-left

The notches of u_tile_1, u_tile_2, u_tile_5 and u_tile_6 meet at the die's centre
and form the centre hub, about 120 x 84 um. The notches of u_tile_0 and u_tile_4
face each other across the spine as the west hub, and those of u_tile_3 and
u_tile_7 as the east hub, each about 54 x 84 um. Channels between tiles and the
spine are at most 12 um wide. The placed top has channels of 11.94 to 11.95 um
and a spine of 11.88 um, which give a die of 470.016 x 156.600 um (run Top
first placement and global route). The final top of run Top insert queues has
the same channels, spine and die.

Each tile's clamp bank, clock gate and notch registers sit in its own notch. The
centre hub holds the steering, the insert queues, the dispatcher, the extract
FIFOs, the memory arbiter, the registers and the power-state control. The
queues stay in the centre hub because the dispatcher reads every queue's
occupancy and takes the chosen entries in the same cycle. The outer hubs hold the
relay registers of their two tiles and merge their spill and refill links.

The top routes on M1 to M7, with M7 over the tiles, and power uses M8 and M9. The
stream pins are on M7 on the bottom die edge, in line with the centre hub. The
memory link, AHB-Lite, power handshake, test pins, clocks and resets are on M7 on
the top die edge.

RTL freeze
----------

The RTL is frozen. From here on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit gives that reason.
The last changes before the freeze each had one:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The spill queue's bucket is computed from its key, and a refill mark of
       0 is taken as 1
     - the flop count of run Tile first synthesis, and the protocol model's
       deadlock with a mark of 0
   * - The configuration and the clamp enable are registered in each notch,
       and ext_ready is taken out of the extract FIFO's count adder
     - the placed setup slack of run Top first placement and global route
       (-650 ps on the clamp enable, -70 to -180 ps on the configuration,
       -19.4 ps on ext_ready)
   * - Register requests are held off for 16 core cycles after a core reset
     - an unknown register write in the four-state simulation of the top with
       both resets at their minimum length
   * - Each tile has an 8-entry insert queue in the top, and the dispatcher
       chooses insert and extract tiles jointly (after the freeze)
     - the random-vertex run's 5,912.6 Mops (Sapele-PQS Design Review, item
       21), with the plan reviewed by a fresh reader first

The sign-off runs and the benches of the freeze called for no further change
until the random-vertex run, whose change is the last row. The tile reset in
test mode changed after release 1.1 by an ECO (section Test), and the frozen
RTL does not show it.
The outlines are those that 58% utilization of the tile's L gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
   * - pqs_tile, bounding box
     - 108.540 um
     - 72.360 um
     - 7,854.0 um\ :sup:`2`, of which the L is 5,890.5 um\ :sup:`2`
   * - pqs_top, die
     - 470.016 um
     - 156.600 um
     - 73,604.5 um\ :sup:`2`

Power
=====

VDD_PQ feeds the eight tiles and is switched off by the package regulator when
the quadrant idles. VDD feeds the top and stays on. Both are 0.7 V with a common
VSS, so there are no level shifters.

.. list-table::
   :header-rows: 1

   * - Power domain
     - Supply
     - Contents
   * - PD_TOP
     - VDD
     - all top logic, the notch registers, clock gates, clamps and the
       power-state control
   * - PD_TILE
     - VDD_PQ
     - u_tile_0 to u_tile_7

The UPF applies isolation to every output of every tile, in the parent, with
clamp value 0 and control signal iso_n. The tile has M1 and M2 rails and M5 and
M6 straps, denser over the banks because every heap flop switches at peak load,
with its power pins on M6. The top has rails and M5 and M6 straps in its own
rows, and an M8 and M9 mesh. VDD_PQ straps over the tile rows drop through M7 to
the tiles' M6 pins. VDD straps over the spine and hubs feed the top's rows. Bumps
sit on a 50 um array, with VDD_PQ and VSS alternating over the tile rows and VDD
and VSS alternating over the spine, and these bump sites are the IR feed points.

Static IR drop scales with current, so the limit of 3% per rail at 1.25 times
peak power is 2.4% (16.8 mV) at the peak workload's power. The drops of the two
levels add, so the budget is shared as 0.6% (4.2 mV) within the tile and 1.8%
(12.6 mV) from the bumps to the tile pins and top cells. The peak workload is
sustained insert and extract with full heaps and spill traffic.

Clock tree
==========

Each tile builds one tree from its clk pin near the inner corner, with clock
gates on the heap's entry groups. Its insertion delay is at most 250 ps at SS,
and it is published with the tile's timing model. The top's tree starts in the
centre hub and reaches each tile's clock pin earlier than the top's own flops by
that insertion delay, so that registers on both sides of the boundary see one
arrival. Port budgets count from the mean clock arrival at the top's registers,
and every register on a port path is within 30 ps of that mean. The Sapele-PQS
Integration Notes, section Clocks, give the block's insertion delay as measured
in run Release 1.1.

Speed grades
============

The 1 GHz grade is the same design laid out again at a core period of 1.000 ns,
as the levels pqs_tile_1000 and pqs_top_1000. Its RTL is the release 1.2 function
(rtl/ with the ECO's patch applied by make), and its testbench, floorplan,
outlines, pins, grid, bumps, names, modes and clock structure are the 850 MHz
part's. The Sapele-PQS 1 GHz Speed Grade derives its figures.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz
     - 1 GHz
   * - Core period
     - 1.176 ns
     - 1.000 ns
   * - Insert, extract and memory budgets
     - 640, 590 and 530 ps
     - 545, 502 and 451 ps
   * - Tile port budget, each way
     - 300 ps
     - 255 ps
   * - Tile insertion at SS, at most
     - 250 ps
     - 212 ps
   * - Port registers from the mean arrival at SS, at most
     - 30 ps
     - 25 ps
   * - Thresholds in the tile
     - RVT and LVT
     - RVT and LVT
   * - Thresholds in the top
     - RVT and LVT
     - RVT, LVT and SLVT, flops RVT
   * - Block throughput, one operation per cycle and tile
     - 6,802.7 Mops
     - 8,000 Mops

The fabric clock, the scan shift period, the drop shares and the release 1.1
bounds on the top's cells and hold buffers are the same in both grades. The
1 GHz grade's top takes the rail vias of its M5 straps off the spine within
12 um of each hub and off every other rail further in, and the grade carries
spare cells (section Spare cells).

Spare cells
===========

The 1 GHz grade's tile and top carry spare cells for fixes in metal alone,
added by the layout flow behind the clock tree. The Sapele-PQS Spare Cells,
1 GHz Grade gives the plan in full.

Each cluster holds one INVx2, INVx4, BUFx4f, NAND2x1, NOR2x1, AND2x2, AO21x1,
OA21x2 and XOR2x2 (LVT), one DFFHQNx1 (RVT), and its own TIELO, which holds
every spare input low, and TIEHI. Every output is open, no spare is in a scan
chain, and the spares are named spare_<cluster>_<kind>. A level holds spares of
at least 1% of its other cells, in at most 2% of its standard-cell area with
the ties.

Every logic cell lies within D of every cell of a cluster, Manhattan between
centres. A new wire of length L driven from the cluster's x4 cells costs
t(L) = k c L + r c L^2 / 2 at SS, with k = 1.3 ps/fF and the kit's estimate
values for signal wires, r = 32.3 ohm/um and c = 0.173 fF/um. A third of the
grade's +10 ps setup margin would give D = 13 um. The area bar allows no less
than the values below, so the margin rule is not met, and the miss is listed
with sign-off's pending items.

.. list-table::
   :header-rows: 1

   * - Level
     - D
     - t(D)
     - Clusters placed to a reach of
   * - pqs_tile_1000
     - 17 um
     - 4.6 ps
     - 12 um
   * - pqs_top_1000
     - 23 um
     - 6.7 ps
     - 18 um

At the top, the repair's buffers on the channel and spine wires outside the hubs
are left out of the distance rule, and each tile's notch holds a cluster that
alone can make the release 1.2 tile reset change.

Test
====

Every flop is a scan flop, and every clock gate takes scan_en on its test enable.
Tile scan outputs pass through the clamps like any tile output. A chain holds at
most 1,500 flops, and the top has at most 40 scan ports each way. The
Sapele-PQS Interface, section Scan ports, gives the port map.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Count
     - Flops each
     - Run
   * - tile chains, 4 in each of the 8 tiles
     - clk
     - 32
     - 1,484 or 1,485
     - Tile placement, 5,938 flops
   * - top chains
     - clk
     - 7
     - 1,328 to 1,330
     - Release 1.1
   * - top chain
     - fabric_clk
     - 1
     - 94
     - Top insert queues

The tile chains are stitched inside the tile by the layout flow, and each tile
chain has its own top scan port, 32 ports in all. The eight top chains take the
remaining ports. The top's chains are cut and stitched by place after global
placement and reordered once the clock tree stands, so that each visits its
clock leaves one after another and a shift path rarely spans two leaves.

After scan shift every flop, in the tiles and in the top, holds shifted data.
Because test_mode hands the tile resets to the core reset and keeps the tile
clocks running, one core reset given while test_mode is high clears the tiles
and the top together. Before functional use you lower scan_en, apply both
resets and lower test_mode, as the Sapele-PQS Integration Notes, section Leaving
scan, describe. The block is then in the state of a core reset with test_mode
low: the power-state control in UP, the tiles empty and clamped, and no
transfer on any port but the fence read that every core reset issues. A second pair of resets is allowed and changes nothing.
While the core reset is released in test mode the tile resets stay released, so
a scan load is neither cleared nor disturbed. During shift the synchronizer's
flops are in a chain, so the tile resets carry their shifted bits, which no
flop takes while scan_en is high. During capture (scan_en low, test_mode high)
the tile resets follow the synchronizer's scan-loaded state, which a port
controls.

Release 1.1 held the tile resets released while test_mode was high, so a core
reset in test mode left the tiles with their shifted state, and the unclamped
tiles could put traffic on the memory link between that reset and the fall of
test_mode. Release 1.2 changes this by a functional ECO on the routed release
1.1 top (Sapele-PQS ECO: Tile Reset in Scan), and the RTL of the freeze stays
as it is, with the change kept as a patch beside it.

Main sizes and margins
======================

Utilization
   The tile's outline is derived in the section Floorplan from the cell area at
   58% of the L. The die follows from four tile widths and three channels by
   two tile heights and the spine.

Spine tracks
   An outer hub exchanges with the centre hub its two tiles' op paths (36 each),
   response paths (36 each) and status (12 each), one merged spill link (50),
   one refill link (34, whose 32 data bits every link shares), the configuration
   (11), the tile clock enable, tile reset and clamp enable (3, shared by all
   tiles) and the empty flags of the hub and its two notches (3). That is 269
   signals, besides the clock, reset and test controls, over the 66 um between
   the hubs. The 11.88 um spine holds 247 M4 tracks at 48 nm and 185 M6 tracks
   at 64 nm, 432 in all, of which the signals take 62%. Two separate spill links
   would add 48 signals. The first top global route (run Top first placement and
   global route) overflowed by 174 gcells at the west hub's exit into the spine,
   where both west tiles bring their spill and refill links to the spine end of
   the notch's vertical edge. With the fences of the notches and hubs made
   inclusive after global placement, one overflowing gcell was left (run Top
   first sign-off), and the route of the top before the insert queues had no
   overflow. The insert queues add no signal to the spine, but the fuller centre
   hub pushed its logic into the spine, and the spine's mouths at the centre hub
   ended the global route with 3 gcells one track over (run Top insert queues).
   With the hold buffers placed only on the routed layout, the global route has
   no overflow again (run Top buffer overhead).

Credit loop
   A credit taken in cycle d loads the dispatch register. The op passes the
   relay and notch registers and is accepted by the tile in cycle d+3, and the
   response leaves the tile in cycle d+7. It passes the notch and relay
   registers and is written to the FIFO at the end of cycle d+9, can leave on the
   stream in cycle d+10, and the credit is usable again from cycle d+11. With
   the credit-return register the loop is 12 cycles, so 12 credits keep one
   extract a cycle in flight for a stream. The 16 credits and 16 FIFO entries
   leave a margin of 4.

Settle count
   A tile's status reaches the controller three cycles after the tile's state
   changes (the tile's status register, the notch register and the relay
   register). An op or refill that has just left a notch register is therefore
   invisible to DRAIN for up to three cycles, while the top's own valid bits are
   seen at once. A settle count of 8 cycles covers this with margin.

Spill margin
   sts_ins_ok falls in the first cycle c in which the spill queue and the
   inserts waiting in the window together hold 8 entries. The tile's status
   register drives the tile port in cycle c, and the dispatcher sees it in cycle
   c+2 through the notch and relay registers. An insert leaves its insert queue
   when the dispatcher chooses it, and an insert chosen in cycle d passes the
   dispatch, relay and notch registers and is accepted in cycle d+3. Choices in
   cycles c-3 to c+1 therefore reach the tile from cycle c on, which makes at
   most 5 inserts. Entries still in an insert queue are not committed to the
   tile and wait for sts_ins_ok. The top must not add a register to either path,
   since one more would make 6. That makes 8 + 5 = 13 entries at most, under the
   spill queue's depth of 16.
   op_ready falls only above 16, so it never falls in correct use, even with
   the memory link stalled.

Free-slot margin
   The free-slot rule subtracts the queued and waiting entries from the free
   slots, so those entries already have their slots when the rule holds
   sts_ins_ok low at 16. The rule reaches the port one cycle later than the
   count of 8 does, so one more insert can arrive before the 5 from the top,
   and at least 10 slots stay free. The store therefore never overflows in
   correct use.

Refill mark
   The mark is capped at 126, the capacity of two banks, and counts the buffer
   and the reads in flight, so a returning entry always fits without reserving
   heap space.

Status widths
   sts_count covers up to 126 heap entries and 4 buffered entries, 130 in all,
   and so takes 8 bits.

Verification
============

The reference model is a transaction-level Python model of the tile, cycle by
cycle at the ports, with the intake rules, the fixed latency, the rsp_none
rules, the spill unit and the status outputs of this document. It also holds the
top's steering hash and address calculation, and it is written to be used as a
library, although neither bench calls it. Its own checks cover the hash round
trip for every vertex, bucket choice, nearest-bucket spill, the spill margin, a
refill mark of 0, the heap's tie rules, the extracts that the intake answers
without a bank and conservation of entries under random traffic.

The model was written before the RTL and differs from it, and from this
document, in these points:

* it presents a waiting spill write before a refill read, where the RTL
  presents the read first,
* its sts_ins_ok counts the spill queue alone, its queue keeps an entry until
  the spill link takes it, and its op_ready falls at 16, where the RTL also
  counts the window's inserts, frees the entry when it is loaded into the link
  register and drops op_ready only above 16,
* with BANKS = 1 it holds op_ready low after each accepted operation, where the
  RTL spills an insert that would hold up an extract,
* it spills a taken insert whose bank holds 63 entries, where the RTL passes
  over it until its wait limit, so inserts for full heaps can reach the spill
  queue in another order,
* it discards a refill that arrives with no read in flight, and it shows
  sts_idle high in reset,
* its sts_count and sts_idle change one cycle earlier than the RTL's, which
  registers them from the state at the start of the cycle.

The tile and the top each have a self-checking testbench written from this
specification and the Sapele-PQS Interface. Each workload run prints the
operations accepted at the level's ports per microsecond over a steady window,
with 850 as the goal for the tile and 6,800 for the block. The tile's window has
one operation offered every cycle, half of them inserts, with full heaps, 400
entries in buckets and spill and refill traffic, over 6,000 cycles at seed 1.
The block's steady window has 4 inserts and 4 extracts offered every cycle after
a prefill of 260 entries a tile, full heaps and spill traffic, over 4,000 cycles
from 500 cycles after the steady traffic starts. In
the top's workload run the insert source picks, in each cycle, vertices whose
hash sends the four streams to four different tiles, in random order. A traversal
engine does not shape its vertices that way, so the block's 6,802.7 Mops (seeds 1
to 5, run Top workload over seeds) holds for that traffic alone.

The top bench's random_vertices run offers the same load with vertices drawn
uniformly and measures a sustained window of 20,000 cycles, against a goal of
6,795.0 Mops. Two or more streams then present inserts for one tile in about
59% of cycles, and the insert queues hold the inserts that meet at a tile while
the extracts use the other tiles. The goal is missed. Over seeds 1 to 64 the run
gives 6,783.2 to 6,801.8 Mops in the sign-off command's bench build, under the
goal at 19 seeds, and 6,776.5 to 6,801.8 in the project's simulator, under it at
13; seed 1 gives 6,800.1 (run Sustained random vertices). The block is offered
exactly what its eight tiles can take, and a slot lost when streams meet at a
tile whose queue is full (about two thirds of the lost slots) or when too few
tiles hold entries to serve every extract stream (a third) is not made up.
These are cycles of the RTL, so only a change of the RTL moves the figure, and
the reference model misses the goal with 16- or 32-entry queues too. Before the queues the block gave 5,912.6 Mops in
the same run (run Top workload over seeds), because a tile took one insert a
cycle and the streams stalled. The run also checks that no insN_ready is low
for more than 7 cycles in a row. Its hot_tile and hot_tile_four phases send
every stream to one tile and check the bounds of section Dispatcher and credits
at the ports. A unit testbench of the queues and the dispatcher (make
unit-bench) checks each stream's order into each tile, the round-robin writes,
room counted at the start of the cycle, the mark, the deferral flag and the
bounds of 16 and 7 cycles against its own model. It does not count toward the
sign-off command's mutant check, which takes the top bench alone.

The reference model also holds the top's steering, with the queues, the
dispatcher, the register paths and eight tile models (Spill and refill protocol
model, section Top steering model). Its checks cover each stream's order, both
bounds, the spill margin of 13 entries and the throughput with refills.

The spill and refill protocol between the spill units, the memory arbiter and
memory is model-checked in two Murphi models at two tiles, two buckets and
stacks two deep. The Spill and refill protocol model gives their properties,
results and the rules they add for the RTL, among them the refill mark of 0 and
the memory latency bound.
