# Windward-RDP

Windward-RDP is the rasterize, warp and bitplane datapath of a direct-imaging lithography controller.
It takes trapezoid records from the fracturing DMA on a 64-bit AXI4-Stream, renders them into 8-bit gray
pixels with exact area coverage, warps each line by a per-panel displacement grid, scales it by a
per-panel dose gain and sends it to the mirror-array loader as eight bitplanes. It is one flat hard macro,
`windward`, in IHP SG13G2 at 155 MHz, with nine single-port SRAMs and four pixel lanes.

![Routed layout of windward](doc/windward_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports, registers and protocols in
[doc/interface.rst](doc/interface.rst). The floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst),
the unit pipelines are in [doc/units.rst](doc/units.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs that decided something are recorded in [runs/](runs/).

## Targets and results

The figures come from run R08, `make signoff` from a clean checkout of commit 694f505, which ended in:

    SIGNOFF PASS windward: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks (scan shift through every chain, the four-state reset check, utilization, clock
trees, the floorplan check), equivalence, the views and the timing under both cell Liberty revisions passed
in the same `make signoff`, and `make views-readback` read every view back. A run with the release bars
(`signoff run --release`) on the same layout also ended in SIGNOFF PASS. This layout is release 1.1 of the
block.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, functional mode, setup at slow, 1.08 V, 125 C | 6.45 ns, 0.19 ns uncertainty, 5% OCV | +0.424 ns slack; +0.228 ns under the kit's cell Liberty 0.1.4 | R08 sign-off; `make timing-revisions` |
| Hold, functional mode, fast and slow | 0.05 ns uncertainty | +0.110 ns (fast), +0.335 ns (slow); +0.082 and +0.298 ns under 0.1.4 | R08 sign-off; `make timing-revisions` |
| Scan shift mode at 25 MHz | setup and hold | +17.82 ns setup, +0.110 ns hold | R08 sign-off |
| Ring clock | 25 MHz, asynchronous to `clk` | met, crossings check passed | R08 sign-off |
| Port budgets (stream 2.9 ns, planes 2.6 ns, ready 3.2 ns, ring 16 ns) | against the mean clock arrival | sdc, constrained and slack checks passed, port skew 0.093 ns | R08 sign-off |
| Utilization | 62% at freeze | 61.91% routed | R08 sign-off |
| Outline | 3:1, fixed at freeze, die at most 4,106,000 um2 | core 3461.28 x 1156.68 um (4,003,593 um2), die 3481.44 x 1179.36 um (4,105,871 um2) | R08 sign-off |
| Size | about 100,000 placed instances | 100,927 placed cells, `LANES` = 4 | R08 sign-off |
| Line time on the sustained workload | 280 cycles at eight lanes; the specification's line time scales as 2048/LANES + 24, so 536 cycles at four lanes | 520 cycles (ratio 0.970) | bench run `workload` |
| Bit-exact against the model | every word | 11 of 11 bench runs, every plane word compared | R08 sign-off |
| Hold within 3 cycles of `plane_ready` falling | asserted | held in the `backpressure` runs, stalls of 1 to 20 cycles at every phase | bench |
| Static IR drop | 3% per rail | 0.08% (0.95 mV, fed at the block's TopMetal1 pins) | R08 sign-off |
| Routing on Metal1 to Metal5 | no violation | 0 router violations, antennas clean | R08 sign-off |
| LVS | clean | passed | R08 sign-off |
| DRC, main rules | clean | 0 markers | R08 sign-off |
| DRC, the kit's extra rule sets | clean | 0 markers in all six sets | R09, `make signoff-drc-extra` on the release 1.1 layout |
| Coverage | 90% of lines and branches | 99.30% and 98.59% | R08 sign-off |
| Mutants | 85% and 70% | 28 of 30 and 20 of 20; survivors 11 and 30 argued equivalent | R08 sign-off |
| Equivalence of the last netlist with the RTL | proved | the sign-off proves the final netlist against the synthesized one; `make equiv` proves synthesis against the RTL and the final netlist against synthesis | R08 |
| Power | reported | 81.7 mW on the workload | R08 sign-off |
| Hand-off views | read back by another tool | every view read back; SPEF equal to sign-off's; every model port within the derate | R08 |

Changed since release 1.0: the dividers' start has a register of its own (`divide_start_q`), which took
the divider paths off the top of the setup list; the flow times its routed stages with sign-off's extraction
and repairs setup to a 0.15 ns margin, so the layout meets 155 MHz under both cell Liberty revisions
(`make timing-revisions`, run R07); the timing models leave out the reset paths that only a bound without
clock latency times, so no model arc is optimistic beyond the derate; the views' SPEF comes from sign-off's
extraction; the read-back also checks the LEF's antenna figures; an assertion holds the coverage sets' cell
indices in range; and every synthesis and layout warning is listed with its disposition in
[tools/warnings.rst](tools/warnings.rst). Open: mutants 11 and 30, which we argue change no output but which
the sign-off's prover does not decide; the `rtl` check, which rests 984 of 42,655 compare points on random
cycles rather than a proof; and the chip's antenna check at the pins with the least margin (see the
integration notes). The kit's extra DRC rule sets found no marker on this layout (run R09).

## Eight-lane derivative `windward_x8`

`windward_x8` is the same RTL with eight lanes (`WINDWARD_LANES=8`, set by
[designs/windward_x8.json](designs/windward_x8.json)) in an outline of its own, for a controller that needs a
line every 280 cycles. It keeps the cell name `windward`, every port and the pin order; its `ID` register
reads 0x57524408. It has had its first full pass at the fixed outline, and its RTL is frozen from commit
19f69a4 on. Closure and a release are still to come, so it is not a release. The figures come from run R13,
`make LEVEL=windward_x8 signoff SIGNOFF_FLAGS=--record` on commit a168ec5 (final DEF sha256 bffc9bf8), which
ended in:

    SIGNOFF PASS windward_x8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That run wrote the level's first row of `runs/signoff.csv`, so its own record check was not compared. The
first full pass before it (R12, commit 19f69a4) failed one clock slew at an SRAM clock pin, which R13's flow
fix removed. Its layout is in [doc/windward_x8_layout.png](doc/windward_x8_layout.png).

| Target (specification and locked limits) | Limit | Measured | Source |
|---|---|---|---|
| Lanes | 8 | 8 | R13 sign-off |
| Line time on `workload_lanes8` | 280 cycles | 269 cycles (ratio 0.961) | R13 sign-off, R10 |
| Setup, functional, slow / typical / fast | 6.45 ns | +0.361 / +2.146 / +2.519 ns; +0.199 ns at slow under the kit's cell Liberty 0.1.4 | R13 sign-off; `make timing-revisions` |
| Hold, functional, fast / slow | 0.05 ns uncertainty | +0.109 / +0.304 ns | R13 sign-off |
| Scan shift at 25 MHz, setup and hold | | +17.46 ns, +0.109 ns | R13 sign-off |
| Clock skew, port skew | | 0.222 ns, 0.096 ns | R13 sign-off |
| Cells | at most 280,000 | 115,035 synthesized, 138,246 placed | R13 sign-off |
| Utilization, outline | 62% at freeze, 3:1 | 62.09%; core 3795.84 x 1266.30 um, die 3816.00 x 1288.98 um (4,918,748 um2) | R13 sign-off |
| Static IR drop | 3% per rail | 0.087% (1.05 mV) | R13 sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.30% and 98.60%; 28 of 30 and 20 of 20 | R13 sign-off |
| DRC (main rules), LVS, routing | clean | 0 markers, clean, 0 router violations | R13 sign-off |
| Power on the workload | reported | 118.1 mW | R13 sign-off |
| Windward unchanged | same netlist and layout | netlist proved equal to release 1.1's and the same byte for byte; final DEF ea03f5d3, also in a clean checkout | `make equiv-release`, `make flow` |

Open for the derivative: the hand-off views are written but not read back and not released; the kit's extra
DRC rule sets were not run on its layout; the die area is not yet among its locked limits; mutants 10 and 31
(the four-lane 11 and 30 at the same sites) survive undecided; and the `rtl` check rests 1,623 of 49,927
compare points on random cycles.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests and then, for each level,
the RTL lint, the sign-off's lock, design, bench, coverage and mutant checks, synthesis and the layout flow
through routing, the sign-off's constraint, placement, routing and timing checks on the routed database, the
early check on the placed DEF, the floorplan check and its bad case, the project's own checks and
equivalence.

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
| `make timing-revisions` | Times the final layout under the platform's and the kit's cell Liberty with sign-off's parasitics |
| `make equiv` | Equivalence of the last netlist of the flow with the RTL |
| `make checks` | The project's own checks: reset X, scan shift, utilization, clock trees |
| `make check-floorplan` | The floorplan check on the placed DEF: outline, macros, well keep-outs, pin order, scan |
| `make signoff` | Every level from a clean checkout to GDS, the whole sign-off, then the project's checks, equivalence and the views (outside CI) |
| `make paths` | The worst path of each class that the lane count stretches, and the reach of the enables, on a stage's database |
| `make equiv-release` | Synthesizes release 1.1 again from its commit and proves the windward netlist equal to it |
| `make signoff-drc-extra` | The kit's extra DRC rule sets on the final layout, in a run of their own (outside CI) |
| `make model` | Regenerates the testbench vectors in `tests/cases` from the reference model |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Python 3 with pytest and KLayout's module, OpenSTA, Verilator, KLayout, ImageMagick for the README picture, and the
machine's `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/](tools/README.rst); no file
outside that folder names them.
