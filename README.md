# Windward-RDP

Windward-RDP is the rasterize, warp and bitplane datapath of a direct-imaging lithography controller. It
takes trapezoid records from the fracturing DMA on a 64-bit AXI4-Stream, renders them into 8-bit gray pixels
by area coverage (within 5 gray levels of the exactly rounded area where one record reaches a pixel, which
misses the exact area that the requirements ask for; see the tables below), warps each line by a per-panel
displacement grid, scales it by a per-panel dose gain and sends it to the mirror-array loader as eight
bitplanes. It is one flat hard macro in IHP SG13G2 at 155 MHz with nine single-port SRAMs, built at two lane
counts from one RTL: `windward` with four pixel lanes and `windward_x8` with eight. Both carry the cell name
`windward` and the same ports.

![Routed layout of windward](doc/windward_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports, registers and protocols in
[doc/interface.rst](doc/interface.rst). The floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst),
the unit pipelines are in [doc/units.rst](doc/units.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs that decided something are recorded in [runs/](runs/).
The layout of the derivative is in [doc/windward_x8_layout.png](doc/windward_x8_layout.png).

## Release 1.4

Release 1.4 is commit c0292f1. It lays both levels out again with one RTL change: a ring access cut by a
core reset now gets an error response only where it was not performed (see "Changed since release 1.3").
`REVISION` reads base-layer revision 2, metal revision 0. Outline, pins, macro places, rows, pin windows and
spare clusters are those of release 1.3, and `make check-pins` found the LEF pin shapes of both levels
equal to release 1.2's. Later commits change records, documents, the README and the expected value of the
trial metal change only.

The sign-off record was written from the new layouts in a run of its own with `--record` (sign-off refuses
`--record` beside `--release`). A fresh clone with an empty build folder and an empty `HOME` then built both
levels from the RTL to GDS and ran `make signoff SIGNOFF_FLAGS=--release` on each level (run R19). Both
ended in SIGNOFF PASS with the lock and the record judged:

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same runs the project's own checks (reset X on the RTL and the synthesized netlist, scan shift through
every chain, utilization, clock trees, the floorplan check with the spares), both equivalence proofs, the
hand-off views, the pin comparison with release 1.2 and the timing under both cell Liberty revisions passed
at each level. The final DEFs have sha256 d29c3bec (`windward`) and 35d072a9 (`windward_x8`), the same as
those of the record's run. `make trial-metal` moved all eight metal-revision nets to their tie-high cells on
a copy of each final database: the ring test read `REVISION` as 0x000002FF on the trial netlists, and both
proved equal to the RTL at metal revision 0xFF (R19). `make views-readback` read every view of `windward_x8`
back, and every view of `windward` but for one antenna figure (see Open). The kit's extra DRC rule sets passed on
both layouts in runs of their own.

### `windward`, four lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.406 ns; +0.222 ns under the kit's cell Liberty 0.1.4 | R19 at c0292f1 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.246 / +2.548 ns; +2.212 / +2.519 ns under 0.1.4 | R19 at c0292f1 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.324 / +0.194 / +0.113 ns; +0.285 / +0.167 / +0.081 ns under 0.1.4 | R19 at c0292f1 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.634 / +20.028 / +21.394 ns; +17.558 / +19.970 / +21.347 ns under 0.1.4 | R19 at c0292f1 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.324 / +0.194 / +0.113 ns; +0.285 / +0.167 / +0.081 ns under 0.1.4 | R19 at c0292f1 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,113 crossings each listed with its scheme | R19 at c0292f1 sign-off |
| Ring access against a core reset | an error response only where the access was not performed | `reset_core` sweep: 12 error responses, each with the grid word unchanged, and 37 normal ones, each with it written | R19 at c0292f1 sign-off, bench run `reset_core` |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (1.87 ns at slow) | met at every corner; port skew 0.094 ns on `clk` (at most 0.5) | R19 at c0292f1 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R19 at c0292f1 sign-off |
| Full scan and clock gating | every register on a chain | 13,433 flops in 16 chains (15 on `clk`, one on `ring_clk`), the 44 spare flops included, each shifted through; the RTL's clock gates opened by `scan_en` | R19 at c0292f1, `make checks` |
| Spare cells | at most 0.25% of the core | 21 clusters, 612 cells, 8,098 um2 (0.202%); every row within 530.5 um of a cluster (at most 600 um) | R19 at c0292f1, `make check-floorplan` |
| `REVISION` and its metal bits | 0x00000200; each bit movable in metal | read in the bench; trial change read 0x000002FF at gate level and proved equal to the RTL at metal revision 0xFF | R19 at c0292f1; `make trial-metal` (R19) |
| Utilization | 62% at freeze, at most 62.50% | 61.92% (routed), 59.66% (placed) | R19 at c0292f1 |
| Outline, die area | 3:1, at most 4,106,000 um2 | die 3481.44 x 1179.36 um, 4,105,871 um2; core 3461.28 x 1156.68 um; pins equal to release 1.2's | R19 at c0292f1 sign-off, `make check-pins` |
| Size | about 100,000 placed instances; at most 200,000 cells | 100,255 placed, 81,055 synthesized (79,711 without buffers and ties), 13,389 registers | R19 at c0292f1 sign-off |
| Line time on the sustained workload | 2048/4 + 24 = 536 cycles | 520 cycles (ratio 0.970) | R19 at c0292f1 sign-off, bench run `workload` |
| Exact trapezoid area per pixel, rounded half up to 8-bit gray (requirement 1) | every pixel | **miss**: the arithmetic rounds edge ends, inverse slope and mantissa, and allows 78 square sub-pixels (5 gray levels) per record that reaches a pixel; measured 4,457 of 150,249 covered pixels differ from the exactly rounded area, by up to 3 levels (largest area error 51.5) | `model/area_error.py`, seed 2024 |
| Bit-exact against the model | every word | 11 of 11 bench runs pass, every plane word compared | R19 at c0292f1 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs | R19 at c0292f1 sign-off |
| Static IR drop | 3% per rail | 0.096% (1.15 mV) on VDD, 0.079% (0.95 mV) on VSS | R19 at c0292f1 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R19 at c0292f1 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 244,469 instances compared | R19 at c0292f1 sign-off |
| DRC, the kit's extra rule sets | clean | 0 markers, 862 rules, in a run of its own (3,821 s) | R19, `make signoff-drc-extra` on the release layout |
| Coverage | 90% of lines and branches | 99.30% and 98.46% | R19 at c0292f1 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R19 at c0292f1 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist, spares taken out, against synthesis in `make equiv` | R19 at c0292f1 |
| Power on the sustained workload | reported | 82.4 mW at typical (clock tree 20.1 mW, SRAMs 17.2 mW) | R19 at c0292f1 sign-off |
| Hand-off views | read back by another tool | 40 of 41 checks pass, SPEF equal to sign-off's, every model port within its derate share; the LEF's cumulative antenna ratio of `ring_clk` outside the check's band (see Open) | R19 at c0292f1, `make views-readback` |

### `windward_x8`, eight lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Lanes | 8 (locked goal) | 8 | R19 at c0292f1 sign-off |
| Line time on the sustained workload `workload_lanes8` | 280 cycles | 269 cycles (ratio 0.961) | R19 at c0292f1 sign-off |
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.327 ns; +0.168 ns under the kit's cell Liberty 0.1.4 | R19 at c0292f1 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.064 / +2.455 ns; +2.026 / +2.422 ns under 0.1.4 | R19 at c0292f1 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.336 / +0.194 / +0.102 ns; +0.299 / +0.164 / +0.081 ns under 0.1.4 | R19 at c0292f1 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.005 / +19.684 / +21.144 ns; +16.927 / +19.622 / +21.093 ns under 0.1.4 | R19 at c0292f1 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.336 / +0.194 / +0.102 ns; +0.299 / +0.164 / +0.081 ns under 0.1.4 | R19 at c0292f1 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,113 crossings each listed with its scheme | R19 at c0292f1 sign-off |
| Ring access against a core reset | an error response only where the access was not performed | `reset_core` sweep: 13 error responses, each with the grid word unchanged, and 36 normal ones, each with it written | R19 at c0292f1 sign-off, bench run `reset_core` |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (2.18 ns at slow) | met at every corner; port skew 0.117 ns on `clk` (at most 0.5) | R19 at c0292f1 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R19 at c0292f1 sign-off |
| Full scan and clock gating | every register on a chain | 15,861 flops in 16 chains (15 on `clk`, one on `ring_clk`), the 48 spare flops included, each shifted through; the RTL's clock gates opened by `scan_en` | R19 at c0292f1, `make checks` |
| Spare cells | at most 0.25% of the core | 23 clusters, 670 cells, 8,856 um2 (0.184%); every row within 556.2 um of a cluster (at most 600 um) | R19 at c0292f1, `make check-floorplan` |
| `REVISION` and its metal bits | 0x00000200; each bit movable in metal | read in the bench; trial change read 0x000002FF at gate level and proved equal to the RTL at metal revision 0xFF | R19 at c0292f1; `make trial-metal` (R19) |
| Utilization | 62% at freeze, at most 62.50% | 61.39% (routed), 59.45% (placed) | R19 at c0292f1 |
| Outline, die area | 3:1, at most 4,919,000 um2 (locked goal) | die 3816.00 x 1288.98 um, 4,918,748 um2; core 3795.84 x 1266.30 um; pins equal to release 1.2's | R19 at c0292f1 sign-off, `make check-pins` |
| Size | at most 280,000 cells | 136,564 placed, 114,710 synthesized (110,905 without buffers and ties), 15,813 registers | R19 at c0292f1 sign-off |
| Exact trapezoid area per pixel, rounded half up to 8-bit gray (requirement 1) | every pixel | **miss**: as for `windward`; the areas are the same at both lane counts | `model/area_error.py`, seed 2024 |
| Bit-exact against the model | every word | 12 of 12 bench runs pass, every plane word compared | R19 at c0292f1 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs at 8 lanes | R19 at c0292f1 sign-off |
| Static IR drop | 3% per rail | 0.093% (1.12 mV) on VSS, 0.081% (0.97 mV) on VDD | R19 at c0292f1 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R19 at c0292f1 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 319,165 instances compared | R19 at c0292f1 sign-off |
| DRC, the kit's extra rule sets | clean | 0 markers, 862 rules, in a run of its own (5,740 s) | R19, `make signoff-drc-extra` on the release layout |
| Coverage | 90% of lines and branches | 99.30% and 98.47% | R19 at c0292f1 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R19 at c0292f1 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist, spares taken out, against synthesis in `make equiv` | R19 at c0292f1 |
| Power on the sustained workload | reported | 116.9 mW at typical (clock tree 25.5 mW, SRAMs 26.7 mW) | R19 at c0292f1 sign-off |
| Hand-off views | read back by another tool | every view read back, SPEF equal to sign-off's, every model port within its derate share (41 of 41 checks) | R19 at c0292f1, `make views-readback` |

Setup and hold are the sign-off's, at each mode and corner with extracted parasitics and 5% OCV. The
figures under the kit's cell Liberty 0.1.4 come from `make timing-revisions` on sign-off's parasitics. The
typical corner is 1.20 V, 25 C. The coverage figures come from `python3 model/area_error.py` (1,360 random
records in 8 panels of 128 lines that keep the DMA contract and share no area); the RTL is bit-exact against
the model at both lane counts, so they hold for both levels.

### Changed since release 1.3

- A ring access cut by a core reset is answered truly: the core performs or drops each access as a whole, in
  the `clk` edge that also moves the acknowledge (a `GRID_DATA` write in the edge that writes the grid
  memory), and drops every access not yet performed with an error response while it is in reset. The
  toggles and the held response of the ring link are kept through a core reset and cleared by the ring reset.
  `rst_n` is taken by a two-stage synchronizer on both edges, so the core enters and leaves reset on a `clk`
  edge, and `clk` must run while it is low. The ring node no longer watches the core reset, and the core's
  hold-off after a reset is gone: a request whose last byte arrives after `rst_n` rises is served. See
  "Where requests meet" and "Resets" in the interface note.
- `reset_core` sweeps a core reset across a `GRID_DATA` write from 0 to 6 `ring_clk` cycles after its last
  byte in 49 steps and requires an error response exactly where the word reads back unchanged. On the
  release 1.3 RTL it failed at both levels (an error response with the word written from 75 to 155 ns at
  four lanes and from 80 to 155 ns at eight); the request after the reset's end, now served, also failed
  there.
- `REVISION` reads 0x00000200: base-layer revision 2, metal revision 0.
- Both levels were laid out anew from the changed RTL, not by an ECO. No ECO script or metal-change file of
  an earlier release is left that this layout does not use; the trial metal change (`make trial-metal`)
  runs on the release 1.4 databases.
- The coverage is no longer called exact. Its gray values miss the exactly rounded trapezoid area that the
  requirements ask for, by at most 5 levels where one record reaches a pixel ("Coverage arithmetic" in the
  specification, and the tables above).
- The interface and integration notes state the clock limit around resets, until when an access is in
  flight, a write's response data, the read-back of `VWEIGHT` above 64 and the wrap of `GRID_ADDR`, a disarm
  against the apply of its set, the steady record rate and the loads that keep the line time.

### Open

- The view read-back of `windward` failed one antenna check: the LEF gives `ring_clk` a cumulative area
  ratio of 1.270 on Metal5 against 1.043 that the check computes from the DEF, 1.217 times it, outside the
  band of 0.99 to 1.1. The derivative's views, which failed two antenna figures in release 1.3, passed
  every check on the release 1.4 layout. The LEF errs towards more area, so a chip's antenna check that uses it is the
  stricter there. The gap, about 0.33 um2 at the clock buffer's gate, is close to the three patch
  rectangles of 0.104 um2 that the route puts on Metal2 to Metal4 over the buffer's via landings, which
  the check merges with the landings; that the view writer counts them apart was not confirmed (R19).
- The kit's extra DRC rule sets passed on both release 1.4 layouts (R19), but check the SRAMs as black
  boxes, without the density rules.
- The `reset_core` sweep sets only the delay from the `ring_clk` edge, so the phase of `clk` at the reset is
  whatever each step gives. That a reset within a register's setup window of a `clk` edge still leaves the
  access whole rests on the core reset being taken on `clk` edges, which no test drives near an edge.
- The gray values miss the exactly rounded trapezoid area (tables above, and "Coverage arithmetic" in the
  specification).
- Mutants 11 and 31 of `windward` and 10 and 32 of `windward_x8` survive the bench, and sign-off's prover
  does not decide them. `make formal` proves them at module level, but only with `scan_en` low, and the
  coverage sets' proof assumes a free cell for every offered slice, which rests on the walk's reservation
  that no proof covers. The skip cache's stop entry is barely observed by the bench (see "Proofs of the
  survivors" in the specification).
- The `rtl` check of sign-off is not a full proof: it rests 683 of 42,625 compare points of `windward` and
  1,090 of 49,897 of `windward_x8` on 20,000 random cycles (R19).
- The strip capture registers of the derivative reached the fetch's window registers within 1.75 mm in
  release 1.2, against the plan's 0.8 mm, with 2.47 ns of slack. The reach was not measured again on the
  release 1.3 or 1.4 layouts.
- The chip's antenna check at the pins with the least margin (see the integration notes).
- Sign-off's `frozen` check has not judged a metal change on these layouts; `make trial-metal` checks the
  stage's own rules only.

## Earlier releases

Release 1.3 is commit 4e6c7d4 (run R18), which put the spare clusters and the metal-revision bits into the
base layers; its view read-back of `windward_x8` failed two antenna figures.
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
| `make trial-metal` | A metal change on a copy of the final database that sets every metal-revision bit, then the ring test on its netlist (REVISION 0x000002FF) and its proofs against the RTL at metal revision 0xFF |
| `make formal` | Module-level proofs of the surviving mutants, each beside a control that must fail |
| `make signoff` | Every level from a clean checkout to GDS, the whole sign-off, then the project's checks, equivalence, the views and the timing under both revisions (outside CI) |
| `make paths` | The worst path of each class that the lane count stretches, and the reach of the enables, on a stage's database |
| `make equiv-release` | Synthesizes release 1.1 again from its commit and proves the windward netlist equal to it |
| `make signoff-drc-extra` | The kit's extra DRC rule sets on the final layout, in a run of their own (outside CI) |
| `make model` | Regenerates the testbench vectors in `tests/cases` from the reference model |
| `python3 model/area_error.py` | Measures how far the coverage's gray values fall from the exactly rounded trapezoid area on random panels (seed 2024 by default) |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Python 3 with pytest and KLayout's module, OpenSTA, Verilator, KLayout, SymbiYosys with
Yices for `make formal`, ImageMagick for the README picture, and the machine's `signoff` command, which is
the project's sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which
step each runs are in [tools/](tools/README.rst); no file outside that folder names them.
