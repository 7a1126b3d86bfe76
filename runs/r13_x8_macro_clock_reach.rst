R13: macro clock pins within reach, whole sign-off of the derivative
====================================================================

Commit a168ec5, level ``windward_x8``, the frozen RTL of R12 and its fixed outline,
``make LEVEL=windward_x8 signoff SIGNOFF_FLAGS=--record``, 8 threads for the layout and 12 for sign-off.
The final DEF has sha256 bffc9bf8; the flow, run twice in two folders, gave the same DEF both times.

Cause and fix
-------------

R12 failed the clock slew at ``u_edge_mem0``'s clock pin (0.770 ns against 0.595 ns at slow), because the
clock stage had moved that pin onto the clock port's own net, 3 mm of wire from the south window. The
derivative's clock stage now takes as candidates only tree nets whose driver lies within 400 um of the
macro's clock pin, and never the port's net. Each macro is still clocked about 0.4 ns before its capture
registers:

::

    clock: u_edge_mem0.u_sram on clknet_6_21_0_clk, arrival 1.553 ns, capture register 2.010 ns
    clock: u_strip_mem3.u_sram on clknet_7_34_0_clk, arrival 1.660 ns, capture register 2.021 ns

The long wire had also loaded the root of the tree, so the whole tree lost about 0.5 ns of insertion:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, slow corner, functional mode)
     - R12
     - R13
   * - place, WNS (ns)
     - -0.032
     - -0.032
   * - clock tree, repaired, WNS (ns)
     - +0.051
     - +0.288
   * - register insertion at the tree stage, mean (ns)
     - 2.537
     - 2.005
   * - global route, repaired, WNS (ns)
     - -0.365
     - +0.037
   * - routed, extracted, WNS (ns)
     - -0.191
     - +0.156
   * - final, WNS / hold slow / hold fast (ns)
     - +0.111 / +0.276 / +0.073
     - +0.156 / +0.269 / +0.078
   * - cells, cell area (um2), utilization
     - 140,447, 2,196,054, 62.2%
     - 138,246, 2,189,701, 62.1%

Result
------

::

    SIGNOFF PASS windward_x8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_lanes=8 bench_line_cycles=269 synth_cells=1.1504e+05 die_area_um2=4.9187e+06
    core_area_um2=4.8067e+06 cell_area_um2=2.1897e+06 power_mw=118.12 setup_slack_ns=0.36089
    hold_slack_ns=0.10903 line_time_ratio=0.96071

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.361
     - +0.304
   * - func, typical
     - +2.146
     - +0.183
   * - func, fast
     - +2.519
     - +0.109
   * - shift, slow
     - +17.461
     - +0.304
   * - shift, fast
     - +21.260
     - +0.109

Clock skew 0.222 ns, port skew 0.096 ns, clock slew 55 ps, clock latency 1.86 ns; 115,035 synthesized and
138,246 placed cells, 15,823 registers; utilization 62.09% of the core of 3795.84 x 1266.30 um, die 3816.00 x
1288.98 um (4,918,748 um2); 118.1 mW on the workload; static IR drop 1.05 mV (0.087%); coverage 99.30% of lines
and 98.60% of branches; 28 of 30 mutants and 20 of 20 in control logic; no DRC marker and no router violation,
LVS clean. This run wrote the level's first row of ``runs/signoff.csv``, so its record check was not compared.

In the same ``make``, the project's checks passed on this layout: ``XCHECK PASS`` on the RTL and the
synthesized netlist at 8 lanes, ``check_scan: PASS``, ``check_utilization: PASS, 62.09% is within the limit of
62.50%``, ``check_clock_tree: PASS`` and ``check_floorplan: PASS (0 violations)``. Both equivalence proofs ended
``EQUIVALENT (exit 0)``: the synthesized netlist against the RTL (mode replace), and the final netlist against the
synthesized one, register by register. ``make views`` wrote the views into ``build/windward_x8/views``. The
timing under both cell Liberty revisions, with sign-off's parasitics, ended ``PASS 8 sessions, no negative
slack``:

::

    mode   corner liberty      setup      tns     hold
    func   slow   kit         +0.199    0.000   +0.268
    func   slow   platform    +0.360    0.000   +0.304
    func   fast   kit         +2.486    0.000   +0.087
    shift  slow   kit        +17.371    0.000   +0.268

``make paths`` on the final database, slack in ns: lane select +0.156 (lane 7), window words to the lane
select +0.296, miss prediction +2.598, regional enables to the clock gates +1.990, to the macro enables
+2.293 and to the registers +1.053, apply pulse to the dose lanes +0.680, macro read to capture +0.489. The
regional enables reach their loads within 2,198 um (mean 274 um), and the strip capture registers within
1,752 um (mean 871 um).

The CI dry run of this layout later found that the floorplan check had read only the first line of a
setting that spans two lines, so it had not held the south window of ``windward_x8`` to the core's centre;
its bad case with ``clk`` moved 200 um west then passed unnamed. The check now joins such lines and fails on a
line it cannot read, and on this layout it passes again with the centred window held
(``check_floorplan: PASS (0 violations)``), while its bad case names the moved pin.

Not run: the read-back of the derivative's views, the kit's extra DRC rule sets on its layout, and the
typical-corner timing under the kit's cell Liberty 0.1.4. The ``rtl`` check rests 1,623 of 49,927 compare
points on random cycles.
