# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Top placement](doc/images/pqs_top_placed.png)

The design is **not signed off**. Both levels run from the RTL to GDS. A whole sign-off run
of the tile gave SIGNOFF PASS on the layout of commit f7a14c5. The top's whole sign-off run
still fails: the placement and macro checks compare the tile's bounding box, inside which
the top's cells sit in the notch by design; 32 clamped scan outputs form loops through port
names left on inner nets; the router's checker finds spacing faults against the tiles' edges;
and the netlist gate simulation of the test_mode run fails. Every miss stands in
`signoff/pending` with its figure. The RTL is not frozen.

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, top +73.1 ps (routed, extracted) | tile first sign-off; top first sign-off |
| Hold at SS and FF | at least 0 | tile +8.7 ps (FF), top +4.6 ps (FF) | same |
| Tile throughput | 850 Mops | 850.3 Mops | tile bench, run test=workload |
| Block throughput | 6,800 Mops | 6,802.7 Mops | top bench, run test=workload |
| Tile cells | planned 27,000, at most 54,000 | 16,628 synthesized | tile first synthesis |
| Top cells | planned 15,000, at most 30,000 | 18,736 synthesized | top first sign-off |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | tile placement, 5,938 flops |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | tile placement |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | top first placement |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,020 to 1,021 (clk) and 94 (fabric_clk) | scan shift simulation |
| SLVT share | at most 28% of cells | tile 0%, top 0% | tile first sign-off, top placement |
| Tile clock insertion at SS | at most 250 ps | 173.8 ps (167.6 to 181.4) | tile first sign-off |
| Port registers from the mean arrival | within 30 ps | tile 7.4 ps, top 9.3 ps at SS | tile first sign-off; top flow report |
| Static IR drop | 0.6% tile, 1.8% top | tile 0.164%; the top passes sign-off's IR check from the bump sites, and the own per-rail shares are not run yet | tile and top first sign-off |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | clamp check on the placed top |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 7,239 top flops | power-down simulation on the placed top |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the tools listed in
[tools/README.rst](tools/README.rst), and the machine's sign-off command, `signoff`, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, also run by `.ci/run`: model tests, both benches and mutants, the tile flow through global placement with its equivalence and floorplan checks, early sign-off at both levels |
| `make bench` | both benches on the RTL through the sign-off command |
| `make model` | the Murphi models of the spill and refill protocol (not run in CI) |
| `make tile-final`, `make top-final` | the layout flow of each level to GDS, stage by stage |
| `make signoff` | both levels from the sources through both sign-off runs, then every own check |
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
