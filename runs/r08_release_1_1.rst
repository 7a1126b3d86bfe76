R08: release 1.1, sign-off of a clean checkout
==============================================

``make signoff`` ran in a fresh clone of commit 694f505 with an empty build folder, at 8 threads for the flow
and ``SIGNOFF_WHOLE_JOBS=8``, and took 61 minutes. The flow rebuilt the layout of R07's trial t2 exactly
(final DEF ea03f5d3). The whole sign-off ended in::

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the rest of the target passed in the same run::

    XCHECK PASS: 6075 samples of the control outputs, none unknown (8 beats taken, 421 plane words, 399 ring bytes)
    check_scan: PASS
    check_utilization: PASS, 61.91% is within the limit of 62.50%
    check_clock_tree: PASS
    check_floorplan: PASS (0 violations)
    signoff_excerpt: wrote build/views/windward_signoff.txt, verdict PASS
    PASS 8 sessions, no negative slack

The reset check passed on the RTL and on the synthesized netlist, and both equivalence proofs passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (release 1.0)
     - R08 (release 1.1)
   * - Setup, ``func``, slow / typical / fast
     - +0.197 / +2.290 / +2.577 ns
     - +0.424 / +2.297 / +2.582 ns
   * - Hold, ``func``, slow / typical / fast
     - +0.316 / +0.188 / +0.108 ns
     - +0.335 / +0.196 / +0.110 ns
   * - Setup and hold, ``shift``, slow
     - +17.649 / +0.316 ns
     - +17.824 / +0.335 ns
   * - Setup and hold, ``shift``, fast
     - +21.403 / +0.108 ns
     - +21.516 / +0.110 ns
   * - Setup at slow under the kit's Liberty 0.1.4, sign-off's parasitics
     - -0.053 ns
     - +0.228 ns
   * - Hold at fast under 0.1.4
     - not run
     - +0.082 ns
   * - Clock skew, port skew, latency, clock slew
     - 0.271, 0.166 ns, 1.90 ns, 69 ps
     - 0.199, 0.093 ns, 2.07 ns, 71 ps
   * - Placed cells, utilization
     - 102,130, 62.15%
     - 100,927, 61.91%
   * - Synthesized cells, registers
     - 80,468, 13,398
     - 81,084, 13,399
   * - Cell area, wire length, slow wire capacitance
     - 1,693,365 um2, 5.30 m, 871.5 pF
     - 1,683,756 um2, 5.17 m, 854.9 pF
   * - Power on the workload, static IR drop
     - 81.05 mW, 0.08% (0.98 mV)
     - 81.72 mW, 0.08% (0.95 mV)
   * - DRC (main rules), LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
   * - Coverage, lines and branches
     - 99.29%, 98.58%
     - 99.30%, 98.59%
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 11 and 30, as before)
   * - ``rtl`` check, points on random cycles
     - 998 of 42,652
     - 984 of 42,655

The typical corner's figures come from sign-off alone, which ``make timing-revisions`` does not time.

Views
-----

``make views`` in the same run wrote every view. The SPEF now comes from OpenROAD's extraction on the final
DEF, the same as sign-off's, and the models leave out the reset paths that only a bound without clock
latency times (``constraints/windward_models.sdc``).

``make views-readback`` then read every view back in the same checkout (8 minutes with
``make views-readback-bad``)::

    pass spef slow: against sign-off's 101539 nets, total 854.93 pF against 854.93 pF (+0.000%), largest net
         differences 0.000% in capacitance and 0.000% in resistance, bound 0.5%
    pass antenna: partial metal, side and cut areas and gate and diffusion areas agree with the DEF on every pin
         and layer, largest difference 5.7e-14 um2 (bound 0.0001)
    pass antenna: ANTENNAMAXAREACAR of 94 pins against the ratio recomputed from the DEF, from 0.998 (rst_n) to
         1.057 (scan_en) of it, band 0.99 to 1.1
    pass liberty func slow: ring_rst_n rst_n have no arc in the model, and flat timing under the source
         constraints meets their bounds (ring_rst_n 2.953 ns, rst_n 4.698 ns)
    readback: every view read back

The largest model-against-flat differences, by port class, with the port's share of the derate:

.. list-table::
   :header-rows: 1

   * - Class
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - Input setup
     - +0.003 (``ring_in_data[4]``, 0.246)
     - -0.001 (``s_axis_tvalid``, 0.059)
     - +0.005 (``rst_n``, 0.302)
     - +0.002 (``ring_rst_n``, 0.108)
   * - Input hold
     - -0.009 (``ring_in_data[2]``, 0.159)
     - -0.002 (``ring_in_data[2]``, 0.063)
     - -0.009 (``ring_in_data[2]``, 0.159)
     - -0.002 (``ring_in_data[2]``, 0.063)
   * - Output setup
     - -0.003 (``ring_out_data[1]``, 0.162)
     - -0.001 (``ring_out_data[4]``, 0.070)
     - -0.003 (``ring_out_data[1]``, 0.162)
     - -0.001 (``ring_out_data[4]``, 0.070)
   * - Output hold
     - -0.004 (``scan_out[15]``, 0.176)
     - -0.001 (``scan_out[1]``, 0.057)
     - -0.004 (``scan_out[15]``, 0.176)
     - -0.001 (``scan_out[1]``, 0.057)
   * - Resets
     - no arc; flat bounds met by 4.698 (``rst_n``) and 2.953 ns (``ring_rst_n``)
     - no arc; 5.759 and 5.097 ns
     - within the derate (see input setup)
     - within the derate

All figures in ns; a positive difference is slack that the model shows above flat timing. R06 had found the
reset pins up to 1.04 ns optimistic; every other difference stays within a few picoseconds of R06's.

The bad cases of ``make views-readback-bad`` failed as they must, each with its own message: the LEF without
``s_axis_tvalid`` (``FAIL lef: 191 pins against 192 in the DEF``), the LEF with one gate area changed
(``FAIL antenna: ... differ: s_axis_tvalid ANTENNAGATEAREA Metal5 LEF 0.999 layout 0.1807``) and sign-off's
slow SPEF with the capacitance unit of another corner (``FAIL spef slow: header ... not this corner's
scale``). The check that the reset pins have no arc was seen to fail by hand on the R06 model, which has
arcs on both (``with an arc or no pin: ring_rst_n rst_n``), and on a flat slack of -0.1 ns (``bound missed:
rst_n``).

The SPEF's 2.8% excess in R06 came from the router's own extractor, which gives 799.95 pF at nominal on the
same rules and layout where OpenRCX gives 778.12 pF, mostly on short nets. No option of the router's
extractor brought it within 0.5% of sign-off's on more than 9% of the nets, so OpenROAD now writes the SPEF
views, and they equal sign-off's on every net.

Release bars
------------

``signoff run signoff/windward.toml --release -j 6`` on the same checkout and layout ended in::

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the release flag set in its report and no check left out. A first attempt, on a byte-identical copy of
the layout in another folder, was killed by the kernel for lack of memory after 25 minutes, while the whole
sign-off and the extra rule sets ran beside it. It had passed every check that it had finished.

The CI script, run on commit 5ed8a60 (the same code as 694f505 with the warning list recounted) in a fresh
clone with an empty ``HOME``, passed in 32 minutes.

Extra rule sets
---------------

The kit's extra rule sets were started on this layout (``make signoff-drc-extra``'s configuration, run by
hand on a byte-identical copy of the final DEF and GDS), but we stopped them after 75 minutes with sets 0, 3,
4 and 5 still running. The first attempt at the release bars had been killed by the kernel for lack of memory
while three runs shared the machine, and the extra sets held 14 GB. Release 1.1 is therefore not checked
against the extra rule sets. Release 1.0 passed all six with 0 markers (R05), and its layout differs from
this one in placement and routing, not in rows, keep-outs or the power grid.

Not run or not checked
----------------------

- The typical corner under revision 0.1.4.
- The chip-level antenna check that the LEF's figures feed. OpenROAD's ``check_antennas`` was seen to ignore
  ``ANTENNAMAXAREACAR`` on a test top, so the integration notes ask for a checker that honours it or for
  diodes at the pins with the least margin.
