Sustained random vertices
=========================

The locked top bench now measures its random_vertices run over a sustained window of 20,000
cycles (RANDOM_WINDOW_CYCLES), where it measured 4,000 before, with the goal of 6,795.0 Mops
unchanged. The 1 GHz grade's locked goal bench_mops_random of at least 7,991 reads the same run at
1.000 ns. The sign-off command runs the bench at seed 1 alone, so this run measured the figure
over 64 seeds at both clocks, traced where the slots go, and judged the runs of insN_ready low
that the longer window shows. The RTL, constraints and layouts did not change.

Load
----

As the bench's steady_workload task gives it, at every seed: BUCKET_SHIFT 12 and REFILL_LOW
96, a prefill of 260 entries a tile made with the consumers stalled, then 4 inserts
and 4 extracts offered every cycle, inserts with vertices drawn uniformly from the 18-bit space
and random keys, every extract stream ready, memory latency 24 cycles with mem_req_ready high in
95% of cycles, so full heaps and spill traffic throughout. The window opens 500 cycles after the
steady traffic starts and lasts 20,000 cycles. The bench draws every random choice from +seed,
so a seed's figure is the same on the RTL and on the gate netlists (the sign-off command's gate
simulation of seed 1 printed 6,800.1 Mops from every start on the synthesized 850 MHz top, as
on the RTL).

Commands, on the working build: the sweeps at commit 821f91f, the probe at 3386dfc and the
model at the commit that added this record (which changed neither the RTL nor the bench):

- ``make seed-sweep`` and ``make seed-sweep-signoff``, each with ``GRADE=_1000`` too: seeds 1 to
  64 of random_vertices on the RTL, in the project's simulator and in the sign-off command's own
  bench build (Verilator), which draw different sequences from one seed. The grade runs its
  patched RTL and bench at 1.000 ns. Each writes ``build/sweep*/*/sweep.csv``.
- ``make probe-ready-low PROBE_SEEDS=1-64``, with ``GRADE=_1000`` too: the same runs in the
  simulator from a probe copy of the bench (``tests/probes/ready_low.patch``) that prints the
  tiles' sts_ins_ok and op_ready, judged by ``scripts/ready_low_trace.py``. The probe draws no
  random number, and its figures equalled the unpatched runs at every seed.
- ``make steering-depth``: the reference model's top steering over the same window at seeds 1
  to 16, with the RTL's 8-entry insert queues and, as a probe of a design change, with 16 and 32.

Results
-------

.. list-table:: random_vertices over seeds 1 to 64, 20,000-cycle window
   :header-rows: 1

   * - Clock, simulator
     - Mops, min to max
     - Median
     - Under the goal
     - Lost slots, median (max)
     - Runs of ready low past 7 cycles
   * - 1.176 ns, sign-off's bench build
     - 6,783.2 to 6,801.8
     - 6,797.7
     - 19 of 64 (goal 6,795.0)
     - 118 (459)
     - 14 seeds, up to 38 cycles
   * - 1.176 ns, project simulator
     - 6,776.5 to 6,801.8
     - 6,798.1
     - 13 of 64 (goal 6,795.0)
     - 110 (617)
     - 16 seeds, up to 16 cycles
   * - 1.000 ns, sign-off's bench build
     - 7,976.5 to 7,999.1
     - 7,994.8
     - 18 of 64 (goal 7,991)
     - 105 (470)
     - 6 seeds, up to 22 cycles
   * - 1.000 ns, project simulator
     - 7,975.6 to 7,998.9
     - 7,993.4
     - 21 of 64 (goal 7,991)
     - 132 (487)
     - 8 seeds, up to 18 cycles

The window holds 160,000 operation slots, so the goal of 6,795.0 lets 176 go unused (0.11%), and
7,991 at 1.000 ns lets 180. Seed 1, which sign-off runs, gives 6,800.1 Mops (61 slots lost) at
1.176 ns and 7,998.5 (30 lost) at 1.000 ns in the sign-off command's build, and passes at both.
In the 4,000-cycle window of release 1.3 the same seed gave 6,801.7 and 7,999.8.

The goal is missed: a fifth to a third of the seeds fall under it at both clocks.

Where the slots go
------------------

Over the 64 seeds of the sign-off command's build at 1.176 ns, 69% of the lost slots are insert
stalls (stream cycles with insN_valid high and insN_ready low) and 31% extract gaps (stream
cycles with a sink ready and no entry); the simulator and the 1.000 ns sweeps give 67 to 69% and
31 to 33%. Almost every stall is shared: another stream presents an insert for the same tile or
holds one. Seeds at which some tile held 10 entries or fewer outside memory during the window
lost 173 slots on average, the others 52 (sign-off's build, 1.176 ns; 146 against 49 in the
simulator).

The block is offered exactly what it can take: 8 operations a cycle on 8 tiles that take one
each. A slot that a tile cannot use, because its insert queue is full while the streams meet
there or because too few tiles hold entries to serve every extract stream, is not made up later.
Over 4,000 cycles after the prefill such stretches are rare; over 20,000 they add up, and more so
at seeds where the uniform draw lets a tile run low.

The reference model (``make steering-depth``, 16 seeds) gives the same picture, and shows that
deeper queues alone do not meet the goal:

.. list-table:: Reference model, random vertices, 20,000-cycle window, seeds 1 to 16
   :header-rows: 1

   * - Insert queue
     - Mops, mean (min to max)
     - Insert stalls, mean
     - Extract gaps, mean
   * - 8 entries, mark 4 (the RTL)
     - 6,794.9 (6,783.9 to 6,801.2)
     - 117
     - 67
   * - 16 entries, mark 8
     - 6,797.8 (6,791.0 to 6,802.7)
     - 18
     - 98
   * - 32 entries, mark 16
     - 6,798.6 (6,792.6 to 6,802.7)
     - 0
     - 97

Deeper queues remove the stalls, but the extract gaps stay, and the worst seed stays under
6,795.0. The figure counts cycles of the frozen RTL, so no constraint or layout change moves it.
Meeting the goal at every seed needs a change of the RTL that also keeps enough tiles able to
serve the extract streams; none was worked out, since the RTL is frozen and locked.

Runs of insN_ready low
----------------------

The bench fails a run in which any insN_ready stays low for more than 7 cycles in a row. The
Sapele-PQS Specification (section Dispatcher and credits) gives that bound only while
sts_ins_ok and op_ready stay high at the tiles from two cycles before. At 1.176 ns 14 seeds of
the sign-off command's build and 16 of the simulator fail that check; at 1.000 ns, 6 and 8. In
the probe over seeds 1 to 64 in the simulator, every one of the 38 runs past 7 cycles at 1.176
ns (16 seeds, up to 16 cycles) and the 17 at 1.000 ns (8 seeds, up to 18 cycles) came with some
tile's sts_ins_ok low in the run or the two cycles before it, and ended within 9 cycles of the
last such cycle. The trace reads any tile's flags, not only those of the tile that the stalled
stream's head targets, so these runs are consistent with the bound and not proven to follow it.
The run of 38 cycles in the sign-off command's build (seed 63) was not traced, since the probe
runs in the project's simulator, which draws another sequence from that seed. Run Ready bound
condition traced the same runs again, reading the flags of each stalled stream's target tile.

Prefill status check
--------------------

At seed 2 in the sign-off command's build and seed 32 in the simulator, both at 1.176 ns, the
clean design fails the bench's tile status check after the prefill ("prefill: tile 0 count 126,
expected 127"). Run Grade mutant trace found that check to race the extract FIFOs' drain, which
a seed's fabric clock offset decides; it was not traced again at these seeds.

Whole sign-off
--------------

``make signoff`` and ``make handoff`` ran on a clean clone of commit 821f91f with its own empty
build folder, from 08:37 to 12:18 (220 minutes; the seed sweeps and the probe above ran on the
working build beside it for part of that time). Both lanes ended with exit 0, so every project
check of both grades passed, and the hand-off views of both grades were written.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Power (mW), IR drop
     - Mutants
   * - pqs_tile
     - SIGNOFF PASS
     - +66.1, +8.7
     - 4.31, 0.164%
     - 30 of 30, 19 of 20
   * - pqs_top (frozen release 1.1)
     - SIGNOFF OPEN: placement, macros, gatesim (its pending rows)
     - +64.3, +9.1
     - 47.98, 1.269%
     - 28 of 30, 19 of 20
   * - pqs_top_eco
     - SIGNOFF OPEN: placement, macros (the two tool rows)
     - +64.3, +9.1
     - 47.98, 1.269%
     - 28 of 30, 19 of 20
   * - pqs_tile_1000
     - SIGNOFF PASS
     - +41.6, +9.0
     - 4.90, 0.229%
     - 30 of 30, 19 of 20
   * - pqs_top_1000
     - SIGNOFF OPEN: placement, macros (the two tool rows)
     - +17.6, +10.8
     - 55.32, 1.592%
     - 28 of 30, 19 of 20

The configuration variants that run the locked crossing run's gate simulation on the ECO top
and the grade's top passed (design, bench and gatesim). Every random_vertices gate simulation
gave the RTL's figure: 6,800.1 Mops from all four starts on the synthesized and the final
netlists of pqs_top, and 7,998.5 on the grade's. The final DEFs of pqs_tile, pqs_top and
pqs_top_eco equal those of run Release 1.3 byte for byte (SHA-1 4e385bdc, 6a07b1f0 and
780e9032), and all five equal the working build's, which ran the same flow from the same commit
beside it. The figures above are those of runs Release 1.3 and Grade spares.

The grade top's draw caught 28 of 30 mutants, against 27 in run Grade spares. Mutant 19, which
clocks the first stage of the register request's synchronizer on the falling edge of clk, is
caught in random_vertices at seed 1: run from the sign-off command's mutant build with
``+signoff_mutant=19``, it gives 7,992.9 Mops and a run of ins1_ready low of 8 cycles, which the
bench's 7-cycle check fails. That check fails the clean design at other seeds, so the catch is
not a test of what the mutant changes (row mutant-top-1000-19).

CI
--

``.ci/run`` on a clean clone of commit 3f86743 with an empty HOME, started near the end of the
whole sign-off, ran its 12 steps in 1,501 s: 11 passed. The step "1 GHz grade lock check" failed
because that clone stood in a folder with no lock beside it, so the command found nothing to
compare and a run that judges nothing fails. Run again in the same
clone with the lock copied beside it, the step passed (3 of 3 items at each grade). The step "top
bench, coverage and mutants" took 1,024 s, most of the run, since every mutant's random_vertices
run is now five times longer.

Outcome
-------

The sustained figure is listed as a miss: in ``signoff/pending`` (rows random-vertices-sustained
and random-vertices-sustained-1000), the README's targets and grade tables and the Sapele-PQS
Specification, section Verification. The sign-off verdicts do not change, since seed 1 passes (section Whole sign-off).
