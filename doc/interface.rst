=====================
Sapele-PQS Interface
=====================

From outside, Sapele-PQS is one pqs_top with four insert streams, four extract
streams, a memory link, an AHB-Lite register slave, a power handshake with the
package regulator and scan ports. Inside it, eight copies of the hardened tile
pqs_tile hold the heaps. The tile has its own testbench, so its ports are
specified here as fully as the top's. The Sapele-PQS Specification explains the
structure behind these rules.

Transfers
=========

A valid/ready link transfers one item at a rising edge of its clock at which
valid and ready are both high. The cycle that ends with that edge is the
transfer's cycle. Once a sender raises valid it keeps valid high and the data
unchanged until the transfer, and it never waits for ready before raising
valid. Ready can rise and fall at any time. The only exception is a reset of the
sender's logic, which withdraws its valid. The tile's response has no ready, and
the AHB-Lite and power ports follow their own rules below.

Every tile output is driven straight from a flop, scan_out aside. A value that a
tile output shows in a cycle describes the tile after the previous edge.
sts_count and sts_idle are the exception: they describe the tile after the edge
before, one cycle later than the other outputs.

Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - op_valid
     - in
     - 1
     - an operation is presented
   * - op_extract
     - in
     - 1
     - 1 for extract, 0 for insert
   * - op_key
     - in
     - 16
     - insert key, ignored for an extract
   * - op_handle
     - in
     - 16
     - insert handle, ignored for an extract
   * - op_tag
     - in
     - 2
     - returned with the extract's response, ignored for an insert
   * - op_ready
     - out
     - 1
     - the tile can take an operation
   * - rsp_valid
     - out
     - 1
     - a response is present, high for one cycle
   * - rsp_none
     - out
     - 1
     - the response carries no entry
   * - rsp_key
     - out
     - 16
     - key of the returned entry, 0 with rsp_none
   * - rsp_handle
     - out
     - 16
     - handle of the returned entry, 0 with rsp_none
   * - rsp_tag
     - out
     - 2
     - the extract's op_tag
   * - spl_valid
     - out
     - 1
     - a spill write or refill read is presented
   * - spl_data
     - out
     - 64
     - the request (see Formats)
   * - spl_ready
     - in
     - 1
     - the request is taken
   * - rfl_valid
     - in
     - 1
     - refill data is presented
   * - rfl_data
     - in
     - 64
     - the refilled entry (see Formats)
   * - rfl_ready
     - out
     - 1
     - the tile can take refill data
   * - sts_count
     - out
     - 8
     - entries in the heaps and the refill buffer, 0 to 130
   * - sts_ins_ok
     - out
     - 1
     - the top may send inserts
   * - sts_idle
     - out
     - 1
     - the tile has no work in progress and every bucket is empty
   * - cfg_bucket_shift
     - in
     - 4
     - bucket shift, static during traffic
   * - cfg_refill_low
     - in
     - 7
     - refill low mark, static during traffic
   * - scan_en
     - in
     - 1
     - scan enable, test enable of every clock gate
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs, tied to 0 before the chains are stitched

The parameter BANKS (1 or 2, default 2) sets the heap banks. These rules are for
two banks unless a rule says otherwise.

Tile transfers
==============

Operations
----------

An operation is accepted in cycle t when op_valid and op_ready are high at the
edge that ends cycle t and rst_n is high at that edge. The tile accepts at most
one operation a cycle. op_ready is low while the tile is in reset and in the
cycle after. Otherwise it falls only when the spill queue and the inserts waiting
in the intake window together hold more than 16 entries, which does not happen
when the top follows sts_ins_ok. With BANKS = 1, op_ready does not fall for a
busy bank. An insert that would hold up an extract behind it then goes to the
spill queue, even with room in the bank.

An extract accepted in cycle t has rsp_valid high in cycle t+4, exactly, with
rsp_tag equal to its op_tag. Inserts get no response, so at most one response
appears in a cycle. The response carries rsp_none = 1 in these cases and no
others:

* the tile holds no heap entry and no buffered refill when the extract is
  answered,
* the extract reaches its one-cycle wait limit while the heaps hold entries but
  no free bank holds any.

In the second case the tile is not empty, and the sender should extract again.
Otherwise the response carries one entry that the tile held. Which entry depends
on the intake rules in the Sapele-PQS Specification, section Intake and root
selector, and the Python reference model follows those rules cycle by cycle at
the ports. A testbench that does not model them can check these properties:

* every returned entry was inserted and not yet returned, and every inserted
  entry comes back once after the tile drains,
* when no refill is buffered and each operation comes at least three cycles
  after the previous one, the returned key is the smallest key in the heaps,
* keys are compared alone, so among equal keys the handle returned is free.

Spill link
----------

The tile presents one request at a time on spl_valid and spl_data and holds it
until spl_ready takes it. A spill write goes to the next slot of its home bucket
min(15, key >> cfg_bucket_shift), or to the nearest bucket above it with room,
or failing that to the nearest below. A refill read takes the top slot of the
lowest non-empty bucket. Each bucket behaves as a stack, so the slot of a write
is the bucket's count before the write and the slot of a read is its count after
the read. When a write and a read could both be presented, the read goes first.
spl_ready can stay low for any time without loss.

A read is presented only while the refill buffer and the reads in flight hold
fewer than 4 entries, and only while the heap entries, the buffer and the reads
in flight number fewer than max(1, min(cfg_refill_low, 126)).

Refill link
-----------

rfl_data must return the entries of the tile's reads in the order of the reads,
one transfer each. rfl_ready is low while the tile is in reset and in the cycle
after, and high otherwise. Outside reset, rfl_valid must be high only for a read
in flight and only while rfl_ready is high. The tile takes rfl_valid without
checking either, and a refill outside them would enter the refill buffer as an
entry.

Status
------

sts_count is the number of entries in both heap banks plus the refill buffer. It
does not count spilled entries, the spill queue or operations in the intake
window. sts_ins_ok counts the entries in the spill queue together with the
inserts waiting in the intake window. It is low while that count is 8 or more,
while the free slots of all buckets less that count number 16 or fewer (shown
one cycle later than the count), in reset and in the cycle after. The sender
must send no insert that reaches op_valid later than the fifth cycle counted
from the first cycle in which sts_ins_ok is low, for as long as it stays low.
Extracts may always be sent. sts_idle is high when no token is
in a bank, no operation waits or awaits its response, the spill queue is empty,
no read is in flight, the refill buffer is empty and every bucket is empty. Note
that sts_idle says nothing about the heaps, which can hold entries while it is
high. In reset and the cycle after, sts_count and sts_idle are 0.

Configuration
-------------

cfg_bucket_shift and cfg_refill_low must change only while sts_idle is high and
no operation is presented.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock
   * - fabric_clk
     - in
     - 1
     -
     - AHB-Lite clock, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fabric_rst_n
     - in
     - 1
     - async
     - fabric reset, active low
   * - ins0_valid to ins3_valid
     - in
     - 1
     - clk
     - an insert is presented on the stream
   * - ins0_data to ins3_data
     - in
     - 34
     - clk
     - key and vertex (see Formats)
   * - ins0_ready to ins3_ready
     - out
     - 1
     - clk
     - the stream can take an insert
   * - ext0_valid to ext3_valid
     - out
     - 1
     - clk
     - an extracted entry is presented on the stream
   * - ext0_data to ext3_data
     - out
     - 34
     - clk
     - key and vertex (see Formats)
   * - ext0_ready to ext3_ready
     - in
     - 1
     - clk
     - the consumer takes the entry
   * - mem_req_valid
     - out
     - 1
     - clk
     - a memory request is presented
   * - mem_req_data
     - out
     - 128
     - clk
     - the request (see Formats)
   * - mem_req_ready
     - in
     - 1
     - clk
     - memory takes the request
   * - mem_rsp_valid
     - in
     - 1
     - clk
     - read data is presented
   * - mem_rsp_data
     - in
     - 128
     - clk
     - the response (see Formats)
   * - mem_rsp_ready
     - out
     - 1
     - clk
     - the block can take a response
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - fabric_clk
     - AHB-Lite slave select, write, bus ready
   * - ahb_haddr
     - in
     - 12
     - fabric_clk
     - byte address within the block
   * - ahb_htrans
     - in
     - 2
     - fabric_clk
     - transfer type
   * - ahb_hsize
     - in
     - 3
     - fabric_clk
     - transfer size, ignored
   * - ahb_hwdata
     - in
     - 32
     - fabric_clk
     - write data
   * - ahb_hreadyout
     - out
     - 1
     - fabric_clk
     - low for wait states
   * - ahb_hresp
     - out
     - 1
     - fabric_clk
     - always 0 (OKAY)
   * - ahb_hrdata
     - out
     - 32
     - fabric_clk
     - read data
   * - pwr_req
     - out
     - 1
     - async
     - request for VDD_PQ, high to power the tiles
   * - pwr_ack
     - in
     - 1
     - async
     - VDD_PQ is up, synchronized inside
   * - scan_en
     - in
     - 1
     - static
     - scan enable
   * - test_mode
     - in
     - 1
     - static
     - test mode, high in shift and capture
   * - scan_in
     - in
     - 40
     - shift
     - scan chain inputs
   * - scan_out
     - out
     - 40
     - shift
     - scan chain outputs

Top transfers
=============

Insert streams
--------------

insN_ready is high only while the core is out of reset, CTRL.enable is 1, the
power state is ON and the stream's two-entry skid buffer has room. The stream
waits, with its ready low once the skid buffer is full, while its oldest insert
cannot be written to its tile's insert queue. That is the case while the queue
is full, and also while the queue has fewer free entries than there are streams
whose oldest inserts target it. The dispatcher sees the tile's sts_ins_ok and
op_ready two cycles after they leave the tile's ports. While both stay high at
the ports from four cycles before the first cycle with ready low, ready is low
for at most 7 cycles in a row, and a stream that keeps presenting inserts for
one tile has one taken in every 8 cycles at least. One low cycle that the
dispatcher sees in the two cycles before the run lets the tile yield to an
extract, after which ready can stay low for 8 or 9 cycles. While the tile's
sts_ins_ok is low, ready can stay low throughout, and it can stay low until the
10th cycle after the one in which sts_ins_ok rises at the tile's port. The
dispatcher sees the rise two cycles later, and the queue may then free one entry
every second cycle for the four waiting heads. Each vertex always goes to the
same tile, and the four vertices that share vertex[17:2] go to four different tiles.
An insert presented while the power state is DRAIN cancels the sleep, and one
presented in OFF starts a wake (see Power states).

Extract streams
---------------

Each stream delivers entries from any tile, one a cycle at most, and holds each
entry until extN_ready takes it. A stream delivers nothing for an rsp_none, so
the consumer never sees one. extN_data carries the entry's key and its rebuilt
vertex. The block dispatches extracts only while CTRL.enable is 1 and the power
state is ON or DRAIN. Entries already dispatched are delivered after enable
falls.

Memory link
-----------

The block presents at most one request a cycle on mem_req. Only reads get a
response, and memory must return responses in request order and must keep the
order of requests to one address. mem_rsp_ready is low while the core is in
reset and in the cycle after. It is high until the end of the cycle after the
one in which the fence read's response is taken, and after that only while
every tile's refill link is ready as the centre hub sees it, so it is low while the tiles are clamped or in reset, which
includes the power-up after every core reset. After each core reset the first
request is the fence read.
Every response is dropped until one with the fence marker set returns, and the
block sends no spill or refill before that. A response with the marker set is
always dropped. The spill area is 1 MiB (8 tiles, 16 buckets, 1,024 slots of
8 bytes) from SPILL_BASE.

Power handshake
---------------

pwr_req is a level from a register. High asks for VDD_PQ on, and low allows it
off. The regulator answers with pwr_ack, a level that follows pwr_req once the
supply has reached the requested state. The block synchronizes pwr_ack with two
flops on clk. The required response time is in the Sapele-PQS Integration Notes,
section Regulator handshake.

AHB-Lite
--------

An access starts at a rising edge of fabric_clk at which ahb_hsel, ahb_hready and
ahb_htrans[1] are high. Every access is taken as a 32-bit word access at
ahb_haddr[11:2], whatever ahb_hsize says. ahb_hreadyout is low in the data phase
until the crossing to the core completes. An access completes within 16
fabric_clk cycles of its address phase while the core is out of reset. An access
made while the core is in reset waits until it leaves reset. IDLE and BUSY
transfers complete with no wait state. ahb_hresp is always 0, and an access to
an offset not in the register map reads 0 and ignores the write.

Formats
=======

spl_data, one transfer per request:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - 1 for a refill read, 0 for a spill write
   * - [62:46]
     - 0
   * - [45:42]
     - bucket
   * - [41:32]
     - slot (0 to 1,023)
   * - [31:16]
     - key (write), 0 for a read
   * - [15:0]
     - handle (write), 0 for a read

rfl_data carries the entry in [31:16] (key) and [15:0] (handle). Bits [63:32] are
ignored. The memory word stored for an entry is {32'h0, key, handle}.

mem_req_data:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - write data {32'h0, key, handle}, 0 for a read
   * - [95:64]
     - byte address, SPILL_BASE + ((tile * 16 + bucket) * 1024 + slot) * 8,
       modulo 2\ :sup:`32`
   * - [98:96]
     - tag, the tile number
   * - [99]
     - fence marker, set only on the fence read
   * - [100]
     - 1 for a write, 0 for a read
   * - [127:101]
     - 0

The fence read is a read of SPILL_BASE with tag 0 and bit 99 set.

mem_rsp_data:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - read data
   * - [66:64]
     - tag, copied from the request
   * - [67]
     - fence marker, copied from the request
   * - [127:68]
     - ignored

insN_data and extN_data:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [33:18]
     - key
   * - [17:0]
     - vertex

Registers
=========

The registers sit in a 4 KiB window of 32-bit words, addressed by
ahb_haddr[11:2]. Every register lives in the core domain, so a core reset
returns them to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - CTRL
     - RW
     - [0] enable (0), [1] sleep, [2] wake
   * - 0x004
     - PWR
     - RO
     - [2:0] power state, [3] pwr_req, [4] pwr_ack as synchronized, [5] iso_n
   * - 0x008
     - BUCKET_SHIFT
     - RW
     - [3:0] shift (12)
   * - 0x00C
     - REFILL_LOW
     - RW
     - [6:0] mark (96)
   * - 0x010
     - SPILL_BASE
     - RW
     - [31:3] base (0), [2:0] read as 0
   * - 0x014
     - OP_COUNT
     - RO
     - insert transfers plus ext transfers, wrapping (0)
   * - 0x018
     - SPILL_COUNT
     - RO
     - spill writes sent on mem_req, wrapping (0)
   * - 0x01C
     - REFILL_COUNT
     - RO
     - refill reads sent on mem_req, wrapping, the fence read not counted (0)
   * - 0x020 + 4i
     - TILE_STATUS_i, i = 0 to 7
     - RO
     - [7:0] sts_count, [8] sts_ins_ok, [9] sts_idle of u_tile_i

Unlisted bits read 0. CTRL.sleep and CTRL.wake are commands. Writing 1 requests
the action, and both read 0. A write with both set counts as a wake only. A sleep
request acts in ON, is held from UP, RESET and RELEASE until the state reaches
ON, and is ignored in DRAIN, CLAMP, STOP and OFF. A wake request acts in DRAIN,
is held from CLAMP, STOP and OFF until OFF can be left, and in ON, UP, RESET and
RELEASE only clears a held sleep. A core reset clears a held request.
TILE_STATUS shows the tile's status as the centre hub sees it, so it reads 0
while the tile is clamped.

Write BUCKET_SHIFT and REFILL_LOW only while enable is 0 and every TILE_STATUS
shows sts_idle. Write SPILL_BASE only while the tiles hold no spilled entry, that
is, after a reset or while every tile shows sts_idle.

Power states
============

PWR[2:0] reads the state of the power-state control. The Sapele-PQS
Specification, section Power-state control, gives the sequence.

.. list-table::
   :header-rows: 1

   * - PWR[2:0]
     - State
     - pwr_req
     - Insert ready
     - Extracts dispatched
     - Tile outputs
   * - 0
     - ON
     - 1
     - with enable
     - with enable
     - live
   * - 1
     - DRAIN
     - 1
     - 0
     - with enable
     - live
   * - 2
     - CLAMP
     - 1
     - 0
     - no
     - clamped to 0
   * - 3
     - STOP
     - 1
     - 0
     - no
     - clamped to 0
   * - 4
     - OFF
     - 0
     - 0
     - no
     - clamped to 0
   * - 5
     - UP
     - 1
     - 0
     - no
     - clamped to 0
   * - 6
     - RESET
     - 1
     - 0
     - no
     - clamped to 0
   * - 7
     - RELEASE
     - 1
     - 0
     - no
     - clamped to 0

A core reset starts the control in UP with pwr_req high. It then ignores pwr_ack
for 1,024 clk cycles before it waits for pwr_ack high. With test_mode high,
pwr_req and iso_n are held high and the tile clocks run, whatever the state, and
each tile's reset follows the core reset after its synchronizer, so a core reset
given in test mode clears the tiles with the top (release 1.2; release 1.1 held
the tile resets released).

Scan ports
==========

.. list-table::
   :header-rows: 1

   * - Top port bit
     - Chain
   * - scan_in[4i+j], scan_out[4i+j], i = 0 to 7, j = 0 to 3
     - chain j of u_tile_i, through the tile's clamp on the way out
   * - scan_in[38:32], scan_out[38:32]
     - the seven top chains on clk
   * - scan_in[39], scan_out[39]
     - the top chain on fabric_clk

Before the layout flow stitches the chains, scan_out[39:32] are tied to 0 and
scan_in[39:32] are unread.

After a shift, one pair of resets with test_mode high, as the Sapele-PQS
Integration Notes, section Leaving scan, give it, clears every flop that has a
reset in the tiles and the top. From the end of that reset the block behaves as
after any core reset: the only memory request is the fence read, no extract
stream is valid and every insN_ready stays low until the block is enabled, and
the registers read their reset values once test_mode is low.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more streams present inserts for one tile in one cycle
     - Each insert is written to the tile's insert queue once it heads its
       stream's skid buffer and the queue has room, in round-robin order among
       the heads that target the tile in that cycle. Inserts presented in one
       cycle can therefore enter the queue in different cycles. The tile takes
       them in the order written, at least one in every two cycles while its
       sts_ins_ok and op_ready stay high. The order between streams is free.
   * - One stream presents two inserts for one tile
     - The tile takes them in the order presented.
   * - Inserts for a tile whose heaps are full
     - They reach the spill queue as the intake rules give, which can be newest
       first. No entry is lost.
   * - The same vertex is inserted twice
     - Both entries are kept and both come out. Nothing is merged.
   * - An insert and an extract for one tile in one cycle
     - The tile takes one of them by the rules of the Sapele-PQS
       Specification, section Dispatcher and credits. A tile gives up a queued
       insert for an extract only when the tiles ranked ahead of it cannot
       serve every stream that holds a credit, and never in two cycles running.
       An insert waits at most 16 cycles in the queue while the tile's
       sts_ins_ok and op_ready stay high.
   * - An insert and an extract wait in one tile's window
     - The extract can pass the insert. Whether it can return the new entry
       depends on which issues first, so the outcome is free within the intake
       rules.
   * - Two extracts for one stream are outstanding
     - Their entries come out on the stream in dispatch order, one a cycle at
       most. The order between streams is free.
   * - An extract issues with a refill buffered
     - The buffer's oldest entry rides the extract. The response is that entry
       if its key is smaller than the chosen bank's root, and the root
       otherwise.
   * - A refill arrives in the cycle an extract issues
     - The extract sees the buffer as it was at the start of the cycle, so it
       cannot return the arriving entry.
   * - An extract finds both banks empty
     - It returns the refill buffer's oldest entry, or rsp_none if the buffer is
       empty.
   * - A spill goes to a full bucket
     - The entry goes to the nearest bucket above with room, else the nearest
       below. With every bucket full it waits at the head of the spill queue
       while refill reads still go.
   * - A spill write and a refill read are both ready to go
     - The read goes first.
   * - A write and a read of one address
     - Memory keeps their order. A read issued after the write returns the
       written entry, and a read issued before it returns the old one. A tile
       issues at most one request at a time and changes its bucket count when it
       issues, and the top keeps each tile's requests in order on their way to
       mem_req.
   * - Several tiles request memory in one cycle
     - The requests go to mem_req one a cycle in round-robin order. The order
       between tiles is free, and each tile's order is kept.
   * - A refill reaches a tile with no read in flight
     - Not allowed. The tile would take it into its refill buffer. The top
       sends a tile only the responses to its own reads.
   * - A register write and a later read of it
     - An access completes only when the core has acted on it, so the read
       returns the written value.
   * - A register read while the core changes the value
     - The read returns the whole word as it was in one core cycle.
   * - CTRL written with sleep and wake both set
     - It counts as a wake only.
   * - A sleep request while the tiles power up
     - It is held, and the control enters DRAIN after one cycle in ON. A wake
       request written before then cancels it.
   * - A sleep request with an insert waiting at a port
     - The control enters DRAIN and returns to ON, so the sleep does not
       happen while inserts are presented.
   * - An insert presented in OFF
     - It wakes the block and waits, with its ready low, until ON.

Resets at the ports
===================

The top's resets pass through a two-flop synchronizer. Counting the first rising
edge after the reset input changes as the first edge, the logic enters reset at
the third edge after the input falls and leaves it at the third edge after the
input rises. Where the input changes close to an edge, this can move by one edge.
The Sapele-PQS Specification, section Clocks, modes and resets, gives each
reset's minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it is asserted
     - In the first cycles after it
   * - tile rst_n
     - Nothing is taken at an edge where rst_n is low, even if op_ready or
       rfl_ready is still high in that cycle. From the next cycle op_ready,
       rfl_ready, rsp_valid, spl_valid, sts_ins_ok, sts_count and sts_idle
       are 0. Responses still due are not given.
     - In the first cycle with rst_n high, op_ready and rfl_ready are still
       low, so an operation presented then is not taken. It can be taken from
       the second cycle.
   * - rst_n
     - A transfer at one of the first three edges after rst_n falls completes at
       the port and is then lost with the reset. From the cycle after the third
       edge, insN_ready, mem_rsp_ready, extN_valid and mem_req_valid are low, a
       presented mem_req is withdrawn, pwr_req is high and iso_n is low. An AHB
       access that the core served before the reset reached its logic can end
       while the core is in reset; any other waits in wait states.
     - Ready outputs stay low up to the third edge after rst_n rises, so
       nothing is taken at the first three edges. mem_rsp_ready can be high from
       the next cycle, and the first request is the fence read. insN_ready stays
       low until enable is set and the state reaches ON. An AHB access in
       progress at the reset ends with one of the two outcomes that the
       Sapele-PQS Specification gives (section Clocks, modes and resets, Core
       reset alone).
   * - fabric_rst_n
     - ahb_hreadyout is low, ahb_hresp is 0 and ahb_hrdata is 0, so no
       transfer completes. An access in progress ends without effect unless
       its write had already reached the core, in which case it is applied once.
       Core traffic goes on.
     - ahb_hreadyout stays low up to the third edge after fabric_rst_n rises.
       An address phase presented meanwhile waits and is then taken. It can
       take extra wait states while the core finishes a handshake from before
       the reset.

Speed grades
============

The block ships in two speed grades, the 850 MHz part (pqs_top) and the 1 GHz
part (pqs_top_1000, on the tile pqs_tile_1000). Both are built from the same RTL,
so everything in this document holds for both: ports and their order, transfers
and handshakes, formats, registers and their reset values, power states, scan
ports and the behaviour around resets. Every latency here is counted in clk or
fabric_clk cycles, and each cycle of clk is 1.176 ns in the 850 MHz part and
1.000 ns in the 1 GHz part. fabric_clk is 2.5 ns in both.

What differs is timing at the ports: the external delay that each stream may
take each way is 640 ps (insert), 590 ps (extract) and 530 ps (memory link) in
the 850 MHz part, and 545, 502 and 451 ps in the 1 GHz part. The AHB-Lite
ports keep 1.0 ns. No register tells the grades apart: software that needs to
know the grade reads it from the chip, not from the block. The Sapele-PQS
Integration Notes, section The 1 GHz grade, give the clock insertion delays,
power and threshold mix of each.
