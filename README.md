# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Final top layout](doc/images/pqs_top_placed.png)

*Final top layout: the eight tiles' L outlines in grey, the channels and spine tinted, the
cells of the west, centre and east hubs and of the notches in colour (run Release run).*

## Status

The design is **not signed off** by the sign-off command, and release 1.0 is not declared.
Both levels run from the RTL to GDS, and the RTL is frozen (specification, section RTL
freeze).
All figures below come from one `make signoff` of a clean checkout of commit 9828861,
recorded as Release run in `runs/index.rst`.

- `pqs_tile`: SIGNOFF PASS (27 checks).
- `pqs_top`: SIGNOFF OPEN. 27 checks pass. Two stay open as rows of the sign-off command
  itself in `signoff/pending`: placement (legal) and macros (overlap) take each tile as its
  bounding box, while the specification places the top's clamps, notch registers, taps and fill
  in each tile's notch. Two checks stand in for them on the final layout:
  `scripts/check_notch.py` (`make check-notch`, run by `make signoff`), which fails when any top
  cell, tap or fill lies on a tile's L or a cell is off a row, and the flow's own placement check
  (`flow/pqs_top/placers.tcl`), which excuses only faults against a tile's box.
- Every project check passes: clamps against the UPF, targets, clock, IR shares, notch, scan
  shift through all 40 chains, four-state and power-down simulations of the routed top, and
  flat timing in every mode with its scan_en reading.
- Still open in `signoff/pending`: the two rows above and three rows for four drawn mutants that
  the benches cannot catch at their level's ports in correct use, each with its reason. The
  mutant scores stay above their bars (tile 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20).
- Known weak points:
  - The block's 6,800 Mops holds only for inserts steered to four different tiles in each cycle.
    With uniformly random vertices it gives 5,912.6 Mops, because two streams meet at one tile
    in about 59% of cycles. Per-tile insert queues in the top would recover most of this, and
    stand as open item 21 of the design review. Release 1.0 waits for that change.
  - Hold at FF is +6.4 ps at the top and +8.7 ps in the tile, against a floor of +5 ps.
  - The sign-off command's DRC runs on 154 of the top's 768 windows.

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, top +54.9 ps (routed, extracted) | Release run |
| Hold at SS and FF | at least 0 | tile +8.7 ps, top +6.4 ps (both at FF) | Release run |
| Tile throughput | 850 Mops | 850.3 Mops | Release run (tile bench, test=workload) |
| Block throughput | 6,800 Mops | 6,802.7 Mops, inserts steered to four different tiles each cycle; 5,912.6 Mops with random vertices (not a goal) | Release run; Top workload over seeds |
| Cells per level | planned 27,000 a tile and 15,000 top, 231,000 for the block | tile 16,628 synthesized and 19,096 placed; top 18,736 and 27,447; block 180,215 placed | Release run |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | Tile first sign-off |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | Release run |
| Outline goals | tile at most 7,854.0 um2, top at most 73,604.6 um2 | 7,853.95 and 73,604.5 um2 | Release run |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | Release run (target check) |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,021 to 1,022 (clk) and 94 (fabric_clk) | Release run (scan shift simulation) |
| SLVT share | at most 28% of cells | tile 0%, top 0% | Release run |
| Tile clock insertion at SS | at most 250 ps | 188.5 ps (sign-off's mean arrival) | Release run |
| Port registers from the mean arrival | within 30 ps | tile 7.4 ps, top 12.8 ps (worst over modes and corners) | Release run |
| Static IR drop | 0.6% tile, 1.8% top | tile 0.164%; top VDD 0.804%, VDD_PQ 0.866%, VSS 0.660% | Release run; Top VDD_PQ drop |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | Release run (clamp check) |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 7,243 top flops | Release run (power-down simulation) |
| Line and branch coverage | 90% | 100% at both levels | Release run |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 and 19, top 28 and 19 | Release run |
| Power, workload at TT | none stated | 43.60 mW for the block | Release run |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the tools listed in
[tools/README.rst](tools/README.rst), and the machine's sign-off command, `signoff`, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, also run by `.ci/run`: model tests, both benches with coverage and mutants, the tile flow through global placement with its equivalence and floorplan checks, early sign-off at both levels |
| `make bench` | both benches on the RTL through the sign-off command |
| `make model` | the Murphi models of the spill and refill protocol (not run in CI) |
| `make tile-final`, `make top-final` | the layout flow of each level to GDS, stage by stage |
| `make signoff` | both levels from the sources through both sign-off runs, then the hand-off views and every own check |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, as the Sapele-PQS Hand-off Views list them |
| `make checks`, `make sim-scan sim-xcheck sim-powerdown`, `make flat-timing` | the project's own checks of what sign-off does not judge, among them the notch check that stands in for the two bounding-box checks |
| `make pictures`, `make top-ir-map` | the layout pictures and the drop map of a supply in `doc/images/` |

Items that are not met yet stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derived
  sizes and margins
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `doc/handoff.rst`: the hand-off views, the command that makes each and the run behind it
- `doc/insert_queues.rst`: a reviewed revised plan for per-tile insert queues in the top, not
  built yet (design review item 21), with its throughput model (`make steering-model`)
- `doc/protocol_model.rst`: the model checking of the spill and refill protocol
- `runs/index.rst`: the run table and run records
