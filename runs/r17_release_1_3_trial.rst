R17: trial pass of release 1.3, spares and the metal revision
=============================================================

The trial pass laid out both levels with the ``REVISION`` register and the spare clusters, at 8 threads,
from the RTL of commit 026e55b and the flow of commit b40150c, in the working build folder. It measured the
spares and the utilization before the grid was fixed, and a whole sign-off of ``windward`` on its layout
showed what release 1.3 would meet. A fresh clone of commit f3ad1b1 later rebuilt both layouts with the
same final DEF (sha256 6c3afca4 for ``windward``, 4111b1e3 for ``windward_x8``).

The first attempt named each tie net like its tie cell (``spare_r0c0_tie_0``), and the sign-off's netlist
reader refused a cell and a wire of one name. The nets are now ``spare_<cluster>_tie_<n>_out``.

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windward``
     - ``windward_x8``
   * - Clusters
     - 21 (20 on a 346.1 x 457.1 um grid, ``regs``)
     - 23 (22 on a 345.1 x 512.0 um grid, ``regs``)
   * - Spare cells, ties included
     - 612, 8,098 um2, 0.202% of the core
     - 670, 8,856 um2, 0.184% of the core
   * - Greatest distance from a row to a cluster
     - 530.5 um, at the core's south-east corner
     - 556.2 um, in the south pin window
   * - Utilization, placed (floorplan check)
     - 59.46%
     - 59.44%
   * - Utilization, routed (``check_utilization``), release 1.2
     - 61.91%
     - 62.09%
   * - Utilization, routed, this pass
     - 62.19%
     - 61.71%
   * - Placed instances
     - 101,575
     - 137,307

The derivative's routed cell area fell by 18,436 um2 against release 1.2 although it gained 8,856 um2 of
spares. Synthesis built the whole netlist again after the register file changed, and the repair stages
added fewer buffers. We did not trace the difference further.

Timing of the stages, functional mode (ns)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``windward`` setup slow, hold fast
     - ``windward_x8`` setup slow, hold fast
   * - Route
     - -0.038, -0.009
     - +0.008, +0.006
   * - Final, after the ECO stage
     - +0.157, +0.047
     - +0.151, +0.069

The router left no violation at either level.

Sign-off of ``windward``
------------------------

``signoff run signoff/windward.toml -j 8`` on this layout passed every check but ``record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 5.3035e+06, recorded as 5.1712e+06 (within 1.03e+05)
    SIGNOFF FAIL windward (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The wire grew by 2.6% over release 1.2's, with the spares' tie, clock, reset and scan nets and a new
placement. The release run records the new figures. Setup slack was +0.392 ns at the slow corner and hold
+0.103 ns, the same mutants (11 and 30) survived, and the ``rtl`` check left 993 of 42,655 points to
random cycles. A quick run of ``size``, ``structure``, ``equiv`` and ``crossings`` passed on the
derivative's layout.
