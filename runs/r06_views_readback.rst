Views and read-back scripts of commit d95ba9a, on the final database of the layout with pins from the pin
order file and the macro keep-outs from NW.b1 (the flow of commit 8638923), 4 threads. ``make views`` wrote
every view in about a minute, in one session for the abstract and both SPEF files, one for each of the four
timing models and one for each mode's constraints. ``make views-readback`` then read each view with another
tool in 6.5 minutes. The views and the read-back were run twice, first with the kit's cell Liberty and then
with the Liberty that sign-off reads (see the last section). The figures below are from the second run,
except where a table says otherwise.

The first version of the views target wrote the functional models only, and wrote the abstract and each
corner's SPEF from the model sessions. It now writes models of ``func`` and ``shift`` at both corners, each
in a session with one corner and one mode, from constraints without ``set_driving_cell``. The pin order
file and an excerpt of the sign-off report join the views, and the excerpt refuses a report that judged
another GDS or DEF.

Read-back
---------

The LEF and the netlist are parsed in Python against the final DEF, the GDS is read with KLayout against the
LEF, and the SPEF against the netlist. Every check passed::

    pass lef: 192 pins with the DEF's layer, shapes, direction and use
    pass lef: signal pins on Metal4 (190)
    pass lef: supply pins VDD POWER on TopMetal1 (138 shapes), VSS GROUND on TopMetal1 (138 shapes)
    pass lef: obstructions over the whole die on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    pass gds: 192 of 192 LEF pins labelled on their own shapes
    pass netlist: 243968 of 243968 instances placed in the DEF with the same cell
    pass spef slow: 102741 of 102741 netlist nets with two or more pins have a D_NET
    pass spef slow: 895.9 pF on 5302.9 mm of routed wire, 0.169 fF/um, largest net 0.326 pF
    pass spef: fast over slow capacitance 0.7857, corner scales give 0.7857

Each timing model was instantiated as a black box in OpenSTA under its mode's constraints and compared at
every port with flat timing of the final netlist and SPEF under the same constraints. A black box has no
registers, so in both runs the port delays count from the clock port rather than from the mean register
arrival, and neither run has a driving cell. A third flat run with the derates at 1 gives each port's
share of the derate, which is the tolerance. The slacks of the comparison are therefore not sign-off
slacks (input hold reads about -1.2 ns at slow, because the 1.9 ns clock insertion delay is not offset).
The table gives the first run, with the kit's cell Liberty; the second run is in the last section.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Largest difference, outputs (setup, hold)
     - Largest difference, inputs (setup, hold)
     - Derate share
     - Reset recovery, model minus flat
   * - ``func`` slow
     - -0.003, -0.003 ns
     - -0.001, -0.033 ns
     - 0.067 to 0.291 ns
     - ``rst_n`` +0.994, ``ring_rst_n`` +1.032 ns
   * - ``func`` fast
     - -0.001, -0.001 ns
     - 0.000, -0.015 ns
     - 0.030 to 0.117 ns
     - ``rst_n`` +0.458, ``ring_rst_n`` +0.480 ns
   * - ``shift`` slow
     - -0.003, -0.003 ns
     - -0.002, -0.033 ns
     - 0.067 to 0.291 ns
     - ``ring_rst_n`` +0.675 ns
   * - ``shift`` fast
     - -0.001, -0.001 ns
     - 0.000, -0.015 ns
     - 0.030 to 0.117 ns
     - ``ring_rst_n`` +0.228 ns

A negative difference means the model shows less slack than flat timing. Of 1,440 port checks outside the
resets, 62 read more than 1.5 ps pessimistic in the model and none optimistic. The largest, 33 ps on the
hold of ``s_axis_tvalid``, lies within that port's derate share of 116 ps.

The resets are the one difference beyond the derate, and they are listed in the read-back. In ``func`` the
constraints bound ``rst_n`` and ``ring_rst_n`` by one core period with ``-ignore_clock_latency``, and the
model turns the bound into a recovery time against the clock pin, which credits the insertion delay of the
synchronizer's clock. In ``shift`` the bound between the clocks does the same to ``ring_rst_n``, whose
paths reach the crossing registers on the ``clk`` side. The flat run, for example::

    rst_n (in)                                                 0.000
    rebuffer14156/X (sg13g2_buf_8)                             0.738
    u_reset_sync.meta_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   0.751   data arrival time
    max_delay 6.450, library recovery time -0.222              6.228   data required time
                                                               5.477   slack (MET)

against the black box, where the same bound meets one recovery arc of -0.021 ns and the slack is 6.471 ns.
A bound that ignores clock latency cannot be expressed in a Liberty check, so the difference stays, and the
integration notes name it.

The written constraints of each mode were read in OpenSTA on the flat netlist and compared with the source
constraints, port by port and on the worst internal path. They agree within 0.3 ps. The written file names
one reference register for both corners, where the source constraints take the register nearest the
mean arrival of the corner timed (``u_edge_setup.record_y0[10]`` against
``u_coverage.u_setup.u_inverse.quotient_q[1][10]`` for ``clk`` at slow).

Checks on bad views
-------------------

Each check was run once on a broken copy, and each failed on its fault:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failed check
   * - LEF without the pin ``s_axis_tvalid`` (``make views-readback-bad``)
     - ``lef: 191 pins against 192 in the DEF, s_axis_tvalid only in the DEF`` and
       ``gds: ... label of no pin: s_axis_tvalid``
   * - GDS without the label of ``plane_valid``
     - ``gds: 191 of 192 LEF pins labelled on their own shapes, no label: plane_valid``
   * - netlist with one ``sg13g2_buf_1`` drawn as ``sg13g2_buf_2``
     - ``netlist: 243967 of 243968 instances placed in the DEF with the same cell, not: _068354_``
   * - slow SPEF without the D_NET of ``plane_valid``
     - ``spef slow: 102740 of 102741 netlist nets with two or more pins have a D_NET, missing: plane_valid``
   * - ``func`` slow model with the setup of ``plane_ready`` 0.5 ns larger
     - ``liberty func slow: ... beyond the derate: plane_ready setup -0.501 ns against a derate share of
       0.117 ns``
   * - ``func`` constraints with a ``plane_ready`` budget of 2.2 ns
     - ``sdc func slow: ... within 1.0021 ns of the source constraints ..., differ: plane_ready``

Timing of the views against sign-off
------------------------------------

The views time the functional mode at slow worse than the sign-off of the same layout did. Two causes add
up, found by timing the same netlist in OpenSTA with each combination:

.. list-table::
   :header-rows: 1

   * - Parasitics, cell Liberty
     - Setup WNS, ``func`` slow
   * - sign-off's own run (``slack`` check)
     - +0.197 ns
   * - sign-off's SPEF, the platform's copy of the cell Liberty (revision 0.1.3)
     - +0.197 ns
   * - sign-off's SPEF, the kit's cell Liberty (revision 0.1.4)
     - -0.053 ns
   * - the views' SPEF, the kit's cell Liberty
     - -0.124 ns
   * - the views' SPEF, in the router (constraints session of ``make views``)
     - -0.125 ns
   * - the flow's final stage, its own extraction
     - +0.009 ns

The sign-off times the cells with the platform's copy of the Liberty, while the flow and the first views
used the kit's newer revision, which reads 0.25 ns slower on the worst path. The views' extraction holds
895.9 pF at slow against 871.5 pF in the sign-off's SPEF, which costs another 0.07 ns.

The views now read the cell Liberty that sign-off reads, and the layout flow keeps the kit's slower revision,
so that it closes with that margin in hand. In the second run the constraints session of ``make views``
timed ``func`` at slow at +0.125 ns of setup slack (sign-off: +0.197 ns), and the remaining 0.07 ns is the
extraction. Every model and constraints file read back as before, with the largest differences below.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Largest differences outside the resets (input hold, output setup)
     - Resets, model minus flat
   * - ``func`` slow
     - ``s_axis_tvalid`` -0.033 ns (derate share 0.116), ``ring_out_data[7]`` -0.003 ns
     - ``rst_n`` +1.002, ``ring_rst_n`` +1.039 ns
   * - ``func`` fast
     - ``s_axis_tvalid`` -0.015 ns (0.049), ``scan_out[13]`` -0.001 ns
     - ``rst_n`` +0.465, ``ring_rst_n`` +0.487 ns
   * - ``shift`` slow
     - ``s_axis_tvalid`` -0.033 ns (0.116), ``ring_out_data[7]`` -0.003 ns
     - ``ring_rst_n`` +0.685 ns
   * - ``shift`` fast
     - ``s_axis_tvalid`` -0.015 ns (0.049), ``scan_out[13]`` -0.001 ns
     - ``ring_rst_n`` +0.236 ns

Under the kit's revision 0.1.4 the same layout reads -0.053 ns of setup slack at the slow corner with the
sign-off's parasitics. The sign-off judges the platform's revision, so this is listed and not closed.

Not checked
-----------

- The LEF's antenna figures, and the GDS beyond its top cell, boundary and pins, which DRC and LVS judge.
- The SPEF's values against the sign-off's extraction beyond the total capacitance.
- Power in the models, which they do not carry.
