Ready bound condition
=====================

The Sapele-PQS Interface (section Insert streams) bounds a run of insN_ready low to 7 cycles
while the target tile's sts_ins_ok and op_ready stay high, and it counted that condition from
two cycles before the run. The Specification (section Dispatcher and credits) counted its
bounds from two cycles before as well. Both now count four cycles before the first cycle with
ready low at the tile's ports. This run traced the top bench's long ready-low runs again
against that condition, with the stalled stream's target tile in the trace. The RTL, bench,
constraints and layouts did not change.

Where the four cycles come from
-------------------------------

Read from the RTL and the reference model:

- A tile's status reaches the dispatcher through two registers, the notch's and the relay's
  (pqs_top, the status paths through pqs_notch and pqs_hub), so the dispatcher sees in cycle
  t what the tile's ports showed in cycle t - 2. The reference model has the same two status
  registers (STATUS_REGISTERS).
- In a cycle in which the dispatcher sees sts_ins_ok or op_ready low, the tile cannot take an
  insert, and the deferral flag is cleared for the next cycle (pqs_dispatcher, deferred <=
  can_insert & extract_take). The tile may then yield to an extract, so it goes two cycles
  without an insert instead of one.
- The reference model judges a run against 7 cycles only if the dispatcher saw the head's tile
  able to take inserts in the run and in the two cycles before it (ready_lookback of 2), and
  its check test_ready_bound_needs_the_status_high_before_the_run shows a run of 9 cycles when
  those two cycles are left out.

Two dispatcher cycles before the run are four cycles before it at the tile's ports.

Commands
--------

At the commit that added this record, on the working build:

- ``make probe-ready-low PROBE_SEEDS=1-64 SWEEP_JOBS=11 SWEEP_CPUS=1-11``, and the same with
  ``GRADE=_1000``: random_vertices at seeds 1 to 64 in the project's simulator from the probe
  copy of the bench (``tests/probes/ready_low.patch``), which now prints, with each cycle of a
  run past 7 cycles, the tile that the stream's oldest insert targets (``head_tile``).
  ``scripts/ready_low_trace.py`` now explains a run only by that tile's own flags, low in the
  run or in the four cycles before it, with the run ending at most 11 cycles after the last
  low cycle.
- ``make probe-ready-low-case``: the bad case (a run with every flag high, one with only another
  tile's flag low, one whose tile was last low five cycles before the run) is refused with three
  faults, and a good case (a run whose tile was low four cycles before, and one ending 11 cycles
  after its tile's last low cycle) passes.
- ``signoff run signoff/NAME.toml --only placement,macros`` for pqs_top, pqs_top_eco and
  pqs_top_1000 on their final layouts in the working build, each with its own --out, to try
  the bounding-box rows again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Seeds with a run past 7 cycles
     - Runs past 7 cycles
     - Longest
     - Explained by the target tile's flags
     - Cycles from the last low cycle to the run's end
   * - 1.176 ns
     - 16 of 64
     - 38
     - 16 cycles
     - 38
     - at most 7
   * - 1.000 ns
     - 8 of 64
     - 17
     - 18 cycles
     - 17
     - at most 7

In every one of these runs the target tile's sts_ins_ok was low inside the run itself; op_ready
was high in every traced cycle at both clocks. No run had its last low cycle before the run's
first cycle, so these runs exercise neither the two cycles nor the four cycles before a run, and
the probe does not show that four cycles are needed. The counts and seeds are those of run
Sustained random vertices, which read any tile's flags: reading the target tile's alone
explains the same runs.

The bounding-box rows failed as before with sign-off 1.6d: 264 placement faults at each top,
and 81,408 (pqs_top), 81,425 (pqs_top_eco) and 83,093 (pqs_top_1000) overlaps, all on the
tiles' notches. The rows in signoff/pending stand.

Not run
-------

- The run of 38 cycles in the sign-off command's bench build (seed 63 at 1.176 ns) was not
  traced, since the probe runs in the project's simulator, which draws another sequence from
  that seed.
- No bench was changed: the locked bench still checks 7 cycles without the condition.
- No run was made in which a tile's flags are low only in the four cycles before a run of
  ready low; the figure of four rests on the two status registers and the model's rule above.
