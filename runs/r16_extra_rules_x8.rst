R16: the kit's extra DRC rule sets on the derivative's release layout
=====================================================================

Commit cecc772 (release 1.2), the final layout of ``windward_x8`` from R14 (DEF sha256 bffc9bf8), in the
checkout and build folder of R14. ``make LEVEL=windward_x8 signoff-drc-extra`` ran the sign-off's DRC with
the kit's extra rule sets turned on, in a copy of the configuration with the patience raised to 12, from
08:41 on, after R14 and R15 had ended and with no other sign-off run on the machine. The sign-off ran four
KLayout processes at a time, each on one core, in flat mode.

.. list-table::
   :header-rows: 1

   * - Rule set
     - Markers
     - Time (s)
     - Time on ``windward`` in R09 (s)
   * - main tables: front end
     - 0
     - 1,106
     - not recorded
   * - main tables: back end
     - 0
     - 1,118
     - not recorded
   * - main tables: wells
     - 0
     - 651
     - not recorded
   * - extra set 0
     - not finished
     - ended after 10,440
     - 6,825
   * - extra set 1
     - 0
     - 1,654
     - 814
   * - extra set 2
     - 0
     - 3,227
     - 1,778
   * - extra set 3
     - 0
     - 2,589
     - 1,611
   * - extra set 4
     - 0
     - 6,223
     - 3,664
   * - extra set 5
     - 0
     - 1,654
     - 980

Every set but set 0 ended with no marker, and so did the main rule tables. Each set took 1.6 to 2.0
times as long as on ``windward``'s layout in R09, for 1.2 times the die area and 1.4 times the wire, so set
0 needs about 3.2 hours (R09's 6,825 s times 1.7). It had run 10,440 s when the session had to end at 11:52 UTC,
and we ended the run there, so the sign-off's ``drc`` check gave no verdict.

The derivative's release layout is therefore checked against five of the six extra rule sets. Set 0 is
open and must run to the end in a run of its own, which takes about 3.4 hours for the whole target. As in
R09, the SRAMs are checked as black boxes and the density rules were not run.
