Runs
====

One row a run that decided something. Slack is the slow corner's setup WNS and TNS in the functional
mode, hold the fast corner's worst hold slack, overflow the global router's, and DRC the router's
violation count. Each run has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R00
     - uncommitted RTL, 8 lanes
     - route
     - -0.632
     - -14.36
     - not kept
     - not kept
     - not kept
     - 2,177,890 (after the clock tree)
   * - R01
     - a8268ef
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,300,841 at 4 lanes, 1,737,222 at 8 (logic only)
   * - R02
     - 50ff5bd
     - route, ECO
     - -0.156
     - -1.745
     - +0.086
     - 0
     - 0
     - 1,675,716 (routed)
   * - R03
     - 31cf930
     - final, sign-off timing
     - +0.224 (sign-off)
     - 0
     - +0.111
     - 29 edges, free tracks
     - 0
     - 1,681,007
   * - R04
     - bb4a182
     - whole sign-off, DRC fails NW.b1
     - +0.487 (sign-off)
     - 0
     - +0.107
     - \-
     - 0 (router), 132 (deck)
     - 1,685,246
   * - R05
     - 8638923, signed off from 6dedace
     - keep-outs from NW.b1, designed pin order, whole sign-off
     - +0.197 (sign-off)
     - 0
     - +0.108
     - \-
     - 0 (router), 0 (deck)
     - 1,693,365
   * - R06
     - d95ba9a
     - hand-off views read back
     - +0.125 (views)
     - 0
     - +0.108
     - \-
     - \-
     - 1,693,365
   * - R07
     - b18a8b9 (RTL), 7261389 (flow)
     - trials t1 to t4 to the final stage; timing under both cell Liberty revisions
     - +0.228 (0.1.4), +0.423 (0.1.3), sign-off's parasitics
     - 0
     - +0.082 (0.1.4), +0.110 (0.1.3)
     - \-
     - 0
     - 1,683,756
   * - R08
     - 694f505, clean checkout
     - whole sign-off, views read back, timing under both revisions; release 1.1
     - +0.424 (sign-off), +0.228 (0.1.4)
     - 0
     - +0.110
     - \-
     - 0 (router), 0 (deck)
     - 1,683,756
   * - R09
     - 694f505, clean checkout
     - the kit's extra DRC rule sets on release 1.1, all six sets
     - \-
     - \-
     - \-
     - \-
     - 0 (deck, extra sets)
     - 1,683,756
   * - R10
     - a335ad1, line budget fixed by 19f69a4
     - bench, coverage and mutants at 8 lanes; line time 268 counted and measured (270 before the fix)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R11
     - 163235f, ``windward_x8``
     - trial netlist and trial pass at 8 lanes, outline fixed from its routed area
     - +0.041 (flow)
     - 0
     - +0.065 (flow)
     - 713 edges, free tracks
     - 0 (router)
     - 2,182,406
   * - R12
     - 19f69a4, ``windward_x8``
     - first full pass at the fixed outline, RTL freeze; sign-off fails one clock slew and the record
     - +0.377 (sign-off)
     - 0
     - +0.110
     - 255 edges, free tracks
     - 0 (router), 0 (deck)
     - 2,196,054
   * - R13
     - a168ec5, ``windward_x8``
     - macro clock pins within reach; whole sign-off passes, own checks, equivalence, views, first record
     - +0.361 (sign-off)
     - 0
     - +0.109
     - 262 edges, free tracks
     - 0 (router), 0 (deck)
     - 2,189,701
   * - R14
     - cecc772, clean checkout
     - both levels, whole sign-off with the release bars, own checks, equivalence, views, timing under both
       revisions at every corner; release 1.2
     - +0.424 (``windward``), +0.361 (``windward_x8``), sign-off
     - 0
     - +0.110, +0.109
     - \-
     - 0 (router), 0 (deck)
     - 1,683,756 and 2,189,701
   * - R15
     - cecc772, clean checkout
     - hand-off views of both levels read back
     - +0.424, +0.361 (views)
     - 0
     - +0.110, +0.109
     - \-
     - \-
     - \-
   * - R16
     - cecc772, clean checkout
     - the kit's extra DRC rule sets on the derivative's release layout
     - \-
     - \-
     - \-
     - \-
     - 0 in all six sets and the main tables (deck), 9,800 s
     - 2,189,701
   * - R17
     - 026e55b (RTL), b40150c (flow)
     - both levels to the final stage with the spare clusters and ``REVISION``; whole sign-off of
       ``windward`` (all but ``record``)
     - +0.392 (``windward``, sign-off), +0.151 (``windward_x8``, flow)
     - 0
     - +0.103, +0.069 (flow)
     - \-
     - 0 (router), 0 (deck, ``windward``)
     - 1,694,777 and 2,171,265
   * - R18
     - 4e6c7d4, clean checkout
     - both levels, sign-off record in a run of its own, then whole sign-off with the release bars, own checks,
       equivalence, views, pins against release 1.2, timing under both revisions, view read-back, trial metal
       change; release 1.3
     - +0.392 (``windward``), +0.340 (``windward_x8``), sign-off
     - 0
     - +0.103, +0.109
     - \-
     - 0 (router), 0 (deck)
     - 1,694,777 and 2,171,265
   * - R19
     - c0292f1, clean checkout
     - both levels after the reset change, sign-off record in a run of its own, then whole sign-off with the
       release bars, own checks, equivalence, views, pins against release 1.2, timing under both revisions,
       view read-back, trial metal change; release 1.4
     - +0.406 (``windward``), +0.327 (``windward_x8``), sign-off
     - 0
     - +0.113, +0.102
     - \-
     - 0 (router), 0 (deck)
     - 1,684,077 and 2,155,961
