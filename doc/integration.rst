================================
Sapele-PQS Integration Notes
================================

Sapele-PQS is the priority-queue scheduler of one compute quadrant, and the chip
has four of them. Each is one hard block, pqs_top, of 470.016 x 156.600 um (run
Top first placement and global route), with its eight heap tiles on the switched
supply VDD_PQ and everything else on VDD. These notes give what you need to
connect it. Every port, format and register is specified in the Sapele-PQS
Interface.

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

The block needs no phase relation between the two clocks. Port budgets are
external delays, each way, counted from the mean clock arrival at the block's
port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay, each way
   * - insert streams
     - 640 ps
   * - extract streams
     - 590 ps
   * - memory link
     - 530 ps
   * - AHB-Lite
     - 1.0 ns
   * - scan ports in shift
     - 40% of the shift period

The block's clock insertion delay, from the clk pin to the mean arrival at its
port registers, is still to be measured. It will be given here from the first
routed top, together with the run that measured it. Until then, plan with the
tile's limit of 250 ps at SS plus the top's own tree.

Resets
======

rst_n and fabric_rst_n are asynchronous, active low and independent. Each is
synchronized inside by two flops on its own clock, so each needs its clock
running while it is asserted and for three edges after it ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum asserted length
     - Effect
   * - rst_n
     - 4 clk cycles
     - Resets the core domain, including every register. The block then powers
       the tiles up, resets them and issues a fence read to memory.
   * - fabric_rst_n
     - 4 fabric_clk cycles
     - Resets the AHB-Lite slave only. Core traffic goes on.

Assert rst_n at power-up of VDD, with clk running. The synchronizer flops have no
reset of their own. ahb_hreadyout is low during a fabric reset and up to the
third fabric_clk edge after fabric_rst_n rises. A transfer presented in that
time waits and is then taken. The Sapele-PQS Specification, section Clocks,
modes and resets, gives what each reset does alone.

Regulator handshake
===================

pwr_req and pwr_ack are levels. When pwr_req rises, the regulator switches
VDD_PQ on and raises pwr_ack once the supply is within its operating range. When
pwr_req falls, the regulator may switch VDD_PQ off and lowers pwr_ack. pwr_ack
must always follow pwr_req within 1 us, including an off-then-on sequence in
which pwr_req rises again before pwr_ack has fallen. The block relies on this
bound after a core reset, when it ignores pwr_ack for 1,024 clk cycles
(1.204 us at 850 MHz). A slower clk only lengthens that window.

pwr_ack is synchronized inside, so it can change at any time. pwr_req comes from
a register on clk. In test mode the block holds pwr_req high, so the regulator
must keep VDD_PQ on throughout scan test.

Memory
======

The memory link carries spill writes and refill reads of the block's own spill
area, 1 MiB from SPILL_BASE, which you must reserve for the block. The memory
must:

* keep the order of requests to one address,
* return read responses in request order, with no response to a write,
* copy request bits [98:96] (tag) and [99] (fence marker) into response bits
  [66:64] and [67].

Memory must also return every read response within 1,024 clk cycles of the
request being presented on mem_req, or of the end of a core reset, whichever is
later. The fence marker is a single bit, so a slower response to a fence sent
before an earlier core reset could end the drop window too early. The tiles send
no request until at least 1,042 cycles after a core reset, by which time the
bound has cleared every older response. The Spill and refill protocol model,
section Rules for the RTL, gives the failing case. Within the bound, long
latency only lowers refill throughput.

At a core reset mem_req_valid can fall without a transfer, and the memory side
must then drop that request. mem_rsp_ready is low during the block's core reset,
and responses that arrive after it are dropped until the fence read's response
returns.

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

Isolation and power-down
========================

The tiles are in the power domain PD_TILE on VDD_PQ, and the rest of the block is
in PD_TOP on VDD. The block's UPF places an AND clamp on VDD at every tile output
in the parent, with clamp value 0 and enable iso_n from the always-on power-state
control. Both supplies are 0.7 V, so no level shifter is needed. VDD must be on
whenever the block is in use. VDD_PQ must be switched only through the regulator
handshake.

To power the tiles down, stop the insert producers and write CTRL with sleep set.
The block drains, clamps the tiles, stops their clocks, asserts their resets and
lowers pwr_req. PWR then reads 4 (OFF). If an insert is presented or a wake is
written while the block drains, the sleep is cancelled and PWR returns to 0.

To power the tiles up, write CTRL with wake set, or present an insert. The block
raises pwr_req, waits for pwr_ack, runs the tile clocks with the resets held for
16 cycles, releases the resets and two cycles later releases the clamps. PWR
then reads 0. The tiles start empty, because entries do not survive power-down.

Scan
====

The block has 40 scan inputs and 40 scan outputs with at most 1,500 flops a chain.
scan_in[31:0] and scan_out[31:0] serve the 32 tile chains, scan_in[38:32] and
scan_out[38:32] the top chains on clk, and scan_in[39] and scan_out[39] the top
chain on fabric_clk. The Sapele-PQS Interface, section Scan ports, gives the
full map. As stitched, a tile chain holds 1,484 or 1,485 flops (run Tile
placement, 5,938 flops), each top chain on clk 1,007 and the fabric_clk chain 94
(run Top first placement and global route).

Hold scan_en and test_mode high for shift at 100 MHz on both clocks. test_mode
holds the clamps open, the tile clocks on, the tile resets released and pwr_req
high. Tie scan_en and test_mode low in functional use.

A core reset given while test_mode is high does not reset the tiles, and after
scan shift every flop of the block holds shifted data. To leave scan, assert
rst_n and fabric_rst_n while test_mode is still high, lower scan_en and
test_mode while both resets are held, and then release them. The core reset
puts the power-state control in UP, which keeps pwr_req high and, once test_mode
is low, holds the tile resets, so the tiles come out of scan empty. If test_mode
falls before the core reset, pwr_req and the clamps follow the shifted state of
the power-state control until the reset, and pwr_req can fall.

Pins and edges
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - bottom, in line with the centre hub
     - M7
     - insert and extract streams
   * - top
     - M7
     - memory link, AHB-Lite, pwr_req and pwr_ack, scan and test pins, clocks
       and resets

The block routes signals on M1 to M7, with M7 over the tiles, and uses M8 and M9
for power. Its power is fed from bumps on a 50 um array, with VDD_PQ and VSS
alternating over the two tile rows and VDD and VSS alternating over the spine
between them.

Hand-off views
==============

``make handoff`` writes the views of both levels to ``build/handoff/pqs_tile`` and
``build/handoff/pqs_top``, each with a manifest of sizes and checksums.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - GDS, merged with the cells' layouts
   * - Abstract
     - LEF, with the real shapes of the block kept in a 0.3 um band behind the
       signal pins, so that a wire on a pin's own track reaches it
   * - Timing
     - Liberty for SS, TT and FF, each written in a session of its own from the
       functional constraints without a driving cell
   * - Netlist and parasitics
     - the final Verilog netlist and the layout flow's own SPEF
   * - Constraints
     - one SDC for each mode, resolved on the routed database at SS

The timing models leave out the exceptions that name a -through or -to point,
so the pwr_req bound and the bounds on the register handshake are not in them.
Ports that only a test mode or a constant uses (scan_en, test_mode and the
listed fixed bits) have no arcs. Time the block flat, with its netlist and
SPEF, where these paths matter.
