# Windward-RDP

Windward-RDP is the rasterize, warp and bitplane datapath of a direct-imaging lithography controller.
It takes trapezoid records from the fracturing DMA on a 64-bit AXI4-Stream, renders them into 8-bit gray
pixels with exact area coverage, warps each line by a per-panel displacement grid, scales it by a
per-panel dose gain and sends it to the mirror-array loader as eight bitplanes. It is one flat hard macro
in IHP SG13G2 at 155 MHz with nine single-port SRAMs, built at two lane counts from one RTL: `windward`
with four pixel lanes and `windward_x8` with eight. Both carry the cell name `windward` and the same ports.

![Routed layout of windward](doc/windward_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports, registers and protocols in
[doc/interface.rst](doc/interface.rst). The floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst),
the unit pipelines are in [doc/units.rst](doc/units.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs that decided something are recorded in [runs/](runs/).
The layout of the derivative is in [doc/windward_x8_layout.png](doc/windward_x8_layout.png).

## Release 1.3

Release 1.3 is commit 4e6c7d4. It freezes the base layers of both levels for later fixes in metal alone:
the read-only `REVISION` register at 0x38 (base-layer revision 1, metal revision 0), whose metal bits come
from kept pairs of tie cells, and spare-cell clusters placed and fixed over the middle band (see "Spare cells
and metal changes" in the specification). Outline, pins, macro places, rows and pin windows are those of
release 1.2, and `make check-pins` found the LEF pin shapes of both levels equal to release 1.2's.

A fresh clone with an empty build folder and an empty `HOME` built both levels from the RTL to GDS, wrote the
sign-off record in a run of its own with `--record` (sign-off refuses `--record` beside `--release`), and then
ran `make signoff SIGNOFF_FLAGS=--release` on each level (run R18). Both ended in SIGNOFF PASS with the lock
and the record judged:

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same runs the project's own checks (reset X on the RTL and the synthesized netlist, scan shift through
every chain, utilization, clock trees, the floorplan check with the spares), both equivalence proofs, the
hand-off views, the pin comparison with release 1.2 and the timing under both cell Liberty revisions passed
at each level. The final DEFs have sha256 6c3afca4 (`windward`) and 4111b1e3 (`windward_x8`). `make
trial-metal` moved all eight metal-revision nets to their tie-high cells on a copy of each final database:
the ring test read `REVISION` as 0x000001FF on the trial netlists, and both proved equal to the RTL at metal
revision 0xFF (R18). `make views-readback` read every view of `windward` back, and every view of `windward_x8`
but for two antenna figures (see Open). The kit's extra DRC rule sets were not run on these layouts.

### `windward`, four lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.392 ns; +0.216 ns under the kit's cell Liberty 0.1.4 | R18 at 4e6c7d4 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.245 / +2.548 ns; +2.208 / +2.518 ns under 0.1.4 | R18 at 4e6c7d4 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.320 / +0.187 / +0.103 ns; +0.282 / +0.156 / +0.075 ns under 0.1.4 | R18 at 4e6c7d4 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.616 / +20.003 / +21.335 ns; +17.538 / +19.941 / +21.285 ns under 0.1.4 | R18 at 4e6c7d4 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.320 / +0.187 / +0.103 ns; +0.283 / +0.156 / +0.075 ns under 0.1.4 | R18 at 4e6c7d4 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,116 crossings each listed with its scheme | R18 at 4e6c7d4 sign-off |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (1.81 ns at slow) | met at every corner; port skew 0.116 ns on `clk` (at most 0.5) | R18 at 4e6c7d4 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R18 at 4e6c7d4 sign-off |
| Full scan and clock gating | every register on a chain | 13,443 flops in 16 chains (15 on `clk`, one on `ring_clk`), the 44 spare flops included, each shifted through; the RTL's clock gates opened by `scan_en` | R18 at 4e6c7d4, `make checks` |
| Spare cells | at most 0.25% of the core | 21 clusters, 612 cells, 8,098 um2 (0.202%); every row within 530.5 um of a cluster (at most 600 um) | R18 at 4e6c7d4, `make check-floorplan` |
| `REVISION` and its metal bits | 0x00000100; each bit movable in metal | read in the bench; trial change read 0x000001FF at gate level and proved equal to the RTL at metal revision 0xFF | R18 at 4e6c7d4, `make trial-metal` |
| Utilization | 62% at freeze, at most 62.50% | 62.19% (routed), 59.46% (placed) | R18 at 4e6c7d4 |
| Outline, die area | 3:1, at most 4,106,000 um2 | die 3481.44 x 1179.36 um, 4,105,871 um2; core 3461.28 x 1156.68 um; pins equal to release 1.2's | R18 at 4e6c7d4 sign-off, `make check-pins` |
| Size | about 100,000 placed instances; at most 200,000 cells | 101,575 placed, 80,662 synthesized (78,816 without buffers and ties), 13,399 registers | R18 at 4e6c7d4 sign-off |
| Line time on the sustained workload | 2048/4 + 24 = 536 cycles | 520 cycles (ratio 0.970) | R18 at 4e6c7d4 sign-off, bench run `workload` |
| Bit-exact against the model | every word | 11 of 11 bench runs pass, every plane word compared | R18 at 4e6c7d4 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs | R18 at 4e6c7d4 sign-off |
| Static IR drop | 3% per rail | 0.077% (0.93 mV) on VDD, 0.080% (0.96 mV) on VSS | R18 at 4e6c7d4 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R18 at 4e6c7d4 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 243,337 instances compared | R18 at 4e6c7d4 sign-off |
| DRC, the kit's extra rule sets | clean | not run on the release 1.3 layout (see Open) | \- |
| Coverage | 90% of lines and branches | 99.30% and 98.59% | R18 at 4e6c7d4 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R18 at 4e6c7d4 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist, spares taken out, against synthesis in `make equiv` | R18 at 4e6c7d4 |
| Power on the sustained workload | reported | 82.5 mW at typical (clock tree 20.5 mW, SRAMs 17.1 mW) | R18 at 4e6c7d4 sign-off |
| Hand-off views | read back by another tool | every view read back, SPEF equal to sign-off's, every model port within its derate share | R18 at 4e6c7d4, `make views-readback` |

### `windward_x8`, eight lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Lanes | 8 (locked goal) | 8 | R18 at 4e6c7d4 sign-off |
| Line time on the sustained workload `workload_lanes8` | 280 cycles | 269 cycles (ratio 0.961) | R18 at 4e6c7d4 sign-off |
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.340 ns; +0.181 ns under the kit's cell Liberty 0.1.4 | R18 at 4e6c7d4 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.267 / +2.562 ns; +2.215 / +2.531 ns under 0.1.4 | R18 at 4e6c7d4 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.323 / +0.191 / +0.109 ns; +0.289 / +0.162 / +0.087 ns under 0.1.4 | R18 at 4e6c7d4 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.355 / +19.853 / +21.271 ns; +17.272 / +19.789 / +21.220 ns under 0.1.4 | R18 at 4e6c7d4 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.323 / +0.191 / +0.109 ns; +0.289 / +0.162 / +0.087 ns under 0.1.4 | R18 at 4e6c7d4 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,116 crossings each listed with its scheme | R18 at 4e6c7d4 sign-off |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (2.07 ns at slow) | met at every corner; port skew 0.098 ns on `clk` (at most 0.5) | R18 at 4e6c7d4 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R18 at 4e6c7d4 sign-off |
| Full scan and clock gating | every register on a chain | 15,871 flops in 16 chains (15 on `clk`, one on `ring_clk`), the 48 spare flops included, each shifted through; the RTL's clock gates opened by `scan_en` | R18 at 4e6c7d4, `make checks` |
| Spare cells | at most 0.25% of the core | 23 clusters, 670 cells, 8,856 um2 (0.184%); every row within 556.2 um of a cluster (at most 600 um) | R18 at 4e6c7d4, `make check-floorplan` |
| `REVISION` and its metal bits | 0x00000100; each bit movable in metal | read in the bench; trial change read 0x000001FF at gate level and proved equal to the RTL at metal revision 0xFF | R18 at 4e6c7d4, `make trial-metal` |
| Utilization | 62% at freeze, at most 62.50% | 61.71% (routed), 59.44% (placed) | R18 at 4e6c7d4 |
| Outline, die area | 3:1, at most 4,919,000 um2 (locked goal) | die 3816.00 x 1288.98 um, 4,918,748 um2; core 3795.84 x 1266.30 um; pins equal to release 1.2's | R18 at 4e6c7d4 sign-off, `make check-pins` |
| Size | at most 280,000 cells | 137,307 placed, 114,187 synthesized (111,448 without buffers and ties), 15,823 registers | R18 at 4e6c7d4 sign-off |
| Bit-exact against the model | every word | 12 of 12 bench runs pass, every plane word compared | R18 at 4e6c7d4 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs at 8 lanes | R18 at 4e6c7d4 sign-off |
| Static IR drop | 3% per rail | 0.086% (1.03 mV) on VDD, 0.078% (0.94 mV) on VSS | R18 at 4e6c7d4 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R18 at 4e6c7d4 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 316,041 instances compared | R18 at 4e6c7d4 sign-off |
| DRC, the kit's extra rule sets | clean | not run on the release 1.3 layout (see Open) | \- |
| Coverage | 90% of lines and branches | 99.30% and 98.60% | R18 at 4e6c7d4 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R18 at 4e6c7d4 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist, spares taken out, against synthesis in `make equiv` | R18 at 4e6c7d4 |
| Power on the sustained workload | reported | 118.6 mW at typical (clock tree 27.5 mW, SRAMs 26.4 mW) | R18 at 4e6c7d4 sign-off |
| Hand-off views | read back by another tool | SPEF equal to sign-off's, every model port within its derate share; two antenna figures of the LEF outside the check's band (see Open) | R18 at 4e6c7d4, `make views-readback` |

Setup and hold are the sign-off's, at each mode and corner with extracted parasitics and 5% OCV. The
figures under the kit's cell Liberty 0.1.4 come from `make timing-revisions` on sign-off's parasitics. The
typical corner is 1.20 V, 25 C.

### Changed since release 1.2

- `REVISION` at 0x38 reads the base-layer and metal revisions. Each metal bit has a kept pair of tie cells
  and a kept AND-OR gate in the read path, and four nets are kept by name for changes to the STATUS flags.
  The bench reads `REVISION` after reset and in the ring test, and probes 0x3C as unmapped in place of 0x38.
- Spare-cell clusters stand on a grid at both levels, with their inputs tied and outputs open and their flops
  on the chains and trees. The floorplan check counts and traces them, and bounds the placed utilization at
  62.50%.
- The flow has a metal-change stage, which applies a file of named connections to a released database and
  fails on any added, removed, moved or resized cell, antenna or DRC violation. `make trial-metal` runs it.
- The netlist proof takes the spare cells out of the layout netlist after tracing their outputs, since
  unpaired spare flops left it undecided.
- `make formal` also proves the walk's mutants as sign-off draws them (DR-17 is corrected).
- The layout pictures span exactly the die and ring the spare clusters.

### Open

- The view read-back of `windward_x8` failed two antenna checks. The LEF gives `ring_out_data[0]` 11.467 um2
  of partial Metal5 area against 11.387 um2 that the check computes from the DEF, where the route joins
  overlapping Metal5 segments, and gives `ring_clk` a cumulative area ratio of 1.802 on Metal4 against
  1.631, 1.105 times it, outside the band of 0.99 to 1.1. Both err towards more area, so a chip's antenna
  check that uses the LEF is the stricter for them. The cause in the view writer was not traced (R18).
  Until it is, the derivative's `make views-readback-bad` stops at its antenna case, whose pattern expects
  the planted difference first.
- The kit's extra DRC rule sets were not run on the release 1.3 layouts. They are due on the layouts of the
  metal change (release 1.3.1), and they check the SRAMs as black boxes without the density rules.
- Mutants 11 and 30 of `windward` and 10 and 31 of `windward_x8` survive the bench, and sign-off's prover
  does not decide them. `make formal` proves them at module level, but only with `scan_en` low, and the
  coverage sets' proof assumes a free cell for every offered slice, which rests on the walk's reservation
  that no proof covers. The skip cache's stop entry is barely observed by the bench (see "Proofs of the
  survivors" in the specification).
- The `rtl` check of sign-off is not a full proof: it rests 993 of 42,655 compare points of `windward` and
  1,611 of 49,927 of `windward_x8` on 20,000 random cycles (R18).
- The strip capture registers of the derivative reached the fetch's window registers within 1.75 mm in
  release 1.2, against the plan's 0.8 mm, with 2.47 ns of slack. The reach was not measured again on the
  release 1.3 layout.
- The chip's antenna check at the pins with the least margin (see the integration notes).
- The netlist proof of the metal change of release 1.3.1 must pair a used spare flop with its RTL register,
  which the cut of unused spares does not do.

## Earlier releases

Release 1.2 is commit cecc772 (run R14; views read back in R15, the derivative's extra DRC rule sets in R16).
Release 1.1 is commit 694f505 (run R08; extra DRC rule sets in R09). Their records in [runs/](runs/) give
their figures.

## Building and testing

The test command is `make -k ci`, which `.ci/run` calls after installing the Python packages it needs. It
runs the model's tests and the module-level mutant proofs, and then, for each level, the RTL lint, the
sign-off's lock, design, bench, coverage and mutant checks, synthesis and the layout flow through routing,
the sign-off's constraint, placement, routing and timing checks on the routed database, the early check on
the placed DEF, the floorplan check and its bad case, the project's own checks and equivalence.

Every target works on one level, `LEVEL=windward` (the default) or `LEVEL=windward_x8`, and
`LEVEL-target` does the same (`make windward_x8-flow`). Each level has its own build folder (`build/` and
`build/windward_x8/`), its own flow files in `flow/LEVEL/` over the shared `flow/lib/`, and its own sign-off
configuration in `signoff/LEVEL.toml`.

| Target | What it does |
|---|---|
| `make sim` | The testbench runs of the level in the four-state simulator |
| `make synth` | Synthesis into `build/synth` |
| `make flow` | Floorplan, placement, clock trees, routing, ECO and final stage into `build/flow` |
| `make views` | GDS, LEF, Liberty of each mode at slow and fast, netlist, SPEF, SDC by mode, pin order and sign-off excerpt into `build/views` |
| `make views-readback` | Reads every view back with another tool |
| `make timing-revisions` | Times the final layout at every mode and corner that sign-off times, under the platform's and the kit's cell Liberty with sign-off's parasitics |
| `make equiv` | Equivalence of the last netlist of the flow with the RTL (`make equiv-spares-bad` shows the spare cut refuse a spare that feeds logic) |
| `make checks` | The project's own checks: reset X, scan shift, utilization, clock trees |
| `make check-floorplan` | The floorplan check on the placed DEF: outline, macros, well keep-outs, pin order, scan, spare clusters |
| `make check-pins` | The LEF pin shapes of the views against release 1.2's lists |
| `make trial-metal` | A metal change on a copy of the final database that sets every metal-revision bit, then the ring test on its netlist (REVISION 0x000001FF) and its proofs against the RTL at metal revision 0xFF |
| `make formal` | Module-level proofs of the surviving mutants, each beside a control that must fail |
| `make signoff` | Every level from a clean checkout to GDS, the whole sign-off, then the project's checks, equivalence, the views and the timing under both revisions (outside CI) |
| `make paths` | The worst path of each class that the lane count stretches, and the reach of the enables, on a stage's database |
| `make equiv-release` | Synthesizes release 1.1 again from its commit and proves the windward netlist equal to it |
| `make signoff-drc-extra` | The kit's extra DRC rule sets on the final layout, in a run of their own (outside CI) |
| `make model` | Regenerates the testbench vectors in `tests/cases` from the reference model |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Python 3 with pytest and KLayout's module, OpenSTA, Verilator, KLayout, SymbiYosys with
Yices for `make formal`, ImageMagick for the README picture, and the machine's `signoff` command, which is
the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which
step each runs are in [tools/](tools/README.rst); no file outside that folder names them.
