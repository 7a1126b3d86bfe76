R10: line time at 8 lanes, counted and measured
===============================================

The eight-lane block (``windward_x8``) is the same RTL with ``WINDWARD_LANES=8``. The model now writes an
8-lane copy of every case but the workload into ``tests/cases/lanes8`` and counts, for each line of a case,
the events that cost line time at 8 lanes (``model/line_time.py``). This run compares those counts with the
bench at 8 lanes and rebuilds the line-time table of the specification for 8 lanes.

Bench at 8 lanes
----------------

Every run of ``designs/windward_x8.json`` ran in the simulator with the lane define, as the bench script
runs them, and then in sign-off
(``signoff run signoff/windward_x8.toml -j 4 --only lock,design,bench``). Ten of the eleven runs pass and
every plane word of all eleven matches the model. The ``line_budget`` run fails its check of single lines::

    FAIL  bench        14 of 15 items passed, 37 s
            fail run/test=line_budget,cases=lanes8: BENCH FAIL: line 22 took 272 cycles, the budget without
            crossings and misses is 268 (line_budget, 158348.0 ns), after: 10752 words in 42 lines match the
            model, STATUS 0x00, 24550 clk cycles
    figures: bench_lanes=8 bench_line_cycles=270

The workload run printed ``line time 269.91 cycles mean over lines 5 to 69, shortest 264, longest 276`` and
``FIGURE line_cycles 270``, so the goal ``bench_line_cycles / 280 <= 1.0`` holds at 0.964.

Cause of the ``line_budget`` failure
------------------------------------

A trace of the RTL on the 8-lane copy of the case shows no window miss, no walk stall and no further pass
in any line, as the case intends. The time is set by the plane-buffer loop. Warp line ``y`` starts one cycle
after the output of line ``y-2`` is sent. From the warp start to the output start of the same line takes
273 cycles, and the output takes 258, so each pair of lines takes 532 cycles. The loop fixes that sum but
not how it is split between the two lines:

.. list-table::
   :header-rows: 1

   * - Lines
     - Line times (cycles)
     - Mean
   * - 2 to 19, before the apply
     - 268, 264, 268, 264, ...
     - 266
   * - 20, the apply (left out of the check)
     - 281
     -
   * - 21 to 39, after the apply
     - 260, 272, 260, 272, ...
     - 266

The apply at line 20 restarts the warp's interpolator, and warp line 20 takes 272 cycles instead of 259.
That delays one of the two interleaved chains and moves the split for the rest of the panel, so every
other line then takes 272 cycles against the limit of 268. The case data does not cause it: any parameter
apply, and any stall, moves the split. With 4 lanes the output needs 258 of 520 cycles and the loop never
binds. Neither the RTL nor the locked testbench was changed in this run.

Fix
---

Commit 19f69a4 changed the sequencer at 8 lanes alone (see "Sequencer" in the note "Unit pipelines"). Warp
line ``y`` may now also start once the output of line ``y-2`` has run 240 enabled cycles, because the corner
turn's first write of line ``y`` then still lands after the last read of line ``y-2`` from the single-port
plane buffer. The loop then allows two lines in 514 cycles, so it no longer sets the pace, and the coverage
does at 264 cycles a line plus its misses and stalls. With 4 lanes the sequencer keeps the old condition.

.. list-table::
   :header-rows: 1

   * - Run, 8 lanes
     - Before 19f69a4
     - After
   * - ``workload``, mean over lines 5 to 69
     - 269.91 (264 to 276), ``FIGURE line_cycles 270``
     - 268.02 (268 to 269), ``FIGURE line_cycles 269``
   * - ``line_budget``, lines 5 to 39 without the apply
     - 264 and 268, then 260 and 272, fails at line 22
     - 264, and 260 at line 21, passes
   * - ``line_budget``, apply line 20 (left out)
     - 281
     - 277
   * - ``line_budget_shift`` (new), lines 5 to 39 without the apply
     - \-
     - at most 264, passes
   * - Bench runs passed
     - 10 of 11
     - 12 of 12

The model now predicts each line from the coverage's period, 256 + 8 cycles plus walk stalls, further
passes and the misses of the warp line, and checks that the loop leaves that time free. It gives 268.0
cycles a line on ``workload_lanes8`` and 264 on both line budget cases, as the bench measured.

Counts and line time
--------------------

The model follows the warp fetch cycle by cycle (four slots by word address modulo 4, one read a cycle,
the read issue for the oldest group with a word missing, and the miss prediction two cycles ahead). It
counts walk stalls from the reads of each bucket with the skip cache, and further evaluator passes from the
crossings of each lane. On ``workload_lanes8`` it gives, for every line from 5 to 69:

.. list-table::
   :header-rows: 1

   * - Event
     - Model
     - RTL trace
   * - Window misses, cycles a line
     - 4, at groups 0, 85, 87 and 176
     - 4, at the same groups
   * - Walk stalls
     - 0
     - 0
   * - Further passes
     - 0
     - 0
   * - Extra rounds of a group (not modelled)
     -
     - 0
   * - Coverage line, start to done
     - 267
     - 267
   * - Line time, loop before 19f69a4
     - 270.0
     - 269.91 mean
   * - Line time, coverage after 19f69a4
     - 268.0
     - 268.02 mean

The miss at group 0 comes from the line start, before which the fetch cannot read for the line, and the
others from the two places where dx crosses zero upward and the window jumps by two words. Each miss costs
one cycle, not the five of the plan. On the ``limits`` copy, whose panels stress the coverage, the model's
walk stalls came within 2 cycles of the trace on 17 of 18 lines, and its further passes matched on every
line.

.. list-table::
   :header-rows: 1

   * - Line time, 8 lanes
     - Plan budget
     - Counted on ``workload_lanes8``, before 19f69a4
     - After 19f69a4
   * - Groups of 8 pixels
     - 256
     - 256
     - 256
   * - Bank rotation and line handshake (before 19f69a4 with the plane-buffer loop)
     - 4
     - 10
     - 8
   * - List walk stalls
     - 8
     - 0
     - 0
   * - Extra cycles for crossed pixels
     - 6
     - 0
     - 0
   * - Window misses
     - 6
     - 4
     - 4
   * - Total
     - 280
     - 270
     - 268

The fetch therefore fits the budget of 280 cycles, with 10 to spare before the fix and 12 after it, and
the specification's section "Line time" now has this table beside the four-lane one. The clamp window is three strip words a row from the
word of the leftmost source at both lane counts, which the RTL does.

Shifted-grid case and sign-off
------------------------------

With the bench passing, sign-off ran coverage and mutants at the level. Mutant 17 survived
(``warp_fetch``, the ``tag_valid_q`` term of ``present[2][1]`` stuck at 0). It predicts a miss for every
group that needs word 1 of its window, which doubles the workload's line time (520.06 cycles a line) while
every word matches, and no run bounded the line time with a grid that needs a second word. The new 8-lane
case ``line_budget_shift`` has the records and switch of ``line_budget`` over a grid that moves every
source 2.5 pixels to the left. Its run passes on the RTL with the same line times as ``line_budget``
(264 cycles a line, 277 at the apply and 260 at line 21), and fails on a copy of ``warp_fetch.sv`` with that
term stuck at 0::

    BENCH FAIL: line 5 took 520 cycles, the budget without crossings and misses is 268 (line_budget, 227148.0 ns)

The level's bench now has 12 runs, and sign-off
(``signoff run signoff/windward_x8.toml -j 6 --only lock,design,bench,coverage,mutants``) gave::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 451 s
            note: survivor 10 (all): rtl/coverage_walk.sv:341: ... u_coverage.u_walk.stop_found_q
            note: survivor 31 (all): rtl/coverage_slot.sv:70: ... g_edge[1].clear_lanes (Yosys's $ge, pin B, bit 1 of 4)
    figures: bench_lanes=8 bench_line_cycles=269

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lines covered
     - 99.30% (1983 of 1997)
   * - Branches covered
     - 98.60% (772 of 783)
   * - Mutants caught, all modules
     - 28 of 30 (93.3%), one more proved equivalent and one set aside by rule
   * - Mutants caught, control logic
     - 20 of 20
   * - Simulation time of the 12 runs
     - 9.7 s

Mutant 17 is now caught by the ``line_budget_shift`` run. The survivors 10 and 31 change the same sites
as survivors 11 and 30 of the four-lane level, and the specification's section "Surviving mutants" shows
why they change no output at 8 lanes either.

What failed or went unchecked
-----------------------------

- Before commit 19f69a4 the ``line_budget`` run at 8 lanes failed, as above. It passes since.
- The model's loop and fetch costs (240 + 1, 3 and 14 cycles), the coverage's 7 + 1 cycles of handshake
  and the slice setup's 11 cycles are taken from the trace and matched to the RTL's stages, not derived
  gate by gate. The model leaves out the extra rounds where the slices of a group share a cell column, the
  waits of the copy pass, the limit of 24 cells and the interpolator restart of an apply (277 and 260
  cycles at lines 20 and 21 of both line budget cases against its 264), and it follows the fetch with the
  loader always ready and empty window stages at each line start.
- The equivalence of survivors 10 and 31 rests on the argument in the specification. The sign-off's own
  proof gave no answer on them within its time limit.
- The 4-lane cases are unchanged, and ``python3 model/gen_vectors.py --check`` passes on all of them and
  on the 8-lane folder.
