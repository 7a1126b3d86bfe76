Windward-RDP specification
==========================

Windward-RDP is the exposure datapath of a direct-imaging lithography controller. It takes trapezoid
records from the fracturing DMA, renders them into 8-bit gray pixels by area coverage, warps each line
by a per-panel displacement grid, scales it by a per-panel dose gain, and sends it to the mirror-array
loader as eight binary-weighted bitplanes. A gray value is within 5 levels of the exactly rounded area
where one record reaches the pixel (see "Coverage arithmetic"). The block is one flat hard macro,
``windward``, in IHP SG13G2, clocked at 155 MHz. Ports, registers, the record format and the ring
protocol are in :doc:`interface`.

Eight pixel lanes (parameter ``LANES``, 4 or 8) work on a group of adjacent pixels of one
2048-pixel line. A strip word holds eight 8-bit pixels, so ``8/LANES`` groups fill one word. On the
sustained workload the block delivers one line of all eight planes (256 words) every 280 cycles or
less. The line time is ``2048/LANES + 24`` cycles at most on that workload.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - Edge setup
     - ``u_edge_setup``
     - Checks records, computes edge slopes, appends records to the band lists in the two edge banks
   * - Coverage
     - ``u_coverage``
     - Walks the band list for each line, clips records to slices, sweeps the line in groups and writes gray
       pixels to the strip banks
   * - Warp
     - ``u_warp``
     - Interpolates the displacement grid, fetches a source window from three strip banks, resamples each
       pixel bilinearly
   * - Dose
     - ``u_dose``
     - Multiplies by the panel gain, rounds and saturates
   * - Corner turn
     - ``u_corner_turn``
     - Slices 64 pixels into eight plane words and writes them plane-major into a plane buffer
   * - Plane output
     - ``u_plane_out``
     - Reads the finished line from the other plane buffer and drives the loader port
   * - Ring node, registers
     - ``u_ring``, ``u_regs``
     - Configuration ring node in the ``ring_clk`` domain, register file in the ``clk`` domain
   * - Sequencer
     - ``u_seq``
     - Counts lines, rotates the strip and plane banks, issues the parameter apply
   * - Stall
     - ``u_stall``
     - Registers the loader ready and builds the regional enables

Records enter on the north edge and planes leave on the south edge. A line passes through the
coverage two lines ahead of the warp, because the warp needs the line below the one it resamples.

Edge lists
----------

A band is 64 lines of a panel (band ``N`` holds lines ``64N`` to ``64N+63``, the last band of a panel
may be shorter). The two edge banks alternate by band, so band ``N`` uses bank ``N mod 2`` counted from
the first band after reset. A record belongs to the band that holds its top line, ``floor(y0/4096)``.

Each bank holds up to 85 records of three words. Record ``k`` uses words ``3k`` to ``3k+2``, and records
are allocated in order from 0. Word 255 is unused.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 19:0, 39:20
     - ``y0``, ``y1``
   * - 0
     - 46:40
     - Index of the next record in the bucket, 127 at the end
   * - 1
     - 19:0, 50:20
     - ``xl0``, slope ``Sl`` (two's complement)
   * - 2
     - 19:0, 50:20
     - ``xr0``, slope ``Sr`` (two's complement)

Other bits are zero. The slope of an edge from (``x0``, ``y0``) to (``x1``, ``y1``), with
``dx = x1 - x0`` and ``dy = y1 - y0``, is

``S = sign(dx) * floor(|dx| * 2^24 / dy + 1/2)``

so ``|S| < 2^30``. The edge's x at line position ``y`` (``y0 <= y <= y1``), in sub-pixels, is

``X(y) = x0 + sign(S) * floor((|S| * (y - y0) + 2^23) / 2^24)``

which is exact at both ends and within 17/32 of a sub-pixel of the true edge in between.

Each list is split into 32 buckets of 64 pixels. A record's bucket in band ``N`` is
``min(31, floor(min(Xl(ya), Xl(yb)) / 4096))`` with ``ya = max(y0, 4096N)`` and
``yb = min(y1, 4096N + 4096)``, the left extent of its left edge within the band. The edge setup keeps
the head and tail of each bucket in registers. A record from the stream is appended at its bucket's
tail (the old tail's link is written with the bit mask). Since the stream arrives in order of
``y0``, each bucket stays in order of top line.

A record that runs below its band (``y1 > 4096(N+1)``, and band ``N+1`` is in the panel) is copied into
band ``N+1``'s list. The coverage finds these records on the band's first line, and sends them in walk
order to the edge setup's append port, which writes them with priority over the stream. A copy is
re-bucketed by its left extent in band ``N+1`` and prepended at its bucket's head. A bucket of band
``N+1`` therefore holds its copies in reverse copy order, then its stream records in arrival order,
and every copy has started before band ``N+1``'s first line. A copy keeps the original ``y0``, ``x0`` and
slopes, so no rounding is added by copying.

The edge setup opens band ``N+1`` when its bank has been released by the coverage (band ``N-1`` is
finished) and, unless ``N+1`` is a panel's first band, band ``N``'s copy pass has ended. Copies are
therefore always allocated before the stream records of their band, and the outcome of a full bank
does not depend on timing. A band is closed by the first record of a later band, or by
``s_axis_tlast``, which also closes every later band of the panel. Bands without stream records are
opened and closed in turn, so they can receive copies. A record that does not fit (85 records
already) is discarded with ``LIST_FULL``, and the stream keeps being accepted.

Coverage
--------

For line ``Y`` of band ``N`` the coverage walks buckets 0 to 31 of the band's list. In each bucket it
follows the links and, for each record,

- stops the bucket at the first record with ``y0 >= 64Y + 64``, which has not started (on the band's
  first line the walk goes on to the end of the bucket, for the copies, and such records give no slice);
- skips a record with ``y1 <= 64Y``, which has ended;
- otherwise clips the record to the line, giving a slice.

On the band's first line every record with ``y1 > 4096(N+1)`` is copied, as above, when band ``N+1`` is in
the panel.

A slice has ``ya = max(y0, 64Y)``, ``yb = min(y1, 64Y + 64)`` and height ``h = yb - ya`` (1 to 64). For
each edge ``e`` (left ``l``, right ``r``) the ends are ``X_e(ya)`` and ``X_e(yb)``, with ``lo_e`` the
smaller, ``hi_e`` the larger and ``w_e = hi_e - lo_e``. The slice covers pixels ``p0 = floor(lo_l/64)``
to ``p1 = min(2047, floor((hi_r - 1)/64))`` and groups ``g0 = floor(p0/LANES)`` to ``g1 = floor(p1/LANES)``.
A slice with ``hi_r <= lo_l`` or ``p0 > 2047`` is dropped without a flag and takes no place in the
sets below. Every pixel of a group that a slice contributes to gets ``E_r - E_l``, with no mask to
``p0`` and ``p1``, which matters only where rounded edge ends cross.

The sweep goes through the groups of the line in order. The slices that may contribute to a group are
kept in two ordered sets, which fixes the result when the input limits are broken:

- The bucket set of bucket ``b`` holds the slices from bucket ``b`` in walk order, at most 12. Later ones
  are dropped with ``SLICE_OVERFLOW``.
- The carry set holds slices from earlier buckets that reach into bucket ``b``, at most 8. It is empty
  at the start of the line.
- For each group of bucket ``b``, the candidates are the carry set followed by the bucket set. The
  first 8 candidates with ``g0 <= g <= g1`` contribute to the group. If more than 8 overlap the group,
  ``SLICE_OVERFLOW`` is set and the rest are left out of this group only.
- After the last group of bucket ``b``, the new carry set is every slice of the carry set followed by the
  bucket set with ``g1`` beyond that group, in that order. The first 8 are kept, later ones are dropped
  with ``SLICE_OVERFLOW``.

Nine narrow records at a 7-pixel pitch in one bucket therefore render as each would alone: each group
sees at most two of them, whatever their order in the list.

Coverage arithmetic
-------------------

Areas are counted in square sub-pixels, so a full pixel is 4096. The contribution of edge ``e`` of a
slice to pixel ``i`` is the area of the slice's height band that lies left of the edge within the pixel
column, ``E_e(i)``:

- 0 if ``hi_e <= 64i``;
- ``64h`` if ``lo_e >= 64i + 64``;
- ``h (lo_e - 64i)`` if ``w_e = 0`` (a vertical edge inside the pixel);
- otherwise, with ``a = max(lo_e - 64i, 0)``, ``b = min(hi_e - 64i, 64)``,
  ``c = max(hi_e - 64i - 64, 0)`` and ``M = b^2 - a^2 + 128c``:
  ``E = min(64h, floor((Rm * M * 2^s + 2^16) / 2^17))``.

Here ``R = floor((h * 2^17 + w) / (2w))`` is the slice's inverse slope (height over width, rounded half up
to 16 fraction bits), ``s = max(0, bitlength(R) - 12)`` and ``Rm = floor(R / 2^s)``, a 12-bit mantissa.
The true value is ``E = (h/w) (b^2 - a^2)/2 + 64 (h/w) c``.

The slice's area in pixel ``i`` is ``E_r(i) - E_l(i)``. A pixel's area ``A`` is the sum over the
contributing slices of its group, clipped to 0 and 4096, and its gray value is
``floor((255A + 2048) / 4096)``, rounded half up.

A pixel not crossed by an edge takes 0 or ``64h`` by comparison. Each coverage lane has two evaluators
for the last case, fed from four operand buses shared by the lanes. A group whose busiest pixel is crossed
by more than two edges, or with more than four crossing edges in all, takes two more cycles for each further
pass. A vertical edge inside a pixel counts as a crossing. This changes timing only.

Error bound. The edge ends are rounded to whole sub-pixels and ``R`` to 16 fraction bits and then to a
12-bit mantissa, so the gray value is not the exact trapezoid area rounded half up that requirement 1
("Function") asks for. This is a miss against that requirement, and we keep the arithmetic. The RTL is
bit-exact against the model, which implements it.

Against the true rational area of one record in a pixel, each edge of its slice adds at most 17/32
sub-pixel of position error over the slice height (at most 34 square sub-pixels), at most 2 from the
rounding of ``R``, at most 2 from the 12-bit mantissa and at most 1 from the final rounding. One record is
therefore off by at most 78 square sub-pixels in any pixel. Where a slice is dropped or a pixel lies
outside its groups, the true area left out is at most 68, within the same bound. Records of a panel share
no area, so the true total of a pixel lies in 0 to 4096 and the clip cannot add error. A record reaches a
pixel where its true area there is above zero or the pixel is in one of its slice's groups. For a pixel
reached by ``n`` records:

- ``|A - A_true| <= 78n`` square sub-pixels, which is 4.86n gray levels before rounding;
- the gray value is within ``floor(78n * 255 / 4096) + 1`` levels of the exactly rounded value
  ``floor((255 A_true + 2048) / 4096)``, because the two are rounded separately. That is 5 levels for one
  record, 10 for two and 15 for three.

The bound adds the worst case of every term. We measured the gap with ``model/area_error.py``, seed 2024,
on 8 panels of 128 lines with 1,360 random records that keep the DMA contract (:doc:`interface`,
"Records"), share no area and set no flag at either lane count:

.. list-table::
   :header-rows: 1

   * - Pixels
     - Count
   * - Covered (exact or rendered area above zero)
     - 150,249
   * - Partly covered (exact area below 4096)
     - 42,158
   * - Gray value differs from the exactly rounded area
     - 4,457
   * - by one, two, three levels
     - 4,118, 335, 4
   * - Beyond the bound
     - 0

The largest difference is 3 levels and the largest area error 51.5 square sub-pixels (3.2 levels). A
slanted record shows the miss: with ``PANEL_LINES`` 64 and ``y0`` 506, ``y1`` 633, ``xl0`` 1594, ``xr0``
1686, ``xl1`` 252, ``xr1`` 1759, pixel 26 of line 8 has area 2784 and gray 173, while the exact area is
356352/127 (2805.9) and rounds to 175. Only the right edge crosses that pixel, and the rounding of its
ends to whole sub-pixels accounts for nearly all of the 21.9 square sub-pixels. The model's tests check this pixel at
both lane counts and hold every covered pixel of random panels to the bound above.

Strip banks and line rotation
-----------------------------

Lines are numbered in order from reset across panels (global line ``c``). The coverage writes line ``c``
to strip bank ``c mod 4``. Word ``w`` (0 to 255) holds pixels ``8w`` to ``8w+7``, pixel ``8w+j`` in bits
``8j+7:8j``. The warp resamples line ``y`` from the banks of lines ``y-1``, ``y`` and ``y+1``, while the
coverage writes line ``y+2``. The sequencer starts

- coverage line ``c`` when the coverage has finished line ``c-1``, the warp has finished fetching line
  ``c-3`` (so bank ``c mod 4`` is free) and the coverage has its band;
- warp line ``y`` when the coverage has finished line ``y+1`` or ``y`` is the last line of its panel, the
  warp has finished fetching line ``y-1``, and the plane output has finished sending line ``y-2`` (with 8
  lanes, or has sent line ``y-3`` and run 240 enabled cycles of line ``y-2``);
- plane output of line ``y`` when the corner turn has written all of line ``y``, and line ``y-1`` is sent.

Each start takes at most two cycles of handshake, so rotation costs at most 4 cycles a line. Rows
outside the line's panel read as zero, so the first and last line of a panel need no data from a
neighbouring panel, and the last two lines of a panel are sent without waiting for the next panel.

Warp arithmetic
---------------

The grid memory holds 8 rows of 32 nodes. Word ``32r + n`` holds node ``n`` of row ``r``, with dx in bits
15:0 and dy in 31:16, signed 10.6 (1/64 of a pixel or a line). The panel parameters give the base row
``b`` and the vertical weight ``v`` (0 to 64). With ``r1 = min(b+1, 7)`` and ``n1 = min(n+1, 31)``, for
dx and dy alike:

- vertical, once per node: ``D_n = floor((G[b][n] (64 - v) + G[r1][n] v + 32) / 64)``
- horizontal, per pixel ``x`` with ``n = floor(x/64)`` and ``f = x mod 64``:
  ``d(x) = floor((D_n (64 - f) + D_n1 f + 32) / 64)``, so pixels past node 31 use node 31.

dy is clamped to -64 to 64 (one line), with ``DISP_CLAMP``. The source of pixel ``x`` of line ``y`` is
``sx = 64x + dx``, ``sy = 64y + dy``, split into ``xi = floor(sx/64)``, ``fx = sx mod 64``,
``yi = floor(sy/64)``, ``fy = sy mod 64``. With ``P(r, c)`` the gray pixel ``c`` of line ``r``, zero when
``c`` is outside 0 to 2047 or ``r`` is outside the panel,

``out = floor((P(yi,xi)(64-fx)(64-fy) + P(yi,xi+1) fx (64-fy) + P(yi+1,xi)(64-fx) fy + P(yi+1,xi+1) fx fy + 2048) / 4096)``

A neighbour of zero weight is not read. Row ``yi+1`` is needed only when ``fy > 0``, so the rows read are
always ``y-1``, ``y`` and ``y+1``.

The fetch keeps a window of three strip words per row for each group. The window of a group starts at word
``wb = floor(min(xi)/8)`` over its lanes and covers pixels ``8wb`` to ``8wb+23``. A lane whose source
needs a pixel beyond the window is clamped: ``xi`` becomes ``min(xi, 8wb + 23 - [fx > 0])`` and
``WINDOW_CLAMP`` is set. A group's sources span ``LANES - 1`` pixels plus the change of dx across the group, and any span of
15 pixels or less fits the window. A grid whose dx changes by at most ``64 (16 - LANES) / LANES - 2``
pixels between neighbouring nodes (62 with 8 lanes, 190 with 4) therefore never clamps. The sustained
workload keeps dx changes under 4 pixels per node.

The clamp rule uses the same window at both lane counts: three strip words a row, from the word of the
group's leftmost source. The warp takes ``wb`` as the minimum of its lanes' source words (over 4 or 8
lanes) and the limits ``8wb + 23`` and ``8wb + 22``, with no other dependence on ``LANES``.

Dose and planes
---------------

Each pixel is scaled by the gain ``G`` (unsigned 1.9): ``q = min(255, floor((p G + 256) / 512))``. Plane
``k`` takes bit ``k`` of ``q``. The corner turn collects 64 pixels in one of two staging sets (8 planes of 64
bits) and, while the other set fills, writes its 8 words one a cycle to the line's plane buffer (line
``y`` in ``u_plane_mem`` ``y mod 2``) at address ``32k + floor(x/64)``. The plane output reads addresses 0
to 255 in order.

Stall and enable
----------------

The loader's ready and the warp's window miss form one enable for the datapath from the coverage to the
plane output. The chain has two registers:

- ``ready_q`` registers ``plane_ready`` at the south pin window;
- each region has its own copy ``enable_q <= ready_q & ~miss_q``, where ``miss_q`` is the warp's
  registered miss prediction;
- the warp's fetch path has its own copy ``fetch_enable_q <= ready_q``, so it keeps filling during a miss.

A region's enable drives its clock gates and the memory enables of its macros, so a stalled read is not
repeated (the macro holds ``A_DOUT`` while not enabled). Every pulse from a stalled region to a unit outside
the enable (the edge setup, the register file) is qualified by the region's enable. The output register
clears ``plane_valid`` at the end of every cycle in which its enable is low, so a word is shown once. A low
``plane_ready`` in cycle ``n`` gives ``ready_q`` low in ``n+1``, the enables low in ``n+2`` and
``plane_valid`` low in ``n+3``.

The warp predicts a window miss for the group that will be at the lane select two enabled cycles later,
using the current and next enable values to choose the stage, so a loader stall that arrives next to a
miss cannot make a group select from a window meant for the next group.

Parameter switch
----------------

The shadow set, ``SHADOW_LINE`` and the arm are described in :doc:`interface`. When the warp starts the
armed line, the sequencer copies the shadow set into a pending set, which travels with an apply pulse
alongside the line's first group. The warp interpolator loads base row and weight from it, and each dose
lane loads its own copy of the gain from the same pulse, so every lane switches in the same cycle. The
shadow registers stay locked until the pulse has reached the dose unit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - south pin window
     - 6.45 ns (155 MHz)
     - 40 ns
   * - ``ring_clk``
     - north pin window
     - 40 ns, asynchronous to ``clk``
     - 40 ns

In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Each scan chain stays in
one clock domain: chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``. Clock gates are IHP
``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and they, the SRAMs and the synchronizers are
instantiated through wrappers.

``ring_rst_n`` asserts asynchronously and is released through a two-stage synchronizer. ``rst_n`` passes a
two-stage synchronizer without clear on both edges, so the core enters and leaves reset on a ``clk`` edge and
no access is cut between two of its registers. ``test_mode`` bypasses both synchronizers for scan.

Ring writes and reads cross to ``clk`` as held address and data, qualified by a request toggle that passes a
three-stage synchronizer, with an acknowledge toggle back. The rules that keep a reset of one side from
corrupting a capture on the other are:

- held address and data registers have no reset;
- the toggles and the held response belong to the link, which the ring reset clears (on the core side through
  a two-stage ``clk`` synchronizer) and the core reset leaves alone;
- the request toggle passes one synchronizer stage more than the ring reset, so a request that was in flight
  when the ring reset asserted is never seen as new;
- the core moves the acknowledge in the edge that performs an access, and while it is in reset it drops every
  access not yet performed with an error response, so the response tells truly whether the access was
  performed. An access in flight at a ring reset gets no response.

In ``shift`` no data crosses between the clocks. Every register of the layout is a scan flop on one of the
16 chains, each chain on one clock, and ``scan_en`` selects the chain input, so each register takes its
predecessor on its own clock. The paths between the clocks that timing still lists in ``shift`` end at D
pins that the scan mux does not select, or start at ``ring_rst_n``, which reaches the register file's
synchronizer through the ``test_mode`` bypass and which the tester holds inactive while the chains shift. The crossing
check therefore searches ``func`` only, and the crossing entries of ``shift`` name the reset bypass alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_edge_mem0``, ``u_edge_mem1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - band lists, alternating by band
   * - ``u_strip_mem0`` to ``u_strip_mem3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one gray line each, rotating by line
   * - ``u_grid_mem``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - displacement grid
   * - ``u_plane_mem0``, ``u_plane_mem1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one line of eight planes, alternating by line

Each wrapper holds the macro (``u_sram``) and a capture register (``read_data_q``) that loads ``A_DOUT``
in every enabled cycle, placed at the macro's pins with no logic in between, because the read takes 5.2 to
5.5 ns of the 6.45 ns cycle at the slow corner. The macro's ``A_MEN`` is the access request qualified by
the wrapper's enable. ``A_DLY`` is tied to 1 and the BIST port is tied off. With the enable held high, a
word addressed in cycle ``t`` is in ``read_data_q`` in cycle ``t+2``.

Line time
---------

Every unit from the coverage to the plane output moves one group per enabled cycle, so a line needs
``2048/LANES`` cycles of work in each unit, and the units overlap from line to line. The first line of
each band also walks the whole list for copies, which the other 63 lines of the band pay back in the mean.
The testbench measures the mean over 32 lines or more (``FIGURE line_cycles``).

Four lanes
~~~~~~~~~~

With 4 lanes each unit needs 512 cycles a line and the plane output only 258, so the units and not the
plane-buffer loop set the pace. The overhead on top of the groups is budgeted as follows:

.. list-table::
   :header-rows: 1

   * - Item, 4 lanes
     - Cycles
   * - Groups of 4 pixels
     - 512
   * - Bank rotation and line handshake
     - 4
   * - List walk ahead of the sweep at the start of a line
     - 8
   * - Extra cycles for pixels crossed by more than two edges
     - 6
   * - Window misses
     - 6
   * - Total on the sustained workload
     - 536

The sustained workload takes 520 cycles a line.

Eight lanes
~~~~~~~~~~~

With 8 lanes the plane output needs 259 cycles of every line, and line ``y`` is written into the plane
buffer that line ``y-2`` is read from. The buffer has one port, so no write of line ``y`` may meet a read
of line ``y-2``. The sequencer starts warp line ``y`` once the output of line ``y-2`` has run 240 enabled
cycles. The corner turn's first write of a line comes at least 16 enabled cycles after its warp start, so
it follows the last read (cycle 255 of the output) and its capture (cycle 256) with one cycle to spare.
Warp start to output start takes 273 cycles, so the loop allows two lines in 514 cycles, less than the
520 that the warp itself needs. The loop therefore does not set the pace. The coverage does, at 256 + 8
cycles a line plus its walk stalls, extra passes and the cycles held by window misses.

Without stalls the loop's 514 cycles for two lines are:

- 240 enabled cycles of the output of line ``y-2``, and 1 cycle from that decision to the warp start of
  line ``y``;
- warp start to the last group past the gate and the fetch quiet, 256 + 3 cycles;
- four window stages, the select and blend stages, the dose stage and the corner turn's drain of the last
  64 pixels, up to the output start, 14 cycles.

Warp line ``y`` starts two cycles after the coverage finishes line ``y+1``, so the time between the last
words of lines ``y-1`` and ``y`` is the coverage's period for line ``y+1``. A window miss holds the whole
datapath, so the misses of warp line ``y`` add to it. The loop and the warp keep 14 and 8 cycles in hand
for two lines, and they do not bind unless the coverage runs faster than its 264 cycles.

The costs of the counted events, taken from the RTL, are:

- A window miss holds the datapath for one cycle. The fetch has four slots, one for each strip word
  address modulo 4, and reads one word of all three rows a cycle. It predicts a miss two cycles before the
  group reaches the lane select and keeps reading while the datapath is held. A group that needs three
  words leaves too few free slots for the fetch to run ahead, and where dx crosses zero upward the window
  jumps by two words. The fetch cannot read for a line before its start, so a first group that needs two
  words misses once.
- The list walk takes 1 cycle for each bucket and 3 for each record it reads. The sweep takes 8 cycles for
  each bucket, and four bucket lists let the walk run up to three buckets ahead. A slice reaches the cells
  11 cycles after its record is read. The sweep waits where the walk falls behind.
- A group takes a further pass, 2 cycles with the gap cycle, while a lane has more than two crossings left
  or the group more than four crossing edges. A pass puts four edges on the operand buses, and each lane
  evaluates up to two of its own on them.

``model/line_time.py`` counts these events for every line of a case, with a cycle by cycle copy of the
fetch's slots, read issue and miss prediction. It predicts each line time from the coverage's period and
the misses, and fails where the loop would need more for two lines than that prediction gives. On
``workload_lanes8`` the counts and the bench agree:

.. list-table::
   :header-rows: 1

   * - Item, 8 lanes
     - Plan budget
     - Model count, cycles a line
     - Bench
   * - Groups of 8 pixels
     - 256
     - 256
     - 256
   * - Bank rotation and line handshake
     - 4
     - 8
     - 8
   * - List walk stalls
     - 8
     - 0
     - 0
   * - Extra cycles for pixels crossed by more than two edges
     - 6
     - 0
     - 0
   * - Window misses, 1 cycle each (groups 0, 85, 87 and 176 of every line)
     - 6
     - 4
     - 4
   * - Total
     - 280
     - 268.0
     - 268.02 mean, 268 to 269

The event counts come from a trace of the RTL at 8 lanes on the same case (run R10): 4 cycles a line with
``miss_q`` set at the same groups, no cycle in which the sweep waits for a bucket list, no further pass
and no extra round of a group. The coverage took 267 cycles from line start to line done, against the
model's 267. The bench then measured 268.02 cycles a line over lines 5 to 69 with the early warp start.
The fetch therefore fits the budget of 280 cycles with 12 to spare, and the misses take 4 cycles a line
against the 6 budgeted. The counts leave out the coverage's extra rounds where the slices of a group share
a cell column, which were zero on this case.

Loads that keep the line time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At either lane count a line takes the groups and 8 cycles of start handshake and pipeline drain, so the line
time holds on a load whose walk stalls, further passes (2 cycles each) and window misses (1 cycle each) take
16 cycles a line or fewer in the mean. The line time follows the window misses more than the number of
records. The sustained workload has these properties, and ``model/line_time.py`` counts the events for any
other load:

- The loader holds ``plane_ready`` high. A low ``plane_ready`` holds the whole datapath, and its cycles add
  to the line time.
- A band holds at most 85 records (81 and 24 on the workload), and a line reads few enough of them that the
  walk, at the costs given above, keeps ahead of the sweep. Outside a band's first line the workload reads
  at most 29 records a line and 3 in one bucket, and the sweep never waits. Its line 0 reads all 81 records
  of band 0 and waits 28 cycles at 8 lanes, which the band's other lines pay back in the mean.
  ``line_budget``, 85 records in one band, reads up to 24 a line without a wait, while the 72 records a line
  of ``miss`` cost 6 cycles.
- No pixel is crossed by more than two edges and no group has more than four crossing edges, so no group
  takes a further pass.
- The grid is smooth: dx within 87 sub-pixels (1.4 pixels) either way and changing by at most 48 sub-pixels
  (0.75 pixel) between nodes, dy within 24 sub-pixels. The fetch then misses on no group at 4 lanes and on 4
  groups a line at 8 lanes (groups 0, 85, 87 and 176).

A grid that never clamps can still cost far more. The zigzag of ``miss`` at 8 lanes changes dx by 62 pixels
between nodes, the most that fits the window, and its misses hold the datapath for 90 cycles a line, which
the model counts as 360 cycles a line.

Size and RTL freeze
-------------------

The first synthesis gave 116,297 cells with 8 lanes and 81,542 with 4 (run R01). The trial layout grew the
8-lane netlist by a factor of 1.18 to its placed instances, which put 4 lanes near the planned 100,000, so
``LANES`` is 4. The first full pass with 4 lanes (run R03) routed 101,306 instances in 1,681,007 um2 of
cells, scan, tree and repair buffers included.

The RTL is frozen from commit 31cf930 on. From here an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and the commit names it. The outline is fixed from the routed cell area
of run R03 and the 794,933 um2 of the nine macros at 62% utilization and 3:1:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area, (1,681,007 + 794,933) / 0.62
     - 3,993,452 um2, rounded up to 3461.28 x 1156.68 um
   * - Core, width by height
     - 3461.28 x 1156.68 um (7,211 sites, 306 rows)
   * - Die, with margins of 10.08 um (x) and 11.34 um (y)
     - 3481.44 x 1179.36 um

A macro row needs 3307.92 um, so the rows fit with about 150 um to spare, and the floorplan of the plan
stands without change.

The eight-lane derivative ``windward_x8`` has a freeze of its own. Its first synthesis gave 115,035 cells and
15,823 registers. Its trial pass (run R11) routed 2,182,406 um2 of cells, which at 62% and 3:1 fixed its
outline:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area, (2,182,406 + 794,933) / 0.62
     - 4,802,160 um2, rounded up to 3795.84 x 1266.30 um
   * - Core, width by height
     - 3795.84 x 1266.30 um (7,908 sites, 335 rows)
   * - Die, with the same margins
     - 3816.00 x 1288.98 um (4,918,748 um2)

Its RTL is frozen from commit 19f69a4 on, the commit of its first full pass (run R12). The rule for later
changes is the same as for ``windward``, and a change must also leave the windward netlist unchanged. The
die area joined the locked limits as a goal of at most 4,919,000 um2, and this layout is release 1.2 of the
derivative (run R14).

Spare cells and metal changes
-----------------------------

From release 1.3 the base layers of both levels carry spare cells and a revision that metal alone can
change, so a late fix needs new masks for Metal1 to Metal5 and their vias only. ``REVISION`` (0x38, see
:doc:`interface`) reads the base-layer revision in bits 15:8 and the metal revision in bits 7:0.

Metal revision
~~~~~~~~~~~~~~

Each metal-revision bit has a pair of tie cells of its own, ``u_regs/u_rev_metal_<bit>_hi``
(``sg13g2_tiehi``) and ``u_regs/u_rev_metal_<bit>_lo`` (``sg13g2_tielo``), and the bit's net is on one of
them. The RTL parameter ``METAL_REVISION`` (define ``WINDWARD_METAL_REVISION``) picks the cell for each bit,
and a metal change moves the net to the other cell. The bit reaches the read data through a kept AND-OR
gate, ``u_regs/u_rev_read_<bit>`` (``sg13g2_a21o_1``), whose AND input pair is the REVISION select and the
bit, so synthesis cannot fold the bit to a constant. The gate's OR input is tied low and is free for a
later change to bring another read bit into bits 7:0. Synthesis keeps all 24 cells, and the layout places
the 16 tie cells side by side in the register file's spare cluster and keeps them and their nets out of
repair.

Four nets are kept by name through synthesis, because a change to the STATUS flags needs them:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
   * - ``u_regs.write_status``
     - a ring write to STATUS is taken this cycle
   * - ``u_regs.status_selected``
     - the ring request addresses STATUS
   * - ``u_regs.revision_selected``
     - the ring request addresses REVISION
   * - ``u_seq.apply_done``
     - a parameter set reaches the dose unit this cycle (``ARM`` bit 1 falls)

Spare clusters
~~~~~~~~~~~~~~

Every cluster has the same mix. Its cells are named ``spare_<cluster>_<kind>_<n>``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` on ``clk`` and the core reset
     - 2
     - 127.0
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 3
     - 21.8
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 14.5
   * - ``inv``
     - ``sg13g2_inv_1``
     - 3
     - 16.3
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - 36.3
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 2
     - 18.1
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 2
     - 18.1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``buf``, ``strong_buf``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 2, 1
     - 32.7
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - 32.7
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - 10.9
   * - ``tie``
     - ``sg13g2_tielo``, one for every 8 tied inputs
     - 5
     - 36.3
   * - Cluster
     -
     - 29
     - 379.2

Every gate input and the data input of each flop is tied low through a tie cell of the cluster, never
straight to a rail, and a tie cell feeds at most 8 inputs. A diode's pin stays open. Every gate output is
open. The flops take ``clk`` (or ``ring_clk``) from the clock tree, the reset of their domain from the reset
tree and ``scan_en``, and the chain stitching puts them on the chains of their clock, so a metal change
touches no chain and no tree.

The clusters stand on a grid over the middle band: a column every ``core width / round(core width /
350 um)``, about 350 um, and two rows at a quarter and three quarters of the band's height. A cluster that
would overlap a macro's keep-out moves west or east by its own width. One more cluster, ``regs``, stands
where the release 1.2 placement put the register file and ring node. It adds two flops on ``ring_clk`` and
the ring reset, and holds the 16 revision tie cells. The cells are placed and fixed in the floorplan stage,
after the macros and before global placement, 36 um wide and three to five rows high.

The trial pass of release 1.3 (run R17) gave these figures. The greatest distance is measured
Manhattan, from any point of a standard-cell row to the nearest cluster centre, and falls on rows in the
gaps of the macro rows, outside the middle band.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``windward``
     - ``windward_x8``
   * - Clusters, grid and ``regs``
     - 20 + 1
     - 22 + 1
   * - Grid pitch
     - 346.1 x 457.1 um
     - 345.1 x 512.0 um
   * - Spare cells, ties included
     - 612
     - 670
   * - Spare area, share of the core
     - 8,098 um2, 0.202%
     - 8,856 um2, 0.184%
   * - Greatest distance from a row to a cluster
     - 530.5 um (limit 600 um)
     - 556.2 um (limit 600 um)
   * - Utilization, placed and routed (limit 62.50%)
     - 59.46%, 62.19%
     - 59.44%, 61.71%

The spares take at most 0.25% of the core at each level, and the floorplan check fails above it. It also
counts the spares by cluster and kind, checks their tied inputs and open outputs, and measures the
greatest distance from a standard-cell row to the nearest cluster centre.

Metal changes
~~~~~~~~~~~~~

A metal change is a file of named connections on spare cells, tie pairs and existing nets, applied by the
flow's metal-change stage to the released database, which is rebuilt from the release commit and checked
against its recorded DEF hash.

- It may touch Metal1 to Metal5 and Via1 to Via4 only.
- No cell is added, removed, moved or resized, and neither synthesis nor placement runs.
- Only the nets whose pins change are routed again, incrementally.
- No antenna diode is inserted, since a diode is a new cell. An antenna violation is fixed by a change of
  layer near the gate or by a spare diode.
- Hold and slew are fixed with spare buffers and delay cells.
- The result is judged by sign-off's ``frozen`` check against the released database, with the base layers,
  clock tree, pins and outline kept, and by equivalence with the changed RTL synthesized again.

Verification
------------

The testbench is self-checking. Each run drives one case that the model generated (the cases are described
in the note "Testbench vectors" beside them), compares every plane word and ``plane_last`` with the model,
and reads ``STATUS``, ``LINE``, ``ARM`` and the registers in use at the end. The loader fails a word shown
three cycles after ``plane_ready`` was low, and a watchdog fails a run in which neither a word nor a beat
moves for 30,000 cycles. The sign-off runs every entry below in Verilator and also counts coverage and
mutants over them.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks beyond the word comparison
   * - ``workload``
     - ``workload``
     - Loader always ready. Prints ``FIGURE line_cycles``, the mean over lines 5 to 69.
   * - ``backpressure``, seeds 1 and 2
     - ``backpressure``, sent until 48 lines
     - Random ``plane_ready``. Every stall length from 1 to 20 must start at every word phase modulo 8.
   * - ``param_switch``
     - ``param_switch``
     - The set for line 2 is held in flight by a stall of 1,000 cycles, while shadow and ``ARM`` writes are
       refused and ``GAIN`` keeps the old value. A late arm is refused and the arm window is probed.
   * - ``reset_core``
     - ``reset``
     - Core reset in mid-traffic with a ring write in flight, accesses during the reset, a ring request and a
       beat in the first cycle after it, reset values, a second reset before a fresh panel, and a
       ``GRID_DATA`` write cut by a core reset 0 to 6 ``ring_clk`` cycles after its last byte, whose response
       must match the word read back.
   * - ``reset_ring``
     - ``reset``
     - Ring resets in a write and in a read and just after the last byte of each, with no access replayed,
       while planes keep flowing.
   * - ``ring``
     - ``ring``
     - Register bits, read-only and unmapped addresses, forwarding, grid address wrap, the arm window, and
       ``STATUS`` cleared one flag at a time.
   * - ``miss``
     - ``miss``
     - ``plane_ready`` toggling every 1 to 3 cycles over back-to-back window misses and clamps.
   * - ``copies``
     - ``copies``
     - Stream gaps of up to 20 cycles while copies are written.
   * - ``limits``
     - ``limits``
     - Every input limit and every record flag.
   * - ``line_budget``
     - ``line_budget``
     - Loader always ready. The line budget below.

Line budget check
~~~~~~~~~~~~~~~~~

The sign-off holds the mean line time of the sustained workload to ``2048/LANES + 24`` cycles. That total
leaves room for the crossing and miss items of the budget in "Line time", so an extra cost elsewhere can
hide in it. The ``line_budget`` case makes those two items zero by construction. Every record side lies on
a pixel boundary, so no pixel is crossed, and the grid is zero, so no source leaves its window. The case is
one band, so the copy pass of a band's first line falls in the pipeline fill. Every line from line 5 to
the third last must then end within ``2048/LANES + 4 + 8`` cycles of the line before, which is 524 cycles
with 4 lanes.

The budget has no item for a parameter apply, which restarts the warp's interpolator (it reads the grid up
to six times back to back). The line at which the case's switch applies (line 20) is therefore left out of
the check. The other 34 lines took at most 520 cycles.

With 8 lanes the limit is 268 cycles. The 8-lane copy of the case takes 264 cycles a line, 277 at the
apply (line 20, left out) and 260 at line 21.

A zero grid never puts a second strip word into a window, so it cannot show a fetch that predicts misses
where none are due. The 8-lane case ``line_budget_shift`` therefore has the same records and switch over a
grid that moves every source 2.5 pixels to the left. Every group then reads words ``g-1`` and ``g`` (the
first group only word 0, because word -1 lies outside the line), and the window moves on by one word a
group without a jump, so no group misses. The same limit of 268 cycles applies, and every line takes the
same time as with the zero grid.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's fixed draw of 30 mutants over all modules and 20 in control logic left three survivors
before the ``line_budget`` run was added. One is now caught. The other two change no output in the
functional mode, for the reasons below, and stay listed as survivors because the sign-off's own proof does
not finish on them. ``make formal`` proves both at module level (see "Proofs of the survivors").

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 6
     - ``sequencer``: ``warp_start_apply_q`` stuck at 1
     - Caught by ``line_budget`` (line 5 took 528 cycles)
   * - 11
     - ``coverage_walk``: ``stop_found_q`` cleared in state ``LOOK`` where the bucket start is empty
     - Equivalent
   * - 31
     - ``coverage_slot`` of slot 1: bit 1 of the right edge's ``high_lane`` stuck at 1 in the lane 0
       compare
     - Equivalent

Mutant 6 applies the pending set at every warp line start. The pending set changes only on an armed apply,
so every extra apply loads the values already in use and no pixel changes. Each start does restart the
interpolator, which costs 8 cycles a line (528 instead of 520). The workload stays within its 536, so only
the line budget check sees it.

Mutant 11 clears ``stop_found_q`` in state ``LOOK`` when the bucket start is empty, where the RTL holds it.
The register is read only in state ``READ2``, for the stop entry of the skip cache. An empty start leads
only to ``LOOK`` of the next bucket or line, or to ``FINISH``, and every way into ``READ2`` passes
through ``LOOK`` with a non-empty start and a free list, which clears ``stop_found_q`` in both versions.
The cleared value is therefore overwritten before it is read.

Mutant 31 changes the compare ``0 >= high_lane`` of lane 0 for the right edge of slot 1, which decides
only when ``high_step`` is 0. Setting bit 1 maps ``high_lane`` values 0 to 4 onto 2, 3, 2, 3 and 6, so
the compare changes only where ``high_lane`` is 0. Both conditions together mean that the right edge's high
end lies exactly on the left boundary of group ``g`` (``hi_r = 256g`` with 4 lanes).
The slice's last group is then ``floor((hi_r - 1)/256) = g - 1``, so the slice is never in a slot for group
``g``. A high end of 0 cannot occur because such a slice is dropped, and an edge clamped to the line end
gives ``high_step`` 1 or more.

With 8 lanes the sign-off's draw left three survivors before the ``line_budget_shift`` run was added:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 10
     - ``coverage_walk``: as mutant 11 with 4 lanes
     - Equivalent
   * - 17
     - ``warp_fetch``: the ``tag_valid_q`` term of ``present[2][1]`` stuck at 0
     - Caught by ``line_budget_shift`` (line 5 took 520 cycles)
   * - 32
     - ``coverage_slot`` of slot 1: as mutant 31 with 4 lanes
     - Equivalent

Mutants 10 and 32 change the same sites as mutants 11 and 31, and the reasons above hold with 8 lanes. There
``high_lane`` has four bits, and setting bit 1 maps its values 0 to 8 onto 2, 3, 2, 3, 6, 7, 6, 7 and 10, so
the lane 0 compare again changes only where ``high_lane`` is 0 (``hi_r = 512g``).

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The mutated lines, as the sign-off's mutated netlists have them, written back into the RTL:

.. list-table::
   :header-rows: 1

   * - Mutants
     - RTL
     - Mutated
   * - 11 (4 lanes), 10 (8 lanes)
     - ``coverage_walk.sv`` lines 340 and 341, in ``LOOK`` with ``list_free``: ``if (start_empty) begin``
       followed by ``if (bucket_q != 5'd31) begin``, with ``stop_found_q`` held
     - ``stop_found_q <= 1'b0;`` between the two lines
   * - 30 (4 lanes), 31 (8 lanes)
     - ``coverage_slot.sv`` line 70, ``clear_lanes[j] = ((LANE_BITS+1)'(j) >= high_lane);``
     - for ``j`` = 0 and the right edge (``e`` = 1) of slot 1 only, ``high_lane | 2`` in place of
       ``high_lane``

``make formal`` builds each mutated module from the RTL (``formal/mutate.py``) and proves it equal to the
RTL by k-induction in a miter with shared free inputs, at both lane counts where the module has a lane
parameter. Each proof has a control, a change one line away that does alter an output, which must fail:

.. list-table::
   :header-rows: 1

   * - Proof
     - Assumed
     - Result
     - Control
   * - Walk, mutants 10 and 11
     - ``scan_en`` low
     - proved at depth 6, with every register of the two copies equal and ``stop_found_q`` equal from
       ``WAIT`` to ``READ2`` as invariants
     - ``bucket_q`` held in ``LOOK``: counterexample at step 3
   * - Walk, mutants 10 and 11 as sign-off draws them: the next-state cell of ``stop_found_q`` whose
       source starts at line 341 tied low in the proof netlist, found by its source position
     - ``scan_en`` low
     - proved at depth 6, and a cover shows that the change reaches ``stop_found_q``
     - bit 0 of ``bucket_q``'s value stuck at 0 in the same branch: counterexample at step 3
   * - Slot, mutants 31 and 32
     - a valid slice has ``right_high > group * 2^GROUP_SHIFT``
     - proved at depth 4 (both lane counts); without the assumption a slice ending on the group's lower
       boundary makes lane 0 crossing
     - the same bit in the lane 1 compare: counterexample at group 0
   * - Slice setup, for the slot's assumption
     - none
     - every slice leaves with ``right_high > last_group * 2^GROUP_SHIFT``
     - ``last_offset`` without the ``- 1``: counterexample at step 11
   * - Coverage sets, for the slot's assumption
     - ``scan_en`` low, a round accepted only while offered, the slice setup's property above, and a free
       cell whenever a slice is valid
     - every slot on offer meets the slot's assumption (both lane counts)
     - last group rounded down: counterexample at step 3

The proofs leave these weaknesses, which we list rather than close:

- Both rest on ``scan_en`` low. In shift the clock gates open on ``scan_en``, so the walk's cache takes
  the staged stop entry whatever its state. Whether an output can then differ was not settled.
- The sets' proof assumes a free cell whenever the slice setup offers a slice. That rests on the walk's
  reservation of cells before it issues a record (``issue_ok``), which no proof covers. Without it a write
  would land on cell 0.
- The skip cache's stop entry is barely observed by the bench. In a probe run, ``stop_found_q`` set to 0
  in place of 1 in ``READ2`` (line 392), which alters the walk's outputs, passed all 12 runs of the 8-lane
  level. A later draw of a mutant there may survive for that reason.

Mutant 17 never finds word 1 of a window present while its group is in fetch stage 2, two stages ahead of
the lane select, where the miss prediction looks while the enable is high. The fetch reads the word again
and predicts a miss for every group that needs it, so the workload takes 520 cycles a line, while every
plane word stays correct. The workload run checks no limit on its line time, and with the zero grid of
``line_budget`` no window needs word 1, so no run failed. Every group of ``line_budget_shift`` needs word 1
of its window, and that run fails on the mutant at line 5.
