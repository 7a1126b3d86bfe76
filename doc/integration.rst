Integration notes
=================

``windward`` is one flat hard macro in IHP SG13G2 with one supply domain and two clocks. It sits between the
fracturing DMA on its north edge and the mirror-array loader on its south edge, takes trapezoid records on a
64-bit AXI4-Stream port, and sends each line as 256 plane words. It is built with four pixel lanes, which the
``ID`` register reports. The ports and registers are specified in :doc:`interface`, and the outline, pin
windows and power grid are derived in :doc:`floorplan`.

The die is 3481.44 x 1179.36 um. The block routes on Metal1 to Metal5 and carries its supply straps on
TopMetal1, so the chip routes over it on TopMetal2 only.

Views
-----

``make views`` writes the views from the final database into ``build/views``, and ``make views-readback``
reads each of them with a tool other than the one that wrote it. A view that cannot be written stops
``make views`` with an error that names it, and so does a missing sign-off report. The figures below come
from run R08, which read back the views of the release 1.1 layout. Release 1.2 keeps that layout, and
run R15 read its views back again with the same figures. Releases 1.3 and 1.4 have new layouts, and runs R18
and R19 read their views back, but the figures below were not taken from those runs.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - State
   * - ``windward.gds``
     -
     -
     - merged layout, top cell ``windward``; its boundary and 192 pin labels match the LEF
   * - ``windward.lef``
     -
     -
     - abstract; size, pins and layers match the final DEF
   * - ``windward.v``
     -
     -
     - final netlist, every instance placed in the DEF with the same cell
   * - ``windward_slow.spef``, ``windward_fast.spef``
     - slow, fast
     -
     - sign-off's extraction (OpenRCX, the kit's rules, capacitance scaled by 1.12 and 0.88); equal to
       sign-off's SPEF on every net
   * - ``windward_func_slow.lib``, ``windward_func_fast.lib``
     - slow, fast
     - ``func``
     - black-box timing matches flat timing at every port within the derate; ``rst_n`` and ``ring_rst_n``
       have no arc (see "Reset pins")
   * - ``windward_shift_slow.lib``, ``windward_shift_fast.lib``
     - slow, fast
     - ``shift``
     - as for ``func``
   * - ``windward_func.sdc``, ``windward_shift.sdc``
     - both
     - one each
     - stand-alone constraints, port delays tied to a named register of this layout; they time every port
       within 2.2 ps of the source constraints
   * - ``windward_pins.txt``
     -
     -
     - pin order, side and layer of every signal pin
   * - ``windward_signoff.txt``
     -
     -
     - excerpt of the sign-off report of the delivered layout: verdict, checks and figures

The slow corner is 1.08 V and 125 C with the extraction's capacitance scaled by 1.12, and the fast corner
is 1.32 V and -40 C (the SRAMs' fast view is at -55 C) with a scale of 0.88. Resistance is nominal in both
SPEF files, as in sign-off.

Cell Liberty revision
---------------------

The block is signed off with the platform's copy of the kit's cell Liberty, revision 0.1.3, and the timing
models are written with it. The kit's current revision 0.1.4 has the same delay and constraint tables within
15 ps, but gives every input pin a capacitance range about 10% either side of the old value, and the timer
loads setup paths with the top of that range and hold paths with the bottom. On the release 1.4 layouts,
with sign-off's parasitics, in every mode and corner that sign-off times (run R19, ``make timing-revisions``):

=====================  ===============  ===============  ==============  ==============
``windward``           Setup, 0.1.3     Setup, 0.1.4     Hold, 0.1.3     Hold, 0.1.4
=====================  ===============  ===============  ==============  ==============
``func`` slow          +0.405 ns        +0.222 ns        +0.324 ns       +0.285 ns
``func`` typical       +2.246 ns        +2.212 ns        +0.194 ns       +0.167 ns
``func`` fast          +2.547 ns        +2.519 ns        +0.112 ns       +0.081 ns
``shift`` slow         +17.632 ns       +17.558 ns       +0.324 ns       +0.285 ns
``shift`` typical      +20.026 ns       +19.970 ns       +0.194 ns       +0.167 ns
``shift`` fast         +21.394 ns       +21.347 ns       +0.112 ns       +0.081 ns
=====================  ===============  ===============  ==============  ==============

=====================  ===============  ===============  ==============  ==============
``windward_x8``        Setup, 0.1.3     Setup, 0.1.4     Hold, 0.1.3     Hold, 0.1.4
=====================  ===============  ===============  ==============  ==============
``func`` slow          +0.326 ns        +0.168 ns        +0.336 ns       +0.299 ns
``func`` typical       +2.064 ns        +2.026 ns        +0.194 ns       +0.164 ns
``func`` fast          +2.455 ns        +2.422 ns        +0.103 ns       +0.081 ns
``shift`` slow         +17.008 ns       +16.927 ns       +0.336 ns       +0.299 ns
``shift`` typical      +19.685 ns       +19.622 ns       +0.194 ns       +0.164 ns
``shift`` fast         +21.144 ns       +21.093 ns       +0.103 ns       +0.081 ns
=====================  ===============  ===============  ==============  ==============

A chip timed with revision 0.1.4 therefore sees either block up to 0.19 ns slower at slow, up to 0.03 ns
less hold at typical and up to 0.04 ns less hold at fast than the models state, and every figure stays
positive. The SRAM Liberty is the same in both places.

Pins
----

Every signal pin is a 0.2 x 0.72 um shape on Metal4 at the die edge. The pin order file lists the pins
west to east within each window. A free slot separates the interfaces.

.. list-table::
   :header-rows: 1

   * - Edge, window
     - Layer
     - West to east
   * - North, x = 10.08 to 140.08 um
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, free slot, ``ring_rst_n``,
       ``ring_in_data[0:7]``, ``ring_in_valid``, ``ring_clk``, ``ring_out_valid``, ``ring_out_data[0:7]``,
       free slot, ``s_axis_tdata[0:63]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
   * - South, x = 1599.44 to 1729.44 um
     - Metal4
     - two free slots, ``plane_data[0:31]``, ``rst_n``, free slot, ``clk``, free slot,
       ``plane_data[32:63]``, ``plane_valid``, ``plane_last``, ``plane_ready``

The LEF gives each signal pin its antenna figures: the partial metal, side and cut areas of the block's own
wiring on each layer, the gate area behind an input, the diffusion area behind an output, and for inputs the
largest cumulative ratio that the block's wiring already takes (``ANTENNAMAXAREACAR``). The read-back
rebuilds these areas from the final DEF and finds them equal. Against the kit's cumulative limit of 200, the
pins with the least room left for chip wiring before a diode is needed are ``ring_in_valid`` (4.15 um2 of
Metal4), ``ring_in_data[0]`` (4.77 um2), ``plane_ready`` (6.20 um2 of Metal5) and ``scan_in[15]`` (6.30 um2),
so the chip should drive these pins from a short stub or place a diode beside them.

Supplies and IR drop
--------------------

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, which run north to south over the whole
die, 2.2 um wide, with one strap of each net every 75.6 um from an offset of 13.6 um. The LEF gives each
rail 46 straps. Below them the Metal1 rails join the straps through via stacks, and Metal5 straps join the
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The chip joins the straps from TopMetal2 with vias only.

The specification allows a static IR drop of 3% on each rail, and the drop in the chip's grid down to the
block's pins adds to the drop inside the block. We keep 0.5% for the block and leave 2.5% (30 mV of the
1.2 V supply) to the chip grid, measured at the TopMetal1 pins. The sign-off of run R08 measured 0.08%
(0.95 mV) inside the block on the sustained workload at 155 MHz (81.7 mW), fed at every TopMetal1 pin
shape, so the block's share holds six times that current.

Clocks and budgets
------------------

============  ============  ==============================  =========
Clock         Port          ``func``                        ``shift``
============  ============  ==============================  =========
``clk``       south window  6.45 ns (155 MHz)               40 ns
``ring_clk``  north window  40 ns, asynchronous to ``clk``  40 ns
============  ============  ==============================  =========

The constraints set a setup uncertainty of 0.19 ns, a hold uncertainty of 0.05 ns and a derate of 5% on
cell and wire delays, early and late.

Port budgets are the part of the period taken outside the block. They count from the mean clock arrival at
the block's port registers, with an ``sg13g2_buf_4`` driver and a 20 fF load on each port, and the minimum
delays are 0. The delivered SDC names one register whose clock arrival stands for that mean.

=================================================================  ============  =========  ==========
Ports                                                              Clock         Input, ns  Output, ns
=================================================================  ============  =========  ==========
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``              ``clk``       2.9
``s_axis_tready``                                                  ``clk``                  2.9
``plane_data``, ``plane_valid``, ``plane_last``                    ``clk``                  2.6
``plane_ready``                                                    ``clk``       3.2
``ring_in_*``, ``ring_out_*``                                      ``ring_clk``  16.0       16.0
``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``  ``clk``       2.58       2.58
``scan_in[15]``, ``scan_out[15]``                                  ``ring_clk``  16.0       16.0
=================================================================  ============  =========  ==========

In ``shift`` every port has 40% of 40 ns, and the resets are timed as inputs on their own clocks. The
ready budget is the tightest input, because the loader decides late, and ``plane_ready`` is registered at
the south window for that reason.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - Scan shift and the reset bypass are off in functional operation.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - The chains shift, every clock gate is open, and the tester drives both resets past their
       synchronizers.
   * - ``set_max_delay`` of one period of the faster clock, ``-ignore_clock_latency``, from ``clk`` to
       ``ring_clk`` and back
     - both
     - Every crossing ends in a two-stage synchronizer or carries address and data held stable until a
       toggle has crossed, so one period bounds it.
   * - ``set_false_path -hold`` from ``clk`` to ``ring_clk`` and back
     - both
     - The clocks are unrelated, and the synchronizers and the held data cover hold.
   * - ``set_max_delay 6.45 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``
     - ``func``
     - ``rst_n`` reaches only the data input of the core reset synchronizer's first stage, and
       ``ring_rst_n`` only the clear pins of the ring reset synchronizer. One core period bounds the delay
       from each pin to those flops.
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - ``func``
     - The logic takes each reset at the synchronizer outputs, so the raw resets have no hold relation to
       a clock.

Loader port
-----------

The loader takes every word shown with ``plane_valid`` high. ``plane_ready`` has a ready latency of three
cycles: a low ``plane_ready`` in cycle n gives ``plane_valid`` low in n+3, so the words shown in cycles n,
n+1 and n+2 are transfers and the loader's skid must hold three words. Inside the block ``plane_ready`` is
registered at the south window in n+1, the datapath's enables fall in n+2, and the output register drops
``plane_valid`` in n+3. While the enable is low every word is held, none is lost and none is shown twice.
``plane_last`` marks the 256th word of a line. After reset ``plane_valid`` stays low until the first line is
complete. While ``plane_ready`` is low the whole datapath holds, and the edge setup goes on taking records
until no edge bank is free for the next band.

Stream port
-----------

A record is two beats. The DMA contract in :doc:`interface` has these rules:

- Records of a panel arrive in non-decreasing order of ``y0``, and ``s_axis_tlast`` comes on the second beat of
  a panel's last record.
- Each record has ``y0 < y1``, ``xl0 <= xr0`` and ``xl1 <= xr1``, no edge flatter than 64 pixels a line, and
  ``y0`` inside the panel.
- A band holds at most 85 records, copies of taller records from the band above included, and the coverage's
  limits on live records, slices per group and carried slices hold.

A record that breaks a rule is discarded or rendered by a defined rule and sets a sticky flag in ``STATUS``,
and the stream is not stopped for it. The edge setup takes one record every ten cycles in steady state.
With free edge banks and the stream at full rate it accepts the first records 4 and 13 cycles apart, then
10. ``s_axis_tready`` is low while a complete record waits to be taken. Bits 63 to 60 of both beats are not
read.

Resets
------

Both resets are active low. ``rst_n`` is taken through a two-stage synchronizer on ``clk`` at both edges, so
the core enters reset on the second rising ``clk`` edge after ``rst_n`` falls and leaves it on the second after
``rst_n`` rises. ``ring_rst_n`` asserts at once and is released through a two-stage synchronizer on
``ring_clk``. Both clocks must run while either reset is asserted and for four ``ring_clk`` cycles after it is
released, and ``ring_clk`` may otherwise stop between accesses. The two resets may be applied alone and
released in either order:

- A core reset (``rst_n``) clears the datapath, the edge lists and the core registers, keeps the grid
  memory, and holds ``s_axis_tready`` and ``plane_valid`` low from the second ``clk`` edge after ``rst_n``
  falls. Requests for this node that reach the core while it is in reset get an error response. Beats and
  words in flight are lost, so the DMA and the loader restart with a new panel.
- A ring reset (``ring_rst_n``) stops forwarding on the ring and drops the node's state, with any access in
  flight left unanswered. The datapath keeps running with the parameters it holds.
- The ring master waits two ``ring_clk`` cycles after ``ring_rst_n`` rises before it sends. A request for this
  node whose last byte arrives after ``rst_n`` rises is served.
- With ``test_mode`` high both synchronizers are bypassed and the resets act straight from the pins.

The grid memory is cleared by neither reset, so software loads the rows that a panel uses before its first
line.

Reset pins
~~~~~~~~~~

In ``func`` the chip need meet no timing relation between ``rst_n`` or ``ring_rst_n`` and either clock, and
the timing models give these pins no arc. That is enough for these reasons:

- ``rst_n`` reaches only the data input of the first stage of the core's two-flop reset synchronizer, which
  takes it in any phase of ``clk``. ``ring_rst_n`` reaches only the clear pins of the ring reset
  synchronizer, which act on assertion at once, in any phase of ``ring_clk``.
- Both edges of ``rst_n``, and the release of ``ring_rst_n``, are taken by two flops of the clock before the
  logic sees them, so a change near a clock edge costs at most one cycle and is never seen by part of the
  logic only. Recovery and removal of the logic are timed inside the block from the synchronizer outputs.
- The delay from each pin to its synchronizer flops is bounded inside the block to one core period, which
  sign-off checks on the layout. The bound on ``ring_rst_n`` was met by +2.95 ns at slow in R08.

What the chip must meet is functional: a clean, glitch-free level at each pin, and both clocks running as
"Resets" gives.
In ``shift`` the tester drives both pins as inputs on their own clocks, and the models carry those arcs. The
path of ``ring_rst_n`` into the core's synchronizer of the ring reset, which exists only through the
``test_mode`` bypass, is left out like the ``func`` bounds, since the tester holds both resets inactive while
the chains shift.

Configuration ring
------------------

The ring carries six-byte packets from node to node. A byte that passes through appears on ``ring_out_data``
one ``ring_clk`` cycle after it arrived, with a request's hop count decreased by one, and a request with a hop
count of zero is for this node. The ring master must keep at most one request in flight on the whole ring.
Bytes that arrive while this node is serving a request for itself are discarded. The node finds packet
boundaries by counting bytes from its reset, so all nodes need a ring reset after a framing error. A response
starts within 24 ``ring_clk`` cycles of the request's last byte.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, each in one clock domain, so no chain
needs a lockup latch. The chains exist only in the layout netlist, since the RTL ties ``scan_out`` to 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 891
   * - 15
     - ``ring_clk``
     - 68

The lengths are those of the release 1.4 layout (run R19), 13,433 flops in all, the 44 spare flops
included. In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` held at 1, so a full
load of the longest chain takes 891 cycles (35.6 us). ``scan_en`` shifts the chains and opens every clock
gate, and ``test_mode`` bypasses the reset synchronizers. Both are held at 0 in ``func``, where a value on
``scan_out`` is not defined.

Timing models
-------------

Each model is one Liberty cell, ``windward``, written from the final layout with one corner and one mode
loaded. The input checks are tables against the clock's and the data's transition, and the clock-to-output
arcs are tables against the clock's transition and the output load, with early and late values. The
read-back times the block as a black box with each model under its mode's constraints and compares every
port with flat timing of the final netlist and SPEF in the same constraints, with the reset paths that the
models leave out cut on both sides. In R08 no port differed by more than 9 ps (the hold of
``ring_in_data[2]`` at slow, against a derate share of 159 ps), the largest difference in the model's favour
was 5 ps (the setup of ``rst_n`` in ``shift``, derate share 302 ps), and the reset pins had no arc in
``func``.

What the models leave out or estimate:

- Paths inside the block. The flat figures of the sign-off stand for them.
- The block's own port budgets. The model's arcs count from the ``clk`` and ``ring_clk`` pins, and the
  block's clock insertion delay is part of them, while the block's constraints count port delays from the
  mean arrival at its registers.
- The reset paths that only a bound without clock latency times (``constraints/windward_models.sdc``). A
  Liberty check counts from the clock pin and would credit the clock's insertion delay, up to 1.04 ns at
  slow. "Reset pins" above gives what the chip must meet there.
- The derate. The input checks carry the block's 5% derate already, and the clock-to-output arcs take the
  chip's cell derate, so the chip must set the same 5%.
- Exceptions given with ``-through`` or ``-to``. The writer drops them, and in these constraints they bound
  only paths between the clocks inside the block.
- Power and noise. The models carry timing, pin capacitance and the transition and capacitance limits only.
- The cells' timing comes from the platform's copy of the kit's Liberty (revision 0.1.3), which sign-off
  reads. Under revision 0.1.4 the block reads about 0.2 ns slower at slow (see "Cell Liberty revision").

Eight-lane derivative
---------------------

A controller that needs a line every 280 cycles takes ``windward_x8``, the same RTL with 8 lanes in an outline
of its own. It keeps the cell name ``windward``, every port and its direction, the pin order, the clocks, the
modes, the port budgets, the exceptions, the reset and stall protocols and the scan ports of ``windward``. A
chip carries one of the two, and software tells them apart by the ``ID`` register, which reads 0x57524408
against 0x57524404. ``make LEVEL=windward_x8 views`` writes the derivative's views into
``build/windward_x8/views`` under the same file names, and ``make LEVEL=windward_x8 views-readback`` reads
them back as for ``windward``. The figures below come from the release 1.2 sign-off of the derivative (run
R14) and the read-back of its views (run R15).

What the chip top sees differently:

.. list-table::
   :header-rows: 1

   * - Item
     - ``windward``
     - ``windward_x8``
   * - Die
     - 3481.44 x 1179.36 um
     - 3816.00 x 1288.98 um
   * - North pin window (stream, ring, scan)
     - x = 10.08 to 140.08 um
     - x = 10.08 to 140.08 um, the same pins at the same x
   * - South pin window (loader, ``clk``, ``rst_n``)
     - x = 1599.44 to 1729.44 um
     - x = 1843.00 to 1973.00 um, centred on the core
   * - Supply straps on TopMetal1
     - 46 of each net
     - 51 of each net, at the same 75.6 um pitch and offsets
   * - Mean clock arrival at the port registers, ``clk``, slow / typical / fast
     - 2.07 / 1.31 / 0.88 ns
     - 1.86 / 1.19 / 0.81 ns
   * - Mean clock arrival, ``ring_clk``, slow / typical / fast
     - 1.15 / 0.76 / 0.54 ns
     - 0.83 / 0.55 / 0.39 ns
   * - Power on the sustained workload at 155 MHz
     - 81.7 mW
     - 118.1 mW
   * - Static IR drop inside the block
     - 0.08% (0.95 mV)
     - 0.087% (1.05 mV), within the block's share of 0.5%
   * - Scan chains on ``clk``, flops each
     - 888 or 889
     - 1050, or 1051 on chains 2, 7 and 12 (a full load takes 42.0 us at 25 MHz)
   * - Scan chain 15 on ``ring_clk``
     - 70
     - 70

The pins are the same 0.2 x 0.72 um shapes on Metal4. The south window moves east by 243.56 um, so the
loader's bus and the core clock and reset enter the block further east than on ``windward``, and the
north window with the stream, ring and scan pins stays at the block's west end. The clock arrival is the
insertion delay that the port budgets count from, and the timing models' arcs include it, as for
``windward``. The power grows because the derivative renders a line in about half the cycles on the same
nine SRAMs: the SRAMs take 26.4 mW against 17.1 mW, the registers 55.8 mW against 40.0 mW and the clock
tree 27.1 mW against 20.0 mW.

The antenna figures differ because the routes behind the pins differ. Against the kit's cumulative limit of
200, the pins with the least room left for chip wiring are ``s_axis_tdata[46]`` (3.96 um2 of Metal4),
``s_axis_tdata[48]`` (4.09 um2), ``s_axis_tdata[11]`` (4.34 um2) and ``s_axis_tdata[13]`` (5.52 um2), so
the chip should drive these from a short stub or place a diode beside them.

The timing models were checked against flat timing as for ``windward``: no port differed by more than 8 ps
(the hold of ``ring_in_data[4]`` at slow, against a derate share of 100 ps), the largest difference in the
model's favour was 2 ps (the setup of ``rst_n`` in ``shift``, derate share 365 ps), and the reset pins have
no arc in ``func``, with flat timing meeting the ``ring_rst_n`` bound by 4.02 ns at slow. Under the kit's
cell Liberty 0.1.4 the derivative reads about 0.16 ns slower at slow than its models state.

Spare cells and the metal revision
----------------------------------

From release 1.3 both levels carry spare-cell clusters and a metal-programmable revision, so a late fix
can be made in Metal1 to Metal5 and their vias alone. ``REVISION`` (0x38) tells the releases apart:

==========  ===============  ===============  ==============
Release     Base layers      Metal revision   ``REVISION``
==========  ===============  ===============  ==============
1.2         \-               \-               unmapped
1.3         1                0                0x00000100
1.4         2                0                0x00000200
==========  ===============  ===============  ==============

Each cluster holds 29 cells: two scan flops on ``clk``, three NAND2, two NOR2, three inverters, two MUX2,
two AOI21, two OAI21, one XOR2, two ``sg13g2_buf_2``, one ``sg13g2_buf_4``, two delay cells, two antenna
diodes and five tie-low cells. The cluster ``regs`` adds two flops on ``ring_clk`` and holds the 16 tie cells
of the metal revision. The cluster centres below come from the layout of run R17, which release 1.3
rebuilt exactly, and the columns are spaced evenly to within 0.6 um:

==========  ==============================  ==============================
Cluster     ``windward`` (um)               ``windward_x8`` (um)
==========  ==============================  ==============================
``regs``    2752.6, 585.9                   2137.7, 1028.2
row 0       y = 368.6                       y = 395.0
row 1       y = 822.1                       y = 905.3
columns     x = 182.9 + 346.1 k, k = 0..9   x = 182.4 + 345.1 k, k = 0..10
==========  ==============================  ==============================

A grid cluster is named ``spare_r<row>c<column>_<kind>_<n>``, and the layout pictures in ``doc/`` ring every
cluster. A metal change is a file of connections applied by the flow's metal-change stage to the released
database. It may use spare cells, the revision's tie pairs, the free OR input of each revision read gate
(``u_regs/u_rev_read_<bit>``, pin B1) and the kept nets that the specification lists, and it must add,
remove, move or resize no cell. The section "Spare cells and metal changes" of the specification gives the
rules. A metal change keeps the pins, outline and supply straps of its base release.

Open items
----------

- The chip's antenna check must honour the LEF's ``ANTENNAMAXAREACAR``, or put diodes at the pins with
  the least margin (see "Pins"). OpenROAD's ``check_antennas`` was seen to ignore it.
