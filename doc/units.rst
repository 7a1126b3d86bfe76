Unit pipelines
==============

Records enter the edge setup, which builds the band lists. The coverage renders each line from those lists
into a strip bank, the warp resamples three strip lines into one, and the dose, corner turn and plane output
turn the result into plane words for the loader. We follow the data through the RTL as it stands, with
``LANES`` set to 4 in the top, so a line is 512 groups. From the coverage to the plane output a cycle means an
enabled cycle. The behaviour at the ports is in :doc:`interface`, and the arithmetic and the macro read latency
are in :doc:`plan`.

Edge setup
----------

The edge setup has no enable and keeps taking records while the datapath is stalled.

======  ======  ============================================  ========
Stage   Cycles  Registers                                     Work
======  ======  ============================================  ========
Beat    2       ``record_*``, ``record_full_q``, ``ready_q``  two beats, ``PANEL_LINES`` taken with a panel's first beat
Check   1       ``checked_*``, ``record_checked_q``           contract rules, ``|dx|`` and ``dy``, order against ``previous_y0_q``
Divide  10      ``divide_*``, ``remainder_q``, ``shift_q``    two dividers, three quotient bits a cycle, 30 bits and a round bit
Key     4       ``key_*``, ``digits_q``, ``product_q``        signed slopes, smallest x of the left edge in the band, bucket
Store   3 or 4  ``store_*``, ``allocated_q``                  record index, bucket head and tail, words 0 to 2, the old tail's link
Write   1       ``write_*_q``                                 one bank write a cycle, a link under the mask of bits 46:40
======  ======  ============================================  ========

- With the divider free and the band open, word 0 of a record is written 18 cycles after its second beat, and
  the record is complete after 20 (21 for an append behind a tail). A panel's first record waits at least
  three more cycles for its band to open.
- The divider holds a record for ten cycles, so the stream carries one record in ten cycles in steady state.
- ``divide_start_q`` starts the dividers. It is loaded in the same cycle as ``take_q``, with the discard
  decision that ``checked_discard`` takes in that cycle, and so always equals ``take_q`` with a kept record.
  It has its own register because it selects 140 operand bits ahead of three subtract steps. Decoded from
  ``take_q``, that select led the worst path, which failed by 0.053 ns under the kit's current cell Liberty
  (run R06). Records and cycles are unchanged.
  ``s_axis_tready`` falls whenever a complete record waits in the beat registers, which covers the waits for
  the divider, for the record's band to open and for the copy pass of the band before.
- Copies share the key, store and write stages. They go to the band that opens next, whose stream records wait
  at the divider until the copy pass ends, so a band's copies are written first. A copy is taken only in a
  cycle with the coverage enable high.
- Record k of a band goes to words 3k to 3k+2 of ``u_edge_mem0`` or ``u_edge_mem1``, alternating at each band
  open. A write takes the bank's port whatever the coverage does, since the coverage reads only closed bands.
  Bucket heads and tails are registers, and the coverage reads a head in the same cycle.
- A band descriptor waits in ``band_*_q`` until ``band_take``, and ``band_release`` frees the banks in order.

Coverage
--------

The walk and the slice setup turn records into slices, the bucket and carry sets choose the slices of each
group, and the slots and lanes compute the areas. All of it runs on ``unit_clk``, which ``u_unit_gate`` stops
while the enable is low. Its pulses to other units leave qualified by the enable, and the edge bank reads and
their bank select in the top freeze with it. The first table follows a record, the second a group.

=======  ======  =================================  ========
Stage    Cycles  Registers                          Work
=======  ======  =================================  ========
Look     1       ``state_q``, ``bucket_q``          first record of a bucket, from ``head_index`` or the skip cache
Read     3       ``address_q``, ``access_q``        words 0 to 2, word 0 back in ``READ2`` to judge the record
Clip     1       ``record_*_q``                     ya, yb, h and the rise ya - y0
Edge     1       ``edge_*_q``                       left edge, then the right edge, slope sign and magnitude
Product  1       ``product_*_q``                    ``|S| (ya - y0)`` in two halves, and ``|S| h``
Step     1       ``step_top_q``, ``step_bottom_q``  rounded steps to ya and yb
End      1       ``end_*_q``                        edge ends and width, an edge past the line end made vertical there
Inverse  4       ``remainder_q``, ``mantissa_q``    R as a 12-bit mantissa and a shift
Slice    1       ``held_*_q``, ``slice_valid_q``    joins the edges, drops a slice that is empty or starts past the line end
=======  ======  =================================  ========

A slice appears 11 cycles after its record is judged. The walk takes three cycles a record and one a bucket
start, and a copied record holds it until the edge setup has taken the copy. Four bucket lists let the walk
run up to three buckets ahead of the sweep. A record is read only when a slice cell is free for it, so full
cells delay the walk and drop nothing.

=======  ======  ============================================  ========
Stage    Cycles  Registers                                     Work
=======  ======  ============================================  ========
Offer    1       ``group_q``, ``cell_carry_q``                 slices of both sets that overlap the group, carry update
Round    1       ``f1_valid_q``, ``f1_mask_q``                 one slice from each of the eight cell columns
Slot     1       ``full_q``, ``crossing_q``, ``pass_valid_q``  each lane's pixel against each edge: clear, full or crossing
Bus      1       ``bus_*_q``, ``a_bus_q``, ``b_bus_q``         four crossing edges on the buses, two for each lane
Moment   1       ``a_moment_q``, ``b_moment_q``                ``M = b^2 - a^2 + 128c``
Product  1       ``a_product_q``, ``b_product_q``              ``R M``
Area     1       ``a_area_q``, ``b_area_q``                    E rounded, limited to 64h and signed by the edge side
Gray     1       ``accumulator_q``, ``gray_q``                 sum over the passes, clip, gray rounding, strip write
=======  ======  ============================================  ========

- A group offered in cycle S is written in S+7, and the sweep offers one group a cycle. Slices that share a
  cell column cost a cycle for each further round. A pixel crossed by more than two edges, or more than four
  crossing edges in the group, cost two cycles for each further pass. More than eight slices on a group, or
  in the carry set, first run a select of ten cycles.
- With four lanes the even group waits in ``lower_half_q`` and is written with the odd one at address g/2.
  Line c goes to strip bank c mod 4, which the coverage owns while ``coverage_busy`` is high.
- The walk offers the next line to the sequencer on ``line_request``, the sweep starts on ``line_start``, and
  ``line_done`` comes with the write of the last word.

Warp
----

The interpolator reads the grid and steps the displacement along the line, and the front end computes each
lane's source and waits at the gate for its line's start. Behind the gate the fetch fills the window slots
while the group moves through four window stages, and the lanes select and blend.

=========  ======  ========================================  ========
Stage      Cycles  Registers                                 Work
=========  ======  ========================================  ========
Node read  2       ``fetch_*_q``, ``address_q``              rows b and min(b+1, 7) of a node, while fewer than three are held
Node land  2       ``capture_valid_q``                       grid word in the capture register
Weights    1       ``upper_*_q``, ``lower_*_q``, ``fifo_q``  products with 64 - v and v, then ``D_n`` into a FIFO of three
Step       1       ``acc_*_q``, ``diff_*_q``                 ``64 D_n + 32`` at a node, ``LANES (D_n+1 - D_n)`` more a group
Split      1       ``split_*_q``                             each lane's source and fraction, dy clamped to one line
Base       1       ``window_base_q``, ``limit_*_q``          first source word of the group, window limits
Gate       1       ``clamp_select_q``, ``need_q``            sources clamped into the window, words needed
Window     4       ``window_*_q``, ``select_q``              time for the fetch to land the words
Select     1       ``corner_q``, ``twist_q``                 2x2 neighbours, zero for a zero weight or a source off the line or panel
Blend x    1       ``top_q``, ``down_q``                     blend along x
Blend y    1       ``pixel_q``, ``blend_valid_q``            blend along y with rounding, ``warp_valid``
=========  ======  ========================================  ========

The fetch serves the oldest group at the gate or in a window stage that still lacks a word:

=====  ======  ========================================  ========
Stage  Cycles  Registers                                 Work
=====  ======  ========================================  ========
Issue  1       ``access_q``, ``tag_*_q``                 one address to the banks of the three rows in the panel
Macro  1       ``macro_valid_q``                         read
Land   1       ``land_valid_q``, ``data_q`` of the slot  word into slot ``address mod 4`` of each row
Miss   1       ``miss_q``                                the group due at the lane select two cycles later lacks a word
=====  ======  ========================================  ========

- A group passes the gate in cycle t and is on ``warp_valid`` in t+7. A read issued in cycle i can be selected
  from i+4. One group passes and one read address is issued a cycle.
- With the front end waiting at the gate, a line's first group passes in the cycle of ``warp_start``. A start
  with an apply restarts the front end and the interpolator from node 0 with the new set, and the first group
  then passes 13 cycles after the start (a ``load_set`` cycle, two nodes read, the read latency, the product,
  the FIFO, the step and three front stages). A grid write that lands before the line's first group has
  passed does the same.
- The grid is read twice a node (16 groups), and up to six times back to back on a refill after a restart.
  Grid reads do not wait for the enable and pause while three nodes are held. A ring access takes a cycle
  without a node read.
- While the enable is low ``front_clk`` and ``back_clk`` stop, and the fetch keeps filling on ``fetch_enable``.
- ``warp_fetch_done`` tells the sequencer that the line's last group has passed and no group behind the gate
  waits for a read. The dose gets the pixels with ``warp_valid``, ``warp_first``, ``warp_last`` and the apply,
  and has no ready.

With 8 lanes the same stages serve, with no select stage added. A select stage would take a cycle of every lane
and move the miss prediction one stage earlier. At 8 lanes the lane select read -0.190 ns at placement before
setup repair (run R11) and met in every routed layout of the derivative (+0.156 ns in run R13), so the stage was
left out. The ``backpressure`` runs at 8 lanes hold within three cycles as at 4.

Dose
----

=====  ======  ====================================  ========
Stage  Cycles  Registers                             Work
=====  ======  ====================================  ========
Dose   1       ``dosed_q``, ``gain_q`` of each lane  ``min(255, floor((p G + 256) / 512))``
=====  ======  ====================================  ========

Each lane uses ``warp_apply_gain`` directly for the group that carries the apply, and loads ``gain_q`` from it
in the same cycle, so all lanes switch together. ``apply_reached`` follows a cycle later and clears the
sequencer's ``in_flight_q``. While the enable is low ``data_clk`` stops and the gain does not load.

Corner turn
-----------

=====  ======  =======================  ========
Stage  Cycles  Registers                Work
=====  ======  =======================  ========
Stage  1       ``bits_q``, 1,024 flops  bit k of each pixel into plane word k of the set being filled
Drain  8       ``drain_*_q``            one plane word a cycle to address 32k + chunk
=====  ======  =======================  ========

A chunk of 64 pixels fills in 16 groups and drains while the other set fills. With its last group on
``dose_valid`` in cycle d, the words are written in d+1 to d+8, and ``corner_line_done`` comes in d+8 for a
line's last chunk. Line y goes to ``u_plane_mem`` y mod 2. While the enable is low everything holds.

Plane output
------------

=======  ======  ===================================  ========
Stage    Cycles  Registers                            Work
=======  ======  ===================================  ========
Address  1       ``address_q``, ``bank_q``            word 0 in the ``out_start`` cycle, then 1 to 255
Read     1       ``read_valid_q[0]``                  macro read
Capture  1       ``read_valid_q[1]``                  the wrapper's capture register and the bank select in the top
Output   1       ``data_q``, ``valid_q``, ``last_q``  ``plane_data``, ``plane_valid``, ``plane_last``
=======  ======  ===================================  ========

With ``out_start`` in cycle r, word 0 is shown in r+3 and word 255 in r+258. ``out_line_done`` is raised in
r+257, when the last word moves into the output register, and the next ``out_start`` can come in r+259, so the
port shows at most 256 words in 259 cycles. While the enable is low every stage holds and ``valid_q`` is
cleared.

Ring node and register file
---------------------------

An access crosses from the ring node (``ring_clk``) to the register file (``clk``) and back:

====  =======  ======================================  ========
Side  Stage    Registers                               Work
====  =======  ======================================  ========
ring  Receive  ``byte_index_q``, ``held_*_q``          frames bytes 0 to 5 by count, keeps a request for this node
ring  Forward  ``out_valid_q``, ``out_data_q``         passes other bytes on a cycle later, hop count less one on a request
ring  Issue    ``request_toggle_q``                    toggles the request a cycle after the last byte
core  Detect   ``request_q``, ``state_q``              three clk stages, then the decode
core  Answer   ``held_*_q``, ``acknowledge_toggle_q``  acknowledge in the edge that performs the access: a register when taken, ``ARM`` when the sequencer answers, a ``GRID_DATA`` write at the grid memory write, a read when its data is captured
ring  Wait     ``acknowledge_q``                       three ``ring_clk`` stages back
ring  Send     ``send_*_q``                            six response bytes in consecutive cycles
====  =======  ======================================  ========

Held address and data have no reset. Each toggle passes three stages. The ring node passes every request
for this node to the core and sends what the core answers. The core drops a pending or unperformed access
while it is in reset and answers it with an error. The acknowledge toggle, the copy of the request toggle and
the held response are link state, which the core reset keeps and the ring reset clears, on the core side
through a two-stage ``clk`` synchronizer. The request toggle passes one stage more than that synchronizer,
so a toggle cleared by a ring reset is never taken as a request. An ``ARM`` write is answered three clk
cycles after ``arm_request``. Neither side has an enable.

Sequencer
---------

========  =========================================================================================  =========
Start     Condition                                                                                  Registers
========  =========================================================================================  =========
Coverage  line offered, coverage idle, under three lines ahead of the fetch                          ``coverage_busy_q``, ``coverage_lead_q``
Warp      coverage two lines ahead (one at a panel's end), fetch idle, output at most a line behind  ``covered_ahead_q``, ``warp_lead_q``
Output    a corner-turned line waiting, output idle                                                  ``corner_lead_q``, ``output_busy_q``
Apply     warp start of line ``arm_line_q`` while armed                                              ``apply_*_q``, ``in_flight_q``
========  =========================================================================================  =========

A start is decided in an enabled cycle, and its pulse (``line_start_q``, ``warp_start_q``, ``out_start_q``) is
seen in the next one and held through a stall. Warp line y takes bank y mod 4 as its centre row, with its
neighbours for the rows above and below, which are left out at a panel's first and last line. An arm is
checked over two cycles, in which no warp line starts, and answered in the third.

With eight lanes a line takes about 264 cycles and the output 259 of them, so a warp start that waits until line
y-2 has been sent made the plane-buffer loop set the pace. Warp start to output start takes 273 cycles, so each
pair of lines took 532 cycles, split unevenly between the two. After the apply of the 8-lane ``line_budget`` case
the lines alternated between 260 and 272 cycles against a budget of 268, and that run failed (run R10). The 8-lane
sequencer therefore also starts warp line y while line y-2 is being sent, once the output has run 240 enabled
cycles (``output_count_q``, ``output_tail_q``, and at most three lines started but not sent).

Line y is written into the plane buffer that line y-2 is read from, and the macro has one port, so no write of line
y may meet a read of line y-2. The first write comes at least 16 enabled cycles after the warp start (the gate,
four window stages, select, two blends, the dose and the first 64 pixels). It therefore lands in cycle 257 of the
output at the earliest, after the last read in cycle 255 and its capture in cycle 256, which leaves one cycle of
margin. The sequencer, warp, corner turn and output all run on copies of one enable, so the bound holds through
loader stalls and window misses. An apply or a grid write only delays the first group. The count restarts at every
output start and done, and the core reset clears it.

The loop now allows 514 cycles for two lines, less than the 520 that the warp itself needs, so the coverage sets
the pace (264 cycles a line on ``line_budget``, 268 on ``workload_lanes8``). In a trace of every 8-lane bench run,
warp line y started at least 251 cycles after the output of line y-2, against the 241 that the bound allows, so the
bound was never reached. The 4-lane sequencer keeps the old condition, and its netlist is unchanged.

Stall
-----

============  ===========================  ========
Stage         Registers                    Work
============  ===========================  ========
Ready         ``ready_reg`` (``ready_q``)  ``plane_ready`` at the south window
Enables       six ``*_enable_q``           ``ready_q`` and not ``miss_q``, one copy a region
Fetch enable  ``fetch_enable_q``           ``ready_q`` alone
============  ===========================  ========

A low ``plane_ready`` in cycle n gives ``ready_q`` low in n+1, the enables low in n+2 and ``plane_valid`` low in
n+3. A ``miss_q`` set in cycle c stops the datapath in c+1. All copies reset to 0, so the datapath starts two
cycles after ``plane_ready`` first goes high.

Line time
---------

From the stages above, with 512 groups a line:

- The sweep offers a line in 512 cycles. Its last group is written 7 cycles after its offer, and the next
  line's start pulse follows ``line_done`` by two cycles, so the next first group is offered 9 cycles after the
  last one. That is 520 cycles a line while the walk has the next bucket lists ready.
- The warp starts line y two cycles after the coverage finishes line y+1 and adds nothing in this state. An
  apply moves its first group 13 cycles later. We have not worked out when that delays the coverage.
- The plane output needs 259 cycles a line and does not limit the line time at four lanes.
- Further rounds and passes, selects, bucket lists that are not ready and window misses add to this.

The fixed overhead is therefore 8 cycles a line, against the 24 of the specification's line time
(``2048/LANES + 24``, 536 cycles at four lanes). The specification's line-time table books 4 cycles for the bank
rotation and 8 for the list walk. In the RTL the four bucket lists let the walk run ahead at no cost, and the
8 cycles go to draining the coverage pipeline and to the start handshake.

We could not tell from the RTL alone how many cycles a window miss costs on a given grid, or whether the 24
slice cells can hold the walk back far enough to starve the sweep. Both depend on the input.
