Windward-RDP interface
======================

This note gives everything that can be seen at the ports and registers of ``windward``. The arithmetic
behind the pixel values is in the specification (:doc:`plan`), sections "Coverage arithmetic",
"Warp arithmetic" and "Dose and planes".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 155 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, taken through a two-stage synchronizer on both edges. The core enters
       reset on the second ``clk`` edge after ``rst_n`` falls, so ``clk`` must run while it is low.
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Record beats (AXI4-Stream)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last record of a panel, sampled on the second beat of a record only
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted when high together with ``s_axis_tvalid``. Driven from a register.
   * - ``plane_data``
     - out
     - 64
     - ``clk``
     - Plane word
   * - ``plane_valid``
     - out
     - 1
     - ``clk``
     - Word valid. The loader takes every word shown with ``plane_valid`` high.
   * - ``plane_last``
     - out
     - 1
     - ``clk``
     - Last word of a line, qualified by ``plane_valid``
   * - ``plane_ready``
     - in
     - 1
     - ``clk``
     - Loader ready, with a ready latency of three cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring input byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring input byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring output byte valid, from a register
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring output byte, from a register
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers and selects test clocking, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - see text
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk``, chain 15 by ``ring_clk``.
   * - ``scan_out``
     - out
     - 16
     - see text
     - Scan chain outputs. They are tied to 0 in the RTL. In the layout each carries the last flop of its
       chain, so its value in functional mode is not defined.

Records
-------

A record is one trapezoid with horizontal top and bottom edges, sent as two beats. Coordinates are
unsigned 14.6 fixed point in pixels (x) and lines (y), so one unit is 1/64 of a pixel or line. We call
that unit a sub-pixel below. Pixel ``i`` of line ``j`` covers x from ``64i`` to ``64i+64`` and y from
``64j`` to ``64j+64`` in sub-pixels. Line numbers count from 0 at the top of the panel.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 19:0
     - ``y0``
     - Top edge
   * - 0
     - 39:20
     - ``y1``
     - Bottom edge
   * - 0
     - 59:40
     - ``xl0``
     - Left end of the top edge
   * - 1
     - 19:0
     - ``xr0``
     - Right end of the top edge
   * - 1
     - 39:20
     - ``xl1``
     - Left end of the bottom edge
   * - 1
     - 59:40
     - ``xr1``
     - Right end of the bottom edge

Bits 63:60 of both beats are ignored. The left edge runs from (``xl0``, ``y0``) to (``xl1``, ``y1``)
and the right edge from (``xr0``, ``y0``) to (``xr1``, ``y1``).

The fracturing DMA must keep to these rules (the DMA contract):

- Records of a panel arrive in non-decreasing order of ``y0``.
- ``y0 < y1``, ``xl0 <= xr0`` and ``xl1 <= xr1``.
- Each edge has ``|x1 - x0| < 64 (y1 - y0)``, so no edge is flatter than 64 pixels per line.
- ``y0`` lies inside the panel, ``y0 < 64 PANEL_LINES``.
- Records of one panel do not overlap. Where they do, their areas add and the sum is clipped to
  full coverage.
- One band (64 lines) holds at most 85 records, copies of taller records from the band above
  included (see "Edge lists" in the specification).
- At most 12 records whose left edge starts in one 64-pixel bucket are live on one line, at most 8
  slices overlap one group of ``LANES`` pixels, and at most 8 slices are carried from one bucket into
  the next (see "Coverage" in the specification).

A record that breaks one of the first four rules is discarded and sets a sticky flag (``BAD_RECORD``
or ``ORDER``, both when it breaks both kinds). ``ORDER`` compares ``y0`` with that of the last record of
the panel that was not discarded as ``BAD_RECORD`` or ``ORDER``, whether or not that record found room
in its band.
``s_axis_tlast`` on a discarded record still ends the panel. The block never stops the stream for a bad record. A record beyond the capacity of its
band is discarded with ``LIST_FULL``, while the stream keeps being accepted, so the next band and
``s_axis_tlast`` are still seen. Slices beyond the limits of the last rule are left out of the
affected pixels with ``SLICE_OVERFLOW``, by the rule that the specification gives. Each of these
results is defined and the reference model produces it.

A panel is the sequence of records up to and including the one whose second beat has
``s_axis_tlast`` high. Its height in lines is ``PANEL_LINES``, sampled on the first beat of the
panel's first record. Lines with no record are rendered as zero coverage.

``s_axis_tready`` is low while the core is in reset and whenever the edge setup's input register is
full. That happens while a record waits for the slope division, behind copies and appends that are still
being written, and while the band that a record belongs to has no free edge bank yet. A beat can be
accepted while earlier records are written. The division takes one record every 10 cycles in steady
state. With free edge banks and the stream at full rate the first records are accepted 4 and 13 cycles
apart, then 10.

Plane output
------------

The block sends each line as 256 words, in address order of the plane buffer: plane 0 (the least
significant bit of each 8-bit pixel) first, then planes 1 to 7. Word ``w`` of plane ``k``
(``w`` from 0 to 31) holds pixels ``64w`` to ``64w+63``, and bit ``b`` of the word is bit ``k`` of pixel
``64w+b``. ``plane_last`` is high on the 256th word. Lines leave in order, panel after panel, and every
line of every panel is sent, including lines with no coverage.

The loader port has a ready latency of three cycles. If ``plane_ready`` is low in cycle ``n``,
``plane_valid`` is low in cycle ``n+3``. Words shown with ``plane_valid`` high in cycles ``n`` to
``n+2`` are valid transfers, and the loader must take them, so its skid holds three words. No word is lost or shown twice. After reset
``plane_valid`` stays low until the first complete line is available.

Configuration ring
------------------

The ring carries bytes from node to node. Each node registers every byte it forwards, so a byte that
passes through ``windward`` appears on ``ring_out_data`` one ``ring_clk`` cycle after it entered on
``ring_in_data``. A packet is six bytes, sent on six ``ring_clk`` cycles with ``ring_in_valid`` high,
not necessarily consecutive.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - Kind: 0 write request, 1 read request, 2 response, 3 error response
   * - 0
     - 5:0
     - Hop count
   * - 1
     - 7:0
     - Register address (byte address, multiple of 4)
   * - 2 to 5
     - 7:0
     - Data, least significant byte first

A request with a hop count of zero is for this node. Any other request is forwarded with its hop
count decreased by one, and responses are forwarded unchanged. The node answers its own request with
a response packet of the same address and hop count zero, whose data is the value read (read) or the
request's data (write). An error response carries the request's data unchanged. The response's six
bytes are sent in consecutive cycles, starting at most 24 ``ring_clk`` cycles after the last byte of the
request.

The ring master keeps at most one request in flight on the whole ring. Bytes that arrive while this
node holds a request of its own are discarded. The node counts bytes from its reset to find packet
boundaries, so a ring reset must be applied to every node after a framing error.

An access is answered with an error response when:

- the address is not in the register table, or a read-only register is written;
- the core is in reset when the request reaches it, or enters reset before the access is performed;
- a shadow register or ``ARM`` is written while a parameter set is armed or in flight;
- ``ARM`` is written with 1 for a line that has already started (see below).

Registers
---------

Registers live in the ``clk`` domain and are 32 bits wide. Unused bits read 0 and are ignored on
writes. Values are given after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x57524400 + ``LANES``
     - Block identifier and lane count
   * - 0x04
     - ``PANEL_LINES``
     - RW
     - 2048
     - Lines per panel in 14:0, 1 to 16384. 0 reads back as 0 and acts as 16384, and values above 16384
       also act as 16384. Sampled at the start of each panel.
   * - 0x08
     - ``STATUS``
     - RW1C
     - 0
     - Sticky flags (next table). Writing 1 to a bit clears it.
   * - 0x0C
     - ``LINE``
     - RO
     - 0
     - Number of output lines started by the warp since the core reset, modulo 65536, in 15:0
   * - 0x10
     - ``SHADOW_GAIN``
     - RW
     - 0x200
     - Gain of the next parameter set, unsigned 1.9, in 9:0
   * - 0x14
     - ``SHADOW_GRID_BASE``
     - RW
     - 0
     - First grid row of the next set, in 2:0
   * - 0x18
     - ``SHADOW_VWEIGHT``
     - RW
     - 0
     - Vertical weight of the next set, in 6:0. Values above 64 act as 64.
   * - 0x1C
     - ``SHADOW_LINE``
     - RW
     - 0
     - Value of ``LINE`` at which the next set applies, in 15:0
   * - 0x20
     - ``ARM``
     - RW
     - 0
     - Write 1 to arm the shadow set, 0 to disarm a set that has not been issued. Reads 1 in bit 0
       while a set is armed and bit 1 while an applied set is still travelling to the last unit.
   * - 0x24
     - ``GAIN``
     - RO
     - 0x200
     - Gain in use by the dose unit
   * - 0x28
     - ``GRID_BASE``
     - RO
     - 0
     - Grid row in use by the warp
   * - 0x2C
     - ``VWEIGHT``
     - RO
     - 0
     - Vertical weight in use by the warp. A set whose ``SHADOW_VWEIGHT`` was above 64 reads 64.
   * - 0x30
     - ``GRID_ADDR``
     - RW
     - 0
     - Grid word address in 7:0 (row in 7:5, node in 4:0). Incremented after each ``GRID_DATA`` access,
       modulo 256.
   * - 0x34
     - ``GRID_DATA``
     - RW
     - \-
     - Grid word at ``GRID_ADDR``: dx in 15:0 and dy in 31:16, both signed 10.6 pixels or lines
   * - 0x38
     - ``REVISION``
     - RO
     - 0x00000200
     - Base-layer and metal revision (fields below)

Addresses 0x3C to 0xFC are not mapped, and an access to one of them, or to an address that is not a
multiple of 4, gets an error response.

Flags in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``BAD_RECORD``
     - A record broke the geometry rules of the DMA contract, or started below the panel
   * - 1
     - ``ORDER``
     - A record's ``y0`` was less than that of the record before it in the panel
   * - 2
     - ``LIST_FULL``
     - A record or copy was discarded because its band held 85 records
   * - 3
     - ``SLICE_OVERFLOW``
     - A slice was left out of a group, a bucket or a carry set
   * - 4
     - ``WINDOW_CLAMP``
     - A warp source was clamped into its group's window
   * - 5
     - ``DISP_CLAMP``
     - An interpolated dy lay outside plus or minus one line and was clamped

Fields of ``REVISION``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:8
     - Base-layer revision
     - 2 in this release. It changes only with new base layers.
   * - 7:0
     - Metal revision
     - 0 in this release. It changes with each release made in the metal layers alone.
   * - 31:16
     - \-
     - 0

The value is the same at both lane counts, and neither reset changes it. Each metal revision bit is
driven by one cell of its own pair of tie cells, one tied high and one tied low. A metal-only change
reconnects the bits to the cells that give its new revision, so the base layers stay as they are. A write
to ``REVISION`` gets an error response and changes nothing, as for the other read-only registers.

Parameter switch
----------------

The gain, grid base and vertical weight form one parameter set. Software writes the three shadow
registers and ``SHADOW_LINE``, then writes 1 to ``ARM``. When the arm reaches the core, its line is
compared with ``LINE``. If the warp has already started that line (the difference ``LINE - SHADOW_LINE``
modulo 65536 is between 1 and 32768), the write gets an error response and the set stays unarmed and writable.
Otherwise the set is armed, and the warp's start of line ``SHADOW_LINE`` applies it. The dose lanes and
the warp's interpolator take the new set with the first group of that line, all in the same cycle, so
the whole line uses the new set and the line before it the old one. ``ARM`` bit 1 falls once the set has
reached the dose unit. Writes to the shadow registers and to ``ARM`` are refused with an error while
bit 0 or bit 1 is set, except a write of 0 to ``ARM`` while only bit 0 is set, which disarms.

Grid access
-----------

``GRID_DATA`` reads and writes share the displacement grid memory with the warp, which has priority.
A ring access waits for a cycle in which the warp does not read the grid. The warp reads the grid twice
per node in steady state and up to six times back to back after an apply or a grid write, so the access
completes within a few ``clk`` cycles. A write to a row that the warp is using lands between two of its reads, so a line can use the
old value on some nodes and the new one on others (the order is free). Software must write only rows
outside the pair in use, or change the pair with a parameter set after writing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring grid write and warp grid read in one cycle
     - The read goes first, the write waits. Which line first sees the new value is free (see above).
   * - Coverage copy and stream append on one edge bank
     - The copy is written first, and ``s_axis_tready`` is low until it is done. Copies are prepended
       to their bucket, appends go to its tail, so no record is unlinked.
   * - Shadow write against an apply in flight
     - The write is refused with an error response, and the set in flight is unchanged.
   * - ``ARM`` for a line already started
     - Error response, set unarmed and still writable.
   * - Disarm (``ARM`` written with 0) against the apply of its set
     - A disarm that reaches the core before the warp starts the set's line disarms it. One that arrives
       while bit 1 is set gets an error response. One that arrives after the set has reached the dose
       unit gets a normal response and changes nothing, so its response alone does not tell whether the
       set was applied.
   * - Ring access against a core reset
     - An access is in flight until the core has performed it and the ring node has its acknowledge. A
       request that reaches the core while it is in reset, or whose access has not been performed when
       the core enters reset, is dropped and answered with an error response. An access answered
       normally was performed, even where the core reset then clears the register it wrote. An error
       response means that it was not performed, so a ``GRID_DATA`` write answered with an error leaves
       the word unchanged.
   * - Ring access against a ring reset
     - An access in flight when the ring reset asserts gets no response. If the reset asserts by the
       ``ring_clk`` cycle after the request's last byte, the core never sees the access. Later, the
       request has crossed and the core performs it.

Resets
------

A core reset alone clears the datapath, the edge lists and the core registers (the displacement
grid memory keeps its contents) and drops ``s_axis_tready`` and ``plane_valid``. Every access for this
node that reaches the core during the reset gets an error response, and bytes for other nodes are still
forwarded. Stream beats and plane words in flight are lost, so the DMA and the loader restart with a new
panel after a core reset.

A ring reset alone stops forwarding (``ring_out_valid`` low), drops the ring's own state and any
access in flight, and leaves the datapath running with the parameters it holds.

While the logic behind a port is in reset, the port does not accept a transfer. ``rst_n`` is taken through
a two-stage synchronizer on ``clk`` at both edges, so the core enters reset on the second rising ``clk``
edge after ``rst_n`` falls and leaves it on the second after ``rst_n`` rises. ``ring_rst_n`` asserts at
once and is released through a two-stage synchronizer on ``ring_clk``. Both clocks must run while either
reset is asserted and for four ``ring_clk`` cycles after it is released. ``ring_clk`` may otherwise stop
between accesses.

- ``s_axis_tready`` and ``plane_valid`` are low from the second ``clk`` edge after ``rst_n`` falls, and
  ``s_axis_tready`` stays low until the edge setup has left reset. A beat or word taken in the two cycles
  after ``rst_n`` falls is lost with the others in flight. A beat offered in the first cycle after
  ``rst_n`` rises is held by the DMA and accepted once ``s_axis_tready`` is high.
- The ring node ignores ``ring_in_valid`` during a ring reset and up to the second ``ring_clk`` edge after
  ``ring_rst_n`` rises. The ring master waits two ``ring_clk`` cycles after the reset before it sends.
- A request for this node whose last byte arrives after ``rst_n`` rises is served. One that reaches the
  core while the core is still in reset (three ``clk`` edges after the ``ring_clk`` edge that follows its
  last byte) gets an error response and changes nothing.
