# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Top placement](doc/images/pqs_top_placed.png)

The design is **not signed off**. Both levels run from the RTL to GDS, and the RTL is frozen
(see the specification, section RTL freeze). A whole sign-off run of the tile gives SIGNOFF
PASS. The top's last whole run passed 27 checks, among them slack in every mode and corner,
DRC, LVS, IR, routing, crossings and the gate simulation of every bench run, and is left with
two checks that compare the tiles' bounding boxes, inside which the top's cells sit in the
notches by design. Those stand in `signoff/pending` as rows of the sign-off command itself,
with the project's own placement check in their place. Every other miss or weak point stands
there too, with its figure.

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, top +77.4 ps (routed, extracted) | tile first sign-off; top second sign-off |
| Hold at SS and FF | at least 0 | tile +8.7 ps, top +8.9 ps (both at FF) | same |
| Tile throughput | 850 Mops | 850.3 Mops | tile bench, run test=workload |
| Block throughput | 6,800 Mops | 6,802.7 Mops | top bench, run test=workload |
| Tile cells | planned 27,000, at most 54,000 | 16,628 synthesized | tile first synthesis |
| Top cells | planned 15,000, at most 30,000 | 18,736 synthesized, 27,843 placed | top second sign-off |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | tile placement, 5,938 flops |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | tile placement |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | top second sign-off (target check) |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,021 to 1,022 (clk) and 94 (fabric_clk) | scan shift simulation of the routed top |
| SLVT share | at most 28% of cells | tile 0%, top 0% | tile first sign-off, top second sign-off |
| Tile clock insertion at SS | at most 250 ps | 173.8 ps (167.6 to 181.4) | tile first sign-off |
| Port registers from the mean arrival | within 30 ps | tile 8.2 ps, top 9.8 ps at SS (sign-off), 12.8 ps (own clock check) | tile first sign-off; top second sign-off |
| Static IR drop | 0.6% tile, 1.8% top | tile 0.164%; top VDD 0.870%, VDD_PQ 1.783%, VSS 0.562% | tile first sign-off; top second sign-off |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | clamp check on the final top |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 7,243 top flops | power-down simulation on the final top |
| Line and branch coverage | 90% | 100% at both levels | tile first sign-off (repeated run); top second sign-off |
| Power, workload at TT | none stated | 43.97 mW for the block | top second sign-off |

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
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and per-mode SDC of both levels in `build/handoff/` |
| `make checks`, `make sim-scan sim-xcheck sim-powerdown`, `make flat-timing` | the project's own checks of what sign-off does not judge |

Items that are not met yet stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derived
  sizes and margins
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `doc/protocol_model.rst`: the model checking of the spill and refill protocol
- `runs/index.rst`: the run table and run records
