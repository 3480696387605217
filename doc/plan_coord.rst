Coordinate generator
====================

The coordinate generator (``lsr_coord_gen``) turns the tile setups of the pose
unit into the texel positions of every pixel of a lane, in raster order. It
keeps the row-start values of the lane's 30 tiles, steps them from row to row,
divides at the three span endpoints of every tile row, interpolates between
the endpoints and clamps the result to the source image. Its output is a
stream of beats of P pixels, which the texel request stage turns into
requests. Every result is bit-exact to the formulas in the design
specification, section Arithmetic.

The unit is built from these modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lsr_coord_gen``
     - frame control, ``active``, the clamp limits of the frame
   * - ``lsr_span_step``
     - tile requests, the walk over slices, rows and tiles, endpoint issue
   * - ``lsr_tile_table``
     - 30 entries of 186 bits in a ring
   * - ``lsr_divide``
     - W clamp, two ``lsr_recip_unit``, the product pass sequence
   * - ``lsr_recip_unit``
     - one radix-4 reciprocal with the endpoint's X and Y
   * - ``lsr_scale_mult``
     - 30 by 9-bit multiplier and the half-product adder
   * - ``lsr_endpoint_fifo``
     - four endpoints (u, v)
   * - ``lsr_interp``
     - span pairing, per-pixel accumulators, beat position and marks
   * - ``lsr_texel_clamp``, ``lsr_texel_axis``
     - clamp of one pixel, and of one axis

Ports
-----

All ports are in the lane's datapath clock domain. ``ctl_*`` must be stable
from ``ctl_frame_go`` to the end of the frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (low)
   * - ``ctl_lane_x0``, ``ctl_src_width``, ``ctl_src_height``, ``ctl_out_rows``
     - in
     - 12 each
     - as the lane ports of the same names
   * - ``ctl_frame_go``
     - in
     - 1
     - one-cycle pulse, start a frame
   * - ``tile_req_valid``, ``tile_req_x``, ``tile_req_y``
     - out
     - 1, 12, 12
     - tile setup request, held until the answer
   * - ``tile_rsp_valid``, ``tile_rsp_x``, ``tile_rsp_y``, ``tile_rsp_w``, ``tile_rsp_coef``
     - in
     - 1, 32, 32, 32, 96
     - the answer, as the lane ports
   * - ``coord_valid``, ``coord_ready``
     - out, in
     - 1
     - beat handshake, a beat moves when both are 1
   * - ``coord_luma_x``, ``coord_luma_y``
     - out
     - P*11, P*12
     - luma quad position per pixel, pixel 0 (west) in the low bits
   * - ``coord_chroma_x``, ``coord_chroma_y``
     - out
     - P*10, P*11
     - CbCr quad position per pixel
   * - ``coord_frac``
     - out
     - P*16
     - per pixel ``{chroma_fy, chroma_fx, luma_fy, luma_fx}``
   * - ``coord_frame_start``, ``coord_row_end``, ``coord_slice_end``, ``coord_frame_end``
     - out
     - 1 each
     - first beat of the frame, last beat of a row, of a slice, of the frame
   * - ``active``
     - out
     - 1
     - from the cycle after ``ctl_frame_go`` until the cycle after the
       frame's last beat is taken

The beat outputs are not registered in the unit. They come from the
interpolator's registers through the clamp logic and settle about 320 ps
after the clock edge at the slow corner, by the estimate of a trial synthesis.
``coord_ready`` enables about 300 flip-flops, so it should be a few gates
after registers. The texel request stage registers the beat when it takes it.

Frames
------

A frame starts when ``ctl_frame_go`` is 1, ``active`` is 0 and ``ctl_out_rows``
is at least 32. A pulse while ``active`` is 1 is ignored, and a frame of fewer
than 32 rows never starts. The frame has ``ctl_out_rows / 32`` slices of 32
rows. Each row has 960 pixels in 30 tiles of 32, and tile ``t`` starts at eye
column ``ctl_lane_x0 + 32*t``. The unit needs ``ctl_src_width`` and
``ctl_src_height`` of at least 4 (even, as the specification requires).

A reset clears every valid and count and drops ``tile_req_valid``,
``coord_valid`` and ``active`` at the first clock edge with ``rst_n`` low. The
tile table, the accumulators and the endpoint values are not reset, because
each frame writes them before use.

Tile table and requests
-----------------------

The tile table holds one entry per tile: the row-start X, Y and W of the
tile's current row and the coefficients ``h0, h1, h3, h4, h6, h7``. X, Y and W
are kept without their two low bits, which are zero in every setup and every
step, so an entry has 3 x 30 + 6 x 16 = 186 bits.

The entries form a ring of 30 slots that rotates by one slot when the last
endpoint of a tile row is issued. Slot 0 (the head) is the tile in work. Its
entry, with the row steps added (``X + 4*h1``, ``Y + 4*h4``, ``W + 4*h7``), goes
into slot 29, so after 30 tile rows the tile is back at the head one row
further down. Odd slots hold their entry inverted, so that every shift is an
inversion and each flip-flop's inverted output drives the next slot directly.

Setups are requested in tile order, one at a time, while the next setup to
request is at most two tile rows ahead of the head. A counter holds that
distance in tile rows. It falls by one on every shift and, on an answer, rises
by 1, or by 931 after tile 29 (to tile 0 of the next slice's first row). The
answer is written into slot 1 or 2, at its distance from the head after that
cycle's shift. The ring does not shift while the awaited setup is one slot
away, so no answer is ever written into the head. A frame starts one slot
before tile 0, and the first setup is written into slot 1.

.. list-table:: Request rules
   :header-rows: 1

   * - Rule
     - Value
   * - First request
     - in the cycle after ``ctl_frame_go`` (tile 0, slice 0)
   * - Outstanding requests
     - one, held until ``tile_rsp_valid``, then low for at least one cycle
   * - Lookahead
     - two tile rows; requests of a slice start at tile 28 of the row before
   * - Request order
     - tiles 0 to 29 of slice 0, then of slice 1, and so on

In the first row of a slice, a tile row can only start when its setup has
arrived. Because one request is outstanding at a time, that row runs at one
tile per round trip when the pose unit takes longer than a tile row
(16 cycles at P = 2). The other 31 rows make no requests.

Endpoints
---------

For each tile row the stepper issues the endpoints ``i = 0, 16, 32`` from the
head entry. In the 30-bit form they are ``X``, ``X + 16*h0`` and
``X + 32*h0``, and likewise Y with ``h3`` and W with ``h6``. The endpoint
at ``i = 32`` uses the tile's own coefficients. An endpoint is issued only
while fewer than four endpoints are between issue and the interpolator, which
is the depth of the endpoint FIFO, so the FIFO never overflows and the divide
never stalls.

Divide
------

W is clamped from below to 2^29. A 32-bit signed W can't exceed
``2^31 - 1``, so the upper clamp never acts. Without its two zero low bits the
clamped value is ``w`` in ``[2^27, 2^29)`` and ``R = floor(2^46 / Wc)`` is
``floor(2^44 / w)``.

R is found by radix-4 restoring division. The partial remainder starts at
``2^26``, below ``w``. Each step forms ``4r - w``, ``4r - 2w`` and
``4r - 3w`` in parallel (3w is computed once, at the load), keeps the largest
multiple that leaves no borrow, and shifts its digit into the quotient. Nine
digits give the 18 bits of R. The first digit (0, 1 or 2) depends on ``w``
alone and is taken at the load, so a unit needs eight steps.

Two reciprocal units take endpoints in turn, at most one every fourth cycle.
A unit is busy for nine cycles, so the divide accepts endpoints 4 and 5 cycles
apart, two every nine cycles. At P = 2 the interpolator needs three endpoints
every 16 cycles.

The products ``u = (X*R) >> 24`` and ``v = (Y*R) >> 24`` are
``(x*R) >> 22`` for the 30-bit ``x``. One 30 by 9-bit multiplier makes four
passes per endpoint (X by the low and the high half of R, then Y), one pass a
cycle. A pass registers its 39-bit product. The low half's product is held
without its nine lowest bits, which carry nothing, and added to the high
half's product to give bits 47:22 of ``x*R``. Finishes are at least four
cycles apart, so the passes of two endpoints never overlap.

.. list-table:: Divide pipeline, from the load of a unit (edge L)
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
   * - L
     - unit: w, 3w, remainder, first digit, X, Y
     - clamp W, add 3w, first digit
   * - L+1 to L+8
     - unit: remainder, quotient
     - eight radix-4 steps
   * - L+9
     - multiplier operand and half
     - select the finished unit
   * - L+10 to L+13
     - pass product
     - X by R low, X by R high, Y by R low, Y by R high
   * - L+12
     - u
     - add the halves of X*R
   * - L+14
     - endpoint FIFO
     - add the halves of Y*R, write (u, v)

Interpolator
------------

The interpolator pairs endpoints into spans. It takes the first endpoint of a
tile row into a holding register, and each of the next two endpoints closes a
span with the one before it. A span (``uA``, ``du = uB - uA``, and the same
for v) waits in a next-span register until the current span ends, so spans
follow each other without a gap.

Every pixel position p of a beat has its own accumulator, which holds
``16*uA + du*j`` for the pixel's index ``j`` in the span. It starts at
``16*uA + p*du`` and steps by ``P*du`` per beat. Because ``16*uA`` is a
multiple of 16, ``acc >> 4`` equals the specification's
``uA + ((du*j) >> 4)``.

Shifting commutes with the clamp, because a shift right is monotonic. The
clamp therefore works on the accumulator's upper bits directly:

.. list-table::
   :header-rows: 1

   * - Axis
     - Texel and fraction
     - Clamped to
   * - luma x
     - ``acc[22:12]``, ``acc[11:8]``
     - 0 and fraction 0 below 0, ``SRC_WIDTH - 2`` and fraction 15 above it
   * - luma y
     - ``acc[23:12]``, ``acc[11:8]``
     - ``SRC_HEIGHT - 2``
   * - CbCr x
     - ``acc[22:13]``, ``acc[12:9]``
     - ``SRC_WIDTH/2 - 2``
   * - CbCr y
     - ``acc[23:13]``, ``acc[12:9]``
     - ``SRC_HEIGHT/2 - 2``

A texel above its limit is compared on the whole accumulator above the
fraction (``acc[30:12]`` or ``acc[30:13]``), and a negative accumulator
(bit 30) clamps to 0.

The beat's position (beat in span, span, tile, row, slice) is counted in the
interpolator, and the four marks are decoded from it.

Latency and rate
----------------

.. list-table:: First beat of a frame, at ``coord_ready`` = 1
   :header-rows: 1

   * - Edge
     - Event
   * - G
     - ``ctl_frame_go`` sampled, ``tile_req_valid`` rises
   * - A
     - first ``tile_rsp_valid`` sampled, setup written into slot 1
   * - A+1
     - ring shift, tile 0 at the head
   * - A+2
     - endpoint 0 issued
   * - A+3
     - endpoint 0 loaded into a unit (edge L of the divide table)
   * - A+7
     - endpoint 1 loaded into the other unit
   * - A+17
     - endpoint 0 in the FIFO
   * - A+21
     - endpoint 1 in the FIFO
   * - A+22
     - first span in the next-span register
   * - A+23
     - first beat presented (``coord_valid``)
   * - A+24
     - first beat taken

The first beat is therefore taken 24 cycles after the edge at which the first
setup answer is sampled. From ``ctl_frame_go`` it is 24 cycles plus the
setup round trip. After the first beat, the unit delivers one beat per cycle
while ``coord_ready`` is 1, outside the first row of each slice. The endpoint
FIFO and the span registers hold more than a span ahead, so a beat stream that
was stopped by ``coord_ready`` resumes at full rate.

.. list-table:: Rates
   :header-rows: 1

   * - Figure
     - P = 1
     - P = 2
   * - Beats per tile row
     - 32
     - 16
   * - Endpoints needed
     - 3 per 32 cycles
     - 3 per 16 cycles
   * - Endpoints the divide accepts
     - 2 per 9 cycles
     - 2 per 9 cycles
   * - First row of a slice
     - one tile row per setup round trip at most
     - one tile row per setup round trip at most

Verification
------------

The unit testbench (``tests/unit/coord_gen``, ``make test``) runs the unit at
P = 2 and at P = 1 in one simulation. It contains a reference model of the
specification's formulas, evaluated directly at each pixel and independent
of the stepping in the unit. It answers the tile requests after a random delay
of up to 64 cycles with setups from several poses, and the pose changes at
random times within a row. The poses are a scale of 0.533, a roll, a
perspective g and h, a shift beyond the image, a mirrored steep perspective,
and two slow crossings of the image edges. ``coord_ready`` is random, with
pauses of up to 60 cycles. Every beat's texels, fractions and marks are
checked, as are the order and the handshake of the tile requests.

The testbench also checks the divide alone on 400 endpoints. These include
the W clamp edges, a negative W, ``W = 2^29``, ``2^30`` and the largest
W, and the largest X and Y of both signs. It checks that no two accepted
endpoints are more than 5 cycles apart. Further checks are the first-beat
latency at full rate, no empty cycle outside the first rows of a slice at
full rate with pauses, a ``ctl_frame_go`` during a frame, and a reset in
mid-frame followed by a full frame.

.. list-table:: Testbench results (seed 1)
   :header-rows: 1

   * - Figure
     - Result
   * - Beats checked at P = 2
     - 107,520 (224 rows)
   * - Beats checked at P = 1
     - 95,162 (about 99 rows, one frame cut by the reset)
   * - Checks passed, failed
     - 609,141, 0
   * - Divide, cycles per endpoint
     - 4.50 on average, 5 at most
   * - First beat after the first setup
     - 24 cycles
   * - Empty cycles at ``coord_ready`` = 1 outside first rows
     - 0
   * - Run time
     - under 1 s, about 14 s with the build

A copy of the unit without the lower W clamp for small positive W failed
44 divide checks. A copy whose texel clamp acted one texel early failed
5,956 beat checks.

Size
----

A trial synthesis of the unit alone, at the slow corner with the flow's
settings and a 714 ps clock, gave the figures below. Timing was met by the
synthesis estimate of the layout. These are estimates, not figures of the
placed lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - P = 1
     - P = 2
   * - Cells
     - 12,935
     - 13,542
   * - Flip-flops
     - 6,816
     - 6,874
   * - Tile table (5,580 flip-flops, 699 clock gates)
     - about 7,100
     - about 7,100
