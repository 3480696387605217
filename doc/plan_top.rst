Pose unit, registers and frame control
======================================

The top level ``meaford_lsr`` holds three small control units beside the row
fetcher and the two row-strip caches. The pose unit (``u_pose``) brings each
pose sample from hclk to core_clk and computes the setup of every output
tile. The control registers (``u_regs``) are the AHB-Lite slave, the shadow
and committed configuration and the status. The frame control (``u_frame``)
starts frames in core_clk and decides when a new configuration is taken. The
arithmetic of a tile setup is in the Meaford-LSR design specification,
section Tile setup, and the register map in the Meaford-LSR interface,
section Registers.

Pose unit
---------

Sample crossing
~~~~~~~~~~~~~~~

The hclk side keeps the newest sample that arrived with ``pose_valid``. When
no transfer is open, it copies that sample into a transfer register and
toggles a request, which a two-stage ``lsr_sync`` brings into core_clk. The
core side takes the transfer register into its own sample register and
toggles the acknowledge back. A sample that arrives while a transfer is open
waits, and a later sample replaces the waiting one, so the core receives the
first sample of a burst and then the newest. No sample is ever taken half
old and half new, because the transfer register stays constant from the
request until the acknowledge returns.

A sample reaches the core at most five hclk cycles after the hclk edge that
captures it, unless a newer sample replaces it before its transfer starts.
The unit testbench measured at most 10.0 ns.

The core's sample also goes to the row fetcher (``pose_sample``), which takes
``h3``, ``h5`` and ``h6`` from it at the start of each frame's fetch to find
the rows that the first output row reads (Row fetcher, Allocation and the
retire bound).

Tile setup
~~~~~~~~~~

The pose unit registers the eight lanes' ``tile_req_valid``, ``tile_req_x``
and ``tile_req_y`` as they leave the lanes. It serves the waiting lanes in a
fixed rotation: after lane ``k`` it looks at lane ``k + 1`` first. At the
start of a setup it latches the sample currently in core_clk together with
the tile origin, and every pass of the setup and the answer use that latched
sample. Lane ``k`` belongs to eye ``k/4`` and gets that eye's
``EYE_OFFSET`` from the committed set.

One multiply-accumulate pipeline computes the three values in six passes,
one pass per cycle, and starts the next lane's setup in the cycle after the
last pass, so eight setups take 48 cycles.

.. list-table::
   :header-rows: 1

   * - Pass
     - Product
     - Added constant
     - Result
   * - 0
     - ``h0*x0``
     - ``(h2 + EYE_OFFSET[e]) << 12``
     -
   * - 1
     - ``h1*y0``
     -
     - X0
   * - 2
     - ``h3*x0``
     - ``h5 << 12``
     -
   * - 3
     - ``h4*y0``
     -
     - Y0
   * - 4
     - ``h6*x0``
     - ``1 << 30``
     -
   * - 5
     - ``h7*y0``
     -
     - W0

The pipeline has four stages: operand select, three 16 x 4 bit products
(one for each 4-bit digit of the coordinate) beside the eye offset sum, the
sum of the three products, and the accumulate. The accumulate shifts the sum
left by two and adds the pass constant on the first pass of a pair and the
first pass's result on the second. The results are exact modulo 2^32, as
the formulas require. The answer is a one-cycle ``tile_rsp_valid`` to the
requesting lane with X0, Y0, W0 and ``{h7, h6, h4, h3, h1, h0}``. A lane is
not served again until its request has been seen low, so a request that is
still held after its answer is never served twice.

A trial synthesis of the pose unit alone, with RVT cells at the slow corner,
met 714 ps by the synthesis estimate and missed 600 ps by 39 ps. Its longest
paths are the product stage and the rotation pick.

The top registers every answer once more in front of each lane. From the
cycle in which a lane raises ``tile_req_valid`` to the cycle in which its
``tile_rsp_valid`` is high, both at the lane's ports, a setup takes 12 cycles
when the pipeline is free and at most 54 cycles when all eight lanes ask at
once. This meets the 64 cycles that the interface allows.

The datapath registers of the pose unit sit behind one ``lsr_clock_gate``,
which is open while a setup is picked or in flight and while the core reset
is asserted. ``scan_en`` drives its test enable.

Registers and commit
--------------------

AHB-Lite port
~~~~~~~~~~~~~

The port samples an address phase when ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans[1]`` are 1, and answers every transfer with OKAY, without wait
states except in the two cases below. ``ahb_hresp`` is tied to 0. A write sets the whole register whatever
``ahb_hsize`` says, and ``ahb_haddr[1:0]`` is ignored. Read data comes from a
register loaded at the end of the address phase, with the value that the
register has after any write that completes in the same cycle, so a read
directly behind a write to the same register returns the new value. Unused
addresses read 0, and writes to read-only registers have no effect.

Wait states come only from resets and commits. A write to ``CTRL`` while the
core is taking the committed set waits until the take ends, for at most six
hclk cycles (the unit testbench saw at most four). A transfer that reaches
the port while the registers are in reset waits until they leave it, as the
Resets section describes.

Commit
~~~~~~

Writes to the shadow registers change nothing in the core. Writing ``CTRL``
with bit 1 set copies every shadow register, as it stands after the previous
writes, into a held set and sets ``COMMIT``. The core takes the held set
whole, by a request and acknowledge handshake, at the next frame start, or
at once while no frame runs. ``COMMIT`` and ``STATUS`` bit 1 read 1 until the
core holds the new set. A second commit before the take replaces the held
set, and shadow writes after a commit belong to the next commit. The set in
the core therefore never changes while a frame runs, and a 40-bit base
address written as two words is always taken whole.

The committed set feeds these units in core_clk:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Used by
   * - ``SRC_WIDTH``, ``SRC_HEIGHT``
     - 12, 12
     - lanes, caches, fetcher
   * - ``OUT_ROWS``
     - 12
     - lanes, frame control
   * - ``ROW_STRIDE``
     - 16
     - fetcher
   * - ``VBLANK``
     - 20
     - frame control
   * - ``LUMA_BASE0/1``, ``CHROMA_BASE0/1``
     - 40 each
     - fetcher
   * - ``EYE_OFFSET``
     - 2 x 16
     - pose unit
   * - ``FETCH`` reserve and speculative rows
     - 6, 4
     - fetcher

The noc side holds no configuration. Every read request that the fetcher
sends to noc_clk carries its full address from the core side, so only
core_clk takes the committed set, and a noc reset never touches it.

``ENABLE`` reaches core_clk through an ``lsr_sync``. The lanes get the frame
geometry from registers in the top that load it with the frame start, so it
stays constant in each lane for the whole frame.

Frame control
-------------

When ``ENABLE`` is 1 and the committed ``OUT_ROWS`` is not 0, the frame
control takes a waiting commit and then pulses ``fetch_go``, which starts the
fetcher (its ``frame_go``). A frame begins with this take and fetch start, so
the blanking in front of a frame counts the new set's ``VBLANK``, and a clear
of ``ENABLE`` after that lets the frame run to its end. ``VBLANK`` + 1 core
cycles after ``fetch_go`` the frame control pulses ``frame_go``, and the lanes
get ``ctl_frame_go`` one cycle later through their input registers. The frame
control then waits until every lane has pulsed ``sts_frame_done`` once, counts
the frame and starts again. Without a waiting commit, ``fetch_go`` follows the
last lane's ``sts_frame_done`` by 4 core cycles and ``frame_go`` by
``VBLANK`` + 5. A take adds the handshake, at most 24 core cycles in the unit
testbench. Once ``ENABLE`` is cleared, no other frame starts. ``STATUS`` bit 0
is 1 from ``frame_go`` until the last lane's ``sts_frame_done``.

Status and interrupts
---------------------

The core side collects the status below and sends it to hclk by a second
request and acknowledge handshake, whenever a value has changed. The hclk
copies, and the interrupt bits, follow the core within eight hclk cycles. The
unit testbench measured at most 15.9 ns from a frame's end to ``FRAMES``.

.. list-table::
   :header-rows: 1

   * - Register
     - Source in core_clk
     - Note
   * - ``STATUS`` bit 0
     - frame control
     - a frame runs
   * - ``LANE_BUSY0`` to ``7``
     - each lane's ``sts_slice_busy``
     - sampled at least two cycles after ``sts_slice_done``
   * - ``REPEATS``
     - both caches' substituted row counts
     - 32 bits, both counts added in the cycle in which they arrive, cleared
       by a core reset
   * - ``FRAMES``
     - frame control
     - 32 bits, cleared by a core reset
   * - ``IRQ_STATUS`` bit 0
     - end of a frame
     - set in hclk when the status arrives
   * - ``IRQ_STATUS`` bit 1
     - any substituted row
     - set in hclk when the status arrives

An event that arrives in the same cycle as a write of 1 to its
``IRQ_STATUS`` bit sets the bit. The status that the core sends again after a
reset sets no ``IRQ_STATUS`` bit. ``irq`` is a register, one hclk cycle behind
``IRQ_STATUS`` and ``IRQ_ENABLE``.

Top-level connections
---------------------

The top drives every lane input from a register. ``ctl_frame_go``,
``ctl_src_width``, ``ctl_src_height`` and ``ctl_out_rows`` have one register
per lane. The tile answers have one register set per lane, loaded only on
that lane's ``tile_rsp_valid``. ``ctl_lane_x0`` is the constant
``960*(k mod 4)`` and has no register, because a constant has no timing path.
``tex_credit`` and ``tex_quad_*`` come registered from ``row_cache``. Lane
outputs go to the units without a register in the top. Lanes 0 to 3 use
``u_cache0`` and lanes 4 to 7 use ``u_cache1``.

The groups of registers below load rarely, and synthesis leaves them
ungated, because they have a reset or because the timing exceptions of a
reset port reach their enable. Each group therefore has an
``lsr_clock_gate`` of its own. The gate is open while the group loads and,
for a group with a reset, while that reset is asserted. The first three are
on core_clk and the last four on hclk, where nearly every register would
otherwise take the free tree's clock in every cycle of idle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open with
   * - ``u_geometry_gate``
     - ``ctl_src_width``, ``ctl_src_height``, ``ctl_out_rows`` of every lane
     - ``frame_go``
   * - ``u_regs.u_config.u_gate``
     - the committed set in core_clk
     - the take of a held set
   * - ``u_pose.u_receive.u_gate``
     - the core's pose sample
     - the take of a sample
   * - ``u_regs.u_file.u_write_gate``
     - the shadow and held sets in hclk
     - a register write
   * - ``u_regs.u_status_hclk.u_gate``
     - the status copy in hclk
     - the take of a status transfer
   * - ``u_pose.u_capture.u_sample_gate``
     - the newest pose sample in hclk
     - ``pose_valid``
   * - ``u_pose.u_capture.u_xfer_gate``
     - the sample sent to core_clk
     - the start of a sample transfer

The RTL connects only the lane chains that need no top flip-flop, and ties
``scan_out`` to 0. The scan flow stitches the top's own flip-flops and the
remaining lane chain ends into the 16 top chains after placement.

.. list-table::
   :header-rows: 1

   * - Lane ``i`` port
     - Driven by
   * - ``scan_in[0]``
     - top ``scan_in[2i]``
   * - ``scan_in[1]``
     - the lane's own ``scan_out[0]``
   * - ``scan_in[2]``
     - top ``scan_in[2i+1]``
   * - ``scan_in[3]``
     - the lane's own ``scan_out[2]``
   * - ``scan_out[1]``, ``scan_out[3]``
     - left for the scan flow

Resets
------

Each of these instances of ``lsr_reset_sync`` in the top asserts its output
at once and releases it on the second edge of its clock. In test mode it
passes the pin through. The lanes have their own synchronizers and take
``core_rst_n`` from the pin.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Pin
     - Output, used by
   * - ``u_core_rst_core``
     - core_clk
     - ``core_rst_n``
     - ``core_rst_core_n``, every core_clk unit of the top
   * - ``u_noc_rst_noc``
     - noc_clk
     - ``noc_rst_n``
     - ``noc_rst_noc_n``, fetcher
   * - ``u_hclk_rst_hclk``
     - hclk
     - ``hrst_n``
     - ``hclk_rst_hclk_n``, pose unit and registers
   * - ``u_core_rst_noc``
     - noc_clk
     - ``core_rst_n``
     - ``core_rst_noc_n``, fetcher crossings
   * - ``u_noc_rst_core``
     - core_clk
     - ``noc_rst_n``
     - ``noc_rst_core_n``, fetcher crossings
   * - ``u_core_rst_hclk``
     - hclk
     - ``core_rst_n``
     - ``core_rst_hclk_n``, hclk side of the pose, configuration and status
       crossings
   * - ``u_hclk_rst_core``
     - core_clk
     - ``hrst_n``
     - ``hclk_rst_core_n``, core side of the same crossings

The pose, configuration and status crossings are cleared on both sides when
either core_clk or hclk is in reset. The registers that hold data on one
side (the shadow and held sets in hclk, the committed set and the sample in
core_clk) follow only their own domain's reset.

Every take of data across these crossings (``capture`` in ``u_regs.u_config``,
``take`` in ``u_pose.u_receive`` and in ``u_regs.u_status_hclk``) loads only
on flip-flop terms (the synchronized request or acknowledge and the
handshake state), which the crossing reset clears at its first edge. A reset
that asserts between two edges therefore takes the data whole or not at all.
An hclk reset clears the held set only once no take is open, at the latest
from its second hclk edge, so that the core never samples the held set while
it changes. Where the other domain's reset holds a start or marks a sample
as waiting, a two-stage ``lsr_sync`` retimes its assertion first:

.. list-table::
   :header-rows: 1

   * - Retimer
     - Clock
     - Reset
     - Qualifies
   * - ``u_pose.u_capture.u_core_reset``
     - hclk
     - ``core_rst_hclk_n``
     - the start of a sample transfer and the marking of the newest sample
       as waiting again
   * - ``u_regs.u_status_core.u_hclk_reset``
     - core_clk
     - ``hclk_rst_core_n``
     - the start of a status transfer

Reset of hclk alone
~~~~~~~~~~~~~~~~~~~

Every register but ``CONFIG`` reads its reset value (0), ``irq`` goes low and
``COMMIT`` is 0. ``ENABLE`` reaches core_clk as 0, so a running frame ends
normally and no other starts. The core keeps its committed set and its pose
sample, and a take that was open is abandoned without a change to the core's
set. The tile setups go on with the sample that the core holds. Samples that
arrive before the hclk side leaves reset are dropped. When both sides are out
of reset, the core sends its status again, so ``FRAMES``, ``REPEATS`` and
``LANE_BUSY`` read 0 only until then and keep counting from where they were.

A transfer that reaches the port while the registers are in reset gets wait
states and is performed once they leave reset, two or three hclk cycles after
``hrst_n`` rises. This includes a transfer in the first cycle after
``hrst_n`` rises, and one that the master started during the reset. With no
transfer waiting, ``ahb_hreadyout`` stays 1, as AHB-Lite requires of a slave
in reset. A transfer whose data phase ends at the first hclk edge after
``hrst_n`` falls has no effect, because the registers clear at that edge.

The address-phase flip-flops of the port have no reset, so that a transfer
that arrives in the last cycles of the reset is kept. After power-up they can
hold a random pending transfer, which the first cycle with ``ahb_hready`` at 1
and an IDLE bus clears. Where ``ahb_hready`` comes only from this port, that
transfer completes once after the reset with the value on ``ahb_hwdata``.
Because every writable register resets to 0, this has no effect as long as
the bus drives 0 there during reset.

Reset of core_clk alone
~~~~~~~~~~~~~~~~~~~~~~~

The frame control returns to idle, ``FRAMES`` and ``REPEATS`` restart from 0,
the committed set in the core returns to 0 and the pose sample in the core
returns to 0. The hclk registers keep their values, including ``ENABLE`` and
a waiting ``COMMIT``. At the first frame start after the reset, the core
fetches the held set again even without a new commit, so frames resume with
the last committed configuration. The hclk side marks its newest pose sample
as waiting again while its retimed copy of the core reset is asserted, and
sends it once that copy is released, two hclk edges after the synchronized
core reset ends. The status copies in hclk read 0 during the reset and then
show the core's restarted counts.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

For these units, ``hrst_n`` and ``core_rst_n`` must each stay low for at
least two hclk periods (5 ns). The flip-flops of a crossing that the other
side samples are cleared at the first edge of their own clock in reset, and
the other side leaves reset two or three of its own cycles after the pin
rises, so at least one edge of each clock must fall inside the reset. The
top's minimum for each pin is the largest over all of its units, including
the lanes and the fetcher.

Unit testbenches
----------------

``make -C tests/unit/pose_regs`` builds two testbenches in Verilator and runs
them. ``tb_pose`` tests the pose unit against the formulas of the Tile setup
section for all eight lanes, with extreme and random samples, eye offsets and
origins, and checks the 64-cycle answer. It sends samples during open
transfers and checks that the newest arrives and that the core never takes a
replaced sample. ``tb_regs`` tests the registers and the frame control:
reset values, read-back, a read behind a write, read-only registers, commits
while idle and during a frame, a split base address, 40 commits against frame
starts, ``VBLANK``, ``ENABLE`` cleared in a frame, status registers and both
interrupts, and transfers during an hclk reset and in the first cycle after
it. Both testbenches reset each domain alone at the minimum length at random
points of the transfers, and both domains together, and start every
flip-flop from a random value chosen by ``SEED``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks at seed 1
     - Seeds run
     - Result
   * - ``tb_pose``
     - 1,363
     - 60
     - all pass, worst setup 54 cycles
   * - ``tb_regs``
     - 417
     - 60
     - all pass, no set change inside a frame
