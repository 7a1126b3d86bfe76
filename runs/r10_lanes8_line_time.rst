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
binds. Neither the RTL nor the locked testbench was changed. The failure stays open for a decision on
the RTL or on the check.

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
   * - Line time
     - 270.0
     - 269.91 mean

The miss at group 0 comes from the line start, before which the fetch cannot read for the line, and the
others from the two places where dx crosses zero upward and the window jumps by two words. Each miss costs
one cycle, not the five of the plan. On the ``limits`` copy, whose panels stress the coverage, the model's
walk stalls came within 2 cycles of the trace on 17 of 18 lines, and its further passes matched on every
line.

.. list-table::
   :header-rows: 1

   * - Line time, 8 lanes
     - Plan budget
     - Counted on ``workload_lanes8``
   * - Groups of 8 pixels
     - 256
     - 256
   * - Plane-buffer loop, bank rotation and line handshake
     - 4
     - 10
   * - List walk stalls
     - 8
     - 0
   * - Extra cycles for crossed pixels
     - 6
     - 0
   * - Window misses
     - 6
     - 4
   * - Total
     - 280
     - 270

The fetch therefore fits the budget of 280 cycles with 10 to spare, and the specification's section "Line
time" now has this table beside the four-lane one. The clamp window is three strip words a row from the
word of the leftmost source at both lane counts, which the RTL does.

What failed or went unchecked
-----------------------------

- The ``line_budget`` run at 8 lanes fails, as above.
- Coverage and mutants at this level did not run. Sign-off stops them because the ``line_budget`` run
  fails with no mutant on
  (``signoff run signoff/windward_x8.toml -j 6 --only lock,design,bench,coverage,mutants``). A trial from a
  copy of the repository whose design file leaves that run out gave 99.30% of lines and 98.59% of
  branches, and 27 of 30 mutants with 20 of 20 in control logic. The survivors were the apply stuck at 1
  in the sequencer, which the ``line_budget`` run catches with 4 lanes, and the same two sites in
  ``coverage_walk`` and ``coverage_slot`` that survive with 4 lanes. Their equivalence at 8 lanes was not
  shown. These figures are not the level's.
- The model's loop costs (3, 14, 2 and 1 cycles) and the slice setup's 11 cycles are taken from the trace
  and matched to the RTL's stages, not derived gate by gate. The model leaves out the extra rounds where
  the slices of a group share a cell column, the waits of the copy pass and the limit of 24 cells, and it
  follows the fetch with the loader always ready and empty window stages at each line start.
- The 4-lane cases are unchanged, and ``python3 model/gen_vectors.py --check`` passes on all of them and
  on the new folder.
