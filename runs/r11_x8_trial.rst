R11: trial netlist and trial pass at 8 lanes
============================================

Commits 163235f (flow) and a335ad1 (RTL unchanged since release 1.1), level ``windward_x8``, 8 threads.
The RTL is that of release 1.1 with ``WINDWARD_LANES=8``.

Trial netlist
-------------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area incl. macros (um2)
     - Estimate of the worst path
   * - ``windward_x8``, 8 lanes
     - 114,338
     - 15,814
     - 2,506,226
     - -1.346 ns, ideal clocks, wires by fan-out, before repair
   * - ``windward``, 4 lanes (release 1.1)
     - 81,093
     - 13,399
     - 2,101,203
     - -1.666 ns, same terms
   * - Plan's estimate, 8 lanes
     - 84,500
     - about 10,000 scan flops
     - \-
     - \-

The eight-lane netlist has 35% more cells than the plan's estimate, for the same reasons as in R01: two
exact evaluators in each coverage lane and a lane select of about 2,800 cells in each warp lane. The
placed and routed design has 139,975 instances against the locked ceiling of 280,000.

Trial pass
----------

The trial outline came from the routed cell area of the earlier eight-lane runs, 2.24 mm2, which gave a
core of 3832.32 x 1277.64 um. The rows were laid out as ``doc/floorplan.rst`` describes, with the grid memory
still in the middle band at the east edge. Every stage's timing is the flow's own, at the slow corner in the
functional mode, with scan flops, clock gates, 5% OCV and 0.19 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Hold, slow / fast (ns)
   * - place (ideal clocks, no setup repair yet)
     - -0.190
     - -0.703
     - \-
   * - clock tree, repaired
     - -0.108
     - -2.586
     - +0.085 / +0.053
   * - global route, repaired
     - -0.363
     - -23.61
     - +0.212 / +0.076
   * - routed, extracted
     - -0.197
     - -1.031
     - +0.232 / \-
   * - ECO = final
     - +0.041
     - 0
     - +0.293 / +0.065

The placed WNS is 2.9% of the period, within the 5% that the trial aims at. ``make paths`` on the placed
database traced the classes of path that 8 lanes stretch (slack in ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Worst endpoint
   * - window word to lane select
     - +0.004
     - lane 7 ``twist_q``
   * - lane select to blend
     - -0.190
     - lane 7 ``select_q`` to ``twist_q``
   * - miss prediction
     - +2.557
     - ``u_fetch.miss_q``
   * - ready register to regional enables
     - +2.279
     - ``coverage_enable_q``
   * - regional enables to clock gates
     - +2.667
     - edge setup key gate
   * - regional enables to macro enables
     - +2.060
     - ``u_strip_mem3`` ``A_MEN``
   * - regional enables to registers
     - +0.393
     - fetch tag address
   * - apply pulse to the dose lanes
     - +0.200
     - lane 1 ``dosed_q``
   * - apply registers to the lanes
     - +0.802
     - interpolator FIFO
   * - macro read to capture register
     - +0.194
     - ``u_grid_mem``

The lane select is the path that R00 missed by 0.632 ns, and it is still the worst, but it met after
routing. The miss prediction, the enables and the apply pulse have more than 0.2 ns at placement, so no
select stage was added: it would cost a register stage in every lane and move the miss prediction, for
no path that fails.

What the trial found
--------------------

- Congestion. Global routing left 713 gcell edges over their adjusted capacity by 953 tracks, all around
  the west edge of the grid memory at x = 3.39 to 3.43 mm, where the lane selects of lanes 5 to 7 ran
  (``u_warp.g_lane[7].u_lane.select_q``, ``u_fetch.g_slot[*].data_q`` in the congestion report). The lane
  selects there failed by up to 0.363 ns after the repair on global routes. The grid memory is read once
  per 64 pixels, so it moved to the north row west of the strip banks.
- A late macro clock. The tree stage put ``u_plane_mem0``'s clock pin on a net whose driver was on time but
  whose wire to the macro was long, so the macro was clocked at 2.410 ns, after its capture register
  (2.315 ns), and its read failed by 0.108 ns at the tree stage. The registers' late skew was 0.501 ns. The
  derivative's clock stage now judges each candidate net by the arrival at the macro pin.
- Utilization. The routed cells took 2,182,406 um2, 60.8% of the trial core. The outline is fixed from that
  area at 62%: core 3795.84 x 1266.30 um, die 3816.00 x 1288.98 um.

The same RTL on the fixed outline, with both fixes, gave -0.080 ns placed, +0.024 ns after the tree
(register skew 0.257 ns), -0.036 ns after the repair on global routes with 152 overfull gcell edges, and
+0.083 ns final, with hold +0.279 ns (slow) and +0.084 ns (fast), 139,346 cells of 2,181,899 um2 and a
utilization of 61.9%. Sign-off's timing checks alone on that layout
(``signoff run signoff/windward_x8.toml --only sdc,constrained,exceptions,parasitics,slack,clocks,electrical,corners``)
passed, with setup +0.279 ns and hold +0.104 ns.

Not run here: the whole sign-off, the own checks and the equivalence proofs, which run R12 gives on the
frozen RTL. A first attempt of the trial pass read the four-lane netlist, because the flow's netlist path did
not yet follow the level; its results were thrown away and the Makefile now takes the level's netlist.
