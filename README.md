# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Top placement](doc/images/pqs_top_placed.png)

The design is **not signed off**. Both levels are placed on the designed floorplan, and the
top has been globally routed. Clock trees, routing, GDS and the sign-off run are open work.

## Targets and results

Figures come from the runs named in `runs/index.rst`, on commit `HEAD` of this file's last
change unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | tile placed +37.9 ps, top placed -19.4 ps (ideal clocks) | tile placement, 5,938 flops; top first placement |
| Tile throughput | 850 Mops | 850.3 Mops | tile bench, run test=workload |
| Block throughput | 6,800 Mops | 6,802.7 Mops | top bench, run test=workload |
| Tile cells | planned 27,000, at most 54,000 | 16,628 synthesized, 17,499 placed | tile placement, 5,938 flops |
| Top cells | planned 15,000, at most 30,000 | 18,584 synthesized | top first placement |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | tile placement, 5,938 flops |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | tile placement |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | top first placement |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,007 (clk), 94 (fabric_clk) | both placements |
| SLVT share | at most 28% of cells | tile 0%, top 0% (placed) | both placements |
| Spine routing | no overflow | 174 gcells overflow at the west hub's exit | top first placement |
| Setup and hold, SS and FF, routed | met | not run | |
| Static IR drop | 0.6% tile, 1.8% top | not run | |
| Clock insertion (tile) | at most 250 ps at SS | not run | |
| Clamp check, power-down simulation | pass | not written | |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the tools listed in
[tools/README.rst](tools/README.rst), and the machine's sign-off command, `signoff`, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, also run by `.ci/run`: model tests, both benches and mutants, the tile flow through global placement with its equivalence and floorplan checks, early sign-off at both levels |
| `make bench` | both benches on the RTL through the sign-off command |
| `make model` | the Murphi models of the spill and refill protocol (not run in CI) |
| `make tile-place`, `make top-place`, `make top-groute` | the layout flow of each level, stage by stage |

Items that are not met yet stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derived
  sizes and margins
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `doc/protocol_model.rst`: the model checking of the spill and refill protocol
- `runs/index.rst`: the run table and run records
