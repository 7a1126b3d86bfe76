R15: read-back of the release 1.2 views of both levels
======================================================

In the checkout of R14, after each level's sign-off, ``make LEVEL=windward views-readback views-readback-bad``
(9 minutes) and ``make LEVEL=windward_x8 views-readback views-readback-bad`` (11 minutes) read back the views
that ``make signoff`` had written. Each ended in::

    readback: every view read back

with 50 checks passed at each level. ``windward``'s figures are R08's on the same layout. The derivative's
views are read back here for the first time:

::

    pass lef: size (3816.0, 1288.98) against the DEF die (3816.0, 1288.98) um
    pass lef: supply pins VDD POWER on TopMetal1 (151 shapes), VSS GROUND on TopMetal1 (153 shapes)
    pass gds: 192 of 192 LEF pins labelled on their own shapes
    pass netlist: 313664 of 313664 instances placed in the DEF with the same cell
    pass spef slow: against sign-off's 138856 nets, total 1173.09 pF against 1173.09 pF (+0.000%), largest net
         differences 0.000% in capacitance and 0.000% in resistance, bound 0.5%
    pass spef fast: against sign-off's 138856 nets, total 921.71 pF against 921.71 pF (+0.000%), ...
    pass antenna: partial metal, side and cut areas and gate and diffusion areas agree with the DEF on every pin
         and layer, largest difference 2.8e-14 um2 (bound 0.0001)
    pass antenna: ANTENNAMAXAREACAR of 94 pins against the ratio recomputed from the DEF, from 0.994
         (scan_in[1]) to 1.067 (ring_clk) of it, band 0.99 to 1.1
    pass liberty func slow: ring_rst_n rst_n have no arc in the model, and flat timing under the source
         constraints meets their bounds (ring_rst_n 4.022 ns, rst_n 4.549 ns)

The largest model-against-flat differences of the derivative, by port class, with the port's share of the
derate (ns, a positive difference is slack that the model shows above flat timing):

.. list-table::
   :header-rows: 1

   * - Class
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - Input setup
     - -0.001 (``ring_in_data[7]``, 0.242)
     - -0.001 (``ring_in_data[0]``, 0.092)
     - +0.002 (``rst_n``, 0.365)
     - -0.001 (``ring_in_data[0]``, 0.092)
   * - Input hold
     - -0.008 (``ring_in_data[4]``, 0.100)
     - -0.001 (``ring_in_data[5]``, 0.046)
     - -0.008 (``ring_in_data[4]``, 0.100)
     - -0.001 (``ring_in_data[5]``, 0.046)
   * - Output setup
     - -0.003 (``ring_out_data[0]``, 0.135)
     - -0.001 (``scan_out[13]``, 0.062)
     - -0.002 (``ring_out_data[0]``, 0.135)
     - -0.001 (``scan_out[13]``, 0.062)
   * - Output hold
     - -0.003 (``scan_out[13]``, 0.150)
     - -0.001 (``ring_out_data[0]``, 0.052)
     - -0.003 (``scan_out[13]``, 0.150)
     - -0.001 (``ring_out_data[0]``, 0.052)
   * - Resets
     - no arc; flat bounds met by 4.549 (``rst_n``) and 4.022 ns (``ring_rst_n``)
     - no arc; 5.690 and 5.501 ns
     - within the derate (see input setup)
     - within the derate

The written constraints of each mode timed the ports and the worst internal path within 0.3 ps of the
source constraints. The bad cases of ``views-readback-bad`` failed at both levels as they must, each with
its own message: the LEF without ``s_axis_tvalid`` (``FAIL lef: 191 pins against 192 in the DEF``), the LEF
with one gate area changed (``FAIL antenna: ... differ: s_axis_tvalid ANTENNAGATEAREA Metal4 LEF 0.999
layout 0.1807`` at the derivative) and the slow SPEF with another corner's capacitance unit (``FAIL spef slow:
header ... not this corner's scale``).

Not checked: the models at the typical corner, which are not written, and the chip-level antenna check that
the LEF's figures feed (see the integration notes).
