Lane pixel path
===============

The pixel path of a lane turns the coordinate generator's beats into texel
requests, filters the quads that come back, holds the pixels in the output
FIFO and sends them over the forwarded-clock link. The request stage, the
fraction FIFO, the filter and the FIFO's write side run on the datapath
clock behind the lane's clock gate. The FIFO's read side, the link
transmitter, the reset sequence and the gate control run on the free
``core_clk``. The arithmetic of the filter and the port behaviour are in the
Meaford-LSR design specification, section Arithmetic, and the Meaford-LSR
interface, section Lane ports.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``lsr_lane``
     - both
     - port registers, reset sequence, clock gate control
   * - ``lsr_texreq``
     - gated
     - output and queue credits, request register, busy counter, lowest row
   * - ``lsr_frac_fifo``
     - gated
     - fractions and beat marks of every request in flight
   * - ``lsr_filter``
     - gated
     - bilinear filter of one pixel, P instances
   * - ``lsr_out_fifo``
     - gated write, free read
     - 64 pixels of 30 bits, frame start mark
   * - ``lsr_link_tx``
     - free
     - divider, almost-full synchronizer, link registers

Pixel path
----------

A beat of P pixels is accepted when the request stage holds P output
credits and a queue credit, the fraction FIFO has room, and a burst is open
(see Clock gate). The accepted beat goes straight into the ``tex_req_*``
port registers and its fractions into the fraction FIFO. Quads return in
request order. The lane registers ``tex_quad_*`` at its pins, pops the
fraction FIFO with ``tex_quad_valid``, and filters the quads in four stages.

.. list-table::
   :header-rows: 1

   * - Edge after the beat is accepted
     - Event
   * - 0
     - ``tex_req_valid`` and the coordinates leave the port registers
   * - 6
     - ``tex_quad_valid`` at the lane pins, without a conflict
   * - 7
     - quads in the lane's input registers, their fractions at the head of
       the fraction FIFO
   * - 8, 9
     - fraction FIFO pops, filter weighs and sums along x
   * - 10, 11
     - filter weighs and sums along y, then rounds
   * - 12
     - the P pixels are written into the output FIFO

The first stage of each blend reduces its partial products to a few rows
in carry-save form, and the second adds them. The result is exactly the
formula of the specification, because every intermediate sum is kept in
full.

Credits
-------

Output credits
~~~~~~~~~~~~~~

Output credits count the free FIFO entries less the pixels of every request
in flight or queued. The request stage keeps a 7-bit count of the pixels it
has issued, and the FIFO keeps a 7-bit read pointer. The credits are
``64 - (issued - read)``, so the count stays exact while the datapath clock
is stopped and the link goes on reading. A beat needs P credits. The
comparison is registered and uses the read pointer of the cycle before,
which can only make it cautious by one pixel.

Queue credits
~~~~~~~~~~~~~

The lane starts with ``TEX_QUEUE`` queue credits, spends one per request and
regains one per ``tex_credit`` pulse. The shortest round trip of a credit
is six cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - request leaves the lane's port register
   * - 1
     - top's next request register
   * - 2
     - top's part register, the earliest grant
   * - 3
     - the request has left the queue and ``tex_credit`` is set
   * - 4
     - lane's ``tex_credit`` input register
   * - 5
     - credit counter and its registered non-zero flag
   * - 6
     - next request that uses the credit

The default of six credits therefore just sustains one request per cycle.
With six credits and no conflicts the unit testbench counts exactly 15,360
busy cycles for the second slice at P = 2, one beat in every busy cycle.

Fraction FIFO
~~~~~~~~~~~~~

An entry is pushed with its request and popped as its quads leave the
lane's input registers for the filter, five cycles after the grant. The credit of the same
request is back in the counter two cycles after the grant, so up to three
requests hold both an entry and a returned credit. At most
``TEX_QUEUE + 3`` entries are in use, and the FIFO holds ``TEX_QUEUE + 4``
(10 at the default), one to spare. An entry holds the P sets of fractions
and three beat marks (frame start, slice end, frame end), 35 bits at
P = 2. The request stage also waits while the FIFO is full, so a top that
returns quads later than this only costs throughput.

Clock gate
----------

The request stage works in bursts. A burst opens when a frame starts, or
when a frame runs and the FIFO holds 32 pixels or fewer (the low
watermark). It closes when fewer than P output credits are left or the
frame's last pixel is in the FIFO. The datapath clock runs while a burst is
open and until nothing is in flight after it, and then stops.

.. list-table::
   :header-rows: 1

   * - Gate enable term
     - Meaning
   * - ``run``
     - a burst is open, or a request, credit, quad, filter stage, status
       pulse or tile setup is still in flight
   * - ``frame_go``
     - the registered ``ctl_frame_go``, so the frame start reaches the
       gated logic
   * - ``closing``
     - the reset request has been seen
   * - not ``rst_n``
     - the logic is being cleared
   * - ``scan_en``
     - on the gate's test enable

Every gated flip-flop that a free-clock register reads holds its value while
the clock is stopped, and every pulse is cleared on the next gated edge,
because ``run`` stays set for one cycle after the last activity. A tile
request keeps the clock running until its answer has been taken, so an
answer can never arrive at a stopped register. With the link draining
steadily the datapath clock runs about 20% of the time at P = 2 and 30% at
P = 1. It stays stopped while no frame runs.

Busy cycles
-----------

A cycle is busy when a frame runs, a burst is open and the request stage
holds the output credits for its next beat. The datapath clock is always
running then. The count of a slice starts after the previous slice's last
request, or at the frame start, and ends with the slice's own last request.
It is copied to ``sts_slice_busy`` one cycle after that request, and stops
at 262,143. Without conflicts the lane issues one beat per busy cycle, so a
slice takes ``32 * 960 / P`` busy cycles plus the waits of the coordinate
generator.

Status
------

.. list-table::
   :header-rows: 1

   * - Port
     - Set when
   * - ``sts_active``
     - from the cycle after ``ctl_frame_go`` until ``sts_frame_done``
   * - ``sts_frame_done``, ``sts_slice_done``
     - one cycle after the P pixels of the beat with the mark are written
       into the FIFO
   * - ``sts_slice_busy``
     - one cycle after the slice's last request, see Busy cycles
   * - ``sts_row_low``, ``sts_row_low_valid``
     - two cycles after the row's last request leaves the port register,
       the lowest ``luma_y`` over every pixel of the row

Output FIFO
-----------

The FIFO holds 64 pixels of 30 bits. The gated side writes P pixels per
beat at a P-aligned pointer, and the link reads one pixel every four cycles
on the free clock. The frame start mark is not stored in the entries. The
write side records the entry that holds a frame's first pixel and the read
side marks that entry when it leaves. Only one mark can be pending, because
a frame is far longer than the FIFO.

Link
----

A 2-bit phase counter divides ``core_clk`` by four. ``tx_clk`` is high for
two core cycles and low for two, and ``tx_data`` and ``tx_valid`` change in
the core cycle after each ``tx_clk`` edge, so each data edge lies 714 ps from
the clock edges on both sides.

.. list-table::
   :header-rows: 1

   * - Core cycle
     - ``tx_clk``
     - ``tx_data``
     - ``tx_valid``
     - At the edge that ends the cycle
   * - phase 3
     - 0
     - pixel bits 29:15
     - valid
     - ``tx_clk`` rises, the display takes the upper half
   * - phase 0
     - 1
     - pixel bits 29:15
     - valid
     - pins change to the lower half
   * - phase 1
     - 1
     - pixel bits 14:0
     - frame start
     - ``tx_clk`` falls, the display takes the lower half, the next pixel
       is popped
   * - phase 2
     - 0
     - pixel bits 14:0
     - frame start
     - pins change to the next upper half

A period without a pixel carries zeros and a low ``tx_valid``. ``tx_afull``
enters a two-stage ``lsr_sync``, whose output reaches the pop decision at
most three edges after the flag rises at the pin. Decisions come every four
cycles, so at most one more pixel is popped after the flag rises, beside the
one already on the pins. That meets the limit of two pixels, and the unit
testbench saw at most one pixel start after the flag rose.

The three output registers (``tx_clk``, ``tx_data``, ``tx_valid``) drive the
pins directly and load on every core cycle from staging registers, without
an enable, so synthesis puts no clock gate in front of them. You must keep
these 17 flip-flops on one clock tree leaf. The testbench check
``link_update_phase`` proves, in every core cycle of every run, that the
data and valid pins change only in the cycle after a ``tx_clk`` edge, which
is the premise of the link's hold multicycle path.

Reset
-----

``core_rst_n`` asserts asynchronously into ``lsr_reset_sync``. Because that
assertion can come at any time, a second ``lsr_sync`` retimes it into the
reset request, and a short shift register then steps through the sequence.
The sequence runs to its end once it has started, even when the pin is
released early.

.. list-table::
   :header-rows: 1

   * - Edge after ``core_rst_n`` falls
     - Step
   * - 2
     - reset request seen, ports closing, datapath gate forced open
   * - 3
     - ``tex_req_valid``, ``tile_req_valid``, ``ctl_frame_go`` and the
       status pulses are closed, no request is issued
   * - 3 to 6
     - the link finishes the pixel on its pins, then at its next pop
       decision takes no pixel and lets ``tx_clk`` fall for the last time
   * - 4 to 7
     - ``tx_valid`` and ``tx_data`` drop in their normal update cycle, and the
       next rising edge of ``tx_clk`` is left out
   * - 8
     - logic reset (``rst_n``) asserted
   * - 9
     - every functional flip-flop cleared, gated ones included

The first stage of the synchronizer can resolve one cycle late, which moves
every step by one cycle. After ``core_rst_n`` rises, ``rst_n`` is released
at the fifth ``core_clk`` edge (the sixth if a synchronizer resolves late),
and the lane takes ``ctl_frame_go`` from the first cycle after that. A frame
start offered during the clear is dropped.

The minimum length of ``core_rst_n`` for the lane is 10 core cycles. It
covers the synchronizers and the whole sequence, so the clear is complete
while the pin is still low, and it brings every register of the sequence to
a known value from an unknown power-up state. A shorter pulse still runs the
sequence once ``lsr_reset_sync`` has seen it, and the release then follows
the end of the sequence. In test mode ``lsr_reset_sync`` passes the pin
through and ``rst_n`` follows it directly.

Verification
------------

The unit testbench in ``tests/unit/lane`` runs the lane with its own
coordinate generator against a behavioural top. The top answers tile setups
from a pose that changes during the frame, queues ``TEX_QUEUE`` requests,
returns quads from a generated source image six cycles after the request
when the queue is empty, and holds its queue head for random bank
conflicts. A receiver samples the link on both ``tx_clk`` edges and compares
every pixel with the specification's formulas, evaluated directly for each
output position. Run it with ``tests/unit/lane/run.sh`` (``PIXELS=1`` for
P = 1). The build takes about 10 s and the run about 3 s.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - power-up
     - a 10-cycle reset from a random start state, a frame start in the
       first cycle after it, credits and pointers cleared
   * - two slices
     - every pixel and frame start mark, ``sts_row_low`` of every row, both
       ``sts_slice_busy`` figures, the gate duty and a stopped gate when idle
   * - conflicts and back-pressure
     - 40% of grants held back, ``tx_afull`` toggling at random times, at
       most two pixels after it rises, the queue never overflowing
   * - eight resets in traffic
     - at each link phase and at random offsets, one 300 ps pulse and one
       frame start offered during the clear: ports closed, link stopped low
       after its valid dropped, pins still during the clear, gate open
   * - every cycle
     - ``link_update_phase``, ``tx_clk`` high and low for two cycles, pins
       moving only at core edges, no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Pixels received
     - Busy cycles, slice 0 and 1
   * - P = 2, seed 1
     - 28 passed, 0 failed
     - 128,211
     - 15,414 and 15,360
   * - P = 1, seed 1
     - 28 passed, 0 failed
     - 128,243
     - 30,765 and 30,720

The same testbench also passes in a four-state simulation that starts every
register unknown. Each of four broken copies of the lane failed it: the
filter rounding with 31 in place of 32 (``pixel_stream``), the lower half
staged one cycle late (``link_update_phase``), the clear three steps earlier
(``reset_link_stopped_before_clear``) and a gate that ignores the reset
(``reset_holds_gate_open``).
