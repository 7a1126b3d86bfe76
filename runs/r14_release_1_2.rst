R14: release 1.2, sign-off of both levels from a clean checkout
===============================================================

A fresh clone of commit 9267e94 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_WHOLE_JOBS=8`` with an empty ``HOME``, at 8 threads for the layout. It built ``windward`` and then
``windward_x8`` from the RTL to GDS, and ran the whole sign-off with the release bars, the project's checks,
both equivalence proofs, the views and the timing under both cell Liberty revisions on each, one level after
the other. The run took 152 minutes, about an hour of it for ``windward``.

While the derivative's flow ran, the clone was fast-forwarded to commit 2132804, which adds the shift mode at
the typical corner to the timing sessions and lists the proof tools in the tools notes, and after the run to
commit cecc772, which adds one path class to ``make paths``. Neither touches a file that synthesis, the flow
or sign-off reads. The derivative's twelve timing sessions came from the new list, and ``windward``'s two new
sessions ran in the same checkout after its level had finished. Commit cecc772 is release 1.2.

Both levels ended in SIGNOFF PASS with the lock and the record checks judged and nothing left out:

::

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow rebuilt both layouts exactly: ``windward``'s final DEF is release 1.1's (sha256 ea03f5d3), the
first whole ``make signoff`` of ``windward`` since the flow became a shared library with a folder a level, and
the derivative's is R13's (sha256 bffc9bf8). The GDS files (sha256 1f1f95ea and d9e2591a) carry the time of
writing in their header, so their sums change from run to run. The synthesized netlists have sha256 7646646a
and 7f5152fb. The derivative's record check compared every figure against R13's row of
``runs/signoff.csv``, and its goals check judged the locked die area (``die_area_um2: 4.9187e+06 (at most
4.919e+06)``), the lane count and the line time. The sign-off excerpts that ``scripts/signoff_excerpt.py``
wrote into each level's views in this run, with every check, note and figure, are kept in
``runs/r14/windward_signoff.txt`` and ``runs/r14/windward_x8_signoff.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windward``, R08 (release 1.1)
     - ``windward``, R14
     - ``windward_x8``, R13
     - ``windward_x8``, R14
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.424 / +2.297 / +2.582
     - +0.424 / +2.297 / +2.582
     - +0.361 / +2.146 / +2.519
     - +0.361 / +2.146 / +2.519
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.335 / +0.196 / +0.110
     - +0.335 / +0.196 / +0.110
     - +0.304 / +0.183 / +0.109
     - +0.304 / +0.183 / +0.109
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +17.824 / not recorded / +21.516
     - +17.824 / +20.187 / +21.516
     - +17.461 / not recorded / +21.260
     - +17.461 / +19.896 / +21.260
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.335 / not recorded / +0.110
     - +0.335 / +0.196 / +0.110
     - +0.304 / not recorded / +0.109
     - +0.304 / +0.183 / +0.109
   * - Clock skew, port skew (ns), latency (ns), clock slew (ps)
     - 0.199, 0.093, 2.07, 71
     - 0.199, 0.093, 2.07, 71
     - 0.222, 0.096, 1.86, 55
     - 0.222, 0.096, 1.86, 55
   * - Placed cells, utilization
     - 100,927, 61.91%
     - 100,927, 61.91%
     - 138,246, 62.09%
     - 138,246, 62.09%
   * - Synthesized cells, registers
     - 81,084, 13,399
     - 81,084, 13,399
     - 115,035, 15,823
     - 115,035, 15,823
   * - Die (um), area (um2)
     - 3481.44 x 1179.36, 4,105,871
     - 3481.44 x 1179.36, 4,105,871
     - 3816.00 x 1288.98, 4,918,748
     - 3816.00 x 1288.98, 4,918,748
   * - Cell area (um2), wire length (m), slow wire capacitance (pF)
     - 1,683,756, 5.17, 854.9
     - 1,683,756, 5.17, 854.9
     - 2,189,701, 7.07, 1173.1
     - 2,189,701, 7.07, 1173.1
   * - Power on the workload (mW), static IR drop
     - 81.72, 0.08% (0.95 mV)
     - 81.72, 0.079% (0.95 mV)
     - 118.12, 0.087% (1.05 mV)
     - 118.12, 0.087% (1.05 mV on VSS)
   * - Line time on the workload (cycles), ratio
     - 520, 0.970
     - 520, 0.970
     - 269, 0.961
     - 269, 0.961
   * - DRC (main rules), LVS, router violations, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Coverage, lines and branches
     - 99.30%, 98.59%
     - 99.30%, 98.59%
     - 99.30%, 98.60%
     - 99.30%, 98.60%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 11 and 30)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 10 and 31)
   * - ``rtl`` check, compare points on random cycles
     - 984 of 42,655
     - 984 of 42,655
     - 1,623 of 49,927
     - 1,578 of 49,927

Every figure of both levels equals its earlier run's, as the identical DEF files lead one to expect. The one
difference is the derivative's count of ``rtl`` compare points left to random cycles, 1,578 against R13's
1,623 on the same netlists.

Own checks and equivalence
--------------------------

In the same ``make``, on each level:

::

    windward     XCHECK PASS: 6075 samples of the control outputs, none unknown (8 beats taken, 421 plane words, 399 ring bytes)
    windward_x8  XCHECK PASS: 6075 samples of the control outputs, none unknown (8 beats taken, 798 plane words, 399 ring bytes)

on the RTL and on the synthesized netlist, and:

::

    windward     13399 flops in 16 chains, 1906 clk and 268 ring_clk shift cycles      check_scan: PASS
    windward_x8  15823 flops in 16 chains, 2230 clk and 268 ring_clk shift cycles      check_scan: PASS
    windward     check_utilization: PASS, 61.91% is within the limit of 62.50%
    windward_x8  check_utilization: PASS, 62.09% is within the limit of 62.50%
    both         check_clock_tree: PASS
    both         check_floorplan: PASS (0 violations)

Both equivalence proofs ended ``EQUIVALENT (exit 0)`` at each level: the synthesized netlist against the
RTL (mode replace, registers free) and the final netlist against the synthesized one (mode strict, register
by register), both with ``scan_en`` held at 0. ``make views`` wrote every view of each level, and its
sign-off excerpt read verdict PASS.

Timing under both cell Liberty revisions
----------------------------------------

``make timing-revisions`` on each final layout, with sign-off's own parasitics, slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``windward``, 0.1.3
     - ``windward``, 0.1.4
     - ``windward_x8``, 0.1.3
     - ``windward_x8``, 0.1.4
   * - ``func`` slow, setup / hold
     - +0.423 / +0.335
     - +0.228 / +0.298
     - +0.360 / +0.304
     - +0.199 / +0.268
   * - ``func`` typical
     - +2.297 / +0.196
     - +2.268 / +0.151
     - +2.146 / +0.183
     - +2.108 / +0.155
   * - ``func`` fast
     - +2.582 / +0.110
     - +2.553 / +0.082
     - +2.519 / +0.109
     - +2.486 / +0.087
   * - ``shift`` slow
     - +17.828 / +0.335
     - +17.787 / +0.298
     - +17.464 / +0.304
     - +17.371 / +0.268
   * - ``shift`` typical
     - +20.188 / +0.196
     - +20.156 / +0.151
     - +19.897 / +0.183
     - +19.825 / +0.155
   * - ``shift`` fast
     - +21.518 / +0.110
     - +21.473 / +0.082
     - +21.260 / +0.109
     - +21.204 / +0.087

Both ended ``PASS 12 sessions, no negative slack``. Revision 0.1.3 is the platform's copy that sign-off
reads, and its figures match sign-off's within 4 ps. The typical corner is new in both modes: revision 0.1.4
takes up to 0.07 ns of setup and 0.05 ns of hold there.

``make paths`` on the derivative's final database (flow's extraction, slow corner) gave the same slacks and
reach as in R13, and the new class from the strip capture registers to the fetch's window registers keeps
2.468 ns (``u_strip_mem0.read_data_q[25]`` to ``u_warp.u_fetch.g_slot[2].data_q[1][25]``).

Not run or not checked
----------------------

- The kit's extra DRC rule sets are not part of the whole run. They ran on the derivative's layout in R16,
  and on ``windward``'s layout, which is release 1.1's, in R09.
- The ``rtl`` check is not a full proof (see the counts above). Mutants 11 and 30 of ``windward`` and 10 and
  31 of ``windward_x8`` survive, with module-level proofs in ``make formal`` under two assumptions.
- Density rules were not run, and the SRAMs are checked as the kit's black boxes in DRC and LVS.
