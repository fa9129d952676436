# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Final top layout](doc/images/pqs_top_placed.png)

*Final top layout: the eight tiles' L outlines in grey, the channels and spine tinted, the
cells of the west, centre and east hubs and of the notches in colour (run Top insert queues).*

## Status

Release 1.0. The figures below come from one `make signoff` and one `make handoff` of a clean
checkout of commit f2e1bbb, recorded as Release run in `runs/index.rst`. Both levels run from
the RTL to GDS, and the RTL is frozen (specification, section RTL freeze). The design is **not
signed off** by the sign-off command as a whole, because two of the top's checks stay open as
rows of the command itself.

- `pqs_tile`: SIGNOFF PASS (27 checks).
- `pqs_top`: SIGNOFF OPEN. 27 checks pass. Two stay open as rows of the sign-off command
  itself in `signoff/pending`: placement (legal) and macros (overlap) take each tile as its
  bounding box, while the specification places the top's clamps, notch registers, taps and fill
  in each tile's notch. Two checks stand in for them on the final layout:
  `scripts/check_notch.py` (`make check-notch`, run by `make signoff`), which fails when any top
  cell, tap or fill lies on a tile's L or a cell is off a row, and the flow's own placement check
  (`flow/pqs_top/placers.tcl`), which excuses only faults against a tile's box.
- Every project check passes: clamps against the UPF, targets, clock, IR shares, notch, scan
  shift through all 40 chains, four-state and power-down simulations of the routed top, flat
  timing in every mode with its scan_en reading, and the unit testbenches.
- The top has per-tile insert queues and a dispatcher that chooses insert and extract tiles
  jointly, which brought random vertices from 5,912.6 to 6,801.7 Mops (design review item 21,
  runs Top workload over seeds and Top insert queues).
- Still open in `signoff/pending`: the two rows above and three rows for four drawn mutants that
  the benches cannot catch at their level's ports in correct use, each with its reason. The
  mutant scores stay above their bars (tile 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20).
- Known weak points:
  - The top's global route ends with 3 gcells one track over, below the spine in the centre
    hub. Detailed routing clears them with no violation, and the route's gate stands at 3
    (`flow/top.mk`, run Top insert queues).
  - Hold at FF is +8.2 ps at the top and +8.7 ps in the tile, against a floor of +5 ps. The
    top's ECO pads hold to 12 ps and uses 3,159 hold buffers to keep it.
  - The top bench holds insN_ready low to 7 cycles in a row without the specification's
    condition that sts_ins_ok was high two cycles before, so another seed could show a longer
    run (specification, section Dispatcher and credits).
  - A queue's empty flag stuck at 1, and the mark compare, cannot be seen at the top's ports;
    the unit testbench catches both. The bench's hot_tile, reset_with_full_queues and
    sleep_with_queued_inserts checks have not been seen to fail from their own phase.
  - Another mutant draw (signoff's `--seed 2`) catches 26 of 30 and 18 of 20 at the top, still
    above the bars; its survivors lie in the tile and the hubs and were not analysed.
  - The sign-off command's DRC runs on 154 of the top's 768 windows.

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, top +37.0 ps (routed, extracted) | Release run |
| Hold at SS and FF | at least 0 | tile +8.7 ps, top +8.2 ps (both at FF) | Release run |
| Tile throughput | 850 Mops | 850.3 Mops | Release run (tile bench, test=workload) |
| Block throughput | 6,800 Mops | 6,802.7 Mops, inserts steered to four different tiles each cycle; 6,801.7 Mops with random vertices (goal 6,795.0 in the bench) | Release run |
| Cells per level | planned 27,000 a tile and 15,000 top, 231,000 for the block | tile 16,628 synthesized and 19,096 placed; top 25,416 and 40,850; block 193,618 placed | Release run |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | Tile first sign-off |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | Release run |
| Outline goals | tile at most 7,854.0 um2, top at most 73,604.6 um2 | 7,853.95 and 73,604.5 um2 | Release run |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | Release run (target check) |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,328 to 1,329 (clk) and 94 (fabric_clk) | Release run (scan shift simulation) |
| SLVT share | at most 28% of cells | tile 0%, top 0% | Release run |
| Tile clock insertion at SS | at most 250 ps | 188.5 ps (sign-off's mean arrival) | Release run |
| Port registers from the mean arrival | within 30 ps | tile 7.4 ps, top 19.7 ps (worst over modes and corners) | Release run |
| Static IR drop | 0.6% tile, 1.8% top | tile 0.164%; top VDD 0.995%, VDD_PQ 0.866%, VSS 0.656% | Release run |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | Release run (clamp check) |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 9,395 top flops | Release run (power-down simulation) |
| Line and branch coverage | 90% | 100% at both levels | Release run |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 and 19, top 28 and 19 | Release run |
| Power, workload at TT | none stated | 45.68 mW for the block | Release run |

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
