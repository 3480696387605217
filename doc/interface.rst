Meaford-LSR interface
=====================

This document gives what is seen at the ports and registers of
``meaford_lsr`` and of its lane partition ``lsr_lane``, and the outcome of
every case in which two requests meet on one address or resource. The
arithmetic that gives each pixel is in the Meaford-LSR design specification,
section Arithmetic.

Top-level ports
---------------

P is the parameter ``PIXELS`` (1, read from ``CONFIG``). Every output is driven by a flip-flop of
its clock domain, and every input is captured by one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.40 GHz
   * - ``noc_clk``
     - in
     - 1
     -
     - interconnect clock, 1.0 GHz
   * - ``hclk``
     - in
     - 1
     -
     - control clock, 400 MHz
   * - ``core_rst_n``, ``noc_rst_n``, ``hrst_n``
     - in
     - 1
     - async
     - domain resets, low active
   * - ``tok_valid``, ``tok_ready``
     - in, out
     - 1
     - noc_clk
     - completion token handshake
   * - ``tok_data``
     - in
     - 32
     - noc_clk
     - completion token
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - noc_clk
     - AXI4 read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - noc_clk
     - byte address, 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - noc_clk
     - 0 for a header; 15 for a pixel burst, less at a row end or a 4 KB boundary
   * - ``axi_arsize``, ``axi_arburst``
     - out
     - 3, 2
     - noc_clk
     - 4 (16 bytes) and 1 (INCR), constant
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - noc_clk
     - AXI4 read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - noc_clk
     - read data
   * - ``axi_rresp``, ``axi_rlast``
     - in
     - 2, 1
     - noc_clk
     - response, last beat
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 1, 2, 1, 3
     - hclk
     - AHB-Lite control
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - register byte address
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32
     - hclk
     - write and read data
   * - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``
     - in, out, out
     - 1
     - hclk
     - AHB-Lite transfer control
   * - ``pose_valid``
     - in
     - 1
     - hclk
     - a pose sample is on ``pose_data`` in this cycle
   * - ``pose_data``
     - in
     - 128
     - hclk
     - pose sample, ``h0`` in bits 15:0
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt
   * - ``tx0_clk`` to ``tx7_clk``
     - out
     - 1
     - fwd_clk0 to 7
     - forwarded clock, core_clk divided by four
   * - ``tx0_data`` to ``tx7_data``
     - out
     - 15
     - fwd_clk0 to 7
     - half a pixel on each edge
   * - ``tx0_valid`` to ``tx7_valid``
     - out
     - 1
     - fwd_clk0 to 7
     - pixel valid (rising edge), frame start (falling edge)
   * - ``tx0_afull`` to ``tx7_afull``
     - in
     - 1
     - async
     - display FIFO almost full
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in a mode
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - every clock in shift
     - scan chains

Lane ports
----------

Every lane port is registered inside the lane, and the top drives every lane
input from a register. The lane has ``core_clk``, ``core_rst_n``,
``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``, and:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ctl_lane_x0``
     - in
     - 12
     - eye column of the lane's first pixel (0, 960, 1920 or 2880)
   * - ``ctl_src_width``, ``ctl_src_height``
     - in
     - 12, 12
     - committed source size in luma pixels
   * - ``ctl_out_rows``
     - in
     - 12
     - committed output rows per frame
   * - ``ctl_frame_go``
     - in
     - 1
     - one-cycle pulse, start a frame
   * - ``tile_req_valid``
     - out
     - 1
     - a tile setup is wanted, held until the answer
   * - ``tile_req_x``, ``tile_req_y``
     - out
     - 12, 12
     - eye coordinates of the tile's top-left pixel
   * - ``tile_rsp_valid``
     - in
     - 1
     - one-cycle pulse, the answer to the held request
   * - ``tile_rsp_x``, ``tile_rsp_y``, ``tile_rsp_w``
     - in
     - 32 each
     - X0, Y0 and W0 of the tile
   * - ``tile_rsp_coef``
     - in
     - 96
     - ``{h7, h6, h4, h3, h1, h0}``, ``h0`` in bits 15:0
   * - ``tex_req_valid``
     - out
     - 1
     - a texel request for P pixels
   * - ``tex_req_luma_x``, ``tex_req_luma_y``
     - out
     - P*11, P*12
     - luma quad position of each pixel, pixel 0 in the low bits
   * - ``tex_req_chroma_x``, ``tex_req_chroma_y``
     - out
     - P*10, P*11
     - CbCr quad position of each pixel
   * - ``tex_credit``
     - in
     - 1
     - one-cycle pulse, one request has left the top's queue
   * - ``tex_quad_valid``
     - in
     - 1
     - the quads of the oldest outstanding request
   * - ``tex_quad_luma``, ``tex_quad_cb``, ``tex_quad_cr``
     - in
     - P*32 each
     - per pixel ``{p11, p10, p01, p00}``, bytes
   * - ``sts_active``
     - out
     - 1
     - a frame is running in the lane
   * - ``sts_frame_done``
     - out
     - 1
     - one-cycle pulse, the frame's last pixel is in the output FIFO
   * - ``sts_slice_done``
     - out
     - 1
     - one-cycle pulse, a slice's last pixel is in the output FIFO
   * - ``sts_slice_busy``
     - out
     - 18
     - busy cycles of the last complete slice
   * - ``sts_row_low``
     - out
     - 12
     - lowest luma row read by the lane's last complete output row
   * - ``sts_row_low_valid``
     - out
     - 1
     - one-cycle pulse, ``sts_row_low`` is new
   * - ``tx_clk``, ``tx_data[14:0]``, ``tx_valid``
     - out
     - 1, 15, 1
     - the link, on the lane's south edge
   * - ``tx_afull``
     - in
     - 1
     - display FIFO almost full, asynchronous

Tile setup handshake
~~~~~~~~~~~~~~~~~~~~

The lane raises ``tile_req_valid`` with the tile origin and holds all three
until ``tile_rsp_valid``. It drops ``tile_req_valid`` in the next cycle and
holds it low for at least one cycle before the next request. The pose unit
serves the eight lanes in a fixed rotation and answers within 64 cycles.

Texel requests
~~~~~~~~~~~~~~

A request is sent in every cycle in which ``tex_req_valid`` is 1. The lane
may send one only while it holds a queue credit. It starts with
``TEX_QUEUE`` credits after reset, spends one for each request and regains
one for each ``tex_credit`` pulse. Quads return in request order, one
``tex_quad_valid`` cycle per request.

Link
~~~~

``tx_clk`` is high for two core cycles and low for two. The data and valid
change one core cycle after each ``tx_clk`` edge. At the rising edge of
``tx_clk`` the display samples ``tx_data`` as pixel bits 29:15 and
``tx_valid`` as pixel valid. At the falling edge it samples ``tx_data`` as
pixel bits 14:0 and ``tx_valid`` as the frame-start mark, which is 1 only for
the first pixel of a frame. A period whose valid is 0 carries no pixel. Once
the synchronized ``tx_afull`` is 1, the transmitter starts no new pixel. It
can send at most two pixels after ``tx_afull`` rises at the pin.

The display must drain the four links of an eye at one rate, so that the
lanes of an eye stay within one output row of each other. Rows can be
repeated for a lane that runs further ahead.

Resets
------

Each of the three reset pins asserts asynchronously and is released in each
domain through a two-stage synchronizer, so every domain leaves reset two or
three of its own cycles after the pin rises. No port accepts a transfer while
the logic behind it is in reset. The valid and ready outputs close at the
first edge of their own clock after the synchronized reset asserts, before the
logic behind them is cleared. The AHB-Lite port is the one exception that
AHB-Lite itself demands: it keeps ``ahb_hreadyout`` at 1 while idle and
inserts wait states for a transfer that arrives during the reset, which is
performed once the registers leave reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Set by
     - Seen at the ports during and after a reset of this pin alone
   * - ``core_rst_n``
     - 7.15 ns (10 core cycles)
     - the lane's reset sequence
     - every link drops ``tx_valid`` in its update cycle and stops ``tx_clk``
       low; ``tok_ready`` closes; a waiting ``axi_arvalid`` is kept until
       its handshake, an address can still be offered at the first
       ``noc_clk`` edge of the reset, and the beats of every burst whose
       address was offered up to that edge are taken and dropped; frames stop, and
       ``FRAMES`` and ``REPEATS`` restart from 0; tokens taken before the
       reset still count, so the decoder need not send them again; the next
       frame starts with the last committed set and fetches the frame of
       the newest token
   * - ``noc_rst_n``
     - 3 ns
     - the fetcher's crossings
     - ``tok_ready``, ``axi_arvalid`` and ``axi_rready`` close; reads that
       were outstanding are issued again once the noc side leaves reset;
       the decoder must then send the newest token of each stream again
   * - ``hrst_n``
     - 5 ns (two hclk periods)
     - the register and pose crossings
     - every register but ``CONFIG`` reads 0 and ``irq`` is low; a running
       frame ends and no other starts; pose samples are dropped until the
       hclk side leaves reset; the core keeps its committed set and pose

Pulses of all three pins together must each meet their own minimum. The
effect of each reset on every unit is given in the unit specifications
(Row fetcher, Lane pixel path, Pose unit, registers and frame control),
each in its section on resets.

Completion tokens
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - source row
   * - 19:12
     - reserved, 0
   * - 27:20
     - frame tag
   * - 28
     - plane (0 luma, 1 CbCr)
   * - 29
     - eye
   * - 31:30
     - reserved, 0

A token says that the row and every earlier row of the same frame, eye and
plane are complete in memory.

``tok_ready`` can stay 0 until ``tok_valid`` is 1, so the source must offer
a token without waiting for ``tok_ready``, and hold it until the handshake.
While fewer than three earlier tokens are still in the fetcher's token FIFO
(four entries), a token is taken at the latest at the second noc_clk edge
after ``tok_valid`` rises.

Registers
---------

The registers are 32 bits wide at word addresses on the AHB-Lite port. Writes
of other sizes and reads of unused addresses are accepted, reads return 0.
Bits outside the fields listed below read 0, and writes to them are ignored.
Every transfer takes one cycle (``ahb_hreadyout`` is 1) and answers OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``; bit 1 ``COMMIT`` (write 1, reads 1 until the set is
       taken; a write of 0 has no effect on a waiting commit)
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 a frame runs (1 from the lanes' start to the last lane's frame
       done, so 0 in the blanking of a frame whose fetch has started); bit 1
       a commit waits
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - bit 0 frame done; bit 1 a row was repeated
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - as ``IRQ_STATUS``; ``irq`` is the OR of enabled status bits
   * - 0x010
     - ``SRC_SIZE``
     - RW, shadow
     - bits 11:0 ``SRC_WIDTH``, bits 27:16 ``SRC_HEIGHT``
   * - 0x014
     - ``OUT_ROWS``
     - RW, shadow
     - bits 11:0, a multiple of 32
   * - 0x018
     - ``ROW_STRIDE``
     - RW, shadow
     - bits 15:0, bytes, a multiple of 16
   * - 0x01C
     - ``VBLANK``
     - RW, shadow
     - bits 19:0, core cycles from the start of a frame's fetch to the lanes' start
   * - 0x020, 0x024
     - ``LUMA_BASE0``
     - RW, shadow
     - bits 31:0, then 7:0 of bits 39:32
   * - 0x028, 0x02C
     - ``CHROMA_BASE0``
     - RW, shadow
     - as above
   * - 0x030, 0x034
     - ``LUMA_BASE1``
     - RW, shadow
     - as above
   * - 0x038, 0x03C
     - ``CHROMA_BASE1``
     - RW, shadow
     - as above
   * - 0x040
     - ``EYE_OFFSET``
     - RW, shadow
     - bits 15:0 eye 0, bits 31:16 eye 1, signed, 2^-4 pixel
   * - 0x044
     - ``FETCH``
     - RW, shadow
     - bits 5:0 reserve rows, bits 11:8 speculative rows ahead
   * - 0x080 to 0x09C
     - ``LANE_BUSY0`` to ``7``
     - RO
     - bits 17:0, busy cycles of the lane's last slice
   * - 0x0A0
     - ``REPEATS``
     - RO
     - rows substituted since a core reset in both eyes, each missing row
       of a substituted request counted once
   * - 0x0A4
     - ``FRAMES``
     - RO
     - frames completed since reset
   * - 0x0A8
     - ``CONFIG``
     - RO
     - bits 1:0 ``PIXELS``, output pixels per lane and cycle on cache hits
