# Sapele-PQS

Sapele-PQS is the relaxed priority-queue scheduler of one compute quadrant of a
graph-traversal accelerator, built in ASAP7 at 850 MHz. Eight copies of one hardened heap
tile (`pqs_tile`, two six-level pipelined heap banks of 63 entries and a bucket spill unit)
sit in two mirrored rows around the top (`pqs_top`), which steers four insert streams to the
tiles, merges their extracts into four streams, arbitrates spills onto one memory link and
holds the AHB-Lite registers, power-state control and isolation clamps.

![Final top layout](doc/images/pqs_top_placed.png)

*Final top layout of release 1.2, the routed release 1.1 top with the ECO's 24 cells in the
notches: the eight tiles' L outlines in grey, the channels and spine tinted, the cells of the
west, centre and east hubs and of the notches in colour (run Top ECO tile reset).*

## Status

Release 1.3. The figures below come from one `make signoff` and one `make handoff` of a clean
checkout of commit e3b58e1, with the project checks of both tops run again at 90baf8a after a
fault in a check script, recorded as Release 1.3 in `runs/index.rst`; release 1.3 stands at
90baf8a. Release 1.2 stands at a8df969, 1.1 at 4f0f132 and 1.0 at a05325e, each with its run
record. The release run took 168 minutes for both grades, and CI (`.ci/run` on a clean clone
of 90baf8a) passed 12 of 12 steps in 16 minutes. Both levels of both grades run from
the RTL to GDS, and the RTL is frozen (specification, section RTL freeze). The design is **not
signed off** by the sign-off command as a whole, because two checks of each top stay open as
rows of the command itself.

What changed from 1.2:

- A second speed grade, the 1 GHz part: the release 1.2 function laid out again at 1.000 ns as
  the levels `pqs_tile_1000` and `pqs_top_1000` (section 1 GHz grade). The 850 MHz part is
  unchanged: its final DEFs came out byte for byte as in run Release 1.2.
- The released tops' power and IR drop are taken over the bench's steady window (sustained
  insert and extract with full heaps and spill traffic), as the tile's already were: 47.98 mW
  for the block and VDD 1.269%, VDD_PQ 0.866%, VSS 0.784%, each inside its share (44.67 mW and
  VDD 0.964% over the whole run before). Only the sign-off configuration changed.
- The tile's timing in the layout tool is set beside sign-off's timer in two readings, and
  `make signoff` runs that check at both grades (run Grade tile timer comparison).

Verdicts (run Release 1.3):

- `pqs_tile` and `pqs_tile_1000`: SIGNOFF PASS (28 checks each).
- `pqs_top_eco`, the release 1.2 top, and `pqs_top_1000`: SIGNOFF OPEN on the two tool rows
  alone. Placement (legal) and macros (overlap) take each tile as its bounding box, while the
  specification places the top's clamps, notch registers, taps and fill in each tile's notch.
  `scripts/check_notch.py` (`make eco-checks`, run by `make signoff` for both tops) stands in
  for them on each final layout, with the flow's own placement check.
- `pqs_top`, the frozen release 1.1 top: SIGNOFF OPEN, with the two tool rows and the gate
  simulation of the locked test_mode run from random start 1, which the ECO mends.
- Every project check passes on both tops and both tiles: clamps against the UPF, targets,
  clock, IR shares, notch, scan shift through all 40 chains, four-state and power-down
  simulations, flat timing in every mode, the shift timing of the tile resets, and the tile's
  timing against sign-off's timer.
- `signoff/pending` holds the two tool rows of each top configuration, the frozen top's gate
  simulation row with its pointer to the ECO, and rows for the drawn mutants that the benches
  cannot catch at their level's ports in correct use (tiles 30 of 30 and 19 of 20; 850 MHz tops
  28 of 30 and 19 of 20; the grade's top 27 of 30 and 19 of 20). The grade top's third
  survivor, the register request synchronizer's first stage clocked on the falling edge, is a
  weakness of the locked bench at 1.0 ns, listed with a cause reasoned from its clocks.

Release 1.2 was a functional ECO on the routed release 1.1 top (Sapele-PQS ECO: Tile Reset in
Scan, run Top ECO tile reset). In release 1.1, test_mode held every tile reset released, so a
core reset given in test mode cleared the top and left the tiles with their shifted state, and
the unclamped tiles could put spill requests on the memory link until a second pair of resets.
With the ECO, each tile's reset follows the top's synchronized core reset while test_mode is
high, so one pair of resets leaves scan, and after it the block starts no transfer but the fence
read that every core reset issues.

- The change is a patch in `eco/` of a copy of the frozen RTL and testbench, which make applies
  under `build/`. The frozen sources, constraints and scripts still rebuild release 1.1.
- `make eco-final` synthesizes the patched RTL, traces the cones of the eight tile resets in it
  and builds them in the routed top beside each notch with every other cell locked: 24 cells
  added (an AO21, an AND2 and an inverter a tile), 8 OR gates removed, no cell moved, and only the
  52 nets whose pins changed routed again. The tile is untouched.
- A first form of the patch synthesized to one OA222 a tile, which left the timer a path from the
  core reset to the tiles at 850 MHz that no functional input can sensitize; it missed setup by
  231 ps, as the plan's review had predicted, and the patch was rewritten (design review item 24).
- The new testbench run leave_scan fails on release 1.1 (RTL, synthesized and final netlists,
  every start) and passes on the ECO.

- Known weak points of the 850 MHz part (the grade's stand in section 1 GHz grade):
  - The sign-off command takes twelve runs of a bench, and the locked bench has twelve. The ECO's
    bench holds eleven of them and leave_scan; the locked crossing run's gate simulation on the
    ECO's netlists runs in a configuration variant of its own (`-D runs=_crossing`), and two
    more starts of leave_scan run on the RTL only, for coverage and mutants.
  - leave_scan fails on release 1.1 only through stale spill writes on the memory link; its
    extract, insert-ready and second-reset checks were seen to fire only in probe copies of the
    bench. On the RTL the scan ports do nothing, so there the tiles' state comes from the traffic
    before scan, and random starts change nothing, since every control flop is reset.
  - The functional tile reset path from reset_hold is not observable in test mode, so no scan
    pattern tests it, in release 1.1 or 1.2 (design review item 23).
  - When test_mode changes with both resets released, the tile reset can pulse low for a gate
    delay. No clock edge may come within five core periods of such a change, which the bench
    asserts, so the pulse resets nothing.
  - The ECO adds 24 cells against a target of at most 24, because the AND2 that synthesis shares
    among the tiles is cloned into every notch and every notch needs its own inverter.
  - Flat timing passes in every mode, but its hold at FF is +1.5 ps on the port ext1_data[32]
    (+1.3 ps in release 1.1). Flat timing counts the ports from the block's mean arrival, and the
    tiles' registers see the clock 13 to 18 ps after the top's at FF (run Top buffer overhead).
  - The zero overflow of the top's global route was reached at the flow's default of 6 threads;
    at 8 threads an earlier layout of the series ended 3 gcells over.
  - The 375 hold buffers behind the input ports, the long nets between the hubs and the port
    trees on the top edge follow from the port budgets and the floorplan and were left.
  - The top bench fails any run of insN_ready low past 7 cycles, without the interface's
    condition that the target tile's sts_ins_ok and op_ready were high at its ports from four
    cycles before (Sapele-PQS Interface, section Insert streams). Over the sustained window the
    check fails at 14 of 64 seeds at 1.176 ns (runs up to 38 cycles, sign-off's bench build)
    and at 6 of 64 at 1.000 ns; seed 1, which sign-off runs, passes. Traced at seeds 1 to 64 in
    the project's simulator, each of the 38 runs past 7 cycles at 1.176 ns and 17 at 1.000 ns
    came with sts_ins_ok low inside the run at the tile that the stalled stream's oldest insert
    targets, and ended at most 7 cycles after the last low cycle (run Ready bound condition).
    The 38-cycle run of sign-off's bench build (seed 63) was not traced, since the probe runs
    in the project's simulator, which draws another sequence from that seed.
  - The bench's tile status check after the prefill races the extract FIFOs' drain (run Grade
    mutant trace) and fails the clean design at 1.176 ns at some seeds: seed 2 in sign-off's
    bench build and seed 32 in the project's simulator (run Sustained random vertices).
  - A queue's empty flag stuck at 1, and the mark compare, cannot be seen at the top's ports;
    the unit testbench catches both. The bench's hot_tile, reset_with_full_queues and
    sleep_with_queued_inserts checks have not been seen to fail from their own phase.
  - Another mutant draw (signoff's `--seed 2`) caught 26 of 30 and 18 of 20 at the top in
    release 1.0, still above the bars; its survivors lie in the tile and the hubs and were not
    analysed. It was not run again for 1.1 or 1.2.
  - The sign-off command's DRC runs on 154 of the top's 768 windows.

## Since release 1.3

The 1 GHz grade has been laid out again with spare cells for fixes in metal alone, and its three
open layout items of release 1.3 are worked in the same layouts (run Grade spares). The locked top
bench now measures random vertices over a sustained window of 20,000 cycles, and that figure is
missed at both grades (section Targets and results, run Sustained random vertices). No release
number is given to this work.

One `make signoff` and `make handoff` of a clean checkout of commit 821f91f, with the locked bench
of the sustained window, took 220 minutes (run Sustained random vertices, section Whole sign-off):

- `pqs_tile` and `pqs_tile_1000`: SIGNOFF PASS.
- `pqs_top_eco` and `pqs_top_1000`: SIGNOFF OPEN on the two tool rows alone; `pqs_top`, the frozen
  release 1.1 top, OPEN with its gate simulation row as well.
- Every project check of both grades passed, and the hand-off views of both grades were written.
- The final DEFs of the 850 MHz tile, frozen top and ECO top came out byte for byte as in run
  Release 1.3, and all five final DEFs as on the working build. The sign-off figures equal those
  of runs Release 1.3 (850 MHz) and Grade spares (grade): grade top setup +17.6 ps, hold +10.8 ps,
  55.32 mW; ECO top +64.3 ps, +9.1 ps, 47.98 mW.
- Sign-off's bench runs seed 1, whose random-vertex figure passes: 6,800.1 Mops at 1.176 ns and
  7,998.5 at 1.000 ns. Over seeds 1 to 64 the goal is missed at a fifth to a third of the seeds;
  `signoff/pending` lists both misses as the project's own rows.
- The grade top's mutant draw now catches 28 of 30: the third survivor of run Grade spares is
  caught at seed 1 by the bench's 7-cycle ready-low check, which the longer window makes fire and
  which also fails the clean design at other seeds (row mutant-top-1000-19).

CI (`.ci/run` on a clean clone of 3f86743 with an empty HOME) ran all 12 steps in 25 minutes: 11
passed, and the grade's lock step failed only because that clone had no lock folder beside it; run
again with one there, it passed. The top bench's mutant step, whose random_vertices run is now
five times longer, takes 17 of the 25 minutes (run Sustained random vertices, section CI).

The Interface, the Specification and the Integration Notes now also state what the design does
in seven places where they said something else or left a case open: sts_count and sts_idle one
cycle later than the other tile outputs, inserts for full heaps, the one-bank case of an insert
with an extract behind it, a register access that a core reset meets, mem_rsp_ready after the
fence, stopping a clock, and the order of the two resets at power-up.

The grade's work since release 1.3:

- Spare cells (Sapele-PQS Spare Cells, 1 GHz Grade): clusters of ten gates and a flop with their
  own TIELO and TIEHI, added behind the clock tree. The tile holds 44 clusters (440 spares, 1.51%
  of its cell area), the top 87 (870 spares, 1.87%), one in each notch. Every logic cell lies
  within 17 um (tile) or 23 um (top) of every cell of a cluster. `make check-spares` judges each
  level, and `make handoff` lists the spares. The spares leak 0.63 uW a tile and 1.24 uW at the top
  at TT. The plan's rule that the wire to a cluster cost a small part of the +10 ps margin is not
  met: at x4 drive it costs 4.6 ps (tile) and 6.7 ps (top), because the 2% area bar allows no
  smaller D. The miss stands in `signoff/pending`.
- Flat timing of the insert ports is +13.1 ps (func) and +10.2 ps (func_off) at SS, against +5.3
  and +4.3 ps: the tile's insertion, which the top's clock balance reads, is now measured behind
  the notch's clock gate, and the balance steps finer.
- The grade top's global route ends with no overflow, and detailed routing is gated at 0 again:
  the rail vias of the M5 straps, whose pads crowded the spine's M4 tracks, are taken off the spine.
- The third mutant survivor of the grade's top is traced (run Grade mutant trace): the mutant
  acts at 1.0 ns too, and the bench does not check the register handshake's latency. Its row in
  `signoff/pending` gives the traced cause.

## 1 GHz grade

A second part runs the core clock at 1 GHz. The 1 GHz grade is the release 1.2 function laid
out again at 1.000 ns as two further levels, `pqs_tile_1000` and `pqs_top_1000`, with the same
RTL (the ECO's patch applied by make), testbench, floorplan, pins, grid and names
(Sapele-PQS 1 GHz Speed Grade, `doc/speed_grade_1000.rst`). `make GRADE=_1000 ...` builds its
levels in folders of their own from `flow/pqs_tile_1000/config.mk` and
`flow/pqs_top_1000/config.mk`, and `make signoff` runs both grades side by side. The grade is
released in release 1.3: its figures come from run Release 1.3, which rebuilt both grades'
layouts byte for byte as in runs Grade first layout and Grade first sign-off. What differs
between the grades, and what does not, stands in the specification (section Speed grades) and
the integration notes (section The 1 GHz grade).

| Target (run Release 1.3) | 1 GHz bar | 1 GHz grade | 850 MHz (release 1.2, rebuilt) |
|---|---|---|---|
| Verdicts | tile PASS; top PASS or OPEN on tool rows | tile SIGNOFF PASS; top SIGNOFF OPEN on the two tool rows alone | tile PASS, ECO top OPEN on the same rows |
| Setup at SS, routed and extracted | at least +10 ps (850 MHz: +30 ps) | tile +42.9 ps, top +22.9 ps | tile +66.1 ps, top +64.3 ps |
| Hold at FF | at least +5 ps | tile +9.6 ps, top +9.0 ps | tile +8.7 ps, top +10.4 ps |
| Port budgets | insert 545, extract 502, memory 451 ps, AHB 1.0 ns | met in every mode | 640, 590, 530 ps, 1.0 ns |
| Throughput, loads as in section Targets and results | 1,000 tile, 8,000 block, 7,991 random vertices | 1,000 and 8,000 Mops; random vertices over the sustained 20,000-cycle window **missed**: 7,976.5 to 7,999.1 Mops over seeds 1 to 64, under 7,991 at 18 (sign-off's seed 1 gives 7,998.5; run Sustained random vertices) | 850.3 and 6,802.7; random vertices 6,783.2 to 6,801.8, under 6,795.0 at 19 of 64 seeds |
| SLVT share | at most 28% of cells | tile 0%, top 4.74%, block 0.91% | 0% |
| Drop at peak power | tile 0.6%, top 1.8%, VDD_PQ 1.62% | tile 0.231%; top VDD 1.475%, VDD_PQ 0.985%, VSS 0.979% | tile 0.164%; top 1.269%, 0.866%, 0.784% (steady window) |
| Power at TT, steady window | recorded | 55.25 mW, 6.91 pJ per operation | 47.98 mW, 7.05 pJ (44.67 mW, 6.57 pJ over the whole run) |
| Top cells, hold buffers | at most 37,000 and 2,700 | 33,366 cells and 1,071 hold buffers (`make GRADE=_1000 top-buffer-report`) | 32,823 and 922 |
| Tile insertion, port registers | 212 ps and 25 ps at SS | 196.4 ps, top port registers within 15.2 ps | 250 ps and 30 ps bars |

Every project check of the grade passes (clamps, targets, clock, IR shares, notch, scan shift
through all 40 chains, four-state and power-down runs, flat timing in every mode, run Release
1.3), and the tile's timing against sign-off's timer agrees within 0.02 ps once
the layout tool times a gate's inputs on one net one by one, as sign-off's timer does; its
default reading, which times them as switching together, lies up to 5.0 ps below sign-off's
(run Grade tile timer comparison). Open for the grade:

- The grade top's mutant draw caught 27 of 30 in release 1.3 and 28 of 30 with the sustained
  window (run Sustained random vertices). The mutant that the window catches shortens register
  transfers by a fabric cycle at 1.0 ns (run Grade mutant trace), which the bench does not check;
  it is caught only by the 7-cycle ready-low check, which also fails the clean design at other
  seeds (row mutant-top-1000-19 in `signoff/pending`).
- The locked top bench has two weaknesses found by that trace: it does not check the latency of
  the register handshake, and its tile status check after the prefill passes on the unmutated
  design at seed 1 by less than one core cycle at 1.176 ns and fails from 1.18 ns.
- The grade's goal of 7,991 Mops for random vertices is missed over the bench's sustained window
  of 20,000 cycles (row random-vertices-sustained-1000 in `signoff/pending`, run Sustained random
  vertices): 7,976.5 to 7,999.1 Mops over seeds 1 to 64, under 7,991 at 18, for the 850 MHz
  part's cause, in the same cycles of the same RTL. Sign-off's seed 1 gives 7,998.5.
- In release 1.3, flat setup at SS was +4.3 ps on an insert port in func_off (+5.3 ps in func),
  below the grade's +10 ps, and the global route left one gcell edge a track over. Both are
  worked in the layouts since (section Since release 1.3).

## Targets and results

Each figure names its record in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | tile +66.1 ps, ECO top +64.3 ps (func_off; func +67.6 ps, release 1.1 +68.7 ps), routed and extracted | Release 1.2 |
| Hold at SS and FF | at least 0 | tile +8.7 ps (FF); ECO top +10.4 ps at FF, +9.1 ps at SS (func_off), as release 1.1 | Release 1.2 |
| Tile throughput | 850 Mops | 850.3 Mops: one operation offered every cycle, half of them inserts, heaps full and 400 entries in buckets, spill and refill traffic, 6,000-cycle window, seed 1 | Release 1.1 (tile bench, test=workload) |
| Block throughput | 6,800 Mops | 6,802.7 Mops with the inserts steered to four different tiles each cycle: prefill of 260 entries a tile, 4 inserts and 4 extracts offered every cycle, full heaps and spill traffic, 4,000-cycle window, seed 1 (seeds 1 to 5 in run Top workload over seeds), the same on the ECO's patched RTL | Release 1.2 |
| Block throughput, random vertices | 6,795.0 Mops in the bench, over a sustained window of 20,000 cycles | **Missed.** The same load with vertices drawn uniformly gives 6,783.2 to 6,801.8 Mops over seeds 1 to 64 in the sign-off command's bench build, under the goal at 19 seeds (6,776.5 to 6,801.8, 13 seeds, in the project's simulator); sign-off runs seed 1, which gives 6,800.1. The block is offered exactly what it can take, and a slot lost when streams meet at a tile whose insert queue is full (about two thirds) or when too few tiles hold entries to serve every extract stream (a third) is not made up. The figure counts cycles of the RTL, so only an RTL change moves it; the reference model misses the goal with 16- or 32-entry queues too. Row random-vertices-sustained in `signoff/pending` | Sustained random vertices |
| Cells per level | planned 27,000 a tile and 15,000 top, 231,000 for the block | tile 16,628 synthesized and 19,096 placed; top 25,416 and 32,807 in release 1.1, 32,823 after the ECO; block 185,591 placed | Release 1.2 |
| Top cells without taps, fill and decap | at most 37,000 (release 1.1) | 32,823 after the ECO (32,807 in release 1.1, 40,850 in release 1.0) | Release 1.2 |
| Top hold buffers | at most 2,700 (release 1.1) | 922, of which 878 from the hold repair of the routed layout; 5,417 in release 1.0 | Release 1.1, Top buffer overhead |
| Top global route | no overflow, detailed routing gated at 0 (release 1.1) | 0 gcells over, gate at 0 | Release 1.1 |
| ECO cells added and moved | at most 24 added, 0 moved, fill, taps and decap left out | 24 added (8 AO21, 8 AND2, 8 inverters), 8 removed, 0 moved | Release 1.2 |
| ECO nets rerouted | recorded, every other net named | 52: the 44 nets whose pins changed and the 8 old tile reset nets; the router touched no other | Release 1.2, Top ECO tile reset |
| Leaving scan with one pair of resets | no transfer after the reset but the fence read, tiles empty, correct traffic after | leave_scan passes on the ECO (RTL from three random starts, synthesized and final netlists from three random starts and all ones); fails on release 1.1 | Release 1.2 |
| Tile utilization over the L | 58% | 57.3% at floorplan, 59.0% placed | Tile first sign-off |
| Tile shape | L, 3:2 box, one quarter notched | 108.54 x 72.36 um, notch 54.27 x 36.18 um | Release 1.1 |
| Outline goals | tile at most 7,854.0 um2, top at most 73,604.6 um2 | 7,853.95 and 73,604.5 um2 | Release 1.1 |
| Channels and spine | at most 12 um | 11.94 to 11.95 um, spine 11.88 um | Release 1.1 (target check) |
| Scan chains | at most 1,500 flops | tile 1,484 to 1,485; top 1,328 to 1,330 (clk) and 94 (fabric_clk) | Release 1.1 (scan shift simulation) |
| SLVT share | at most 28% of cells | tile 0%, top 0% | Release 1.1 |
| Tile clock insertion at SS | at most 250 ps | 188.5 ps (sign-off's mean arrival) | Release 1.1 |
| Port registers from the mean arrival | within 30 ps | tile 7.4 ps, ECO top 13.7 ps (worst over modes and corners) | Release 1.2 |
| Static IR drop | 0.6% tile, 1.8% top (VDD_PQ at most 1.62% for the top's share) | tile 0.164%; ECO top VDD 0.964%, VDD_PQ 0.866%, VSS 0.633%, as release 1.1, over the whole workload run; over the steady window that sign-off now takes, VDD 1.269%, VDD_PQ 0.866%, VSS 0.784% | Release 1.2, Release 1.3 |
| Every tile output clamped | all 936 | 936, one AND2 each, on the always-on rail | Release 1.1 (clamp check) |
| Power-down and restart | no unknown, correct results | 3,404 inserts back, no unknown in 9,395 top flops | Release 1.1 (power-down simulation) |
| Line and branch coverage | 90% | 100% at both levels and on the ECO's patched RTL | Release 1.2 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 and 19, top 28 and 19, ECO top 28 and 19 | Release 1.2 |
| Power, workload at TT | none stated; at most 45.68 mW for release 1.1, within 1% of 44.67 mW for the ECO | 44.67 mW for the block after the ECO over the whole workload run, as in release 1.1, 10.21 mW of it in the top's own cells (11.21 mW in release 1.0); 47.98 mW (13.52 mW) over the steady window that sign-off now takes | Release 1.2, Release 1.3 |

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
| `make signoff` | both grades from the sources, in two lanes side by side whose whole sign-off runs take turns: the 850 MHz tile and release 1.1 top through their sign-off runs and own checks, then the ECO top (`make eco-final`) with its sign-off run and own checks (`make eco-project-checks`); the 1 GHz tile and top with theirs (`make grade-project-checks`); then each grade's hand-off files. About three to four hours (168 minutes in run Release 1.3, 220 in run Sustained random vertices) |
| `make eco-final` | the release 1.2 ECO on the routed release 1.1 top: the patched copy of the RTL and bench, its synthesis, the cones and the ECO stage, to GDS |
| `make handoff` | the hand-off views of the tile and the ECO top in `build/handoff/`, and of the 1 GHz grade's tile and top in `build/handoff_1000/`, as the Sapele-PQS Hand-off Views list them |
| `make checks`, `make sim-scan sim-xcheck sim-powerdown`, `make flat-timing` | the project's own checks of what sign-off does not judge, among them the notch check that stands in for the two bounding-box checks |
| `make pictures`, `make top-ir-map` | the layout pictures and the drop map of a supply in `doc/images/` |
| `make GRADE=_1000 check-spares` | the spare check of the 1 GHz grade's tile and top on their final layouts (`make check-spares-case` for its bad cases) |
| `make seed-sweep`, `make seed-sweep-signoff`, `make probe-ready-low` (each with `GRADE=_1000` too), `make steering-depth` | the top bench's random_vertices run over seeds 1 to 64 in the project's simulator and in the sign-off command's bench build, the trace of its ready-low runs against the target tile's flags (`make probe-ready-low-case` for its bad and good cases), and the reference model's sustained window at three queue depths (runs Sustained random vertices and Ready bound condition) |
| `make top-buffer-report` | the cells that the top's layout adds to its synthesized netlist, by stage and by the paths and nets that needed them |

Items that are not met yet stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derived
  sizes and margins
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/eco_tile_reset.rst`: the reviewed plan of the release 1.2 ECO
- `doc/integration.rst`: notes for chip integration
- `doc/handoff.rst`: the hand-off views, the command that makes each and the run behind it
- `doc/speed_grade_1000.rst`: the plan of the 1 GHz grade, with its derived budgets
- `doc/spare_cells.rst`: the reviewed plan of the 1 GHz grade's spare cells and how a fix in metal
  alone uses them
- `doc/insert_queues.rst`: the reviewed plan for the per-tile insert queues in the top (design
  review item 21), its throughput model (`make steering-model`) and what the build made of it
- `doc/protocol_model.rst`: the model checking of the spill and refill protocol
- `runs/index.rst`: the run table and run records
