Top scan enable exceptions
==========================

The top's layout flow gives the paths from scan_en a multicycle of five core periods, a bound
of five core periods to fabric_clk and leaves the tiles' scan_en pins out (a false path). These
runs decided how each of the three is covered, since sign-off holds scan_en by case analysis
in every mode and so times none of them.

Without the false path
----------------------

With the false path taken out of the flow's constraints, synthesis of the top changed by four
cells (18,748 against 18,744), and the placement that followed differed throughout. Global
route then overflowed on M4 at the two corners where a notch's horizontal port band meets a
channel, on the channel side of u_tile_7 and u_tile_4, and detailed routing was not started::

   M4              694906        180485           25.97%             1 /  0 /  7
   west hub                          1        1
   east hub                          6        6
   worst setup slack 37.5 ps

Holding those corners to 10% of cells in global placement, in place of 20%, spread the
overflow rather than removing it (10 gcells over the hubs and the spine, setup 15.3 ps at
global route), and the change was taken back.

The paths through the tiles' pins need no repair. Timed on the final layout of the run Top
VDD_PQ drop with the false path taken out, they meet the five periods by 3,215 ps at SS and
hold by 461 ps. The false path therefore stays in the flow, which then gives the same
synthesis and a final layout identical byte for byte to that run's.

Cover of each exception
-----------------------

.. list-table::
   :header-rows: 1

   * - Exception in the flow
     - Covered by
   * - multicycle of five core periods from scan_en
     - the top bench's assertion that no rising edge of clk or fabric_clk comes within five
       core periods of a change of scan_en, in every run; the flat timing's scan_en reading of
       the final layout (make flat-timing)
   * - five core periods from scan_en to fabric_clk
     - the same assertion and reading
   * - false path to the tiles' scan_en pins
     - the flat timing's scan_en reading, which times the paths through those pins into every
       tile's flops and clock gates under the five periods (worst +3,052.4 ps at SS, hold
       +234.3 ps at FF into a tile), and fails on negative slack or on a tile without a path

The scan_en reading of make flat-timing on the final layout of the run Top VDD_PQ drop, as
sign-off exported and extracted it::

   PASS flow/SS setup from scan_en: worst slack +3052.4 ps, arrival 3019.0 ps, required 6071.0 ps,
        scan_en -> u_tile_0/u_bank_0/g_level[4].g_node[10].u_entry_gate.u_icg/SE (clk)
   PASS flow/SS hold from scan_en: worst slack +72.3 ps, arrival 545.1 ps, required 472.8 ps,
        scan_en -> u_reg_block/refill_count[5]$_SDFF_PP0_/SE (clk)
   PASS flow/FF hold into u_tile_6: worst slack +234.3 ps

Not run: a scan capture simulation with scan_en changing at the five-period limit.
