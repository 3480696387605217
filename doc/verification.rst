Verification
============

The top-level testbench ``meaford_lsr_tb`` drives ``meaford_lsr`` (instance
``dut``) from its ports alone and checks every pixel that leaves the eight
links against the reference model. The model is written from the design
specification and the interface document and is bit-exact to the formulas of
the specification, section Arithmetic. The same testbench tests the lane
partition where it stands, as ``dut.u_lane0``. It runs in Verilator and in
the four-state simulator.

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
the files stay small (2.7 MB in all). Run ``python3 model/gen_cases.py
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
   * - 16, 17, 28 to 31
     - incomplete rows: bit 31 valid, bit 29 eye, bit 28 plane, bits 27:26
       kind (never written, previous frame, header of another frame), bits
       23:12 count (0 for the rest of the plane), bits 11:0 first row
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
   * - ``workload``
     - 2,048 x 1,152, 64 output rows
     - scale 0.533, roll 0.1 degrees, shift, small tilt
     - ``workload``
   * - ``nominal``
     - 2,048 x 1,152
     - as ``workload``
     - ``reset_*``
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
     - ``commit``
   * - ``tokens``
     - 2,048 x 1,152
     - nominal, incomplete rows in every plane
     - ``tokens``
   * - ``fetch``
     - 2,048 x 1,152
     - nominal, 15 speculative rows
     - ``fetch``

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
     - ends a run that is not done after 300 us of simulated time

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
     - bursts of at most 16 beats of 16 bytes, INCR, aligned, inside one
       4 KB page, inside a plane and a row, a header read of one beat, at
       most 16 bursts outstanding; address and length held while ARVALID
       waits, ARVALID never withdrawn
   * - unknown values
     - no control output unknown while no reset is asserted (seen in the
       four-state simulator)
   * - ``tx_afull``
     - at most two pixels start after ``tx_afull`` rises at the pin

Runs
----

A run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line. Frames are checked row by row by signature,
and the rows stored in full pixel by pixel.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Checks
     - Passes when
   * - ``workload``
     - two 32-row slices of the nominal pose with the decoder ahead, so
       every row of slice 1 is resident before the lanes reach it; an idle
       window with no tile in flight; in slice 0, ``hrst_n`` alone twice at
       its minimum length, with a write started inside the reset and a write
       and a pose sample in the first hclk cycle after it
     - every pixel, ``LANE_BUSY0`` to ``7`` after each slice, ``REPEATS``,
       ``FRAMES``, ``STATUS``, both writes, ``ENABLE`` cleared by the reset,
       the frame interrupt and its clear
     - all pixels match, no repeat, slowest lane of slice 1 within 18,432
       busy cycles, the frame ends normally and no other starts
   * - ``warp``
     - a 0.4 degree roll over two slices with the decoder on time; a pose
       three rows higher for slice 1, sent early in the last row of slice 0,
       after the fetcher has retired rows for the old pose, as the last of
       three samples in three hclk cycles
     - 36 rows of every lane, ``REPEATS``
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
     - a new set (eye offsets, bases, a 2,304-byte stride that cuts bursts
       at 4 KB boundaries) written and committed in the middle of a slice;
       the next frame's tokens during this one; reads of this frame still in
       flight at the next frame start
     - ``COMMIT`` and ``STATUS`` bits, every row of frame 0 and the first
       rows of frame 1
     - the old set holds to the frame's end, the new one starts with the
       next frame
   * - ``tokens``
     - tokens that arrive while the frame runs, rows complete in memory
       without a token, rows that still hold the previous frame, rows never
       written, rows whose header names another frame, tokens of the
       previous frame, the deadline repeat; a slow, stalling interconnect
     - every pixel against the model's substitutions, ``REPEATS``, the
       repeat interrupt
     - all pixels match, ``REPEATS`` as the model counts
   * - ``fetch``
     - the counterexamples of the fetch protocol models: up to 15
       speculative header reads against the job queue, stale rows that the
       decoder completes, with their token, while their speculative header
       is on its way back, tokens one row at a time against allocations
     - 12 rows of every lane, ``REPEATS``, races seen
     - all pixels match, no repeat
   * - ``reset_core``
     - ``core_rst_n`` alone while ARVALID waits with ARREADY low, then at
       four link phases (0.2, 0.9, 1.4 and 2.1 ns after a ``tx_clk`` edge)
       while pixels flow; a commit and a pose sample in the first hclk cycle
       after the last one
     - AXI4 address held and its burst drained, links stopped after
       ``tx_valid`` drops, ``FRAMES`` and ``REPEATS`` restart, the frame
       that follows
     - all pixels of that frame match
   * - ``reset_noc``
     - ``noc_rst_n`` alone with bursts outstanding and the decoder running,
       a token in the first cycle after it
     - reads issued again, the frame goes on, ``REPEATS``
     - all pixels match, no repeat
   * - ``reset_all``
     - every reset together at its minimum length from a random start, each
       reset alone at 10 offsets across the pose, commit and token
       transfers, every reset together at 8 offsets across a commit
     - ports closed in every reset, each commit taken, then a frame
     - all pixels match, no repeat

The table below maps the cases of the review and of the fetcher
specification onto the runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - crossbar: CbCr straddle at 8k+7, luma row crossing, four lanes on
       one bank, a fill during these
     - ``crossbar`` (all four), ``shared`` and ``warp`` (straddles and
       crossings)
   * - 1,024-pixel source with two lanes in one region
     - ``shared``
   * - pose change of a few rows between slices
     - ``warp``
   * - core reset while ARVALID waits with ARREADY low
     - ``reset_core``
   * - link phase during a core reset
     - ``reset_core`` and ``link_update_phase`` in every run
   * - header job credit, token race, stage bypass, pointer lock
     - ``fetch``
   * - discard count with the waiting address
     - ``reset_core``
   * - decoder early, speculative hit, stale header, missing row, bad header
     - ``workload``, ``tokens``
   * - largest roll, pose jump
     - ``warp`` (0.4 degrees, three rows, reserve 4)
   * - noc reset, first access after a reset
     - ``reset_noc``, ``reset_all``
   * - frame start with reads in flight, 4 KB boundary
     - ``commit``

Resets are held for exactly their minimum length and released at a random
phase of every clock: 7.153 ns for ``core_rst_n`` (ten core cycles for the
lanes), 5.013 ns for ``hrst_n`` (two hclk periods for the pose and register
crossings) and 3.013 ns for ``noc_rst_n`` (the fetcher's 3 ns). After a core
reset alone the testbench clears ``ENABLE``, sends the newest tokens again
and sets ``ENABLE`` once the ring is refilled, because the fetcher forgets its
tokens and a frame that starts without them reads nothing. The frames that
restart after the resets of ``reset_core`` before the last one are not
checked.

Results
-------

The runs below were made in Verilator through the sign-off command and in
the four-state simulator, on the RTL of commit 34476b8 with the row-strip
cache changes that follow it.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Verilator
     - Result
   * - ``workload``
     - 186 us
     - 7.7 s
     - fails: output row 0 of every lane, ``REPEATS`` 3,824
   * - ``warp``
     - 104 us
     - 4.1 s
     - fails: output row 0 of every lane and row 1 of lanes 2, 3, 6 and 7,
       ``REPEATS`` 12,383
   * - ``crossbar``
     - 46 us
     - 2.0 s
     - fails: output row 0 of every lane, ``REPEATS`` 1,347
   * - ``shared``
     - 42 us
     - 1.4 s
     - fails: output row 0 of every lane, ``REPEATS`` 1,785
   * - ``commit``
     - 111 us
     - 4.0 s
     - fails: output row 0 of both frames, ``REPEATS`` 8,360
   * - ``tokens``
     - 126 us
     - 6.7 s
     - fails: output row 0 of every lane, ``REPEATS`` 61,892 against the
       model's 56,997
   * - ``fetch``
     - 37 us
     - 2.0 s
     - fails: output row 0 of every lane, ``REPEATS`` 5,792
   * - ``reset_core``
     - 23 us
     - 1.6 s
     - fails: output row 0 of the first frame and of the checked one
   * - ``reset_noc``
     - 36 us
     - 2.0 s
     - fails: output row 0 of every lane, ``REPEATS`` 4,001
   * - ``reset_all``
     - 15 us
     - 1.0 s
     - fails: output row 0 of every lane, ``REPEATS`` 3,824

The runs took 32.4 s together (36.2 s under the lane's configuration). Every failure is the same fault: the fetcher
starts reading a frame at ``frame_go``, while the lanes ask for slice 0's
first rows about 40 cycles later, so the first output row of every frame is
served from substitutes or zeros (the first wrong pixel is lane 0, column 0
at 1,340.5 ns in ``workload``) although every row and token was in memory
1.2 us before ``ENABLE``. This breaks the review's own test, a workload with
the decoder on time repeating no row. Every other row of every run matches
the model, and no monitor fired. Slice 1 of ``workload`` took 15,380 busy
cycles in its slowest lane (lane 5), against 18,432, and slice 0 took 19,259
because of the substitutions.

The four-state simulator, started from unknown values, gives the same
failures and no unknown control output after reset, and 15,376 busy cycles
for slice 1.

Two broken copies of the lane were run to see the link checks fail: data
staged one phase late failed ``link_update_phase`` at its first pixel, and
``tx_valid`` gated by the ``core_rst_n`` pin failed it 0.2 ns after a
``tx_clk`` edge, between core edges.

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
to go quiet before a frame is enabled. The runs take about 32 s together in
Verilator and each under 10 s.

Not covered
-----------

The testbench sees only the pins. The texel latency and the service bound of
a request inside the crossbar are checked by the cache's own tests and seen
here only as a link that never runs dry. Scan shift, the shift mode and P = 1
are not run by this testbench. The largest roll of the fetcher's warp table
(0.50 degrees at 2,048 pixels) is not run, only 0.4 degrees, and a token that
arrives after the lanes have passed its row is not run. A row that completes while a slice is already
reading it gives pixels that depend on the cycle of the fill, so rows here
either arrive before the lanes need them or stay missing for the whole
frame.
