R16: the kit's extra DRC rule sets on the derivative's release layout
=====================================================================

Commit cecc772 (release 1.2), the final layout of ``windward_x8`` from R14 (DEF sha256 bffc9bf8), in the
clean checkout and build folder of R14. ``make LEVEL=windward_x8 signoff-drc-extra`` ran the sign-off's DRC
with the kit's extra rule sets turned on, in a copy of the configuration with the patience raised to 12. The
make target found synthesis and every layout stage up to date and started the sign-off at once. It ran from
13:05:30 to 15:49:04 UTC (9,814 s) with no other sign-off run or layout run on the machine. The sign-off ran
four KLayout processes at a time, each on one core, in flat mode, and its ``drc`` check took 9,800 s.

Result: ``PASS drc 3 of 3 items passed`` (the GDS holds every shape and cell of the database; 862 KLayout
rules ran with no marker). The output lines are kept in ``r16/windward_x8_drc_extra.txt``.

.. list-table::
   :header-rows: 1

   * - Rule set
     - Markers
     - Time (s)
     - Time on ``windward`` in R09 (s)
   * - main tables: front end
     - 0
     - 987
     - not recorded
   * - main tables: back end
     - 0
     - 1,031
     - not recorded
   * - main tables: wells
     - 0
     - 528
     - not recorded
   * - extra set 0
     - 0
     - 9,193
     - 6,825
   * - extra set 1
     - 0
     - 1,001
     - 814
   * - extra set 2
     - 0
     - 2,196
     - 1,778
   * - extra set 3
     - 0
     - 1,936
     - 1,611
   * - extra set 4
     - 0
     - 4,635
     - 3,664
   * - extra set 5
     - 0
     - 1,233
     - 980

Every rule set ran to the end and none found a marker. Extra set 0 binds the run's time: it ran from the
start beside the others and alone for its last 76 minutes. Each set took 1.2 to 1.35 times as long as on
``windward``'s layout in R09, for 1.2 times the die area and 1.4 times the wire.

An earlier attempt on the same layout and settings (started 08:41 UTC the same day) was ended after 10,440 s
with set 0 unfinished, so that run gave no verdict. Its rule sets took 1.1 to 1.65 times as long as in this run
(set 1: 1,654 s, set 4: 6,223 s); we did not find the cause of the difference. Sets 1 to 5 and the main
tables had ended with no marker there too.

As in R09, the SRAMs are checked as black boxes (the sign-off notes ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``), and the density rules were not run.
