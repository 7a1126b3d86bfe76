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

## Release 1.2

Release 1.2 is commit cecc772. In a fresh clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels from the RTL to GDS and ran the whole sign-off on each with the
release bars (run R14; its record gives the two commits on the way to cecc772, which changed no file that the
layout or sign-off reads). Both ended in SIGNOFF PASS:

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS windward_x8: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same run the project's own checks (four-state reset check on the RTL and the synthesized netlist,
scan shift through every chain, utilization, clock trees, the floorplan check), both equivalence proofs, the
hand-off views and the timing under both cell Liberty revisions passed at each level. `windward` is release
1.1's layout again (final DEF sha256 ea03f5d3), and the derivative's final DEF is bffc9bf8. `make
views-readback` read every view of both levels back (run R15). The kit's extra DRC rule sets ran to the end on the
derivative's layout and found no marker in any of the six sets or the main tables, in 9,814 s for the whole
make target (run R16). They found no marker on `windward`'s layout, the same as release 1.1's (run R09).

### `windward`, four lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.424 ns; +0.228 ns under the kit's cell Liberty 0.1.4 | R14 at cecc772 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.297 / +2.582 ns; +2.268 / +2.553 ns under 0.1.4 | R14 at cecc772 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.335 / +0.196 / +0.110 ns; +0.298 / +0.151 / +0.082 ns under 0.1.4 | R14 at cecc772 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.824 / +20.187 / +21.516 ns; +17.787 / +20.156 / +21.473 ns under 0.1.4 | R14 at cecc772 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.335 / +0.196 / +0.110 ns; +0.298 / +0.151 / +0.082 ns under 0.1.4 | R14 at cecc772 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,116 crossings each listed with its scheme | R14 at cecc772 sign-off |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (2.07 ns at slow) | met at every corner; port skew 0.091 ns on `clk` (at most 0.5) | R14 at cecc772 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R14 at cecc772 sign-off |
| Full scan and clock gating | every register on a chain | 13,399 flops in 16 chains (15 on `clk`, one on `ring_clk`), each shifted through; the RTL's clock gates opened by `scan_en` | R14 at cecc772, `make checks` |
| Utilization | 62% at freeze | 61.91% (routed, at most 62.50% in the floorplan check) | R14 at cecc772 |
| Outline, die area | 3:1, at most 4,106,000 um2 | die 3481.44 x 1179.36 um, 4,105,871 um2; core 3461.28 x 1156.68 um | R14 at cecc772 sign-off |
| Size | about 100,000 placed instances; at most 200,000 cells | 100,927 placed, 81,084 synthesized (76,463 without buffers and ties), 13,399 registers | R14 at cecc772 sign-off |
| Line time on the sustained workload | 2048/4 + 24 = 536 cycles | 520 cycles (ratio 0.970) | R14 at cecc772 sign-off, bench run `workload` |
| Bit-exact against the model | every word | 11 of 11 bench runs pass, every plane word compared | R14 at cecc772 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs | R14 at cecc772 sign-off |
| Static IR drop | 3% per rail | 0.079% (0.95 mV) on VDD, 0.074% on VSS | R14 at cecc772 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R14 at cecc772 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 243,488 instances compared | R14 at cecc772 sign-off |
| DRC, the kit's extra rule sets | clean | 0 markers in all six sets on this layout | R09 at 694f505 (release 1.1, same DEF) |
| Coverage | 90% of lines and branches | 99.30% and 98.59% | R14 at cecc772 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R14 at cecc772 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist against synthesis in `make equiv` | R14 at cecc772 |
| Power on the sustained workload | reported | 81.7 mW at typical (clock tree 20.0 mW, SRAMs 17.1 mW) | R14 at cecc772 sign-off |
| Hand-off views | read back by another tool | every view read back, SPEF equal to sign-off's, every model port within its derate share | R14 at cecc772, `make views-readback` (R15) |

### `windward_x8`, eight lanes

| Target (specification, locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Lanes | 8 (locked goal) | 8 | R14 at cecc772 sign-off |
| Line time on the sustained workload `workload_lanes8` | 280 cycles | 269 cycles (ratio 0.961) | R14 at cecc772 sign-off |
| Core clock 155 MHz, functional mode, setup at slow (1.08 V, 125 C) | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.361 ns; +0.199 ns under the kit's cell Liberty 0.1.4 | R14 at cecc772 sign-off; `make timing-revisions` |
| Setup, functional mode, typical / fast | 6.45 ns | +2.146 / +2.519 ns; +2.108 / +2.486 ns under 0.1.4 | R14 at cecc772 |
| Hold, functional mode, slow / typical / fast | 0.05 ns uncertainty | +0.304 / +0.183 / +0.109 ns; +0.268 / +0.155 / +0.087 ns under 0.1.4 | R14 at cecc772 |
| Scan shift mode at 25 MHz, setup slow / typical / fast | 40 ns | +17.461 / +19.896 / +21.260 ns; +17.371 / +19.825 / +21.204 ns under 0.1.4 | R14 at cecc772 |
| Scan shift mode, hold slow / typical / fast | 0.05 ns uncertainty | +0.304 / +0.183 / +0.109 ns; +0.268 / +0.155 / +0.087 ns under 0.1.4 | R14 at cecc772 |
| Ring clock | 25 MHz, asynchronous to `clk` | crossings check passed, 1,116 crossings each listed with its scheme | R14 at cecc772 sign-off |
| Port budgets: stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns, scan 40% | against the mean clock arrival (1.86 ns at slow) | met at every corner; port skew 0.077 ns on `clk` (at most 0.5) | R14 at cecc772 sign-off |
| Port drivers and loads | `sg13g2_buf_4`, 20 fF | slew, capacitance and fanout met at every corner | R14 at cecc772 sign-off |
| Full scan and clock gating | every register on a chain | 15,823 flops in 16 chains (15 on `clk`, one on `ring_clk`), each shifted through; the RTL's clock gates opened by `scan_en` | R14 at cecc772, `make checks` |
| Utilization | 62% at freeze | 62.09% (routed, at most 62.50% in the floorplan check) | R14 at cecc772 |
| Outline, die area | 3:1, at most 4,919,000 um2 (locked goal) | die 3816.00 x 1288.98 um, 4,918,748 um2; core 3795.84 x 1266.30 um | R14 at cecc772 sign-off |
| Size | at most 280,000 cells | 138,246 placed, 115,035 synthesized (112,425 without buffers and ties), 15,823 registers | R14 at cecc772 sign-off |
| Bit-exact against the model | every word | 12 of 12 bench runs pass, every plane word compared | R14 at cecc772 sign-off |
| Hold within 3 cycles of `plane_ready` falling; same-cycle parameter switch | asserted | held in the `backpressure` and `param_switch` runs at 8 lanes | R14 at cecc772 sign-off |
| Static IR drop | 3% per rail | 0.080% (0.96 mV) on VDD, 0.087% (1.05 mV) on VSS | R14 at cecc772 sign-off |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no violation | 0 router violations, 0 antenna violations | R14 at cecc772 sign-off |
| DRC, main rules; LVS | clean | 0 markers; clean, 313,664 instances compared | R14 at cecc772 sign-off |
| DRC, the kit's extra rule sets | clean | 0 markers in all six sets and the main rules, 862 rules, 9,800 s | R16 at cecc772, `make signoff-drc-extra` |
| Coverage | 90% of lines and branches | 99.30% and 98.60% | R14 at cecc772 sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | R14 at cecc772 sign-off |
| Equivalence | proved | final netlist against synthesis in sign-off; synthesis against the RTL and the final netlist against synthesis in `make equiv` | R14 at cecc772 |
| Power on the sustained workload | reported | 118.1 mW at typical (clock tree 27.1 mW, SRAMs 26.4 mW) | R14 at cecc772 sign-off |
| Hand-off views | read back by another tool | every view read back, SPEF equal to sign-off's, every model port within its derate share (largest difference 8 ps against 100 ps) | R14 at cecc772, `make views-readback` (R15) |

Setup and hold are the sign-off's, at each mode and corner with extracted parasitics and 5% OCV. The
figures under the kit's cell Liberty 0.1.4 come from `make timing-revisions` on sign-off's parasitics. The
typical corner is 1.20 V, 25 C.

### Changed since release 1.1

- The derivative `windward_x8` is closed and released beside `windward`: the macro clock pins are taken from
  tree nets within reach (run R13), its die area of at most 4,919,000 um2 is a locked limit, its views are
  read back and its extra DRC rule sets ran.
- `make timing-revisions` also times the typical corner under both cell Liberty revisions, so every corner
  that sign-off times is timed under both.
- `make formal` proves the surviving mutants of both levels equal to the design at module level, each beside
  a control change that must fail, and runs in CI (see "Proofs of the survivors" in the specification).
- The floorplan check joins settings that span two lines and fails on a line that it cannot read.
- The flow is one library (`flow/lib`) with a folder a level. The whole `make signoff` of `windward` rebuilt
  release 1.1's final DEF from it exactly.

### Open

- Mutants 11 and 30 of `windward` and 10 and 31 of `windward_x8` survive the bench, and sign-off's prover
  does not decide them. `make formal` proves them at module level, but only with `scan_en` low, and the
  coverage sets' proof assumes a free cell for every offered slice, which rests on the walk's reservation
  that no proof covers. The skip cache's stop entry is barely observed by the bench (see "Proofs of the
  survivors" in the specification).
- The `rtl` check of sign-off is not a full proof: it rests 984 of 42,655 compare points of `windward` and
  1,578 of 49,927 of `windward_x8` on 20,000 random cycles (R14).
- The strip capture registers of the derivative reach the fetch's window registers within 1.75 mm (mean
  0.87 mm), against the plan's 0.8 mm. The path keeps 2.47 ns of slack (see the floorplan notes).
- The chip's antenna check at the pins with the least margin (see the integration notes).
- The extra DRC rule sets check the SRAMs as black boxes, and the density rules were not run.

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
| `make equiv` | Equivalence of the last netlist of the flow with the RTL |
| `make checks` | The project's own checks: reset X, scan shift, utilization, clock trees |
| `make check-floorplan` | The floorplan check on the placed DEF: outline, macros, well keep-outs, pin order, scan |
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
