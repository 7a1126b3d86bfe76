Floorplan
=========

Windward is long and narrow because it sits between the fracturing DMA on its north edge and the
mirror-array loader on its south edge. Records enter through a pin window at the west end of the north
edge, and planes, ``plane_ready``, the clock and the reset use a window near the middle of the south edge.
The nine SRAMs stand in two rows along the long edges, flush with the core and with their pins facing the
middle band, where the logic is placed. All numbers below come from the flow settings
(``flow/windward/settings.tcl``), and ``scripts/check_floorplan.py`` holds every placed layout to them.

Outline
-------

The core is sized from one figure, the area of the placed and repaired cells, at a utilization of 62% and
an aspect ratio of 3:1. Until RTL freeze that area was the plan's estimate of 1.6 mm2. At freeze it became
the measured area of the first full pass, 1,681,007 um2 with scan, clock tree and repair buffers included
(run R03), and the outline was then fixed. The die area of 4,105,871 um2 is held as a goal of the sign-off
limits. The finish stage writes that area, the utilization of the routed layout and the core that the
routed cells would take at 62% into ``utilization.rpt`` beside its database.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, 8 x 784.48 x 118.78 + 416.64 x 118.78 um2
     - 794,933 um2
   * - Core area, (1,681,007 + 794,933) / 0.62
     - 3.993 mm2
   * - Core width, sqrt(3 x area), rounded up to the 0.48 um site
     - 3461.28 um (7,211 sites)
   * - Core height, width / 3, rounded up to the 3.78 um row
     - 1156.68 um (306 rows)
   * - Die, with margins of 10.08 um (x) and 11.34 um (y)
     - 3481.44 x 1179.36 um
   * - Middle band, core height less two macro rows
     - 919.12 um

The margins are whole numbers of sites and rows (21 sites, 3 rows) and of routing tracks, so rows and
tracks start in step at the core's corner. Tracks on Metal1 to Metal5 use a pitch of 0.48 um in x and
0.42 um in y, which matches the cells' pin grid.

Macro rows
----------

A row needs 130 um for its pin window, four macros of 784.48 um and four gaps of 10 um, which is
3307.92 um. Each macro is moved east to the next site, so the rows end at 3309.28 um from the core's west
edge and leave about 152 um free at the east end. The north row is R0, with its pins on the bottom edge.
The south row is mirrored about x (MX), which puts its pins on the top edge. Neither row may be rotated,
because the macros' supply pins run upright on Metal4 and only horizontal Metal5 straps can cross them.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east (x of the west edge in the die, um)
   * - North, R0
     - pin window (10.08), ``u_edge_mem0`` (150.24), ``u_plane_mem0`` (945.12), ``u_strip_mem0`` (1740.00),
       ``u_strip_mem1`` (2534.88)
   * - South, MX
     - ``u_edge_mem1`` (10.08), ``u_plane_mem1`` (804.96), pin window (1599.44), ``u_strip_mem2`` (1739.52),
       ``u_strip_mem3`` (2534.40)
   * - Middle band, R0
     - ``u_grid_mem`` (3054.72), flush with the east edge, its bottom edge at y = 529.20 um

The four strip banks cover x = 1.74 to 3.32 mm in both rows, over the warp in the east half of the band,
and the edge and plane banks cover the west half over the edge setup, coverage and corner turn. The south
window is centred at x = 1.66 mm, so the clock and ``plane_ready`` reach both ends of the block within
about 1.8 mm in x. The grid memory is read once per 64 pixels and is placed at the east edge, beside the
warp, where it splits no other unit.

The scripts find each macro as the one SRAM instance (by master name) whose name begins with the
wrapper's instance name, so they hold for either hierarchy separator.

Keep-outs and capture regions
-----------------------------

The keep-out around each macro comes from the kit's well rule NW.b1, which asks for 1.8 um of PWell
between NWells of different nets. The sign-off deck takes a macro's NWell and the cells' NWell as
different nets, so every row must keep that distance to the macro in either orientation. We measured the
NWell of the kit's layouts against their boundaries:

.. list-table::
   :header-rows: 1

   * - Layout
     - NWell past the boundary
   * - 256x64 and 256x32 SRAM, R0
     - 0.225 um past the south (pin) edge, flush with the north, west and east edges
   * - Every standard cell used
     - 0.39 um past the VDD edge of the row, 0.30 um past the west and east ends

A row whose VDD edge faces a macro therefore needs the following keep-out. A row that turns its VSS edge to
the macro is further away by the 1.6 um of PWell inside the cell, so the VDD case decides.

.. list-table::
   :header-rows: 1

   * - Macro edge
     - Keep-out
   * - South edge of an R0 macro, north edge of an MX macro
     - 1.8 + 0.39 + 0.225 = 2.415 um
   * - North edge of an R0 macro, south edge of an MX macro
     - 1.8 + 0.39 = 2.19 um
   * - West and east edges
     - 1.8 + 0.30 = 2.1 um

The row cutter takes one halo for the top and bottom of every macro and one for its sides, so the flow
settings derive 2.415 um and 2.1 um from the rule and the measured overhangs. The side halo stays at the
5 um of the earlier layouts, which also keeps the 10 um gaps between macros free of cells. Rows lie on a
3.78 um grid from the core's bottom edge, and the halo cuts the first row beyond each macro row, so the
first row stands 5.96 um from the pin edges of the north and south rows and 5.96 um above the grid memory.
Below the grid memory, whose bottom edge lies on the row grid, the first row ends 3.78 um away. With the
earlier halo of 2 um the first row above the grid memory stood 2.18 um from it, and that row's NWell came
within 1.79 um of the macro's, which failed NW.b1 at 132 places.

``scripts/check_floorplan.py`` measures the same overhangs from the kit's layouts, fails if a settings halo
is under the derived keep-out, and checks every row of the DEF in both orientations against the NWell of
every macro.

The read of every macro ends at its capture register (``read_data_q``) with about 0.3 ns to spare at the
slow corner, so the 64 (or 32) capture flops of each macro are fenced into an exclusive region four rows
deep (15.12 um) along the macro's pin edge. The read enable gates the register's clock, so ``A_DOUT``
drives each D pin with no cell between them. A scan flop is 16.8 um wide, so the 64 flops fill about a
third of the 3,138 um of row length in a region. The register's clock gate, and clock and repair
buffers, join no region.

Pins
----

The pin order file (``flow/windward/pin_order.txt``) gives every signal pin's side and layer, west to east
within its window. The floorplan reads it and spreads each side's slots evenly over the window, on the
Metal4 track grid, and the floorplan check holds the placed pins to it. Buses run in bit order, each
interface keeps its handshake beside its data, and a free slot separates interfaces. The test ports sit at
the west end of the north window, and ``clk`` stands in the middle of the south window with a free slot on
either side.

.. list-table::
   :header-rows: 1

   * - Window
     - West to east
     - Count
     - Pitch
   * - North, x = 10.08 to 140.08 um
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``ring_rst_n``,
       ``ring_in_data[0:7]``, ``ring_in_valid``, ``ring_clk``, ``ring_out_valid``, ``ring_out_data[0:7]``,
       ``s_axis_tdata[0:63]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 121
     - 0.96 um
   * - South, x = 1599.44 to 1729.44 um
     - ``plane_data[0:31]``, ``rst_n``, ``clk``, ``plane_data[32:63]``, ``plane_valid``, ``plane_last``,
       ``plane_ready``
     - 69
     - 1.44 um

Every signal pin is a 0.2 x 0.72 um shape on Metal4. The other vertical layer, Metal2, is the most crowded
one near the cells, and global routing keeps 65% of it back. The pitch is the window's width over its slots, rounded down to whole tracks, two tracks
on the north edge and three on the south edge.

Power grid
----------

The block has one supply domain (``VDD``, ``VSS``). The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join
``VDD``, and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - Metal1
     - rails along the cell rows
     - 0.44 um
   * - Metal5
     - straps across each SRAM, over its Metal4 supply pins
     - 2.0 um, 15 um
   * - TopMetal1
     - straps over the whole block, the block's supply pins
     - 2.2 um, 75.6 um (offset 13.6 um)
   * - TopMetal2
     - not used, left to the chip
     -

The rails join the TopMetal1 straps through via stacks, and the Metal5 straps join both the macro pins
below and the TopMetal1 straps above. The Metal5 pitch is well under the 38.8 um height of the ``VDD!``
pins, so every macro supply pin is crossed by several straps in either orientation.

Clock tree
----------

The tree of ``clk`` starts at the south window and reaches about 13,300 registers, the clock gates and the
nine SRAMs. It is built of buffers of drive 2 to 16 with a root of drive 16. Leaf clusters hold at most
eight sinks, because the kit's Liberty limits every fanout to eight, clock nets included. The tree builder
is bounded to 0.3 ns of skew, a reserve for routing included, so that it cannot trade the skew at the port
registers for slack elsewhere, because the port budgets count from the mean arrival. The bound is one of
the tool options in ``tools/``. The builder's own summary also counts the clock gates' pins, which the
tree reaches up to 1.3 ns before the last register, so it reads far more skew than the registers have.

A read takes up to 5.5 ns of the 6.45 ns cycle, so every SRAM is clocked about 0.4 ns ahead of its own
capture register. Once the tree is built, each macro clock pin moves up its own branch to the net whose
arrival lies nearest that target.

The clock stage writes ``clock_tree.rpt`` beside its database, which ``scripts/check_clock_tree.py``
reads. For each clock it gives the registers' smallest, mean and largest insertion delay and their skew,
once for late arrivals at the slow corner and once for early arrivals at the fast corner. The registers on
port paths are given by their largest offset from the mean, and each SRAM clock pin on a line of its own,
since those are early on purpose.

Routing
-------

Signals and clocks route on Metal1 to Metal5, and clock trunks on Metal3 to Metal5. Global routing
reduces the capacity of Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%, which keeps the
crowded lower layers from slowing the detailed router. Antennas are repaired with the kit's diode, and the
rows are filled with fill cells only, because the kit's decap cells break its Metal1 rule.

Scan
----

Every flop becomes a scan flop after the floorplan, and the chains are stitched by location after the
first global placement, 15 chains on ``clk`` and chain 15 on ``ring_clk``. Each clock domain is cut into
horizontal strips that hold equal numbers of flops, one strip a chain. A chain runs east through the upper
half of its strip and back west through the lower half, so both its ends lie at the west end of the
block, at most about 1.2 mm from the north window. This matters in functional mode too, where the scan
ports keep 40% of the period and the path from the last flop to ``scan_out`` is timed.

The second stage of every synchronizer follows its first stage in the chain, so that a first stage drives
nothing but its second stage and no chain ends on a first stage. After placement the first stage is moved
beside its second stage, any buffer between them is taken out, and both are locked. ``scan_en`` reaches
the flops through a buffer tree built by the fanout repair.

Timing repair
-------------

The flow times the functional constraints with ``scan_en`` left free, so that hold repair also sees the
shift paths, and with ``test_mode`` held at 0. The reset bypass behind ``test_mode`` is timed at the
40 ns shift period, and at the core period it only held setup repair on paths that do not exist. Repair
runs after placement (slew and capacitance), after the clock tree (setup, then hold), and on the global
routes. Hold repair aims at 0.03 ns beyond the constraints, and the SRAM inputs are timed with 0.1 ns
more hold uncertainty, because the kit's macro models need the wider margin.

The routed database is extracted and then passes through an ECO stage, which repairs the last setup and
hold misses on the extracted wires, routes the changed nets again and refills the rows. The finish stage
reads the ECO's database, so the final netlist, DEF and GDS include it. The flow's own extraction and timing
read setup about 0.2 ns worse than sign-off did on the same layouts, and hold a little worse, so the flow
leaves no setup margin of its own.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF. It fails on any of:

- a core that is not 3:1, or a utilization above the target;
- a macro out of its row, out of order, in the wrong orientation, not flush with its edge, closer than
  the gap to its neighbour, or a grid memory outside the middle band where the settings put it there;
- a macro that the settings anchor at the east edge and that is not flush with it (or with its east
  neighbour, one gap away), and a pin outside a window that the settings centre on the core;
- a row or a cell in a macro keep-out;
- a capture register outside its region or farther than the region's depth from its macro's pin edge;
- a pin outside its window, on another layer or out of the order of the pin order file, or a pin that the
  file does not list;
- a settings halo under the keep-out that NW.b1 needs, or a row, in either orientation, whose NWell comes
  within 1.8 um of a macro's NWell;
- signal or clock layers above Metal5 in the settings or in the wiring, or supply wiring on TopMetal2;
- a chain that does not run from ``scan_in[k]`` to ``scan_out[k]``, mixes clock domains, splits a
  synchronizer, or leaves a scan flop out, and chains of one clock that differ by more than two flops;
- synchronizer stages more than 40 um apart.

``make check-floorplan-bad`` writes a copy of the placed DEF with a south macro turned to R0, a plane
output pin moved to the north edge, a capture flop placed under its macro, two stream pins swapped, the
ring clock pin moved to Metal2, a row 2.18 um above the grid memory, the east strip bank moved 100 um west
and the ``clk`` pin moved 200 um west. It passes only if the check names each of these (at ``windward_x8``
also the strip bank off the east edge), and also fails the check on settings whose top and bottom halo is
2 um. Both levels run the check and its bad case with their own settings.

Eight-lane derivative
---------------------

The derivative ``windward_x8`` is the same RTL with 8 lanes, laid out by its own settings, floorplan,
clock and ECO files in ``flow/windward_x8`` over the same library. Its outline follows the same rule, from
the routed cell area of the trial pass at 8 lanes (run R11), 2,182,406 um2 with scan, clock tree and repair
buffers included.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area, (2,182,406 + 794,933) / 0.62
     - 4.802 mm2
   * - Core width, rounded up to the 0.48 um site
     - 3795.84 um (7,908 sites)
   * - Core height, rounded up to the 3.78 um row
     - 1266.30 um (335 rows)
   * - Die, with the same margins
     - 3816.00 x 1288.98 um, 4,918,748 um2
   * - Middle band, core height less two macro rows
     - 1028.74 um

The rows keep the long edges and the orientations of ``windward``, but the core is 334 um wider, so they
are laid out from both ends. The west items of a row are placed from the west edge as before, the strip
banks stand flush with the east edge, and the south pin window is centred on the core. The grid memory
joins the north row, west of the strip banks.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east (x of the west edge in the die, um)
   * - North, R0
     - pin window (10.08), ``u_edge_mem0`` (150.24), ``u_plane_mem0`` (945.12), ``u_grid_mem`` (1799.52),
       ``u_strip_mem0`` (2226.24), ``u_strip_mem1`` (3021.12)
   * - South, MX
     - ``u_edge_mem1`` (10.08), ``u_plane_mem1`` (804.96), pin window (1843.00), ``u_strip_mem2`` (2226.24),
       ``u_strip_mem3`` (3021.12)

- The strip banks cover x = 2.23 to 3.81 mm in both rows. The warp, twice as large as in ``windward``,
  fills the east end of the band below them, so no strip bank stands off its east end, as the same rows
  placed from the west edge would have left 0.49 mm bare.
- The edge and plane banks keep their places over the edge setup, the coverage and the corner turn. The
  plane buffers end at x = 1.73 mm (north) and 1.59 mm (south), beside the corner turn and 0.25 to 0.4 mm
  from the south window, where the plane output reads them.
- The south window with ``clk``, ``rst_n`` and ``plane_ready`` is centred at x = 1.908 mm, so the clock
  trunk and ``ready_q`` reach both ends within 1.91 mm along the edge, and within 3.2 mm with the band's
  height, against about 1.8 mm in ``windward``.
- The placer set the bands by the data flow. On the final layout of run R13 the middle 80% of each unit's
  registers lie at x = 0.05 to 0.36 mm (edge setup), 0.58 to 2.31 mm (coverage), 1.15 to 1.70 mm (corner
  turn), 2.54 to 2.73 mm (dose) and 2.84 to 3.57 mm (warp), so the warp lies under the strip banks and the
  dose result turns west to the corner turn as planned. The ring node and the register file stand at about
  2.1 mm, beside the sequencer, and not under the north window (in ``windward`` at about 2.7 mm). Their ports
  have 16 ns of budget in a 40 ns period, and their port checks passed in R13 with the 2 mm of wire.
- Measured on the final layout of release 1.2 (run R14, ``make paths`` with the flow's extraction at the
  slow corner), the seven regional enable copies reach their loads within 2.20 mm of wire distance (mean
  0.27 mm), against 2.27 mm (mean 0.60 mm) in ``windward``, and the path from each copy to its clock gates
  keeps 1.99 ns of slack and to its macro enables 2.29 ns.
- The strip capture registers reach the fetch's window registers within 1.75 mm (mean 0.87 mm), against
  1.58 mm (mean 0.81 mm) in ``windward``. The plan's 0.8 mm holds for the mean, not for the farthest bit:
  the fetch's window registers were placed between x = 2.99 and 3.69 mm, so the west strip banks' farthest
  bits lie about 1 mm west of them and 0.6 mm across the band. The reach costs little, because the fetch's
  land stage between the two holds only the choice of bank for each row. On the release layout the worst path
  from a capture register to a window register keeps 2.47 ns of slack (``u_strip_mem0.read_data_q[25]`` to
  ``u_warp.u_fetch.g_slot[2].data_q[1][25]``), and the stages on either side keep 0.49 ns (SRAM read to
  capture) and 0.30 ns (window words to the lane selects).
- In the trial pass the grid memory stood in the middle band at the east edge, as in ``windward``. It
  split the eight warp lanes, and global routing found 713 overfull gcell edges around its west edge, where
  the lane selects of lanes 5 to 7 failed by up to 0.36 ns. The interpolator reads it once per 64 pixels,
  so it moved to the north row, over the west end of the warp, and the overfull edges fell to 152.


``make views`` writes the views of the final database into ``build/views``, and ``make views-readback``
reads each of them with another tool. Each of the four timing models (``func`` and ``shift`` at the slow
and fast corners) comes from a session with one corner and one mode, because with several corners loaded
the model takes the slow corner's clock-to-output times at every corner. The models are written from the
constraints without their ``set_driving_cell`` lines, which the model would otherwise count into every
arc, and with the cell Liberty that sign-off reads. One extraction at nominal wire values gives both SPEF
files, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The views, the
pin order file and the sign-off excerpt are listed in the integration notes, with the result of the
read-back. The timing models leave out exceptions given with ``-through`` or ``-to``, which in these
constraints are the bounds between ``clk`` and ``ring_clk`` inside the block.
