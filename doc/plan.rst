Meaford-LSR design specification
================================

Meaford-LSR is the late-stage reprojection warp engine of a cloud-XR headset
chip. It takes decoded 8-bit 4:2:0 video rows from memory, warps them by a
per-tile homography taken from the newest head pose, and sends 10-bit YCbCr
pixels to the display controller over eight forwarded-clock links. Each eye is
3,840 output pixels wide and is served by four lanes of 960 pixels. The design
runs at a core clock of 1.40 GHz on ASAP7 and is built as one top level
(``meaford_lsr``) and one hardened lane partition (``lsr_lane``) placed eight
times.

The ports, registers and the outcome of every collision are given in the
interface document (Meaford-LSR interface). This document gives the function,
the arithmetic, the clocking and the floorplan. Each unit has a specification
of its own, which this one includes by title: Coordinate generator, Lane
pixel path, Row-strip cache and crossbar, Row fetcher, and Pose unit,
registers and frame control.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``meaford_lsr``
     - one
     - ``row_fetch``, two ``row_cache`` (one per eye), ``pose_unit``,
       ``lsr_regs``, the lane port registers
   * - Lane
     - ``lsr_lane``
     - ``u_lane0`` to ``u_lane7``
     - span stepper with tile table, perspective divide, interpolator,
       texel request, bilinear filter, output FIFO, link transmitter

Lanes 0 to 3 serve eye 0 from west to east and lanes 4 to 7 serve eye 1.
Lane ``k`` of an eye covers the eye columns ``960*(k mod 4)`` to
``960*(k mod 4) + 959``. Every library cell is behind a wrapper:
``lsr_bank`` (one ``fakeram_256x128``), ``lsr_clock_gate`` (an ICG cell),
``lsr_sync`` (a two-flop synchronizer) and ``lsr_reset_sync`` (a domain
reset).

The number of output pixels that a lane produces per cycle on cache hits is
the parameter ``PIXELS`` (P) of ``lsr_lane`` and ``meaford_lsr``. It is 1 in
the delivered design and may be 2. Every width below that depends on it is
written with P. Both levels take their default from the macro
``LSR_PIXELS`` (1 unless defined), and you set P for a build by defining
it, as synthesis does for both levels. The top passes no parameter to its
lanes, because a lane is hardened at its own P, and a top whose ``PIXELS``
differs from ``LSR_PIXELS`` stops at elaboration.

Data flow
---------

1. The row fetcher receives decode completion tokens, reads rows over AXI4
   and writes them into the row-strip cache of the right eye.
2. Each lane asks the pose unit for the setup of each 32x32 output tile when
   the tile's first row starts. The pose unit uses the newest pose sample that
   has reached the core clock at that moment.
3. The lane produces its 960 pixels of each output row in raster order, P
   pixels per cycle, across the 30 tiles of the row. It performs the
   perspective divide at the ends of every 16-pixel span and interpolates the
   texel coordinates inside the span.
4. For every P pixels the lane sends one texel request. The crossbar returns
   one luma 2x2 quad and one CbCr 2x2 quad for each pixel.
5. The lane filters each quad bilinearly, writes each 30-bit pixel into its
   output FIFO and sends it over its link.

Frames and slices
-----------------

A frame has ``OUT_ROWS`` output rows (a multiple of 32, from the committed
configuration) and is processed in slices of 32 rows. Software sets
``CTRL.ENABLE``. The core-side control then takes a pending configuration
commit and starts the fetcher on the new frame. It waits ``VBLANK`` core cycles
while the fetcher fills the ring, starts the lanes (``ctl_frame_go``), and
waits until every lane has written the frame's last pixel into its output FIFO
before it takes the next commit. The fetcher starts each frame at the lowest
row that the first output row reads under the pose sample of that moment,
less the fetch reserve. ``VBLANK`` must cover the fill of the rows that the
first output row reads, or those rows are substituted. While no
frame runs, no tile is in flight and the lane datapath clocks are stopped.

Arithmetic
----------

All values are two's-complement integers. A shift right of a signed value is
arithmetic (floor). Additions wrap at the stated width.

Pose sample
~~~~~~~~~~~

A pose sample is 128 bits, eight signed 16-bit coefficients, ``h0`` in bits
15:0 up to ``h7`` in bits 127:112. They define the homography from output eye
coordinates ``(x, y)`` to source luma coordinates ``(u, v)``::

   u = (a*x + b*y + c) / (g*x + h*y + 1)
   v = (d*x + e*y + f) / (g*x + h*y + 1)

.. list-table::
   :header-rows: 1

   * - Field
     - Coefficient
     - Scale of one unit
   * - ``h0``, ``h1``
     - a, b
     - 2^-14
   * - ``h2``
     - c
     - 2^-4 source pixel
   * - ``h3``, ``h4``
     - d, e
     - 2^-14
   * - ``h5``
     - f
     - 2^-4 source pixel
   * - ``h6``, ``h7``
     - g, h
     - 2^-28 per output pixel

Each eye adds its own horizontal offset ``EYE_OFFSET[e]`` (signed, 2^-4 pixel)
to ``h2``.

Tile setup
~~~~~~~~~~

For the tile whose top-left output pixel is ``(x0, y0)`` in eye coordinates,
the pose unit returns three signed 32-bit values and the six coefficients
``h0, h1, h3, h4, h6, h7`` of the sample it used::

   X0 = ((h0*x0 + h1*y0) << 2) + ((h2 + EYE_OFFSET[e]) << 12)
   Y0 = ((h3*x0 + h4*y0) << 2) + (h5 << 12)
   W0 = (1 << 30) + ((h6*x0 + h7*y0) << 2)

X and Y have 16 fractional bits, W has 30. Products are exact, the sums wrap
at 32 bits. Because these are linear, the value at any pixel
``(x0 + i, y0 + r)`` of the tile is::

   X(i, r) = X0 + ((h0*i + h1*r) << 2)
   Y(i, r) = Y0 + ((h3*i + h4*r) << 2)
   W(i, r) = W0 + ((h6*i + h7*r) << 2)

The lane steps these exactly (32-bit wrapping), so stepping and direct
evaluation agree bit for bit.

Perspective divide
~~~~~~~~~~~~~~~~~~

The divide runs at the span endpoints ``i = 0, 16, 32`` of each tile row. The
endpoint at ``i = 32`` uses the tile's own pose, not the next tile's::

   Wc = min(max(W, 2^29), 2^31 - 1)
   R  = floor(2^46 / Wc)                  (18 bits, 2^15 < R <= 2^17)
   u  = (X * R) >> 24                     (signed 26 bits, 8 fractional)
   v  = (Y * R) >> 24

``X * R`` is the exact signed 50-bit product, and u is its bits 49:24.

Interpolation
~~~~~~~~~~~~~

Between the endpoints A (at ``i = s``) and B (at ``i = s + 16``) of a span, the
pixel ``s + j`` (``j`` from 0 to 15) gets::

   u(j) = uA + (((uB - uA) * j) >> 4)
   v(j) = vA + (((vB - vA) * j) >> 4)

Texel coordinates
~~~~~~~~~~~~~~~~~

``SRC_WIDTH`` and ``SRC_HEIGHT`` are the committed source size in luma pixels
(even, at most 2,048 by 4,094). For luma::

   uc = min(max(u, 0), (SRC_WIDTH  - 1)*256 - 1)
   vc = min(max(v, 0), (SRC_HEIGHT - 1)*256 - 1)
   luma_x = uc >> 8      luma_fx = (uc >> 4) & 15
   luma_y = vc >> 8      luma_fy = (vc >> 4) & 15

For CbCr, which has half the resolution in both directions and is sited with
its luma pixel at even coordinates::

   uh = min(max(u >> 1, 0), (SRC_WIDTH/2  - 1)*256 - 1)
   vh = min(max(v >> 1, 0), (SRC_HEIGHT/2 - 1)*256 - 1)
   chroma_x = uh >> 8    chroma_fx = (uh >> 4) & 15
   chroma_y = vh >> 8    chroma_fy = (vh >> 4) & 15

Bilinear filter
~~~~~~~~~~~~~~~

For one channel with texels ``p00`` at ``(x, y)``, ``p01`` at ``(x+1, y)``,
``p10`` at ``(x, y+1)`` and ``p11`` at ``(x+1, y+1)``, and fractions ``fx``
and ``fy``::

   top = p00*(16 - fx) + p01*fx
   bot = p10*(16 - fx) + p11*fx
   out = (top*(16 - fy) + bot*fy + 32) >> 6           (10 bits)

Y uses the luma quad and fractions, Cb and Cr the CbCr quad and fractions. The
output pixel is ``{Y, Cb, Cr}``, Y in bits 29:20.

Pixel order and framing
~~~~~~~~~~~~~~~~~~~~~~~

A lane sends its pixels row by row, and each row from its west column to its
east column. The first pixel of a frame is marked on the link (see the
interface document). Rows are 960 pixels, so the display finds row starts by
counting.

Source rows and the row-strip cache
-----------------------------------

Memory layout
~~~~~~~~~~~~~

Each eye has a luma plane and an interleaved CbCr plane in memory, at the
committed bases ``LUMA_BASE[e]`` and ``CHROMA_BASE[e]``, with ``ROW_STRIDE``
bytes between rows (a multiple of 16, at least ``SRC_WIDTH + 16``). A row
starts with a 16-byte header, which the decoder writes after the row's pixels.
Header bits 7:0 hold the row's frame tag and bits 19:8 its row number, and the
other bits are zero. The pixels follow: ``SRC_WIDTH`` luma bytes, or
``SRC_WIDTH/2`` pairs of Cb then Cr. A 16-byte word of pixels holds 16 luma
pixels or 8 CbCr pairs, byte 0 in bits 7:0.

Ring
~~~~

Each eye's cache holds a ring of 32 luma rows and 16 CbCr rows. Source luma row
``r`` can only be held in luma slot ``r mod 32``, and CbCr row ``r`` in CbCr
slot ``r mod 16``. The fetcher keeps, for each slot, the row it holds and
whether that row is complete.

Banks
~~~~~

An eye has 24 banks of 256 words of 128 bits, 16 for luma and 8 for CbCr. A
row's word ``w`` (0 to 127) lies in region ``w >> 5`` (512 luma pixels).

.. list-table::
   :header-rows: 1

   * - Plane
     - Bank index
     - Address in the bank
   * - Luma, row r, word w
     - ``(w >> 5)*4 + (r & 1)*2 + (w & 1)``
     - ``((r mod 32) >> 1)*16 + ((w & 31) >> 1)``
   * - CbCr, row r, word w
     - ``16 + (w >> 5)*2 + (r & 1)``
     - ``((r mod 16) >> 1)*32 + (w & 31)``

The four words of a luma quad therefore always lie in four different banks.

Texel requests and the crossbar
-------------------------------

Each lane sends one request for P pixels per cycle at most. For each pixel it
gives the luma and CbCr quad positions (the texel coordinates above). The
crossbar of the lane's eye reads the bank words that the request needs and
returns one quarter (4 bytes) of each. It keeps for each lane one quarter per
role (plane, row parity and quarter parity), and reads only quarters that the
lane does not already hold. A request that still needs two quarters of one
row parity and plane is served in parts, in consecutive cycles.

Every bank takes one of its eye's four lanes per cycle, or the fill writer.
All banks of an eye use one priority order over the four lanes, which rotates
by one in every cycle in which the cache is active, except that the lane at
the head of the order keeps its place until its whole request is served. While
the cache is idle the order stays where it is. A part is granted only when every
word of it is granted in the same cycle. The fill writer writes a bank only
when no lane that is granted in that cycle needs it and the head lane does not
need it.

The top holds a queue of ``TEX_QUEUE`` requests for each lane and returns a
credit (``tex_credit``) for each request that leaves the queue. The lane
counts these credits, so a lane can never overflow its queue. Quads return to
each lane in request order with ``tex_quad_valid``. Without a conflict and
with an empty queue, ``tex_quad_valid`` reaches the lane's input port six
cycles after ``tex_req_valid`` left its output port. The lane's port register,
which takes the formed request, and its input register, which takes the quad,
make the texel latency eight cycles.

A row that is not complete in its slot when a request part is arbitrated is
served from its nearest complete neighbor, tried in the order ``r - 1``,
``r + 1``, ``r - 2``, ``r + 2`` within the source image. If none of these is
complete, the texels read zero. Each substituted row of a request counts once
in the eye's repeat counter.

Lane
----

Span stepper and tile table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile table holds, for each of the lane's 30 tiles, the row-start values
``X, Y, W`` of the tile's current row and the six coefficients. During the
first row of a slice the stepper requests each tile's setup before it enters
the tile, and overwrites the tile's entry with the answer. At the end of each
tile row it adds the row steps to the tile's row-start values. For each tile
row it sends the three endpoints ``i = 0, 16, 32`` to the divide.

Perspective divide
~~~~~~~~~~~~~~~~~~

The divide accepts one endpoint every five cycles at most, and needs three
every 32/P cycles.

Texel request and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane issues a request only when it holds an output credit for P pixels
and a queue credit. Output credits count the free entries of the output FIFO
less the pixels of every request in flight or queued. The fractions of each
request wait in a FIFO that pops on ``tex_quad_valid``.

Output FIFO and clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 64 pixels. The lane's datapath is behind one clock gate
after its clock pin. The gate opens when the FIFO holds 32 pixels or fewer
(its low watermark) while a frame runs, and closes when the output credits
are used up and no request, quad or pixel is in flight in the datapath. It is
held open while the lane's reset is asserted. The transmitter, the FIFO's
read side and the synchronizers are on the free clock.

Busy cycles
~~~~~~~~~~~

A lane counts a cycle as busy when a frame runs, the datapath clock is open
and the texel request stage holds output credit for its next request. At
P = 2 and without conflicts a slice takes 15,360 busy cycles, and twice as
many at P = 1. The count of the last complete slice is reported as
``sts_slice_busy`` and read through the ``LANE_BUSY`` registers. The
throughput goal for the slowest lane is that count plus a 20% budget for bank
conflicts, which is 36,864 busy cycles at P = 1 and 18,432 at P = 2.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``core_clk``
     - 714 ps
     - port
     - lanes, cache, pose setup, fetcher state
   * - ``fwd_clk0`` to ``fwd_clk7`` (top), ``fwd_clk`` (lane)
     - 2,857 ps
     - generated on ``tx*_clk``
     - core_clk divided by four in the lane
   * - ``noc_clk``
     - 1,000 ps
     - port
     - AXI4 and tokens, asynchronous
   * - ``hclk``
     - 2,500 ps
     - port
     - AHB-Lite and pose, asynchronous

The modes are ``func`` and ``shift``. In ``shift`` every clock port runs at
5 ns, ``scan_en`` and ``test_mode`` are 1 and the forwarded clocks are not
defined.

Every register of a lane is clocked by core_clk. The link is made of core_clk
flip-flops. ``tx_clk`` toggles every second cycle and the data flip-flops
update on the cycles between its edges, so the data changes one core period
(714 ps) after each forwarded-clock edge.

Resets
~~~~~~

``core_rst_n``, ``noc_rst_n`` and ``hrst_n`` assert asynchronously and release
through ``lsr_reset_sync``. Each lane has its own synchronizer. Functional
flip-flops use synchronous reset. Every port that signals a transfer (valid
or ready) is driven by a flip-flop in its own clock domain and closes at the
first edge of that clock after the synchronized reset asserts, before the
logic behind it is cleared. The link first drops ``tx_valid`` in its normal
update cycle and then stops ``tx_clk`` low. Where a reset of one domain
qualifies the load of a register that it does not clear, its assertion is
retimed first by a two-stage ``lsr_sync`` in the loading domain, so that no
such load happens at an edge that the assertion straddles. Each reset's
minimum length and what the ports show are given in the interface document
(Meaford-LSR interface, Resets), and each unit's reset behaviour in its unit
specification.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Tokens
     - noc_clk
     - core_clk
     - asynchronous FIFO with Gray pointers
   * - Read requests
     - core_clk
     - noc_clk
     - asynchronous FIFO with Gray pointers
   * - Read data
     - noc_clk
     - core_clk
     - asynchronous FIFO with Gray pointers
   * - Pose sample
     - hclk
     - core_clk
     - request and acknowledge handshake
   * - Configuration
     - hclk
     - core_clk
     - request and acknowledge handshake
   * - Status
     - core_clk
     - hclk
     - request and acknowledge handshake
   * - ``tx*_afull``
     - display
     - core_clk
     - ``lsr_sync`` in the lane
   * - Resets
     - any
     - partner domains
     - ``lsr_sync`` of the asserted reset

Floorplan
---------

The floorplan follows the data flow. The lanes sit in a row along the south
edge, each under the part of its eye's row-strip cache that it reads most,
and every port but the links enters at the north edge, where the row
fetcher, the pose unit and the registers sit between the two arrays. The
flow's floorplan scripts find every lane, bank and port by query and compute
each position from the sizes below, so you change a size in the level's
settings and not in the placement code.

Lane
~~~~

A lane is 99.792 um wide, the 100 um of the plan rounded to 231 steps of
0.432 um, so that its sites and its M5 pin tracks line up with the top's.
Its height follows from the cells that enter placement, each flip-flop
counted as the scan flip-flop that replaces it: the core is sized so that
these cells fill 68% of it, with a margin of 1.08 um all round, and the
height is rounded up to two rows (0.54 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Signal routing
     - M2 to M6
   * - Supply grid
     - M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), M6 straps
       (0.288 um, 5.4 um pitch), which are the lane's supply pins
   * - Pins
     - ``tx_*`` on the south edge, every other port on the north edge, on M5
   * - Well taps
     - every 25 um in each row, staggered, and at each row end

At P = 1 the cells that enter placement take 4,948 um2, which gives a lane
of 99.792 x 77.22 um. Placement reads about 69% of the core, and the clock
tree, hold buffers and repairs take the routed lane to about 73%.

The lane's clock tree is built from the ``core_clk`` pin with BUFx4 to
BUFx12f cells and a skew limit of 40 ps, so that the top can tap each lane's
pin early and every sink of both levels lands near one arrival. After the
tree is built, the link's 17 flip-flops (``tx_clk``, ``tx_data`` and
``tx_valid``) are moved onto one leaf buffer of their own, a twin of the
``tx_clk`` flip-flop's leaf on the same branch, so that they stay near the
mean arrival that the port registers are held to. Every one of them and of
their output inverters is the same cell (SDFHx1 and INVx2, SLVT), held
against repair. The data and valid pins then differ from the clock pin only
by their own wires, by less than 20 ps at either corner.

Every flip-flop but the two of the reset synchronizer is on one of four scan
chains of about 2,500 flip-flops, stitched by location after a first global
placement. The stages of each synchronizer follow each other in a chain and
never end it. Synthesis ties the test enable of the clock gates that it
infers low, so the flow connects each of them to ``scan_en``, which holds
every gate open in shift. Repair builds the buffer tree of ``scan_en``.
You stitch the top's chains with the same script, giving it the length of
one lane chain, and the lane chains then go into the top's chains whole.

Top
~~~

The height of the die is fixed by what stands on top of each other from the
south edge to the north edge, and the width follows from the 3.4:1 aspect
ratio. The floorplan script reads the outlines of the lane and of the bank
from their LEF views, so the die follows the lane when the lane is resized.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
     - Rule
   * - Link band
     - 4.32
     - the link buffers, between the lanes' south pins and the ports below
       them
   * - Lanes
     - 77.22
     - the lane's LEF (P = 1, 68% utilization)
   * - Band above the lanes
     - 11.34
     - 12 um at most, less what puts the banks on a 2.16 um grid
   * - Arrays
     - 179.04
     - two 84 um banks, rows 95.04 um apart (84 + 11.04, on the 2.16 um grid)
   * - North band
     - 13.20
     - 12 um at least, and the height rounded up to 2.16 um
   * - Die
     - 285.12
     - width 3.4 times the height, rounded up to 0.432 um: 969.408 um

The die is therefore 969.408 x 285.120 um (276,398 um2). A die as wide as
the lane row (about 850 um) would be 250 um tall at 3.4:1, which the stack
does not fit, so the width grows with the stack instead of the aspect ratio
giving way. The lanes stand 4.32 um above the south edge with 6 um gaps and
are centered, which leaves 64.4 um beside each end lane. The placement rows
run across the whole width, so the top's cells can also stand beside the
lane row, and they start and end 1.08 um inside the south and north edges,
so that the M5 straps, which end with the rows, stay clear of the pins on
M5. The rows of the link band hold the link buffers (Links at the top), and
a soft keep-out over the band keeps all but a few other cells out of it.
The M6 straps keep their places over the lanes, since their offsets count
from the lanes' south edge.

The band above the lanes and the gap between the bank rows carry every
bank's read data to the return logic and the quads down to the lanes. With
the rows 8.88 um apart, 9% of the die was over its routing supply, the
return paths were wired at 5 to 10 times their best length, and routed
setup missed by 116.6 ps at SS (run 25d). The rows now stand 11.04 um
apart, the widest gap on the 2.16 um grid within the specification's 12 um
channels. A trial with an 18 um band and a 17.52 um gap met setup within
0.7 ps, but it broke that limit and was not kept (run 33).

Each eye's 24 banks stand in two rows of six pairs. In a pair the west bank
is placed MY and the east bank R0, so that the pins of both face a 12 um
channel between them. Pairs stand back to back 1.936 um apart, and the two
rows 11.04 um apart, which makes an array 282.32 um by 179.04 um. The array
is centered over its eye's four lanes, 11.34 um above them. The bank rows
stand on a 2.16 um grid, which puts the banks' M4 pins on the top's tracks. The banks of one
512-pixel source region stand together, west to east in the order of the
lanes:

.. list-table::
   :header-rows: 1

   * - Region
     - Luma banks (south row, north row)
     - CbCr banks
     - Pair columns
   * - 0
     - 0, 1; 2, 3
     - 16, 17 (south row)
     - 0 and half of 1
   * - 1
     - 4, 5; 6, 7
     - 18, 19 (north row)
     - 2 and half of 1
   * - 2
     - 8, 9; 10, 11
     - 20, 21 (south row)
     - 3 and half of 4
   * - 3
     - 12, 13; 14, 15
     - 22, 23 (north row)
     - 5 and half of 4

Rows are cut 1.08 um around every macro, and row pieces shorter than 8 um,
which can't hold a tap, are dropped. So no cell stands in the lane gaps or
between banks back to back. A hard keep-out also covers each lane gap. In
each bank pin channel the placement density is held to 40%, so that the
267 pins that each bank brings out on M4 can be wired, and the crossbar's
address select of each bank still finds room there.

The request planners of an eye's four lane sides stand beside the inner end
of its array, next to the ring copy, the arbiter and the fill buffer that
they all read. The planners of the two sides that serve the eye's outer
lanes are 194 and 300 um from their lanes, and left to the placer they
spread along the thin bands between and above the bank rows. After the
first global placement the flow therefore moves each of these two planners
into a box 20 um wide, sized at half density and in the cells' own order,
and holds them there while the rest of the top is placed again. The
outermost lane's box stands against the array's inner end and the next
one's beside it. With only the outermost planner gathered, the next one was
pushed out along the bank rows and missed by up to 145 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Signal routing
     - M2 to M7
   * - Supply grid
     - M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), M6 straps
       (0.288 um, 10.8 um pitch), M7 straps (0.544 um, 21.6 um pitch) that
       take up the lanes' M6 straps, M8 straps (2 um, a pair every 6.25 um
       that straddles each bump row) and M9 straps (2 um) that alternate VDD
       and VSS every 5 um, VDD at x = 5 + 10k um; M8 and M9 carry nothing
       but the supply (see Top supply grid)
   * - Pins
     - ``tx0_*`` to ``tx7_*`` on the south edge under their lanes, every
       other port on the north edge between the arrays, on M5
   * - Bank supply
     - the banks' M4 rails are joined to the M5 straps above them

The north pins stand in the column between the two arrays, above the row
fetcher, the pose unit and the registers that they serve. From west to east
come the host side (``ahb_*``, ``pose_*``, ``irq``, ``hclk``, ``hrst_n``),
then ``core_clk``, ``core_rst_n`` and the test ports, then the interconnect
side (``axi_*``, ``tok_*``, ``noc_clk``, ``noc_rst_n``), each in a stretch
as wide as its share of the pins. ``core_clk`` thus enters near the middle
of the north edge.

Scan flip-flops are swapped in right after the floorplan at both levels.
ASAP7's scan flip-flop (SDFH) has only an inverted output, as does the
DFFHQN that it replaces, so a chain inverts at every stage. The chains are to
be stitched by location after global placement; the trial placements have
none yet.

At P = 2 the trial netlist gave lanes of 99.792 x 86.4 um, and the
floorplan then kept the die 850 um wide at 2.92:1. The die now takes its
width from the aspect ratio, so the outline is 3.4:1 for any lane height.

Top supply grid
~~~~~~~~~~~~~~~

The supply comes from bumps on a 50 um grid, VDD and VSS columns taking
turns every 25 um, in rows from y = 25 um up. Each bump feeds the M9 strap
of its net under it, and the floorplan script stops if a bump column has no
strap of its net. The sign-off configuration lists three feed points on that
strap for each bump, at the bump row and 6 um to either side of it. In the
drop analysis each bank counts 3 mW on top of its own power, and the top may
lose 2% of the supply (14 mV) on either rail, since each lane holds 1% of
the specification's 3%.

The grid is sized for the arrays. A bank takes 4.8 to 5.6 mW in the drop
analysis on 1,404 um2, so the banks alone draw 2.3 to 2.7 W/mm2 over an
array, 8 to 10 mA for each VDD bump. Note that the analysis counts no
current in the lanes, whose timing views carry no power. With their 4.2 mW
each added, an estimate moved by less than 0.1 mV.

M8 and M9 carry nothing but the supply, so they are as dense as the rules
allow. Their straps are 2 um wide, the widest that the DRC deck accepts,
and at least 1 um apart. M8 has a VDD and VSS pair every 6.25 um, eight to
a bump pitch, placed so that each bump row lies between the VDD strap
1.56 um below it and the VSS strap 1.56 um above it. Every feed point then
lies within 1.6 um of an M8 strap of its net, and a bump's current turns
down into M8 under the bump. On M9 the nets alternate every 5 um. The 25 um
from a VDD column to a VSS column is an odd number of these steps, so each
bump column has a strap of its net. In the first grid (an M8 pair every
25 um and one 1.6 um M9 strap under each bump column) a bump's current ran
up to 25 um along M9 and as far again along M8, at 0.25 ohm/um, and the
arrays lay 20 to 25 mV down.

M5 straps stand every 5.4 um, as in the lane. A row in a bank pin channel is
9.8 um long and is fed only by the straps that cross it, and the M1 and M2
rails together have about 28 ohm/um. At a 10.8 um pitch such a row could
end 8.4 um past its only strap, and clock buffers there lay 14 mV below the
full rows beside them. Where a row still runs on over half a pitch past its
last strap, the layout tool adds a short strap at its end (29 for VDD and
33 for VSS, all but one in pin channels). M6 and M7 keep their pitch. In
quicker estimates with the layout tool's own solver, a 5.4 um M6 pitch
gained 1.7 mV, and a 43.2 um M7 pitch lost 8 mV.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Signal tracks taken, about
   * - M5
     - a 0.312 um pair every 5.4 um, and the short pairs at row ends
     - 8 of 112 in each pitch (7%, against 3.6% at 10.8 um)
   * - M6
     - a 0.672 um pair every 10.8 um
     - 12 of 169 in each pitch (7%)
   * - M7
     - a 1.568 um pair every 21.6 um
     - 26 of 338 in each pitch (8%)
   * - M8, M9
     - 2 um straps, 1.125 and 3 um apart
     - none, no signal is routed there

The table gives the drop that run 28 found on run 25d's layout, and the
estimates that led to this grid. Each estimate rebuilt the grid on that
layout, kept its cells and run 28's powers, and was solved with OpenROAD's
analysis, which the sign-off command runs.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - first grid (run 28, sign-off)
     - 5.91% (41.3 mV)
     - 4.95% (34.7 mV)
   * - M8 and M9 mesh alone (estimate)
     - 3.14%
     - not run
   * - and straps at row ends (estimate)
     - 2.59%
     - not run
   * - and M5 every 5.4 um (estimate)
     - 1.27% (8.9 mV)
     - 1.36% (9.6 mV)

Top clock tree
~~~~~~~~~~~~~~

``core_clk`` enters at its north pin near the middle of the die, and one
tree reaches every sink of the top from there: the lanes' clock pins, the
23 clock gates of the RTL, and the registers that no gate of the RTL
drives. The gates that synthesis infers hang below these. Before the tree is
built, each gate of the RTL is placed at the centre of the registers and
banks that it drives, so that its own tree stays local. The tree builder
balances the branches behind the gates against the rest of the tree, and it
taps each lane's clock pin earlier than the top's registers by the lane's
own insertion, which it reads from the lane's timing view (264.7 to 322.5 ps
at SS, by the slew at the pin). The banks stay on their region gate's net
and are balanced with the registers around them.

A gate of the RTL whose loads spread over more than 160 um along the die is
copied before the tree is built, one copy for each stretch of about 160 um,
and each copy drives the loads of its stretch. The copies share the gate's
enable and test enable. Behind one gate the frame geometry's branch ran
660 um along the lanes, and once routed its far leaves came 75 ps later than
on the estimate that the tree was balanced on. The lane gates and region
gates of both caches and the fetcher's core-side and noc-side gates are
copied too, 27 copies of 18 gates in all (CI run 27).

.. list-table::
   :header-rows: 1

   * - Gate
     - Drives
     - Registers
   * - ``u_fetch.u_gate``
     - the fetcher's core side
     - 3,317
   * - ``u_pose.u_setup.u_gate``
     - the tile setup datapath
     - 582
   * - ``u_pose.u_receive.u_gate``
     - the core's pose sample
     - 128
   * - ``u_regs.u_config.u_gate``
     - the committed set in core_clk
     - 254
   * - ``u_geometry_gate``
     - the lanes' frame geometry registers
     - 288
   * - ``u_cacheN.u_gate``
     - fill buffer, substitution and ring rows of eye N
     - 1,091
   * - ``u_cacheN.g_lane_gate[k].u_gate``
     - request and return side of one lane
     - 1,370
   * - ``u_cacheN.g_region_gate[r].u_gate``
     - the six banks of one region and their write data
     - 176 and 6 banks
   * - none
     - crossings, status, frame control, tile answers, the fetcher's copies
       of the lane reports and other lane port registers
     - 2,722

The counts include the registers behind the gates that synthesis infers
below each gate. The tree uses SLVT buffers (BUFx4 to BUFx12f) and every
clock gate is swapped for the SLVT gate of twice the drive. Clock wires are
priced on M5, the leaf clusters span at most 25 um, and the builder sees the
data paths but puts no skew in on purpose. From placement on, the layout
tool's estimates follow the extraction rules. With the platform's wire
values alone the same built tree read 50 ps earlier and its setup 170 ps
better than with the rules, which come close to what routing and
extraction later give (run 25).

The builder's skew limit is 66 ps. The builder keeps about 58 ps of its
limit back for legalizing and routing, so a limit under that leaves it
nothing to balance with. At 30 ps it padded the path to some gates with up
to 17 buffers and spread the top's sinks from 571 to 676 ps. At 66 ps the
same placement gives 531 to 618 ps, with 287 fewer buffers in the
tree.

The builder balances the branches behind the gates against the free ones
only roughly, so the flow evens the built tree itself. In each round it
puts a buffer behind the highest node of the tree whose sinks all arrive
before the window (565 to 615 ps) and stay inside it by about 15 ps, and
it takes back any such buffer that pushes its branch past 615 ps. The
children of that node are then tried in the next round. A lane counts by
its registers, so the lanes' taps are delayed with the rest. The window
ends 35 ps under the insertion cap, because routing put the top's sinks
26.5 ps later than the placement estimate on average, and up to 75 ps later
(run 33). Once
evened, every buffer and gate of the tree is kept out of repair, so that
neither timing repair nor the SLVT cap changes it.

The insertion budget follows from the lanes. The root tree reaches the
clock pin of an end lane, about 580 um of wire from the ``core_clk`` pin,
in 235 to 285 ps at SS, and the lane's own tree adds 265 to 323 ps. So the
lanes' registers cannot land much before 520 ps, and the delay buffers put
them and the top's registers into one window. The window is 50 ps wide, which
leaves 10 ps of the 60 ps that the skew within the top allows to routing.

.. list-table::
   :header-rows: 1

   * - Part of the path (SS, late)
     - Budget
   * - ``core_clk`` pin to a gate of the RTL
     - 300 to 510 ps
   * - ``core_clk`` pin to a lane pin, delay buffers included
     - 310 to 330 ps
   * - Gate, its local tree, an inferred gate and the leaf
     - 95 to 325 ps
   * - Every register and bank of the top, after the tree
     - 565 to 615 ps
   * - The same, routed
     - up to 650 ps, within 60 ps
   * - Lane registers (pin and the lane's own tree)
     - 550 to 650 ps, within 120 ps of the top

Note that routing moves the sinks against the placement estimate by -49 to
+38 ps. The branches with the longest padding above their gates come
earlier, and leaves far out in the arrays come later. A tree evened on the
estimate therefore does not yet meet the 60 ps within the top once routed,
and it has to be evened again on the routed wires.

Idle power
~~~~~~~~~~

The gates also set the idle power of the tree. With every gate closed, only
the root tree, the lanes' taps and the ungated registers' leaves toggle.
The gates of the RTL stand amid their sinks rather than at the root,
because a gate at the root would put its whole tree behind the gate's own
delay and a trunk across the array, over the insertion cap. Its enable
would also have to arrive about 300 ps earlier in the cycle than it does
now. The root tree to the gates is shared with the lanes' taps, which run
in idle anyway.

The specification allows 15% of the load window's standard-cell power in
idle. The table gives the idle power at TT by group, from the workload's
idle window on the routed top of run 20, together with what each group may
take so that the sum stays within 15% of the load window's 66.68 mW
(10.00 mW).

.. list-table::
   :header-rows: 1

   * - Group (idle, TT)
     - Cells
     - Run 20
     - Budget
   * - Lanes, free branch and leakage (8 lanes)
     - hardened
     - 4.56 mW
     - 4.56 mW
   * - ``core_clk`` tree above the gates of the RTL
     - 302 buffers
     - 3.89 mW
     - 1.50 mW
   * - ``core_clk`` registers and inferred gates behind no RTL gate
     - 450 and 272
     - 1.03 mW
     - 1.03 mW
   * - ``noc_clk`` tree and registers (the fetcher's noc side)
     - 62 and 1,832
     - 3.08 mW
     - 1.00 mW
   * - ``hclk`` tree and registers
     - 102 and 1,060
     - 0.87 mW
     - 0.87 mW
   * - Everything else (gated trees, leakage)
     -
     - 0.51 mW
     - 0.51 mW
   * - Total
     -
     - 13.94 mW (20.9%)
     - 9.47 mW (14.2%)

Every gate of the RTL is closed in the idle window, so the gated trees and
registers take almost nothing. The two large items are the free part of the
``core_clk`` tree and the noc side of the fetcher, which runs at 1 GHz
with no gate of its own. Neither the tree alone nor the RTL alone can reach
the budget. The budget leaves the tree above the gates under 40% of what it
takes now, which needs the gates to stand near the root and so enables that
come straight from registers. The noc side therefore has a gate of its
own (``u_fetch.u_noc_gate``), which closes while no token is offered, no
read request waits and no burst is outstanding. Its enable comes from a
register, and only the enable, the address valid, the ready flip-flops, the
core reset's retimer and the pointer synchronizers stay on the free
``noc_clk``. The row fetcher's specification
gives its rules (Row fetcher, Clock gates).

On run 36's layout the check still read 15.5% (11.69 of 75.31 mW). The
register unit (``u_regs``) took 0.85 mW of the idle window, and its
``hclk`` registers had no gate, so the free ``hclk`` tree clocked them in
every cycle. The four ``hclk`` gates that
the specification of the pose unit, registers and frame control lists
(Top-level connections) stop the shadow and held sets, the status copy and
the pose sample between their loads. On run 38's layout the check reads
14.6% (10.92 of 75.00 mW at TT), with ``u_regs`` at 0.49 mW and
``u_pose`` at 0.08 mW, and on run 39's 14.6% again (10.92 of 75.01 mW). The tile answers of the lanes stay on the free tree
(run 30).

Links at the top
~~~~~~~~~~~~~~~~

No port of a link meets a pin of its lane. Each of the 17 outputs of a link
(``txN_clk``, ``txN_data`` and ``txN_valid``) is driven by a buffer of the
top, and each ``txN_afull`` input drives a BUFx2 (RVT) in front of the
lane's pin, the cell that the constraints take as every input's driver,
since the flag is asynchronous and has 714 ps to reach the lane's
synchronizer. Every output buffer of one link is the same cell, so the
forwarded clock and its data pass equal cells. The buffers stand in the row
of the link band right under their lane, each below its lane pin and in the
pins' order, so that their wires are equal too. The flow places and fixes
them before it buffers the other ports, and holds them and the wires on
either side against every repair. A buffer on a data wire and none on its
clock moves the data edge: hold repair once put a BUFx6f on each of the 128
data and valid nets at the top and none on the clocks, which put the data
108 to 157 ps late at SS in flat timing, while the lane alone was within
20 ps.

The cell is a BUFx3. A cell on every net of a link leaves the offsets
alone, but it still costs three budgets, which the table gives for the
candidates, each put on every link of the layout of run 27 and timed with
the lanes' models:

* the setup of the links' constraints at SS, which the lanes' depth derate
  leaves at only a few picoseconds, although flat timing keeps the data
  52 ps inside the window. Each cell moves it by the difference of its rise
  and fall delays and by a tenth of its delay;
* the forwarded clocks at their pins, which the specification caps at
  760 ps at SS. Flat timing reads them about 12 ps later than the models;
* the hold of the link outputs in shift at FF (Meaford-LSR timing
  constraints, Scan shift), which every cell helps.

.. list-table::
   :header-rows: 1

   * - Cell on every net of every link
     - Latest forwarded clock at SS (ps)
     - Link setup at SS (ps)
     - Link hold at SS (ps)
     - Shift hold at FF (ps)
   * - none (run 27)
     - 726.7
     - +1.3
     - +16.7
     - -0.2
   * - BUFx2, SLVT
     - 743.4
     - +0.7
     - +13.7
     - +6.7
   * - BUFx3, SLVT
     - 739.2
     - +1.6
     - +14.1
     - +4.9
   * - BUFx3, RVT
     - 753.1
     - +2.6
     - +10.8
     - +8.2
   * - BUFx2, RVT
     - 759.5
     - +1.2
     - +10.4
     - +10.7
   * - BUFx4, RVT
     - 764.2
     - -1.7
     - +6.6
     - +12.3
   * - two BUFx3, SLVT
     - 754.8
     - +0.4
     - +11.2
     - +12.6
   * - two BUFx3, RVT
     - 778.3
     - -2.9
     - +5.0
     - +18.2
   * - HB1xp67, RVT
     - 791.2
     - -9.8
     - +0.6
     - +21.6

The shift hold is the timer's own reading against the register that it
takes for the mean clock arrival. The sign-off command, which extracts the
layout again and takes another register, read -11.7 ps for the same
layout without buffers (run 28), so its figures stand about 11.5 ps lower.

BUFx3 drives the port's 5 fF faster than BUFx2 and loads the lane's output
inverter less than BUFx4, and its RVT flavour keeps the most link setup.
The links are placed with the SLVT flavour. After routing, the flow gives
each link the slowest flavour (SLVT, LVT or RVT) whose forwarded clock
stays under 740 ps at SS in its own timing, 20 ps under the cap, and it
swaps all 17 buffers of the link together, which their equal footprints
allow without new wires. In run 31 every link took RVT, and the shift-mode
hold passed in sign-off by 1.1 ps (lane 4). The margin is thin. A cell that
adds 10 ps more at FF adds about 25 ps at SS and takes the link setup
below zero, so a tree that taps a lane earlier than run 31 did needs that
lane's clock tap moved, not a slower link buffer.

On run 35's layout the data and valid ports missed that hold by up to
27.4 ps in the flow's timing (lane 2, tapped at 301 ps against 355 ps for
the latest lane), and the forwarded clock ports, which are plain outputs in
shift, missed too. Pad buffers were tried in the timing ECO and taken out
again (run 36): on a data port they break the link setup, and on a whole
link they take the forwarded clock over its ceiling first. The open item
is the lane taps' place in the tree. On run 38's layout, with lane pins
tapped at 288.7 to 325.1 ps, the sign-off command reads that hold at
+4.0 ps (``tx4_data``), and on run 39's, with the same taps, at +3.7 ps,
so it passes there without pads.

Timing ECO
~~~~~~~~~~

After detailed routing the top goes through a timing ECO of its own
(``5_eco``). It extracts the routed layout at SS and FF and repairs setup
and hold in two passes of up to six rounds each, every round routed and
extracted again and kept for any gain. The route stage's own rounds end
once a round gains under 0.2% of the period, and a pass's rounds end on
too little gain as well, before the late nets that it rerouted are timed
again; the second pass starts from those. The port buffers, the link
buffers and the clock tree stay as they are through the repairs.

Then comes a step of useful skew at clock gates. The tree reaches a gate
with a large subtree long before its registers: on run 38's layout the
fetcher's gate took its clock at 337 ps and its registers at 578 to 640
ps, so its enable, which comes from registers late in the tree, had about
400 ps where a register has a period. For each gate whose enable misses
setup, or which clocks a register that misses setup right behind it, the
step puts one delay buffer before the gate's clock pin, places, routes and
extracts it, and keeps it only if setup gets better and hold stays met.
The gate's registers then launch later too, and the trial's timing judges
that. The subtree comes later by the buffer's delay and stays within the
tree's latest sinks, so the clock check's figures do not move.

Six steps of the same kind follow, each edit a trial that is placed,
routed and extracted and kept or taken back with its wires:

* Launch branches. For the 500 worst missed endpoints, each weak tree
  buffer on the launch branch alone, behind a clock gate and below the
  point that it shares with the capture branch, is tried at BUFx12f, most
  missed paths first (20 trials). A trial is kept if setup gets better,
  hold stays met and the top's registers stay within the arrivals that
  they spanned. The free tree is left out, since it runs in the idle
  window too and a stronger buffer there costs idle power as much as load
  power; the bound on the arrivals keeps the skew from widening, which the
  first form of the step did by 9 ps.
* Latest branches. The weak buffers on the clock path of the latest
  register, nearest first, are tried at BUFx12f, each kept if the latest
  arrival comes earlier, the earliest does not, setup is no worse by more
  than half a picosecond, TNS by no more than 200 ps, and hold stays met;
  then the latest register is found again (12 trials). Routing puts whole
  leaves of the tree up to 60 ps later than the estimate that the tree was
  balanced on, and this step takes the latest of them back.
* Latest branches behind gates. The same, but only over cells behind a
  clock gate, which toggle only while the gate is open: a weak gate (ICGx1
  to ICGx3) is tried at ICGx4 SLVT, a buffer at BUFx12f (up to 16 trials).
  On run 43's layout the latest registers stood behind an ICGx2 of
  78.7 ps, which the buffer step does not touch.
* Earliest branches. Each subtree whose registers all arrive under the
  latest arrival less 95 ps and that clocks no bank or lane gets a BUFx4
  delay after its gate, or before its buffer where a gate feeds that
  buffer, earliest first, in passes until none is left. A trial is kept if
  the subtree's registers come later, the latest register does not, setup
  is no worse by 0.1 ps, TNS by no more than 200 ps, and hold stays met.
  The free tree gets no delay, since it runs in the idle window too. The
  95 ps is run 39's skew within the top less 3 ps for what the checks'
  readings differ from the flow's. The banks are left out: the earliest
  of them read data into paths that miss setup.
* Lanes of eye 1. The tree reaches the lanes of eye 1 about 30 ps before
  those of eye 0, which sets the skew across the levels and makes their
  link outputs change early in shift. A BUFx4 goes before the clock pin of
  each lane whose registers arrive under 590 ps at SS in the flow's view,
  one at a time, kept if setup is no worse by more than half a picosecond,
  TNS by no more than 500 ps and hold stays met. The lane's outputs into
  the top lose what its clock comes later; clock and data of its links
  take the same delay.
* Clock slew. Sign-off bounds the slew at the registers' clock pins at TT,
  and the flow times SS and FF, so the step takes 60 ps at SS, where the
  worst pin of run 41 read 67.4 ps against 62.0 ps at TT. The driver of
  each pin over it goes next to its sinks where it drives a few that lie
  together, and is upsized otherwise.

A last pass of repair brings hold back to its margin. Then comes leakage
recovery: each SLVT cell outside the tree whose setup slack at SS exceeds
100, 70, 50, 40, 30, 20 and then 15 ps goes back to its LVT twin, round by
round, and after each round every swapped cell whose slack fell under 5 ps
returns to SLVT. A twin drives less, so at the end every swapped cell
whose nets reach over 300 ps of slew at SS, 20 ps under the libraries'
limit, returns as well. The twins have the same outline and pins, so the
wires stay. Idle power is the free tree's and the leakage of every cell, which
both windows of the power check share, so leakage taken out lowers the
idle-to-load ratio; the load window's own switching is left alone.

On run 35's layout the single-pass stage took setup at SS from -61.9 to
-36.3 ps (run 36), and on run 38's from -93.7 to -20.1 ps. On the same
routed layout, the two passes reach -10.7 ps, the gate step -0.6 ps with
two gates delayed (the fetcher's gate and the register gate of one return
unit's held registers, hold down to +0.7 ps), and the last pass 0.0 ps
with hold at +10.1 ps (run 39). A third pass without the gate step gained
nothing, nor did more rounds in the first pass (runs 38 and 39).

On run 41's routed layout (run 44) the two passes reach -59.1 ps, the gate
step -59.0 ps, the launch step -59.0 ps with TNS from -19.38 to -14.11 ns
(14 of 20 buffers kept; the bank branch's buffer would have reached
-53.5 ps but broke hold by 4.0 ps), the latest branches 560.7 to 668.4 ps
against 560.7 to 682.9 ps (seven buffers kept), the latest branches
behind gates 663.3 ps (the ICGx2 and two buffers kept), the earliest
branches 567.0 ps (15 delays kept), the lanes of eye 1 one delay buffer
each, and the clock slew step the one leaf, moved 54 um to its register
(67.4 to 11.5 ps at SS). The ECO ends at -58.7 ps (TNS -13.13 ns) with
hold at +10.1 ps, the top's registers 96.3 ps apart, and 20,799 cells
back on LVT, which took the top's SLVT share from 25.1% to 10.6%; 28
swapped cells went back to SLVT for the slew bound.
