R09: the kit's extra DRC rule sets on release 1.1
=================================================

Commit 694f505 (release 1.1), the final layout of R08 (DEF sha256 ea03f5d3), in a clean checkout and its own
build folder. ``make signoff-drc-extra`` ran the sign-off's DRC with the kit's extra rule sets turned on, in
a copy of the configuration with the patience raised to 12, with no other sign-off run on the machine. It
took 120 minutes.

::

    PASS  drc          3 of 3 items passed, 7195 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Rule set
     - Markers
     - Time (s)
   * - extra set 0
     - 0
     - 6,825
   * - extra set 1
     - 0
     - 814
   * - extra set 2
     - 0
     - 1,778
   * - extra set 3
     - 0
     - 1,611
   * - extra set 4
     - 0
     - 3,664
   * - extra set 5
     - 0
     - 980

The main rule tables (front end, back end, wells) passed again in the same run. No set found a marker, so
release 1.1 stands as it is and needs no 1.1.1. As in R05, the SRAMs are checked as black boxes and the
density rules were not run.
