Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. A
second reading of the plan later added the cases R2-1 to R2-6. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Bench runs are named
as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A miss seen at the lane select stops the datapath two groups late, and a fetch behind the same
       enable never receives the missing word, so the block hangs with the loader ready.
     - high
     - The fetch runs two groups ahead, predicts the miss, and runs on its own copy of ``ready_q``.
     - Bench run ``miss``: back-to-back misses, misses at line ends, ``plane_ready`` toggling, watchdog,
       every word checked.
   * - DR-2
     - A capture register held in a stall while its macro reads the next address loses one word and
       repeats the next.
     - high
     - Every macro enable is qualified by its region's enable, and the macro holds ``A_DOUT``.
     - Bench run ``backpressure``: stalls of 1 to 20 cycles at every phase, every word checked.
   * - DR-3
     - A reset of one side alone flips the ring toggle handshake and produces a write of zero or a replay.
     - high
     - The link state is cleared by the ring reset only, through a synchronizer on each side. The core
       reset is taken on ``clk`` edges, and the core moves the acknowledge in the edge that performs an
       access and drops an unperformed one with an error while in reset.
     - Bench runs ``reset_core`` and ``reset_ring``, each reset alone in mid-write and mid-read, then an
       access right after the reset; ``reset_core`` sweeps a core reset across a ``GRID_DATA`` write.
   * - DR-4
     - dy of one line needs row y+2, and a steep dx rise needs four strip words, so the miss never clears.
     - high
     - A zero-weight neighbour is not read, the dx gradient is bounded, and sources beyond it are clamped
       into the window with ``WINDOW_CLAMP``.
     - Bench run ``miss`` (dy of plus and minus one line, out-of-bound dx), model tests.
   * - DR-5
     - One staging register per plane is overwritten while it drains, so 224 of 256 words are wrong.
     - high
     - Two staging sets alternate.
     - Word-by-word check in every run.
   * - DR-6
     - A shadow write during a long stall after an apply mixes two panels' parameters.
     - medium
     - The apply carries a pending copy, and shadow writes are refused until it reaches the dose unit.
     - Bench run ``param_switch`` (shadow writes during a long stall are refused).
   * - DR-7
     - A copy and a stream append read the same bucket head in one cycle, and one record is unlinked.
     - medium
     - Copies go through the edge setup's own port with priority and are prepended, appends go to the tail.
     - Bench run ``copies``.
   * - DR-8
     - Walking the whole band list on every line ties the line time to the list length.
     - medium
     - Buckets are in top-line order and the walk stops at the first record not yet started.
     - ``FIGURE line_cycles`` of the run ``workload``.
   * - DR-9
     - The first floorplan put the strip banks over the coverage, the clock pin on a macro and macro pins
       at the die edge.
     - medium
     - Strip banks over the warp, north row R0, south row MX, clock and ready at a south window near the centre.
     - The floorplan check in CI and the placed strip-to-window timing.
   * - DR-10
     - A 62% outline sized from synthesized cells alone is narrower than a macro row.
     - medium
     - The outline is set from the placed and repaired design of the first full pass.
     - Outline and utilization figures in the first full pass's run record.
   * - DR-11
     - A lane count other than 4 or 8 breaks the word layout.
     - medium
     - Only 4 and 8 are accepted.
     - Trial synthesis record, bench at the chosen value.
   * - R2-1
     - Nine narrow shapes in one bucket fill an active set of eight in list order, so the shape at x = 0
       is lost although no pixel has two slices.
     - high
     - A bucket set of 12 and a carry set of 8 with a defined order, and a per-group limit of 8 slices.
     - Model test of nine shapes at a 7-pixel pitch, bench run ``limits``.
   * - R2-2
     - A loader stall next to a predicted miss makes the held group select from the next group's window.
     - high
     - The miss is predicted for the group at the lane select two enabled cycles later.
     - Bench run ``miss`` with ``plane_ready`` toggling.
   * - R2-3
     - A record that starts after a band's first line is never copied into the next band.
     - high
     - The first line of a band walks every bucket to its end and copies every record that runs past the band.
     - Model test of a record starting on line 10 of a band, bench run ``copies``.
   * - R2-4
     - A full edge bank holds ``s_axis_tready`` low until the band closes, which needs a later record, so the
       stream deadlocks.
     - high
     - Capacity is 85 records a band, copies first. Excess records are discarded with ``LIST_FULL`` while beats
       keep being accepted.
     - Model test of a full band, bench run ``limits``.
   * - R2-5
     - An arm that reaches the core after its line has started is never applied and locks the shadow set.
     - medium
     - The sequencer checks the line at arm time and answers a late arm with an error, leaving the set writable.
     - Bench run ``param_switch`` (late arm).
   * - R2-6
     - A ring reset clears crossing address and data asynchronously while the core captures them.
     - high
     - Held address and data have no reset, the other side's reset is synchronized before it acts, and the
       request toggle has one stage more than that reset.
     - Bench run ``reset_ring`` (reset in mid-write, register read back).

Eight-lane derivative
---------------------

The plan of the derivative ``windward_x8`` was read against its budgets and its limits in the same way.
Bench runs are named as in ``designs/windward_x8.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A cell named ``windward_x8`` fails to build with the testbench, which instantiates ``windward``, in
       the RTL, gate and power runs, and views renamed after sign-off are not the GDS that passed DRC and
       LVS. With ``LANES`` a plain default of 4, 8 lanes need an RTL edit.
     - high
     - The cell stays ``windward`` in every netlist, layout and view. The views go to a folder of the
       level's name, and the ID register tells the blocks apart. ``LANES`` takes its default from
       ``WINDWARD_LANES``, which only the derivative's design file sets.
     - The derivative's sign-off runs (R12 to R14) with the locked testbench on the RTL and both netlists.
       ``make equiv-release`` proves the windward netlist equal to release 1.1's (it is also the same byte
       for byte), and the whole ``make signoff`` of R14 gives release 1.1's final DEF.
   * - DR-13
     - Nothing shows 8 lanes at 155 MHz: the only routed 8-lane run missed by 0.632 ns in a lane select, and
       8 lanes double the loads of each window word, widen the miss prediction and lengthen the tree.
     - high
     - A trial on the derivative's outline traces each of these path classes at every stage and fixes in
       the RTL, on 8 lanes alone, what fails. The lane select met after routing, so no select stage was
       added and the miss prediction keeps its place.
     - ``make paths`` in R11 to R14 (placed WNS -0.190 ns, 2.9% of the period, in the lane select), the
       ``backpressure`` runs at 8 lanes, and the windward equivalence proof.
   * - DR-14
     - The four-lane line budget does not carry to 8 lanes: misses where dx crosses zero upward, half the
       walk cycles a bucket, and a plane-buffer loop that is not in the table.
     - medium
     - The table is rebuilt at 8 lanes from the model's counts on ``workload_lanes8``, and the
       specification names the clamp window at both lane counts. The fetch fits: 4 misses of one cycle
       a line. The plane-buffer loop did not fit single lines, so the 8-lane sequencer starts a warp line
       from cycle 240 of the output that shares its plane buffer.
     - The goal on ``line_time_ratio`` at 8 lanes (269 / 280), the ``line_budget`` runs at 8 lanes, and R10.
   * - DR-15
     - The derivative's limits hold no outline, so any outline passes.
     - medium
     - The outline is fixed from the routed area of the trial pass at 62% and 3:1, and the first full pass
       runs on it. The utilization and floorplan checks take the derivative's settings.
     - ``check_utilization`` (62.09%) and ``check_floorplan`` at the derivative's settings in R13 and R14;
       the locked goal ``die_area_um2`` (at most 4,919,000 um2), judged in R14.
   * - DR-16
     - The rows of ``windward`` on the wider core leave the south window off centre and the east end with
       no strip bank, 2 mm from the warp's window.
     - medium
     - The strip banks stand flush with the east edge, the south window is centred, and the grid memory
       moves to the north row. ``doc/floorplan.rst`` derives the rows and measures the reach of the enables
       and the capture registers.
     - The floorplan check and its bad case at the derivative's settings, and the timing of the window and
       capture paths in R11 to R14 (capture to window +2.47 ns in R14).
   * - DR-17
     - Mutants 10 and 32 of the derivative (11 and 31 of ``windward``) survive the sign-off's draw, and its
       prover does not decide them. Mutant 10 ties low the value that ``stop_found_q`` takes in the walk's
       ``LOOK`` when the bucket start is empty. The sign-off reports it at ``coverage_walk.sv`` line 341,
       the first line of that branch (``if (bucket_q != 5'd31) begin``), but the change covers all three
       outcomes of the branch, as ``stop_found_q <= 1'b0;`` would just after ``if (start_empty) begin``
       (line 340). Mutant 32 compares lane 0 of slot 1's right edge against ``high_lane | 2`` in
       ``clear_lanes[j] = ((LANE_BITS+1)'(j) >= high_lane);`` (``coverage_slot.sv`` line 70).
     - low
     - A bench case aimed at both (right edges ending on group boundaries, zero-width records, edges at and
       past the line end) passed on the RTL and on both mutants at both lane counts, so it was not added.
       Mutant 10's cleared value is overwritten in ``LOOK`` before ``READ2`` reads it, and mutant 32
       changes lane 0 only where the slice ends on the group's lower boundary, which the slice setup never
       offers. ``doc/plan.rst`` gives the argument and the proofs.
     - ``make formal`` (in CI): both mutants proved equal to the RTL by k-induction with ``scan_en`` low,
       each beside a failing control. Mutant 10 is proved twice, as the edited RTL and as the sign-off
       draws it, with the same cell of the proof netlist tied low. The sets' proof assumes a free cell for
       every slice, which is not proved.

Spare cells and metal changes
-----------------------------

The plan's section on spare cells and the metal-programmable revision was read against the requirements,
the interface and floorplan notes and the sign-off's help on its frozen and equivalence checks. The RTL
change of release 1.3 (``REVISION`` and its tie pairs) and the metal-change stage take their reason from
this section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The bench of release 1.2 probes 0x38 as unmapped and its cases hold STATUS with six flags, so
       ``REVISION`` at 0x38 fails the ring test of 1.3.
     - high
     - The bench and case data follow each release. The model gives ``REVISION`` (word 8 of each case's
       ``meta.hex``). The unmapped probe moves to 0x3C, which stays unmapped.
     - Bench runs ``ring`` and ``reset_core`` at both lane counts: they fail on the release 1.2 RTL at the
       first ``REVISION`` read and pass on 1.3 (sign-off's bench in R18).
   * - DR-19
     - Synthesis can fold a metal-revision bit to the tie-low constant and leave ``u_rev_metal_<k>_lo``
       driving nothing, and every check of 1.3 still passes. The fault shows only in the first metal
       change, after the base masks exist.
     - high
     - Each bit drives pin A2 of a kept ``sg13g2_a21o_1`` (``u_regs/u_rev_read_<k>``) in the read path, and
       the layout keeps the 16 tie cells and their nets out of repair. Before the base is frozen, a trial
       metal change moves all eight nets on a copy of the 1.3 database.
     - ``make trial-metal`` at both levels: the trial netlist reads ``REVISION`` as 0x000001FF (R18) and
       0x000002FF (R19) in the bench's ring test and proves equal to the RTL with metal revision 0xFF.
   * - DR-20
     - Spares sized at one cluster every 350 um with a tie cell per input take about 23,700 um2, more than
       the derivative's headroom of about 19,700 um2 to 62.5% utilization.
     - medium
     - The spares take at most 0.25% of the core at each level, with ties shared up to a fanout of 8:
       29 cells and 379 um2 a cluster, 21 clusters in ``windward`` and 23 in ``windward_x8``.
     - The floorplan check (area at most 0.25% of the core, placed utilization at most 62.50%) and
       ``check_utilization`` of the routed layouts: 0.202% and 0.184%, 62.19% and 61.71% in R17.
   * - DR-21
     - The route and ECO stages repair antennas with new diodes, which a metal-only change cannot add, so a
       hold fix routed from a distant cluster can break the antenna rule with no legal repair.
     - medium
     - Every cluster holds two ``sg13g2_antennanp`` diodes. The metal-change stage routes without diode
       insertion and fails on any antenna violation, which is then fixed by a change of layer or a spare
       diode.
     - The metal-change stage's antenna check in ``make trial-metal`` at both levels (0 violations in R18
       and R19). Sign-off's ``frozen`` check has not yet judged a metal change.
