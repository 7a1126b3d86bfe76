R19: release 1.4, the ring response across a core reset, sign-off of both levels from a clean checkout
======================================================================================================

Cause and fix
-------------

A ring write of ``GRID_DATA`` cut by a core reset could get an error response although the grid word was
written. The interpolator wrote the grid macro two ``clk`` cycles before it raised ``grid_done``, and the
register file moved its acknowledge only on ``grid_done``. A core reset in that window cleared the
acknowledge and the register file's state, and the ring node, which watched the core reset through its own
synchronizer, saw the core go down before any acknowledge and sent an error. Registers that the reset clears
hid the same race, so only the grid, which a core reset keeps, showed it.

The fix makes the core decide. The register file moves the acknowledge in the edge that performs the
access: at once for a register, with the sequencer's answer for ``ARM``, with the macro write for a
``GRID_DATA`` write (``grid_written``, the macro's own enable and write pins) and with the captured word for
a read. The toggles and the held response are link state, kept through a core reset and cleared by the ring
reset through a two-stage ``clk`` synchronizer, and while the core is in reset the register file drops
every access not yet answered with an error. The ring node no longer watches the core reset, and the
register file's 64-cycle hold-off, which only guarded against toggles cleared by a core reset, is gone.
An asynchronous clear that falls near a clock edge can still leave one register of an access updated and
another not, for example the macro's write enable against the acknowledge, so ``rst_n`` now passes a
two-stage synchronizer on both edges (``windward_reset_align``) and the whole core enters reset on a ``clk``
edge. Base-layer revision 2 marks the new layers (``REVISION`` 0x00000200).

The bench's ``reset_core`` run now sweeps the reset from 0 to 6 ``ring_clk`` cycles after the last byte of
a ``GRID_DATA`` write in 49 steps and requires an error response exactly where the word reads back
unchanged. On the RTL of release 1.3 the run stops first at its check that a request ending in the first
``ring_clk`` cycle after ``rst_n`` rises is served, which that RTL answered with an error. With that check
put back to its old expectation in a copy of the bench, the sweep failed at both levels::

    BENCH FAIL: a grid write was answered with an error response and was performed, D = 75.0 ns (15/8 ring_clk cycle)
    BENCH FAIL: a grid write was answered with an error response and was performed, D = 80.0 ns (16/8 ring_clk cycle)

(four and eight lanes; an error with the word written came for every step from 75 to 155 ns and from 80 to
155 ns). On the new RTL::

    grid write cut by a core reset at D = 0 to 240.0 ns in 49 points: 12 error responses (last at 55.0 ns), 37 normal responses (first at 60.0 ns)
    grid write cut by a core reset at D = 0 to 240.0 ns in 49 points: 13 error responses (last at 60.0 ns), 36 normal responses (first at 65.0 ns)

The sweep sets only the delay from the ``ring_clk`` edge. The phase of ``clk`` against ``ring_clk`` is
whatever each step gives, and no step is aimed at a register's setup window of a ``clk`` edge.

Run
---

The sign-off record was renewed first in a run of its own on each level on the layouts of commit 9dcab94
(``signoff run signoff/LEVEL.toml -j 6 --record --only bench,size,placement,routing,power,slack,constrained,
exceptions,goals``, committed as c0292f1), since sign-off refuses ``--record`` beside ``--release``. A fresh
clone of c0292f1 with an empty build folder and an empty ``HOME`` then ran ``make LEVEL=windward signoff
SIGNOFF_FLAGS=--release SIGNOFF_WHOLE_JOBS=8`` and the same for ``windward_x8``, which synthesize, lay out
and sign off each level and then run the project's checks, both proofs, the views, the pin comparison with
release 1.2 and the timing under both cell Liberty revisions. Its final DEFs equal those of the record's
layouts (sha256 d29c3bec for ``windward``, 35d072a9 for ``windward_x8``)::

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off excerpts are kept in ``runs/r19/``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windward``, R18 (release 1.3)
     - ``windward``, R19
     - ``windward_x8``, R18
     - ``windward_x8``, R19
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.392 / +2.245 / +2.548
     - +0.406 / +2.246 / +2.548
     - +0.340 / +2.267 / +2.562
     - +0.327 / +2.064 / +2.455
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.320 / +0.187 / +0.103
     - +0.324 / +0.194 / +0.113
     - +0.323 / +0.191 / +0.109
     - +0.336 / +0.194 / +0.102
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +17.616 / +20.003 / +21.335
     - +17.634 / +20.028 / +21.394
     - +17.355 / +19.853 / +21.271
     - +17.005 / +19.684 / +21.144
   * - Clock skew, port skew (ns), latency (ns), clock slew (ps)
     - 0.200, 0.116, 1.81, 61
     - 0.171, 0.094, 1.87, 69
     - 0.209, 0.098, 2.07, 59
     - 0.251, 0.117, 2.18, 71
   * - Placed cells, utilization (routed)
     - 101,575, 62.19%
     - 100,255, 61.92%
     - 137,307, 61.71%
     - 136,564, 61.39%
   * - Synthesized cells, registers
     - 80,662, 13,399
     - 81,055, 13,389
     - 114,187, 15,823
     - 114,710, 15,813
   * - Scan flops in 16 chains (spares included)
     - 13,443
     - 13,433
     - 15,871
     - 15,861
   * - Cell area (um2), wire length (m), slow wire capacitance (pF)
     - 1,694,777, 5.30, 884.4
     - 1,684,077, 5.26, 869.7
     - 2,171,265, 6.99, 1173.7
     - 2,155,961, 6.95, 1157.7
   * - Power on the workload (mW), static IR drop
     - 82.50, 0.080% (0.96 mV on VSS)
     - 82.36, 0.096% (1.15 mV on VDD)
     - 118.64, 0.086% (1.03 mV on VDD)
     - 116.91, 0.093% (1.12 mV on VSS)
   * - Line time on the workload (cycles), ratio
     - 520, 0.970
     - 520, 0.970
     - 269, 0.961
     - 269, 0.961
   * - DRC (main rules), LVS, router violations, antennas
     - 0, clean (243,337 instances), 0, 0
     - 0, clean (244,469 instances), 0, 0
     - 0, clean (316,041 instances), 0, 0
     - 0, clean (319,165 instances), 0, 0
   * - Coverage, lines and branches
     - 99.30%, 98.59%
     - 99.30%, 98.46%
     - 99.30%, 98.60%
     - 99.30%, 98.47%
   * - Mutants, all and control
     - 28 of 30, 20 of 20 (survivors 11 and 30)
     - 28 of 30, 20 of 20 (survivors 11 and 31)
     - 28 of 30, 20 of 20 (survivors 10 and 31)
     - 28 of 30, 20 of 20 (survivors 10 and 32)
   * - ``rtl`` check, compare points on random cycles
     - 993 of 42,655
     - 683 of 42,625
     - 1,611 of 49,927
     - 1,090 of 49,897

The survivors are the same two sites as in release 1.3 (``coverage_walk.sv`` line 341 and
``coverage_slot.sv`` line 70); the new RTL changed the draw's numbering of the slot mutant. The ring side no
longer takes the core reset (two reset synchronizer flops and two synchronizer flops fewer on ``ring_clk``),
so the ``ring_clk`` chain has 68 flops in place of 72, and the register file lost its 6-bit hold-off count.

Own checks, trial metal change and views
----------------------------------------

In the same ``make`` on each level, the reset X check passed on the RTL and on the synthesized netlist, and::

    windward     13433 flops in 16 chains, 1910 clk and 264 ring_clk shift cycles      check_scan: PASS
    windward_x8  15861 flops in 16 chains, 2234 clk and 264 ring_clk shift cycles      check_scan: PASS
    windward     check_utilization: PASS, 61.92% is within the limit of 62.50%
    windward_x8  check_utilization: PASS, 61.39% is within the limit of 62.50%
    windward     spares: 21 clusters, 612 cells, 8098 um2, 0.202% of the core (limit 0.25%), reach 530.5 um
    windward_x8  spares: 23 clusters, 670 cells, 8856 um2, 0.184% of the core (limit 0.25%), reach 556.2 um
    windward     compare_pins: PASS, 466 shapes of 192 pins match tests/fixtures/release_1_2/windward_pins.txt
    windward_x8  compare_pins: PASS, 494 shapes of 192 pins match tests/fixtures/release_1_2/windward_x8_pins.txt

The clock tree and floorplan checks passed (placed utilization 59.66% and 59.45%), both proofs of each level
ended EQUIVALENT, and the bad cases of the spare cut and the pin comparison failed as they must. The timing
under both cell Liberty revisions passed its 12 sessions at each level with no negative slack, the worst
being ``windward_x8``'s +0.168 ns at ``func`` slow under 0.1.4.

``make trial-metal trial-metal-bad`` ran on each level in the working checkout, whose final DEFs equal the
clone's. On a copy of each final database the stage rerouted the 8 revision nets with 0 antenna and 0 DRC
violations. The ring test read ``REVISION 0x000002ff`` on both trial netlists, and both proofs against the
RTL at metal revision 0xFF ended EQUIVALENT. The router's wiring check lists one Metal1 loop, before and after
the change, on net ``_056350_`` of ``windward`` and on ``_039551_`` of ``windward_x8``. The bad cases failed as
they must. A first run of the target still expected ``REVISION 0x000001FF`` and failed on the passing ring
test, which led to commit abeddb8.

``make views-readback`` passed 41 of 41 checks on ``windward_x8``, and ``make views-readback-bad`` failed each
bad case with its own message. On ``windward`` 40 checks passed and one failed::

    FAIL antenna: ANTENNAMAXAREACAR of 94 pins against the ratio recomputed from the DEF, from 0.997 (s_axis_tdata[29]) to 1.217 (ring_clk) of it, band 0.99 to 1.1, off: ring_clk 1.269714 on Metal5 against 1.043

The LEF's figure is the larger, so a chip's antenna check that reads it is the stricter. The gap, about
0.33 um2 at the gate of ``clkbuf_0_ring_clk``, is close to the three patch rectangles of 0.104 um2 that the
route puts on Metal2, Metal3 and Metal4 over the buffer's via landings, which the check merges with the
landings. We did not confirm that the view writer counts them apart, and the failure stays open. ``make views-readback-bad`` on ``windward``, run on its own after that
failure, saw every bad case fail as it must.

Extra DRC rule sets
-------------------

``make LEVEL=windward signoff-drc-extra SIGNOFF_WHOLE_JOBS=4`` ran the sign-off's DRC with the kit's extra
rule sets on the final layout of the working checkout (DEF sha256 d29c3bec, the release's), in a copy of the
configuration with the patience raised to 12. Its start overlapped the tail of the derivative's release
run. It took 64 minutes, the longest set (extra set 0) about 60 of them::

    PASS  drc          3 of 3 items passed, 3821 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules with no marker. ``make LEVEL=windward_x8 signoff-drc-extra SIGNOFF_WHOLE_JOBS=8``
then ran the same on the derivative (DEF sha256 35d072a9) and passed in 5,740 s, 862 rules with no marker.
Extra set 0 was again the longest.
