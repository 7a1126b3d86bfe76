R05: keep-outs from the well rule, designed pin order and the whole sign-off
==========================================================================

R04 failed DRC on 132 markers of NW.b1, all along the top edge of the middle-band SRAM ``u_grid_mem``::

    fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The SRAM's NWell reaches its north edge at 647.98 um. The 2 um row halo kept the row at 650.16 um, a
mirrored row whose NWell stands 0.39 um below its edge, so 1.79 um of PWell were left against 1.8 um. The
other macro edges passed only because the rows there happened to turn their VSS side to the macro.

Fix
---

We measured the NWell of the kit's layouts against their boundaries (SRAMs: 0.225 um past the pin edge,
flush elsewhere; cells: 0.39 um past the VDD edge, 0.30 um past the ends) and derived the keep-out of
every macro edge for either row orientation: 2.415 um at a pin edge, 2.19 um at the other long edge and
2.1 um at the sides. The flow settings now derive the halos from these figures (2.415 um in y, and the
earlier 5 um in x, which is more than 2.1 um), and ``doc/floorplan.rst`` states the derivation. The
floorplan check measures the overhangs from the kit's layouts itself, holds every row of the DEF in both
orientations to the rule and the settings' halos to the keep-out, and was seen to fail on a row placed
2.18 um above the grid memory and on settings with a 2 um halo.

The same layout takes the pins from the new pin order file: buses in bit order, each handshake beside its
data, the test ports at the west end of the north window and ``clk`` in the middle of the south window,
all on Metal4. The floorplan check holds the placed pins to the file.

Result
------

Flow at 8 threads, commit 8638923 (the clean checkout of 6dedace rebuilt a byte-identical final DEF). The
whole sign-off ran on that layout (``signoff run signoff/windward.toml -j 10``), and the figures come from
it and from the ``--record`` runs of the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - DRC markers, main rules
     - 132 (NW.b1)
     - 0
   * - Setup slack, ``func``, slow corner
     - +0.487 ns
     - +0.197 ns
   * - Hold slack, ``func``, fast / slow corner
     - +0.107 / +0.332 ns
     - +0.108 / +0.316 ns
   * - Setup and hold slack, ``shift``
     - +18.03 / +0.107 ns
     - +17.65 / +0.108 ns
   * - Clock skew, port skew, latency, slew
     - 0.181, 0.090, 1.92 ns, 56 ps
     - 0.271, 0.166, 1.90 ns, 69 ps
   * - Placed instances, utilization
     - 101,023, 61.95%
     - 102,130, 62.15%
   * - Cell area, wire length
     - 1,685,246 um2, 5.24 m
     - 1,693,365 um2, 5.30 m
   * - Power on the workload, static IR drop
     - 81.4 mW, 0.11%
     - 81.1 mW, 0.08% (0.98 mV)
   * - Mutants over all modules, control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path is now inside the edge setup (``take_q`` to the left divider's ``remainder_q[17]``),
at +0.197 ns. The rows and pins changed the placement, and we did not trace the loss of 0.29 ns against
R04 further, because every mode and corner keeps positive slack. Clock and port skew rose with the new
placement and stay within the sign-off's bars.

The first whole run failed two checks, neither on the layout: ``drc`` listed the NW.b1 pending row as
having nothing under it, and ``record`` asked for five figures (synthesized cells, timed and excepted
endpoints, exceptions, the largest max delay) that the earlier record run had not written. The row was
removed and a ``--record`` run of ``size``, ``constrained`` and ``exceptions`` wrote the figures.

Every other check passed, ``lvs``, ``antenna``, ``routing``, ``ir``, ``rtl``, ``equiv``, ``gatesim``,
``coverage`` and ``mutants`` among them.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` ran in a fresh clone of commit 6dedace with an empty build folder: synthesis, the flow
(the final DEF equal byte for byte to that of 8638923, the GDS equal in every shape), the whole sign-off at
12 cores, then the project's checks, equivalence and the views. It ended::

    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults

    check_scan: PASS
    check_utilization: PASS, 62.15% is within the limit of 62.50%
    check_clock_tree: PASS
    check_floorplan: PASS (0 violations)
    signoff_excerpt: wrote build/views/windward_signoff.txt, verdict PASS

A release run (``signoff run signoff/windward.toml --release``) on the same layout, from the working tree
of commit 54db3db (which differs from 6dedace only in the CI script and documents), applied the release
bars and ended in the same verdict::

    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``rtl`` check rests 998 of 42,652 compare points (coverage lane operand buses) on 20,000 random
cycles rather than a proof, and the crossing check searched ``func`` only. Mutants 11 and 30 survive, and
the specification's verification section argues that neither changes an output.

The kit's extra rule sets
-------------------------

The whole run leaves the extra rule sets out, as a release of a block over 10,000 cells does.
``make signoff-drc-extra`` runs them on the final layout with a copy of the configuration that turns them
on and raises the patience to 12. Its first run (on the GDS of 8638923, equal in every shape to that of
6dedace) was stopped by mistake after 65 minutes, so only sets 1 and 2 ended with a complete log. The
second run began at 14:08 and ran the main rules and the six sets on six cores, one core a set.

.. list-table::
   :header-rows: 1

   * - Set
     - Rules checked (from its log)
     - Time
     - Markers
   * - 0
     - 194 front-end and device rules (NW, PWB, Act, Gat, pSD, Cnt, TGO, MIM, resistors, bipolars, Seal, Pad)
     - 140 min
     - 0
   * - 1
     - LU.a
     - 18 min
     - 0
   * - 2
     - LU.d
     - 40 min
     - 0
   * - 3
     - LU.d1
     - 32 min
     - 0
   * - 4
     - LU.c, LU.c1
     - 74 min
     - 0
   * - 5
     - 93 metal, via, fill and slot rules (M1 to M5, V1 to V4, Slt)
     - 16 min
     - 0

Each set logged ``Number of DRC errors for maximum rule set: 0`` and the time above.
The run ended after 148 minutes with the drc check passed and no note that the extra rules were left out::

    PASS  drc          3 of 3 items passed, 8879 s
    SIGNOFF PARTIAL windward (not signed off): 1 passed; not run: lock, design, bench, ...

No marker was found, so nothing was added to ``signoff/pending``.
