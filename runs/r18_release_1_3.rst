R18: release 1.3, sign-off of both levels from a clean checkout
===============================================================

A fresh clone of commit f3ad1b1 with an empty build folder and an empty ``HOME`` synthesized and laid out
both levels at 8 threads (``make flow`` for each level). Its final DEFs equal those of the trial pass (R17):
sha256 6c3afca4 for ``windward`` and 4111b1e3 for ``windward_x8``. The clone was then fast-forwarded, first
to commit 186cfa0 (the specification and the walk's mutant proof), later to a54a2ec (the spare cut of the
netlist proof) and 4e6c7d4 (the new sign-off record), which is release 1.3. None of these commits
changes a file that synthesis or the flow reads, and the content stamps left every stage in place.

Sign-off refuses ``--record`` beside ``--release`` ("CI and releases compare figures with the record; write
it in a run of your own"). In a first ``make signoff SIGNOFF_FLAGS="--release --record"`` the sign-off
therefore ended at once with SIGNOFF ERROR, and the record was written in a run of its own on each level::

    signoff run signoff/LEVEL.toml -j 6 --record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals

Both passed their nine checks, and the new rows went into ``runs/signoff.csv`` (commit 4e6c7d4). The wire
length of ``windward`` had grown by 2.6% over release 1.2's, past the record's 2%. Then ``make LEVEL=windward
signoff SIGNOFF_FLAGS=--release SIGNOFF_WHOLE_JOBS=8`` and the same for ``windward_x8`` ran the whole sign-off
with the release bars, the project's checks, both equivalence proofs and the spare cut's bad case, the views,
the pin comparison with release 1.2 and its bad case, and the timing under both cell Liberty revisions:

::

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off of ``windward`` started at a54a2ec, with the new rows already in the clone's
``runs/signoff.csv``, which 4e6c7d4 then committed unchanged. Each level's record check compared its 16
figures against the new rows and passed. The sign-off excerpts that the views carry are kept in
``runs/r18/``. After the sign-off, ``make views-readback views-readback-bad`` and ``make trial-metal
trial-metal-bad`` ran on each level, as the last section gives.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windward``, R14 (release 1.2)
     - ``windward``, R18
     - ``windward_x8``, R14
     - ``windward_x8``, R18
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.424 / +2.297 / +2.582
     - +0.392 / +2.245 / +2.548
     - +0.361 / +2.146 / +2.519
     - +0.340 / +2.267 / +2.562
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.335 / +0.196 / +0.110
     - +0.320 / +0.187 / +0.103
     - +0.304 / +0.183 / +0.109
     - +0.323 / +0.191 / +0.109
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +17.824 / +20.187 / +21.516
     - +17.616 / +20.003 / +21.335
     - +17.461 / +19.896 / +21.260
     - +17.355 / +19.853 / +21.271
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.335 / +0.196 / +0.110
     - +0.320 / +0.187 / +0.103
     - +0.304 / +0.183 / +0.109
     - +0.323 / +0.191 / +0.109
   * - Clock skew, port skew (ns), latency (ns), clock slew (ps)
     - 0.199, 0.093, 2.07, 71
     - 0.200, 0.116, 1.81, 61
     - 0.222, 0.096, 1.86, 55
     - 0.209, 0.098, 2.07, 59
   * - Placed cells, utilization
     - 100,927, 61.91%
     - 101,575, 62.19%
     - 138,246, 62.09%
     - 137,307, 61.71%
   * - Synthesized cells, registers
     - 81,084, 13,399
     - 80,662, 13,399
     - 115,035, 15,823
     - 114,187, 15,823
   * - Scan flops in 16 chains (spares included)
     - 13,399
     - 13,443
     - 15,823
     - 15,871
   * - Spare clusters, cells, area
     - \-
     - 21, 612, 8,098 um2 (0.202%)
     - \-
     - 23, 670, 8,856 um2 (0.184%)
   * - Die (um), area (um2)
     - 3481.44 x 1179.36, 4,105,871
     - 3481.44 x 1179.36, 4,105,871
     - 3816.00 x 1288.98, 4,918,748
     - 3816.00 x 1288.98, 4,918,748
   * - Cell area (um2), wire length (m), slow wire capacitance (pF)
     - 1,683,756, 5.17, 854.9
     - 1,694,777, 5.30, 884.4
     - 2,189,701, 7.07, 1173.1
     - 2,171,265, 6.99, 1173.7
   * - Power on the workload (mW), static IR drop
     - 81.72, 0.079% (0.95 mV)
     - 82.50, 0.080% (0.96 mV on VSS)
     - 118.12, 0.087% (1.05 mV on VSS)
     - 118.64, 0.086% (1.03 mV on VDD)
   * - Line time on the workload (cycles), ratio
     - 520, 0.970
     - 520, 0.970
     - 269, 0.961
     - 269, 0.961
   * - DRC (main rules), LVS, router violations, antennas
     - 0, clean, 0, 0
     - 0, clean (243,337 instances), 0, 0
     - 0, clean, 0, 0
     - 0, clean (316,041 instances), 0, 0
   * - Coverage, lines and branches
     - 99.30%, 98.59%
     - 99.30%, 98.59%
     - 99.30%, 98.60%
     - 99.30%, 98.60%
   * - Mutants, all and control
     - 28 of 30, 20 of 20 (survivors 11 and 30)
     - 28 of 30, 20 of 20 (survivors 11 and 30)
     - 28 of 30, 20 of 20 (survivors 10 and 31)
     - 28 of 30, 20 of 20 (survivors 10 and 31)
   * - ``rtl`` check, compare points on random cycles
     - 984 of 42,655
     - 993 of 42,655
     - 1,578 of 49,927
     - 1,611 of 49,927

The pins of both levels equal release 1.2's (``make check-pins``: 466 shapes of 192 pins for ``windward``,
494 for ``windward_x8``), and so do the outlines. The timing moved by up to 0.03 ns at ``func`` slow,
within the record's 0.129 ns.

Own checks, trial metal change and views
----------------------------------------

In the same ``make`` on each level, the reset X check passed on the RTL and on the synthesized netlist, and:

::

    windward     13443 flops in 16 chains, 1912 clk and 272 ring_clk shift cycles      check_scan: PASS
    windward_x8  15871 flops in 16 chains, 2236 clk and 272 ring_clk shift cycles      check_scan: PASS
    windward     check_utilization: PASS, 62.19% is within the limit of 62.50%
    windward_x8  check_utilization: PASS, 61.71% is within the limit of 62.50%
    windward     compare_pins: PASS, 466 shapes of 192 pins match tests/fixtures/release_1_2/windward_pins.txt
    windward_x8  compare_pins: PASS, 494 shapes of 192 pins match tests/fixtures/release_1_2/windward_x8_pins.txt
    windward_x8  drop_spares: 670 spare cells removed, 48 spare outputs held at 0

The clock tree and floorplan checks passed, both proofs of each level ended EQUIVALENT (the netlist proof
after the spare cut), and the bad cases of the spare cut and the pin comparison failed as they must. The
timing under both cell Liberty revisions passed its 12 sessions at each level with no negative slack, the
worst being ``windward_x8``'s +0.181 ns at ``func`` slow under 0.1.4.

``make trial-metal`` on each level, on a copy of the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windward``
     - ``windward_x8``
   * - Nets rerouted, left with one pin, others moved by the router
     - 8, 8, 1
     - 8, 8, 0
   * - Router DRC, whole-layout DRC, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cells added, removed, moved or resized
     - 0 (stage guard)
     - 0 (stage guard)
   * - Ring test on the trial netlist, ``+metal_revision=255``
     - pass, ``REVISION 0x000001ff``
     - pass, ``REVISION 0x000001ff``
   * - Synthesis at metal revision 0xFF against that RTL; trial netlist against that synthesis
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT

The router's wiring check lists one Metal1 loop on net ``_004622_`` of ``windward``, before and after the
trial, and it warns of 42 and 46 inputs on no net, the spare diodes' pins. Sign-off's routing and LVS checks
passed on the same base layout. ``make trial-metal-bad`` saw the stage refuse a missing pin and a moved cell,
and the ring test refuse the unchanged netlist at metal revision 0xFF.

``make views-readback views-readback-bad`` passed every one of its 41 checks on ``windward``, and its bad
cases failed with their own messages. On ``windward_x8`` 39 checks passed and two failed::

    FAIL antenna: ... differ: ring_out_data[0] ANTENNAPARTIALMETALAREA Metal5 LEF 11.467 layout 11.387; ring_out_data[0] ANTENNAPARTIALMETALSIDEAREA Metal5 LEF 51.7815 layout 51.6015
    FAIL antenna: ANTENNAMAXAREACAR of 94 pins against the ratio recomputed from the DEF, ... off: ring_clk 1.801903 on Metal4 against 1.631

The route of ``ring_out_data[0]`` joins overlapping Metal5 segments near the pin. Both figures of the LEF
are larger than the check's, so a chip's antenna check that reads the LEF is the stricter there. We did not
trace the cause in the view writer, and the failures stay open. The derivative's bad cases ran in a
``make views-readback-bad`` of their own, since the failure stopped the first make. The LEF without
``s_axis_tvalid`` failed the LEF and GDS checks as it must. The LEF with a changed gate area failed the
antenna check and named ``s_axis_tvalid ANTENNAGATEAREA Metal5 LEF 0.999 layout 0.1807``, but after the two
differences above, so the target's pattern, which expects that difference first, stopped the make there.
The SPEF with the wrong capacitance unit was then run by hand with the target's commands and failed with
``not this corner's scale``, as it must.
