R12: first full pass of the derivative at its fixed outline
============================================================

Commit 19f69a4, level ``windward_x8``, ``make LEVEL=windward_x8 signoff`` with 8 threads for the layout and
12 for sign-off. The RTL is frozen from this commit on: it holds the 8-lane sequencer change that R10's
failing ``line_budget`` run called for, and the outline fixed from R11's routed area (core 3795.84 x
1266.30 um, die 3816.00 x 1288.98 um).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, slow corner, functional mode)
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
   * - place
     - -0.032
     - -0.045
     - \-
   * - clock tree, repaired
     - +0.051
     - 0
     - +0.233 / \-
   * - global route, repaired
     - -0.365
     - -5.60
     - +0.249 / \-
   * - routed, extracted
     - -0.191
     - -0.786
     - +0.247 / \-
   * - ECO = final
     - +0.111
     - 0
     - +0.276 / +0.073

The routed design has 140,447 cells in 2,196,054 um2, a utilization of 62.2% of the fixed core, and no
router violation. The placed WNS is 0.5% of the period. ``make paths`` on the final database gave
+0.268 ns for the lane select, +0.367 ns from the window words, +2.482 ns into the miss prediction, +1.252
and +1.903 ns from the regional enables to the clock gates and the macro enables, +0.539 ns for the apply
pulse into the dose lanes and +0.582 ns for the macro reads. The worst path (+0.111 ns) is back in the edge
setup's divider start, as in ``windward``.

Sign-off
--------

::

    SIGNOFF FAIL windward_x8 (not signed off): 28 passed; failed: electrical, record; not applicable:
    frozen, rebuilt, levels, faults
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_edge_mem0.u_sram/A_CLK 0.7703 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_edge_mem0.u_sram/A_CLK 0.5197 ns (at most 0.476)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for windward_x8: run once with --record, and commit it

The same two slew items failed in the shift mode. Every other check passed, in both modes at the slow,
typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional, slow / typical / fast
     - +0.377 / +2.142 / +2.512 ns
   * - Hold, functional, fast / typical / slow
     - +0.110 / +0.187 / +0.313 ns
   * - Setup and hold, shift, slow
     - +17.07 ns, +0.313 ns (hold +0.110 ns at fast)
   * - Clock skew, port skew, clock slew
     - 0.214 ns, 0.079 ns, 56 ps
   * - Synthesized cells, placed cells, registers
     - 115,035, 140,447, 15,823
   * - Power on the workload, static IR drop
     - 118.2 mW, 1.04 mV (0.087%)
   * - Coverage, lines and branches
     - 99.30%, 98.60%
   * - Mutants, all and control logic
     - 28 of 30, 20 of 20
   * - Line time, ratio to 280
     - 269 cycles, 0.961
   * - DRC (main rules), LVS, antennas
     - 0 markers, clean, clean

Diagnosis of the slew failure: the clock stage judged each candidate net for a macro clock pin by the arrival
at the pin and took the clock port's own net for ``u_edge_mem0``, at the north-west corner, 3 mm of wire from
the south window. Repair leaves clock nets alone, so the slew stayed. That wire also loaded the root of the
tree, which put about 0.5 ns more insertion on every register. The fix, run R13, keeps each macro clock pin on a
tree net whose driver lies within 400 um of it. The record check needs the level's first row in
``runs/signoff.csv``, which R13 records.

What did not run: ``make signoff`` stops after a failing sign-off run, because its shell stops at the first
failing command, so the own checks, the equivalence proofs, the views and the timing under both cell Liberty
revisions did not run on this layout. The recipe now runs them whatever the verdict, and R13 has them. The
``rtl`` check rests 1,623 of 49,927 compare points on 20,000 random cycles, against 984 of 42,655 in
``windward``.
