# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Final top layout](doc/images/pqs_top_placed.png)

*Final top layout: the eight tiles' L outlines in grey, the channels and spine tinted, the
cells of the west, centre and east hubs and of the notches in colour (run Top buffer
overhead).*

## Status

Release 1.1. The figures below come from one `make signoff` and one `make handoff` of a clean
checkout of commit 4f0f132, recorded as Release 1.1 in `runs/index.rst`. Release 1.0 stands at
commit a05325e with its figures in run Release run. Both levels run from the RTL to GDS, and
the RTL is frozen (specification, section RTL freeze). The design is **not signed off** by the
sign-off command as a whole, because two of the top's checks stay open as rows of the command
itself and one gate simulation of the locked bench stays pending.

What changed from 1.0: the top's layout lost its buffer overhead at its causes (run Top buffer
overhead). The routed top holds 32,807 cells instead of 40,850, with 922 hold buffers instead of
5,417, and the block draws 44.67 mW instead of 45.68 mW. The RTL, the constraints, the floorplan
and the tile are those of 1.0.

- The scan chains of the top are reordered once the clock tree stands, so that each visits its
  clock leaves one after another. Shift neighbours on different leaves had taken 4,230 hold
  buffers.
- scan_en gets a tree built by place after global placement: 400 leaf and 34 branch buffers,
  where the placer's repair had spent 3,036 buffers.
- Hold is repaired once, on the extracted wires of the routed top, with the kit's delay cells,
  to a margin of 8 ps that is derived from the measured cost of legalizing and routing the new
  cells. Of the 922 hold buffers, 878 come from that repair and 44 from the setup repair behind
  the clock tree. Release 1.0's README gave 3,159, the ECO's share, and its specification 5,425
  for the total, which counted by name is 5,417.
- The global route ends without overflow, and detailed routing starts only at 0 again.

Verdicts:

- `pqs_tile`: SIGNOFF PASS (27 checks), unchanged.
- `pqs_top`: SIGNOFF OPEN, 26 checks passed, one open row more than release 1.0 (the gate
  simulation below), so release 1.0's verdict of two tool rows alone does not hold. Two checks
  stay open as rows of the sign-off command itself in
  `signoff/pending`: placement (legal) and macros (overlap) take each tile as its bounding box,
  while the specification places the top's clamps, notch registers, taps and fill in each tile's
  notch. Two checks stand in for them on the final layout: `scripts/check_notch.py` (`make
  check-notch`, run by `make signoff`), which fails when any top cell, tap or fill lies on a
  tile's L or a cell is off a row, and the flow's own placement check
  (`flow/pqs_top/placers.tcl`), which excuses only faults against a tile's box. The gate
  simulation of the bench's test_mode run on the final netlist from random start 1 stands in
  `signoff/pending` (below).
- Every project check passes: clamps against the UPF, targets, clock, IR shares, notch, scan
  shift through all 40 chains, four-state and power-down simulations of the routed top, flat
  timing in every mode with its scan_en reading, and the unit testbenches.
- Still open in `signoff/pending`: the two tool rows, the gate simulation row, and three rows
  for four drawn mutants that the benches cannot catch at their level's ports in correct use,
  each with its reason. The mutant scores stay above their bars (tile 30 of 30 and 19 of 20, top
  28 of 30 and 19 of 20).
- Known weak points:
  - The bench's test_mode run judges the memory link in the two cycles between lowering
    test_mode and the resets that the specification requires after scan. On the final netlist,
    whose chains are now reordered, random start 1 leaves spill traffic of tile 7 on the link in
    those cycles and the run fails (4 errors). The bench is locked, so the row stays pending.
  - Flat timing passes in every mode, but its hold at FF fell from +8.2 to +1.3 ps, on the port
    ext1_data[32]. Flat timing counts the ports from the block's mean arrival, which lies among
    the tiles' registers, and these now see the clock 13 to 18 ps after the top's at FF. Two
    attempts (a hold margin of 12 ps, a clock balance over both corners) did not mend it (run
    Top buffer overhead).
  - The zero overflow of the global route was reached at the flow's default of 6 threads; at 8
    threads an earlier layout of the series ended 3 gcells over. Every overflowing gcell seen
    stood on a column of the M5 straps' via stacks in the spine.
  - The 375 hold buffers behind the input ports, the long nets between the hubs and the port
    trees on the top edge follow from the port budgets and the floorplan and were left.
  - The top bench holds insN_ready low to 7 cycles in a row without the specification's
    condition that sts_ins_ok was high two cycles before, so another seed could show a longer
    run (specification, section Dispatcher and credits).
  - A queue's empty flag stuck at 1, and the mark compare, cannot be seen at the top's ports;
    the unit testbench catches both. The bench's hot_tile, reset_with_full_queues and
    sleep_with_queued_inserts checks have not been seen to fail from their own phase.
  - Another mutant draw (signoff's `--seed 2`) caught 26 of 30 and 18 of 20 at the top in
    release 1.0, still above the bars; its survivors lie in the tile and the hubs and were not
    analysed. It was not run again for 1.1.
  - The sign-off command's DRC runs on 154 of the top's 768 windows.

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, top +64.3 ps (func_off; func +68.7 ps), routed and extracted | Release 1.1 |
| Hold at SS and FF | at least 0 | tile +8.7 ps (FF); top +10.4 ps at FF, +9.1 ps at SS (func_off) | Release 1.1 |
| Tile throughput | 850 Mops | 850.3 Mops | Release 1.1 (tile bench, test=workload) |
| Block throughput | 6,800 Mops | 6,802.7 Mops, inserts steered to four different tiles each cycle; 6,801.7 Mops with random vertices (goal 6,795.0 in the bench) | Release 1.1 |
| Cells per level | planned 27,000 a tile and 15,000 top, 231,000 for the block | tile 16,628 synthesized and 19,096 placed; top 25,416 and 32,807; block 185,575 placed | Release 1.1 |
| Top cells without taps, fill and decap | at most 37,000 (release 1.1) | 32,807, against 40,850 in release 1.0 | Release 1.1 |
| Top hold buffers | at most 2,700 (release 1.1) | 922, of which 878 from the hold repair of the routed layout; 5,417 in release 1.0 | Release 1.1, Top buffer overhead |
| Top global route | no overflow, detailed routing gated at 0 (release 1.1) | 0 gcells over, gate at 0 | Release 1.1 |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | Tile first sign-off |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | Release 1.1 |
| Outline goals | tile at most 7,854.0 um2, top at most 73,604.6 um2 | 7,853.95 and 73,604.5 um2 | Release 1.1 |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | Release 1.1 (target check) |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,328 to 1,330 (clk) and 94 (fabric_clk) | Release 1.1 (scan shift simulation) |
| SLVT share | at most 28% of cells | tile 0%, top 0% | Release 1.1 |
| Tile clock insertion at SS | at most 250 ps | 188.5 ps (sign-off's mean arrival) | Release 1.1 |
| Port registers from the mean arrival | within 30 ps | tile 7.4 ps, top 13.7 ps (worst over modes and corners) | Release 1.1 |
| Static IR drop | 0.6% tile, 1.8% top | tile 0.164%; top VDD 0.964%, VDD_PQ 0.866%, VSS 0.633% | Release 1.1 |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | Release 1.1 (clamp check) |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 9,395 top flops | Release 1.1 (power-down simulation) |
| Line and branch coverage | 90% | 100% at both levels | Release 1.1 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 and 19, top 28 and 19 | Release 1.1 |
| Power, workload at TT | none stated; at most 45.68 mW for release 1.1 | 44.67 mW for the block, 10.21 mW of it in the top's own cells (11.21 mW in release 1.0) | Release 1.1 |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the tools listed in
[tools/README.rst](tools/README.rst), and the machine's sign-off command, `signoff`, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, also run by `.ci/run`: model tests, unit testbenches, both benches with coverage and mutants, the tile flow through global placement with its equivalence and floorplan checks, early sign-off at both levels |
| `make bench` | both benches on the RTL through the sign-off command |
| `make unit-bench` | the unit testbenches of the heap bank and of the insert queues with the dispatcher |
| `make model` | the Murphi models of the spill and refill protocol (not run in CI) |
| `make tile-final`, `make top-final` | the layout flow of each level to GDS, stage by stage |
| `make signoff` | both levels from the sources through both sign-off runs, then the hand-off views and every own check |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, as the Sapele-PQS Hand-off Views list them |
| `make checks`, `make sim-scan sim-xcheck sim-powerdown`, `make flat-timing` | the project's own checks of what sign-off does not judge, among them the notch check that stands in for the two bounding-box checks |
| `make pictures`, `make top-ir-map` | the layout pictures and the drop map of a supply in `doc/images/` |
| `make top-buffer-report` | the cells that the top's layout adds to its synthesized netlist, by stage and by the paths and nets that needed them |

Items that are not met yet stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derived
  sizes and margins
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `doc/handoff.rst`: the hand-off views, the command that makes each and the run behind it
- `doc/insert_queues.rst`: the reviewed plan for the per-tile insert queues in the top (design
  review item 21), its throughput model (`make steering-model`) and what the build made of it
- `doc/protocol_model.rst`: the model checking of the spill and refill protocol
- `runs/index.rst`: the run table and run records
