Verification
============

The top-level testbench ``meaford_lsr_tb`` drives ``meaford_lsr`` (instance
``dut``) from its ports alone and checks every pixel that leaves the eight
links against the reference model. The model is written from the design
specification and the interface document and is bit-exact to the formulas of
the specification, section Arithmetic. The same testbench tests the lane
partition where it stands, as ``dut.u_lane0``, and it passes both in
Verilator and in the four-state simulator.

Reference model
---------------

``model/lsr_model.py`` computes the tile setup, the perspective divide, the
interpolation, the texel clamps, the bilinear filter and the order of pixels
on each lane. A source row that the decoder leaves incomplete is replaced by
its nearest complete neighbour in the order ``r - 1``, ``r + 1``, ``r - 2``,
``r + 2``, or reads as zero, and the model counts these substitutions per
request of two pixels as the cache does. Run ``python3 model/lsr_model.py``
for its self-test (31 checks).

The source image is a formula that the model and the testbench both compute.
Byte ``column`` of a row's pixel area is the top byte of a 32-bit hash of the
frame tag, the eye, the plane, the row and the column:

.. code-block:: none

   key  = tag<<24 ^ eye<<23 ^ plane<<22 ^ row<<11 ^ column[10:0]
   x    = key * 0x9E3779B1;  x ^= x >> 16
   x    = x * 0x85EBCA6B;    x ^= x >> 13
   byte = x >> 24

The frame tag enters every byte, so a row of an older frame never passes for
a new one.

Cases
~~~~~

``model/gen_cases.py`` writes one folder per case into ``tests/cases/``.
``case.hex`` holds the frames of the case and ``laneN.hex`` what lane N must
send: for each frame one signature per output row, then every pixel of the
first rows. A row signature folds the row's 960 pixels in order through the
same hash, starting from 0x811C9DC5, so every pixel is checked in order while
the files stay small (2.5 MB in all). Run ``python3 model/gen_cases.py
[CASE ...]`` after you change a case or the model; all cases take about a
minute.

.. list-table:: Words of one frame in ``case.hex`` (32 words per frame, after 16 of header)
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 3
     - ``SRC_SIZE``, ``OUT_ROWS``, ``ROW_STRIDE``, ``VBLANK``
   * - 4 to 11
     - luma and CbCr bases of eye 0 and eye 1, low word first
   * - 12, 13
     - ``EYE_OFFSET``, ``FETCH``
   * - 14, 15
     - frame tag, rows stored in full per lane
   * - 16, 17, 28, 29
     - incomplete rows: bit 31 valid, bit 30 stale, bit 29 eye, bit 28
       plane, bits 11:0 first row (the rest of the plane follows)
   * - 18, 19
     - memory layout (0 or 1), repeats that the model counts
   * - 20 to 27
     - pose sample of slice 0, then of later slices

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Source
     - Pose
     - Used by
   * - ``nominal``
     - 2,048 x 1,152
     - scale 0.533, roll 0.1 degrees, shift, small tilt
     - ``workload``, ``reset_*``
   * - ``warp``
     - 2,048 x 1,152, 64 output rows
     - roll 0.4 degrees, then three rows higher in slice 1
     - ``warp``
   * - ``crossbar``
     - 512 x 1,024
     - every lane of an eye in region 0
     - ``crossbar``
   * - ``shared``
     - 1,024 x 768
     - lanes 0 and 1 of each eye in region 0
     - ``shared``
   * - ``commit``
     - 2,048 x 1,152, two frames
     - new eye offsets, bases and a 2,304-byte stride in frame 1
     - ``commit``, ``reset_hclk``
   * - ``tokens``
     - 2,048 x 1,152
     - nominal, rows missing from four planes
     - ``tokens``

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - clocks
     - ``core_clk`` at ``+period_ns`` (0.714 ns), ``noc_clk`` at 1 ns,
       ``hclk`` at 2.5 ns, with unrelated phases
   * - ``lsr_tb_memory``
     - decoder, token source and AXI4 read slave: rows carry the 16-byte
       header with frame tag and row number, the decoder writes pixels
       before the header, ARREADY and RVALID stall at random, bursts return
       in order after a random latency, and a noc reset drops every burst
   * - AHB-Lite bus
     - one transfer at a time, wait states honoured, every answer OKAY;
       outside this slave's data phase HREADY is high, as the bus's default
       slave drives it
   * - pose source
     - ``pose_valid`` samples in hclk, back to back when a run asks
   * - ``lsr_tb_link`` (eight)
     - samples each link on both ``tx_clk`` edges, rebuilds the pixel and
       frame-start mark, compares every pixel and row signature in order,
       drives ``tx_afull`` at random times
   * - watchdog
     - ends a run that is not done after 200 us of simulated time

Inputs change and outputs are read on the falling edge of their clock, so no
simulator can order the testbench against the design's rising edges.

Monitors
~~~~~~~~

These checks run in every run from the first reset on, and any failure fails
the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``link_update_phase``
     - every change of ``tx_data`` or ``tx_valid`` falls on the core edge
       exactly one core period after a ``tx_clk`` edge; the check is timed on
       the pin events, so a pin that an asynchronous reset moves between
       edges fails it too
   * - ``link_clock_phase``, ``link_clock_stop``
     - ``tx_clk`` is high for exactly two core cycles and low for at least
       two
   * - ``port_noc_edge``, ``port_hclk_edge``
     - ``tok_ready``, ``axi_ar*``, ``axi_rready`` move only at a ``noc_clk``
       edge, and ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
       only at an ``hclk`` edge
   * - ports in reset
     - ``tok_ready`` and ``axi_arvalid`` low from the second ``noc_clk`` edge
       of a noc reset, ``tok_ready`` low from the fourth of a core reset,
       every link stopped with ``tx_clk`` and ``tx_valid`` low twelve core
       cycles into a core reset, and no token taken after the first edge of
       a reset
   * - AXI4
     - bursts of 1 or 16 beats of 16 bytes, INCR, aligned, inside one 4 KB
       page and inside a plane; address and length held while ARVALID waits,
       ARVALID never withdrawn
   * - unknown values
     - no control output unknown while no reset is asserted
   * - ``tx_afull``
     - at most two pixels start after ``tx_afull`` rises at the pin

The link checks were seen to fail on two broken copies of the lane: data
staged one phase late (``link_update_phase`` at the first pixel), and
``tx_valid`` gated by the ``core_rst_n`` pin (``link_update_phase``, pins
moving 0.2 ns after a ``tx_clk`` edge between core edges).

Runs
----

A run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line. Frames are checked row by row by
signature, and the rows stored in full pixel by pixel.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Checks
     - Passes when
   * - ``workload``
     - one 32-row slice of the nominal pose with every row resident, then
       an idle window with no tile in flight
     - every pixel, ``LANE_BUSY0`` to ``7``, ``REPEATS``, ``FRAMES``,
       ``STATUS``, the frame interrupt and its clear
     - all pixels match, no repeat, slowest lane within 18,432 busy cycles
   * - ``warp``
     - the largest supported roll over two slices with the decoder on
       time; a pose three rows higher for slice 1, sent in the last row of
       slice 0 after the fetcher has planned for the old one, as the last of
       three samples in three hclk cycles
     - 40 rows of every lane, ``REPEATS``
     - all pixels match, slice 1 uses the newest sample, no repeat
   * - ``crossbar``
     - a 512-pixel source, so the four lanes of an eye read the banks of one
       region; CbCr quads at column 8k+7, luma pairs across rows, rows
       filled while the lanes read them
     - 16 rows of every lane, ``REPEATS``
     - all pixels match, no repeat, no hang
   * - ``shared``
     - a 1,024-pixel source, lanes 0 and 1 of each eye in region 0 at full
       rate, ``tx_afull`` toggling on the links of eye 1
     - 12 rows of every lane, pixels started after ``tx_afull`` rises
     - all pixels match, at most two pixels after each rise
   * - ``commit``
     - a new set (eye offsets, bases, stride) written and committed in the
       middle of a slice
     - ``COMMIT`` and ``STATUS`` bits, both frames
     - the old set holds to the frame's end, the new one starts with the
       next frame
   * - ``tokens``
     - tokens that arrive while the frame runs, rows complete in memory
       without a token, rows that hold the previous frame's row and header,
       rows never written, tokens of the previous frame, the deadline
       repeat; a slow, stalling interconnect
     - every pixel against the model's substitutions, ``REPEATS``, the
       repeat interrupt
     - all pixels match, ``REPEATS`` as the model counts
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-frame at four link phases (0.2, 0.9, 1.4
       and 2.1 ns after a ``tx_clk`` edge), then once more while ARVALID
       waits with ARREADY low; a commit and a pose sample in the first
       hclk cycle after it
     - link stops after ``tx_valid`` drops, pins still, AXI4 address held,
       ``FRAMES`` restarts, the restarted frame
     - all pixels of the restarted frame match
   * - ``reset_noc``
     - ``noc_rst_n`` alone with bursts outstanding and the decoder running,
       a token in the first cycle after it
     - reads issued again, the frame goes on, ``REPEATS``
     - all pixels match, no repeat
   * - ``reset_hclk``
     - ``hrst_n`` alone twice in mid-frame, a write started inside the
       reset, a write and a pose sample in the first cycle after it
     - both writes performed, ``ENABLE`` cleared, the frame ends normally
       and no other starts
     - all pixels match, registers as the specification says
   * - ``reset_all``
     - every reset together at its minimum length from a random start, each
       reset alone at 10 offsets across the pose, commit and token
       transfers, every reset together at 8 offsets across a commit
     - ports closed in every reset, each commit taken, then a frame
     - all pixels match, no repeat

Resets are held for exactly their minimum length and released at a random
phase of every clock: 7.153 ns for ``core_rst_n`` (ten core cycles for the
lanes), 5.013 ns for ``hrst_n`` and ``noc_rst_n`` (two hclk periods for the
pose and register crossings, and one edge of every partner clock). After a
core reset alone the testbench clears ``ENABLE`` and sets it again once the
fetcher has refilled the ring, because a frame that starts on an empty ring
repeats or zeroes its first rows. The frames that restart after the first
four resets of ``reset_core`` run on an empty ring and are not checked.

How to run
----------

``signoff run signoff/meaford_lsr.toml --only design,bench`` builds the
testbench in Verilator and runs every entry of ``bench.plusargs`` in
``design.json``, adding ``+period_ns=0.714``. ``signoff/lsr_lane.toml`` runs
the same list for the lane. To run one case by hand, build with the file
list of ``design.json``, ``tb/models/fakeram_256x128.v`` and a model of the
kit's ``ICGx1`` clock gate cell:

.. code-block:: none

   verilator --binary --timing -Wno-fatal --top meaford_lsr_tb tb/models/fakeram_256x128.v \
       ICG_MODEL tb/lsr_tb_pkg.sv RTL_FILES tb/lsr_tb_memory.sv tb/lsr_tb_link.sv \
       tb/meaford_lsr_tb.sv
   obj_dir/Vmeaford_lsr_tb +test=workload +period_ns=0.714

The four-state simulator takes the same file list, and ``tools/README.rst``
says how it is started. ``+seed=N`` changes the interconnect's stalls and
the reset offsets, and ``+fill_wait_ns=N`` the longest wait for the fetcher
to go quiet before a frame is enabled.

Not covered
-----------

The testbench sees only the pins. The texel latency and the service bound of
a request inside the crossbar are checked by the cache's own tests and seen
here only as a link that never runs dry. Scan shift, the shift mode and P = 1
are not run by this testbench. A row that completes while a slice is already
reading it gives pixels that depend on the cycle of the fill, so rows here
either arrive before the lanes need them or stay missing for the whole
frame.
