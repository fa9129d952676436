================================
Sapele-PQS Integration Notes
================================

Sapele-PQS is the priority-queue scheduler of one compute quadrant, and the chip
has four of them. Each is one hard block, pqs_top, of 470.016 x 156.600 um (run
Top first placement and global route). Its eight heap tiles are on the switched
supply VDD_PQ and everything else is on VDD. These notes give what you need to
place and connect the block. Every port, format and register is specified in the
Sapele-PQS Interface, and the Sapele-PQS Specification derives the sizes and
margins behind them.

The block is not signed off. Release 1.3 ships the block in two speed grades.
The 850 MHz part is release 1.2, the routed top of release 1.1 with a
functional ECO that resets the tiles with the core reset in test mode (section
Leaving scan), unchanged. The 1 GHz part is the same function laid out again at
a 1.000 ns core period as pqs_top_1000 on the tile pqs_tile_1000 (section The
1 GHz grade). In run Release 1.3 both tiles gave SIGNOFF PASS and both tops
SIGNOFF OPEN. Each top's placement and macro checks stay open, because both take
each tile as its bounding box, and the notch check stands in for them, as
section Tile abstract describes.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Period in use
     - Period in scan shift
   * - clk
     - core, streams, memory link, power handshake
     - 1.176 ns (850 MHz)
     - 10 ns
   * - fabric_clk
     - AHB-Lite
     - 2.5 ns (400 MHz), asynchronous to clk
     - 10 ns

The block needs no phase relation between the two clocks. Either clock can stop
and restart at any time outside a reset of its own domain. A register access
then waits, and the other domain goes on.

Insertion delay
---------------

Each clock enters at its pin on the top edge and is distributed from the centre
hub. The insertion delay is measured from the clock pin to the mean clock
arrival at the block's registers. The routed block gave these values in the
functional mode (run Release 1.1):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 400.1 ps
     - 283.4 ps
     - 217.4 ps
   * - fabric_clk
     - 206.4 ps
     - 142.0 ps
     - 104.7 ps

Inside the block, each tile's clock pin leads the top's registers by the tile's
own insertion delay, so the registers on both sides of the tile boundary see
nearly one arrival: the tiles' registers follow the top's by 2 to 5 ps at SS and
by 13 to 18 ps at FF (run Release 1.1). Because the tiles hold most of the
block's registers, the top's output ports launch up to 18 ps before the block's
mean arrival at FF, and flat timing of the block keeps +1.3 ps of hold on them
against the minimum external delay of 0. Give the outputs' receivers a few
picoseconds of hold at FF. Balance your clock tree so that each clock reaches the block's pin
earlier, by the insertion delay of the corner, than it reaches the registers at
the far ends of the block's port paths.

Port budgets
------------

A port budget is an external delay, the same each way, counted from the mean
clock arrival at the block's registers on the port's clock. On an input it is
the time your logic may take after that arrival before the data is stable at
the pin. On an output it is the time your logic needs after the pin before the
next arrival. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, each way
   * - insert streams (ins*)
     - clk
     - 640 ps
   * - extract streams (ext*)
     - clk
     - 590 ps
   * - memory link (mem_*)
     - clk
     - 530 ps
   * - AHB-Lite (ahb_*)
     - fabric_clk
     - 1.0 ns
   * - scan_in, scan_out, scan_en and test_mode
     - the chain's clock, clk for scan_en and test_mode
     - 40% of the clock's period, 4 ns in shift
   * - rst_n, fabric_rst_n, pwr_ack and pwr_req
     - none
     - none

The block keeps every register on a port path within 30 ps of the mean
arrival, and the routed block has them within 14.8 ps on clk and 1.5 ps on
fabric_clk at SS, by the project's clock check on sign-off's extraction (runs
Release 1.1 and Release 1.3).

The asynchronous ports have no budget. Inside the block, the wire from rst_n,
fabric_rst_n or pwr_ack to its synchronizer, and from the pwr_req register to
its pin, is bounded to one core period (1.176 ns), so you can treat these four
ports as untimed levels.

The 1 GHz grade
---------------

The 1 GHz grade of the block, pqs_top_1000 around eight pqs_tile_1000, has the
same outline, pins, pin order, bumps, grid, power domains, registers and
function as release 1.2, and every section of these notes holds for it except
for the figures below. Its clk runs at 1.000 ns and fabric_clk at 2.5 ns, as in
the 850 MHz part, and the asynchronous ports are bounded to 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (release 1.2)
     - 1 GHz grade
   * - clk insertion delay, SS, TT, FF
     - 400.1, 283.4, 217.4 ps
     - 406.1, 291.8, 226.9 ps
   * - fabric_clk insertion delay, SS, TT, FF
     - 206.4, 142.0, 104.7 ps
     - 206.1, 140.2, 102.1 ps
   * - insert streams (ins*), external delay each way
     - 640 ps
     - 545 ps
   * - extract streams (ext*), external delay each way
     - 590 ps
     - 502 ps
   * - memory link (mem_*), external delay each way
     - 530 ps
     - 451 ps
   * - AHB-Lite (ahb_*), scan ports
     - as above
     - as above
   * - port registers from the mean arrival on clk at SS
     - within 30 ps (14.8 ps measured)
     - within 25 ps (13.8 ps by the flow's report)
   * - SLVT share of cells, tile and top
     - 0% and 0%
     - 0% and 4.74% (0.91% of the block)
   * - power, workload at TT over the bench's steady window
     - 47.98 mW (top's own cells 13.52 mW)
     - 55.32 mW
   * - static IR drop at that power, VDD, VDD_PQ, VSS
     - 1.269%, 0.866%, 0.784%
     - 1.59%, 0.99%, 1.04%

The grade's figures are those of run Grade spares, the layouts with spare cells,
which are not yet released: release 1.3's grade had the figures of its own run
record. The grade's top uses
SLVT cells in the top's own logic, so its leakage is higher. Its hand-off views
are delivered in a folder of their own, whose manifest names the grade (the
Sapele-PQS Hand-off Views).

Spare cells of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz grade's base layers are still open, so its tile and top carry spare
cells for a later fix in metal alone (the Sapele-PQS Spare Cells, 1 GHz Grade).
Each cluster holds an INVx2, an INVx4, a BUFx4f, a NAND2, a NOR2, an AND2, an
AO21, an OA21, an XOR2 and a DFFHQNx1, with its own TIELO on every spare input
and a TIEHI whose output is open. The hand-off's spare lists give every spare's
cell, cluster, place, supply and tie net.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Where
     - Supply
   * - pqs_tile_1000, each tile
     - 44
     - 440
     - over both heap banks, the intake with its root selector and the spill
       unit, every logic cell within 17 um of every cell of a cluster
     - the tile's VDD, which is VDD_PQ at the top
   * - pqs_top_1000
     - 87
     - 870
     - one in each notch, the others in the hubs and channels, every logic cell
       but the channel and spine repair buffers within 23 um
     - VDD, the always-on supply, in the notches too

A fix clears dont_touch on the spares that it takes, moves their inputs off the
cluster's tie net onto the nets it needs, routes their outputs, and draws the
metal fill again. Only metal and via layers change. Each notch cluster alone
can make a change of the tile reset's kind (an AO21, an AND2 and an inverter).
A spare flop takes its clock from a leaf behind the same clock gate as the
registers it joins and a reset built on D from the cluster's gates, and stays
out of the scan chains unless the fix stitches it in with a scan mux built from
the same gates. The spares leak 0.63 uW a tile and 1.24 uW at the top at TT
(scripts/spare_list.py, run Grade spares).

Resets
======

rst_n and fabric_rst_n are asynchronous, active low and independent. No flop in
the block has an asynchronous reset, so each reset passes through a two-flop
synchronizer and acts at the clock edges of its own domain. The logic enters
reset at the third edge after the input falls and leaves it at the third edge
after the input rises. Keep the domain's clock running while its reset is
asserted and for three edges after it ends. The synchronizer flops have no reset
of their own. At power-up of VDD, assert both resets with both clocks running,
and keep rst_n asserted until fabric_rst_n has been asserted for at least 4
fabric_clk cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Minimum asserted length
     - Resets
   * - rst_n
     - clk
     - 4 clk cycles
     - every core-domain flop, including the registers and the power-state
       control
   * - fabric_rst_n
     - fabric_clk
     - 4 fabric_clk cycles
     - the AHB-Lite slave and the fabric half of the register crossing

A core reset alone returns every register to its reset value, so CTRL.enable is
0 and the configuration is at its defaults. The power-state control starts in
UP and powers the tiles up again, and the tiles lose their contents when it
passes through RESET. Entries spilled to memory are abandoned, and the fence read
keeps their late responses out. An AHB-Lite access in progress at a core reset
ends with one of two outcomes. If the core served it before the reset reached
the logic, the access can end before the core leaves reset, a write is lost with
the reset and a read returns the value from before it. Otherwise the core serves
it after the reset: a write is applied to the reset registers, a second time if
it was also served before, and a read returns a value read after the reset. Read
the register back after the reset where the outcome matters. Any other register
access waits in wait states until at least 16 clk cycles after the core reset
ends.

A fabric reset alone returns the slave to idle, and traffic on clk goes on.
ahb_hreadyout is low during the fabric reset and up to the third fabric_clk edge
after fabric_rst_n rises, and a transfer presented in that time waits and is
then taken. A write that had already reached the core is applied once, and a
read in progress is dropped. The Sapele-PQS Specification, section Clocks, modes
and resets, gives both cases in full.

Regulator handshake
===================

pwr_req and pwr_ack are levels. pwr_req comes from a register on clk, and high
asks for VDD_PQ. The regulator answers with pwr_ack, which follows pwr_req once
VDD_PQ has reached the requested state. The block synchronizes pwr_ack with two
flops on clk, so it can change at any time.

The power-state control steps through these states, and PWR[2:0] reads the
state. A sleep request starts at DRAIN and a wake at UP. Each tile control
reaches the tile one clk cycle after the state changes, through the registers in
the tile's notch.

.. list-table::
   :header-rows: 1

   * - PWR
     - State
     - Lasts
     - pwr_req
     - Tiles
   * - 1
     - DRAIN
     - until the block has been empty for 8 cycles
     - 1
     - inserts refused, held entries delivered
   * - 2
     - CLAMP
     - 1 cycle
     - 1
     - outputs clamped
   * - 3
     - STOP
     - 1 cycle
     - 1
     - clocks stopped, resets asserted
   * - 4
     - OFF
     - until a wake is pending and pwr_ack is low
     - 0
     - VDD_PQ may be switched off
   * - 5
     - UP
     - until pwr_ack is high, and at least 1,024 cycles after a core reset
     - 1
     - clamped, clocks stopped, resets asserted
   * - 6
     - RESET
     - 16 cycles
     - 1
     - clocks running, resets asserted
   * - 7
     - RELEASE
     - 2 cycles
     - 1
     - resets released, still clamped
   * - 0
     - ON
     - until a sleep request
     - 1
     - clamps open, in use

pwr_req falls as the control enters OFF and rises as it leaves OFF for UP. The
control leaves OFF only after it has seen pwr_ack low, so a wake written in OFF
waits for the regulator to finish its off cycle.

After a core reset the control starts in UP with pwr_req high and ignores
pwr_ack for 1,024 clk cycles before it waits for pwr_ack high. A reset can arrive
while the regulator is still acting on an earlier pwr_req low, and at power-up
of VDD pwr_req is undefined until the core reset reaches the logic. An
acknowledge seen at once could then be stale. At 850 MHz the window lasts
1.204 us, and a slower clk only lengthens it.

The regulator must:

* switch VDD_PQ off only while pwr_req is low,
* raise pwr_ack only once VDD_PQ is within its operating range,
* lower pwr_ack after pwr_req falls, even if it keeps VDD_PQ on, because the
  block leaves OFF only after it has seen pwr_ack low,
* bring pwr_ack to the level of pwr_req within 1 us of every change of pwr_req,
  including an off-then-on sequence in which pwr_req rises again before pwr_ack
  has fallen,
* drive pwr_ack as a clean level, with no pulse while the supply is out of
  range.

In test mode the block holds pwr_req high, so VDD_PQ stays on throughout scan
test. VDD must be on whenever the block is in use.

Power domains
-------------

The tiles are in the power domain PD_TILE on VDD_PQ, and the rest of the block is
in PD_TOP on VDD. The block's UPF places an AND clamp on VDD at every tile output,
in the parent, with clamp value 0. Each tile's clamps take their enable from a
register in its notch, one cycle behind the power-state control, and test_mode
holds them open. Both supplies are 0.7 V with a common VSS, so no level shifter
is needed.

Memory
======

The memory link carries spill writes and refill reads of the block's own spill
area, 1 MiB from SPILL_BASE, which you must reserve for the block. The memory
must:

* keep the order of requests to one address,
* return read responses in request order, with no response to a write,
* copy request bits [98:96] (tag) and [99] (fence marker) into response bits
  [66:64] and [67].

After each core reset the first request is the fence read. The block drops every
response until one with the fence marker returns, and it sends no spill or
refill before that. Because a core reset returns SPILL_BASE to 0, the fence read
after a core reset goes to byte address 0. Memory must answer it like any read,
and its data is ignored.

Memory must present every read response on mem_rsp within 1,024 clk cycles,
counted from when the request was presented on mem_req or from the end of a core
reset, whichever is later, and hold it until mem_rsp_ready takes it. The fence
marker is a single bit, so a late response to a fence sent before an earlier
core reset could otherwise end the drop window too early. The tiles send no
request until at least 1,042 cycles after a core reset, by which time the bound
has cleared every older response. The Spill and refill protocol model, section
Rules for the RTL, gives the failing case. Within the bound, long latency only
lowers refill throughput.

At a core reset mem_req_valid can fall without a transfer, and the memory side
must then drop that request. mem_rsp_ready is low during a core reset and in the
cycle after it. Once the fence's response has been taken, mem_rsp_ready follows
the tiles' refill links. It is therefore also low while the tiles are clamped,
which includes the power-up after every core reset, until a few cycles after the
power state reaches ON.

Registers
=========

The block decodes a 4 KiB window on ahb_haddr[11:0], and you assign its base
address and drive ahb_hsel. The register map is in the Sapele-PQS Interface,
section Registers. Every access inserts wait states while it crosses to clk, and
ahb_hresp is always OKAY.

Software brings the block up after a core reset as follows:

#. Poll PWR until the state reads 0 (ON).
#. Write BUCKET_SHIFT, REFILL_LOW and SPILL_BASE if the defaults do not suit.
#. Write CTRL with enable set.

To power the tiles down, stop presenting inserts, keep CTRL.enable set and the
extract streams taking entries, and write CTRL with sleep set. Entries do not
survive power-down, so in DRAIN the block delivers every entry it still holds,
the spilled ones included. PWR reads 4 (OFF) once pwr_req has fallen. An insert
presented or a wake written during DRAIN cancels the sleep, and PWR returns to 0.
With enable at 0 no extract is dispatched, so DRAIN then completes only if the
tiles are already empty.

To power the tiles up, write CTRL with wake set, or present an insert while
enable is set. PWR reads 0 once the sequence has reached ON, and the tiles start
empty.

Pins and edges
==============

Every signal pin is on M7, 0.3 um long, at the bottom or top die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - x span
     - Pins
   * - bottom, under the centre hub
     - 174.9 to 295.1 um
     - insert and extract streams
   * - top, over the die's centre
     - 235.0 um
     - clk, alone over the channel between u_tile_5 and u_tile_6
   * - top, over the centre hub
     - 174.9 to 295.1 um
     - memory link, rst_n, fabric_clk, fabric_rst_n, AHB-Lite, pwr_req,
       pwr_ack, scan_en, test_mode, scan ports 4 to 11, 20 to 27 and 32 to 39
   * - top, over the west hub
     - 56.3 to 107.3 um
     - scan ports 0 to 3 and 16 to 19
   * - top, over the east hub
     - 363.5 to 414.5 um
     - scan ports 12 to 15 and 28 to 31

Coordinates are from the die's lower left corner, as placed in the final top of
run Release 1.1. The block routes signals on M1 to M7, with M7 over the tiles,
and uses M8 and M9 for power.

Bumps and rails
===============

The block's supply pins are its M9 straps, 1.6 um wide, which cycle through
VDD_PQ, VSS, VDD and VSS every 12 um across the die. An M8 mesh lies under them.
VDD_PQ drops through M7 straps over the tiles to the tiles' M6 pins, and VDD and
VSS feed the top's own rows.

The bumps stand on a 50 um array centred on the die, in three rows of ten. Each
bump feeds the M9 straps of its net that lie under its 16 um pad, and these
straps are the feed points of the sign-off IR analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns, bump centre x
     - Rows, bump centre y
   * - VDD_PQ
     - 10
     - 10.0, 110.0, 210.0, 310.0 and 410.0 um
     - 28.3 and 128.3 um, over the tile rows
   * - VDD
     - 5
     - 10.0, 110.0, 210.0, 310.0 and 410.0 um
     - 78.3 um, over the spine
   * - VSS
     - 15
     - 60.0, 160.0, 260.0, 360.0 and 460.0 um
     - all three rows

The limit is a static drop of 3% per rail at 1.25 times peak power, which is
2.4% (16.8 mV) at the peak workload's power. The drops of the two levels add, so
each level is held to a share of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - pqs_tile, within the tile
     - 0.6% (4.2 mV)
     - VDD 0.164%, VSS 0.150%
     - Release 1.1
   * - pqs_top, from the bumps to the tile pins and top cells
     - 1.8% (12.6 mV)
     - VDD 0.964%, VDD_PQ 0.866%, VSS 0.633%
     - Release 1.1

VDD_PQ fell to less than half of the top's share when the top's M8 mesh was
laid under the bumps (run Top VDD_PQ drop). The analysis takes every bump as an
ideal supply, so the drop in the bumps, the package and the chip's grid above
them comes on top of these shares, and you must budget it at the chip level. The
block drew 44.67 mW at TT over the peak workload, 10.21 mW of it in the top's
own cells (run Release 1.1).

Scan
====

Every flop is a scan flop, and every clock gate takes scan_en on its test enable.
The scan flops have only an inverted output, so a chain with an odd number of
flops inverts. The layout flow stitches 40 chains, each with its own scan input
and output, and no chain holds more than 1,500 flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops each
     - Polarity
   * - scan_in[4i+j] and scan_out[4i+j], i = 0 to 7, j = 0 to 3
     - chain j of u_tile_i, 32 in all
     - clk
     - 1,484 for j = 0 and 2, 1,485 for j = 1 and 3
     - true for j = 0 and 2, inverting for j = 1 and 3
   * - scan_in[38:32] and scan_out[38:32]
     - the seven top chains on clk
     - clk
     - 1,328 on bits 32, 35, 36 and 38, 1,329 on bit 33, 1,330 on bits 34 and 37
     - inverting on bit 33, true on the others
   * - scan_in[39] and scan_out[39]
     - the top chain on fabric_clk
     - fabric_clk
     - 94
     - true

The tile chains are those stitched in run Tile first placement. The top chains
are those of the final top of run Release 1.1, as the scan shift simulation
traced them on its netlist. Tile scan outputs pass through the tile's clamps
like every tile output.

Test controls
-------------

Tie scan_en and test_mode low in functional use. test_mode holds the clamps
open, the tile clocks running, the tile resets released and pwr_req high,
whatever the power state. scan_en selects the scan input of every flop and opens
every clock gate.

Shift with test_mode and scan_en high and both clocks at 10 ns (100 MHz). The
scan shift simulation ran the two clocks in phase. If the block was in OFF when
test_mode rose, VDD_PQ returns only after the regulator answers, so wait for
pwr_ack high before the first shift.

Change scan_en only while both clocks run at the shift period or are stopped,
and with no rising edge of clk or fabric_clk within 5 core periods (5.88 ns)
after the change. Sign-off holds scan_en constant in each mode, so none of its
checks sees a change of scan_en. The layout flow times the top's scan-enable
paths against the five core periods that this rule provides, and leaves the
wires to the tiles' scan_en pins untimed. Change test_mode under the same rule,
because no mode times a change of test_mode either. The top testbench asserts
the rule in every run and fails on any rising edge of clk or fabric_clk that
comes within 5 core periods after a change of scan_en or test_mode.

Leaving scan
------------

While scan_en is high no flop takes its reset. After a shift every flop of the
block holds shifted data, the power-state control included. With test_mode
high each tile's reset follows the top's synchronized core reset, so one core
reset clears the tiles and the top together. Leave scan in this order:

#. Stop the shift and lower scan_en, with test_mode still high and the clocks at
   the shift period.
#. With the clocks still at the shift period, assert rst_n and fabric_rst_n for
   at least 4 cycles of their clocks, and release them. The top and every tile
   are then reset, and the power-state control is in UP, so pwr_req stays high
   when test_mode falls.
#. Lower test_mode. The clamps close and the tile resets are held by the
   power-state control.

From the end of the reset in step 2 the block starts no transfer on any port but
the fence read that every core reset issues, and after step 3 it is in the
state of a core reset with test_mode low. Set the
clocks to their functional periods, configure the block and enable it. A second
pair of resets after step 3 is allowed and changes nothing. The tiles are reset
again when the power-up that follows passes RESET.

If test_mode falls before a core reset, pwr_req, the clamps and the tile resets
follow the shifted state of the power-state control until the reset, and
pwr_req can fall.

Release 1.1 did not reset the tiles in step 2 and needed a second pair of
resets after step 3. Its memory link could carry spill traffic of the shifted
data until then (the final netlist did so in the two cycles after test_mode
fell, in run Release 1.1).

Tile abstract
=============

You need the tile's abstract only to rebuild the top or to read the block with
its hierarchy.

The tile, pqs_tile, is an L. Its bounding box is 108.540 x 72.360 um, and in R0
its top-right quarter, 54.270 x 36.180 um, is notched out (run Tile first
placement). Its abstract gives the bounding box as the size, keeps the
obstructions within the L, and has the signal pins on the notch's two inner
edges, on M5 along the horizontal edge and on M4 along the vertical edge.
The supply pins are on M6. Behind the signal pins the abstract keeps the tile's
own shapes in a band 0.3 um deep, so that a top wire on a pin's own track
reaches the pin (run Top second sign-off).

The top's flow reads a run-time copy of the abstract that adds two OVERLAP
rectangles tracing the L, from (0, 0) to (108.540, 36.180) and from (0, 36.180)
to (54.270, 72.360) in the tile's own coordinates. The kit's technology LEF has
the OVERLAP layer commented out, so the flow also reads a run-time copy of it
with that layer enabled. The placers still take a block as its whole box, so
while they run the flow hides the tiles from them and keeps cells off each L by
cutting the rows around it. Each tile's notch holds its clamp bank, clock gate
and notch registers, and the notches together form the three hubs.

Sign-off's placement check (legal) and its macro overlap check take each tile as
its bounding box. Every top cell, tap and fill cell in a notch therefore reads as
a fault. Run Release 1.1 reported 264 overlap and padding faults in the first
check and 81,408 overlaps in the second. Both checks stay open as rows of
the sign-off command itself. In their place, two checks judge the notches against
the L:

* the flow's own placement check, which runs the full placement check and passes
  over only padding faults whose sole source is a tile,
* the notch check (scripts/check_notch.py), run by ``make signoff`` on the final
  top DEF, which fails when any top cell, tap or fill cell overlaps a tile's L
  or when a notch cell is off a row.

On the final top of run Release 1.1 the notch check found none of the 129,248
cells on a tile's L and none off a row, and on the ECO top of run Release 1.2
none of its 129,278 cells. Sign-off reported 264 faults and 81,425 overlaps on
the ECO top.

Hand-off views
==============

The views that go to the chip team, the command that writes them and what each
view holds and leaves out are described in the Sapele-PQS Hand-off Views.

Checks behind these notes
=========================

The top testbench's runs, which passed at RTL and as gate simulation of the
ECO's synthesized and final netlists in run Release 1.2, cover the sequences
above: sleep and wake (sleep, power), a core reset in OFF with a stale
acknowledge (power), core resets with reads and the fence read outstanding
(fence), both resets at their minimum length (min_reset), a fabric reset alone
(fabric_reset), the exit from scan with a second pair of resets (test_mode) and
the exit from scan with one pair of resets and every port judged from its end
(leave_scan). Release 1.1's final netlist failed test_mode from one random start
and fails leave_scan from every start.

The project's netlist simulations (scan shift, unknown state after reset, and
power-down and restart) also passed on the final netlists of the tile and the
ECO top in run Release 1.2.

These points are not checked by any testbench or sign-off mode:

* the memory latency bound, which the testbench's memory model stays within but
  does not assert,
* the paths from test_mode under the rule on changing it, although the
  testbench asserts the rule itself,
* scan capture, which is neither simulated nor timed as a mode of its own.
