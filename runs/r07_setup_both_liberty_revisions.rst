R07: setup under both cell Liberty revisions
============================================

Sign-off times the cells with the platform's copy of the kit's Liberty (revision 0.1.3). The layout flow reads
the kit's own copy (revision 0.1.4), and R06 found that the R05 layout misses setup at slow under it:

.. list-table::
   :header-rows: 1

   * - R05 layout, sign-off's parasitics
     - Setup, ``func`` slow
     - Worst path
   * - revision 0.1.3
     - +0.197 ns
     - ``u_edge_setup.take_q`` to ``u_left_divider.remainder_q[17]``
   * - revision 0.1.4
     - -0.053 ns (TNS -0.566 ns)
     - ``u_edge_setup.take_q`` to ``u_left_divider.remainder_q[8]``

The timing in this record comes from ``make timing-revisions``, which runs sign-off's parasitics check alone
on the final layout and then times each mode and corner in a session of its own under either revision. On the
R05 layout its platform sessions gave +0.197 ns setup and +0.316 ns hold at slow, the figures of the R05
sign-off, so the target reproduces sign-off's timing.

What differs between the revisions
----------------------------------

``scripts/compare_liberty.py`` compared both revisions table by table, on the 36 cells of sign-off's worst
paths and on every cell, at slow and fast. The headers differ in date and revision only. The delay,
transition and constraint tables are unchanged in 64 of 74 cells and moved by less than 0.7% (15 ps) in the
other ten. The scan flop ``sg13g2_sdfrbpq_1``, which every path starts and ends at, is unchanged. What
changed everywhere is the input capacitance: revision 0.1.4 gives each input pin a range
(``rise_capacitance_range``, ``fall_capacitance_range``) where 0.1.3 had one value. The timer takes the top of
the range for late paths and the bottom for early ones::

    cap_range_lo      178 pts  rel mean  -10.23%  max  -22.73%  abs max -0.0036031 pF   cells over 1%: 36/36
    cap_range_hi      178 pts  rel mean   +9.77%  max  +64.65%  abs max +0.0034737 pF   cells over 1%: 36/36
    cell_rise        6076 pts  rel mean   -0.00%  max   -0.23%  abs max -0.0042 ns      cells over 1%: 0/36
    rise_transition  6076 pts  rel mean   +0.00%  max   +0.39%  abs max +0.0147 ns      cells over 1%: 0/36
    setup             256 pts  rel mean   +0.00%  max   +0.00%  unchanged               cells over 1%: 0/3

So every data net of a setup path carries about 10% more pin load under 0.1.4, and every capture clock net
about 10% less. With the range lines deleted from a copy of 0.1.4, the R05 layout timed exactly as under
0.1.3 (+0.197 ns on the divider path). On that path the data arrives 0.221 ns later over 33 stages and the
launch clock 0.019 ns later, and the required time falls by 0.009 ns.

The SRAM's Liberty is the same in both places (revision 1.0.4, timing and capacitance unchanged). The
platform's copy writes the ``A_DOUT`` capacitance limit in farads (``"6.4e-14"``) where the kit's gives
0.064 pF, and sign-off reads the kit's copy.

Trace of the worst path
-----------------------

On the R05 layout under 0.1.4 the path runs from ``take_q`` (clock arrival 1.995 ns) through the decode of
the dividers' start and its fan-out to 140 operand multiplexers (1.12 ns after the clock edge), then through
the three restoring subtract steps of the left divider (4.6 ns, 41 stages in all), to a remainder register
whose gated clock arrives 0.25 ns earlier (1.743 ns, with 0.10 ns back from reconvergence), and a setup time
of 0.32 ns.

The loss against R04 was traced by rebuilding the R04 flow (commit bb4a182, byte-identical synthesized
netlist) and timing the same path on both layouts with the flow's extraction and revision 0.1.4. The
dividers' registers occupy the same region in both (x 204 to 489 um, y 567 to 1028 um). The data path is
0.44 ns longer in R05 (5.76 against 5.32 ns from clock to D) and the clock pair costs 0.07 ns more, because
repair rebuilt the three subtract steps with other gates and buffers after the new rows and pins moved the
cells. The flow had closed both layouts only to its own figure: R05 ended its ECO stage at +0.009 ns, while
the same layout reads -0.053 ns with sign-off's parasitics. The flow's extraction had not scaled the
capacitance to the slow corner as sign-off's does.

Fixes
-----

Two changes went into one run:

- RTL: ``divide_start_q`` starts the dividers. It is loaded a cycle ahead with ``take_next`` and the discard
  decision that ``checked_discard`` takes in the same cycle, so it equals ``take_q`` with a kept record, and
  it drives only the dividers' selects and the step counter. Records and cycles are unchanged (bench line
  time 520 cycles), the bench passes every run, coverage stays at 99.29% and 98.58%, and mutants are 28 of
  30 and 20 of 20 with the same two survivors. ``doc/units.rst`` has the change.
- Flow: the route, ECO and final stages extract with sign-off's rules at nominal and read a copy scaled to
  each corner, as sign-off scales its own, and the ECO repairs setup to a margin of 0.15 ns.

Trials, all at 8 threads and timed by the flow under revision 0.1.4:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Route stage
     - ECO stage
   * - t1
     - flow change only
     - -0.140 ns
     - -0.094 ns, repair mended 0.05 ns of it
   * - t2
     - flow and RTL changes
     - +0.180 ns
     - +0.180 ns
   * - t3
     - as t2, with setup from ``scan_en`` cut in the flow's constraints
     - -0.187 ns
     - -0.098 ns on the divider and on a coverage clock gate
   * - t4
     - t2 again from a fresh folder
     - +0.180 ns
     - +0.180 ns, every stage's DEF identical to t2

The RTL change gave 0.32 ns at the route stage. The flow change alone could not reach the margin, because
repair cannot shorten the three subtract steps. t3 shows how far repair results spread on this logic: a
change that only took unreal paths out of setup repair at the clock tree stage ended 0.28 ns worse. We kept
t2, whose flow is deterministic (t4).

Result
------

``make timing-revisions`` on the t2 layout (final DEF ea03f5d3), with sign-off's parasitics of that layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 0.1.4
     - Setup, 0.1.3
     - Hold, 0.1.4
     - Hold, 0.1.3
   * - ``func`` slow
     - +0.228
     - +0.423
     - +0.298
     - +0.335
   * - ``func`` fast
     - +2.553
     - +2.582
     - +0.082
     - +0.110
   * - ``shift`` slow
     - +17.787
     - +17.828
     - +0.298
     - +0.335
   * - ``shift`` fast
     - +21.473
     - +21.518
     - +0.082
     - +0.110

::

    PASS 8 sessions, no negative slack

The worst setup paths under 0.1.4 are now the warp interpolator's twist stage
(``u_warp.g_lane[2].u_lane.select_q[0][20]`` to ``twist_q[8]``) and the divider from ``divide_start_q``, both
at +0.228 ns. Under 0.1.3 the warp path leads at +0.423 ns. Hold is lower under 0.1.4 by 0.028 ns at fast,
where the smaller pin loads speed up the early data.

The table's check was seen to fail: fed the R05 layout's 0.1.4 report, a report cut short and a missing
one, ``scripts/timing_table.py`` printed ``FAIL func slow kit: setup slack -0.053 ns``, ``no single timing
line`` and ``No such file or directory`` and exited 1.

Not checked: the typical corner under either revision, and revision 0.1.4 at the SRAMs' own corners, which
equal 0.1.3's there.
