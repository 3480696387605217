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
request as the cache does, once for requests of one pixel and once for
requests of two. Run ``python3 model/lsr_model.py``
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
the files stay small (3.1 MB in all). Run ``python3 model/gen_cases.py
[CASE ...]`` after you change a case or the model; all cases take about a
minute.

.. list-table:: Words of one frame in ``case.hex`` (40 words per frame, after 16 of header)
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
   * - 18
     - memory layout (0 or 1)
   * - 20 to 27
     - pose sample of slice 0, then of later slices
   * - 32, 33
     - repeats that the model counts at P = 1 and at P = 2
   * - 34, 35
     - output rows in the table of each lane's lowest luma row, and the
       table's first word in ``case.hex`` (lane by lane, row by row)

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Source
     - Pose
     - Used by
   * - ``workload``
     - 2,048 x 1,152
     - scale 0.533, roll 0.1 degrees, shift, small tilt
     - ``workload``
   * - ``nominal``
     - 2,048 x 1,152, two frames
     - as ``workload``, then the cleared sample (all coefficients 0) in
       frame 1
     - ``reset_*``
   * - ``warp``
     - 2,048 x 1,152, 64 output rows
     - roll -0.5 degrees, so the east lanes read the lowest rows, then four
       rows (the fetch reserve) higher in slice 1
     - ``warp``
   * - ``crossbar``
     - 512 x 1,024
     - every lane of an eye in region 0, the first rows clamped to the top
       of the source
     - ``crossbar``
   * - ``crossbar_gaps``
     - 510 x 32
     - h0 = -16384, h2 = 27936, h3 = -1024, h5 = 596, both eye offsets
       27936; lanes 0 to 2 of each eye read the clamped east column, lane 0
       moves up through every row in each output row, and lane 3 crosses
       the source westward at the same time
     - ``crossbar_gaps``
   * - ``shared``
     - 1,024 x 24
     - lanes 0 and 1 of each eye in region 0, most pixels clamped to the
       bottom rows
     - ``shared``
   * - ``deep``
     - 256 x 1,152
     - 1.99 source rows per output row from row 28, every lane of an eye in
       region 0; CbCr row 23 has a bad header in both eyes
     - ``deep``
   * - ``commit``
     - 2,048 x 1,152, two frames
     - new eye offsets, bases and a 2,304-byte stride in frame 1, whose pose
       starts every lane on the quarters that it read last in frame 0
     - ``commit``
   * - ``tokens``
     - 2,048 x 1,152
     - nominal; eye 0 has a bad luma row 19 and stale CbCr rows from 11 on,
       eye 1 has luma rows never written from 20 on and a bad CbCr row 10
     - ``tokens``
   * - ``fetch``
     - 2,048 x 1,152, then 64 x 1,152
     - nominal, 15 speculative rows; in frame 1 source rows from 520 at two
       per output row, rising by two along each lane
     - ``fetch``
   * - ``full_rate``
     - 1,024 x 64
     - the source scaled over the eye, half a source row per output row
     - ``full_rate``
   * - ``first_rows``
     - 1,024 x 512
     - h0 = 4267, h2 = 32, h3 = 13, h4 = 8192, h5 = 5312, so output row 0
       reads source rows 332 to 336, far above the ring's first 32 rows
     - ``first_rows``
   * - ``reset_tokens``
     - 512 x 64
     - the source scaled over the eye, one source row per output row
     - ``reset_tokens``
   * - ``late_rows``
     - 512 x 96
     - 0.9 source rows per output row
     - ``late_rows``

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - clocks
     - ``core_clk`` at ``+period_ns`` (0.714 ns), ``noc_clk`` at 1 ns,
       ``hclk`` at 2.5 ns, with unrelated phases
   * - reset pins
     - all three pulled low at 0.1 ns, before the first clock edge, so that
       every asynchronous clear acts at once, as at power-up
   * - ``lsr_tb_memory``
     - decoder, token source and AXI4 read slave: rows carry the 16-byte
       header with frame tag and row number, the decoder writes pixels
       before the header, ARREADY and RVALID stall at random, bursts return
       in order after a random latency, and a noc reset drops every burst;
       while a run asks, it fails a luma pixel burst above the window top
       that the bench sets for the eye
   * - AHB-Lite bus
     - one transfer at a time, wait states honoured, every answer OKAY;
       outside this slave's data phase HREADY is high, as the bus's default
       slave drives it
   * - pose source
     - ``pose_valid`` samples in hclk, back to back when a run asks
   * - ``lsr_tb_link`` (eight)
     - samples each link on both ``tx_clk`` edges, rebuilds the pixel and
       frame-start mark, compares every pixel and row signature in order,
       counts the pixels since the last frame start, drives ``tx_afull`` at
       random times or holds it high, and can hold its link at a set pixel
       count and then let out one pixel at a time
   * - watchdog
     - ends the run when a test is not done 300 us of simulated time after
       it started (600 us for ``full_rate``)
   * - ``CONFIG``
     - read after the first reset; P sets the throughput goal and picks the
       repeat count of each case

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
     - ``axi_arvalid`` low from the first ``noc_clk`` edge of a noc reset,
       also at power-up (judged by the memory model), ``tok_ready`` low from
       the second edge of a noc reset and from the fourth of a core reset,
       every link stopped with ``tx_clk`` and ``tx_valid`` low twelve core
       cycles into a core reset, and no token taken after the first edge of
       a noc reset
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
   * - luma window, where a run sets it
     - no luma row is read more than 31 rows above the highest retire bound
       that the links allow: a lane's requests lead its link by at most 64
       pixels and the pixel on the pins, so an output row that needs more
       requests than the link has taken plus 66 is not complete, and the
       bound is at most the least lowest row of these rows over the eye's
       lanes, less the reserve

Runs
----

A run is one simulation. ``+test=`` takes one test or a comma-separated
list of tests, which run in order. Each test after the first starts from a
cleared testbench and resets the design itself. ``power_up``,
``crossbar_gaps``, ``first_rows``, ``reset_tokens``, ``late_rows`` and
``full_rate`` each print a ``PASS`` or ``FAIL`` line with their figures. The
run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, which counts
the faults of all its tests. The sign-off command runs the twelve entries of
``bench.plusargs`` in ``design.json``, the most that it takes. The options
``+verilator+rand+reset+2 +verilator+seed+N`` start the design from the
simulator's random state with seed N.

.. list-table::
   :header-rows: 1

   * - Tests of the run
     - Options
   * - ``workload``
     - none
   * - ``warp``
     - none
   * - ``power_up,crossbar,crossbar_gaps``
     - random state, seed 4
   * - ``power_up,shared``
     - random state, seed 11
   * - ``power_up,deep``
     - random state, seed 15
   * - ``commit``
     - none
   * - ``tokens,late_rows``
     - none
   * - ``fetch,first_rows``
     - none
   * - ``reset_core,reset_tokens``
     - none
   * - ``reset_noc``
     - none
   * - ``reset_hclk``
     - none
   * - ``reset_all``
     - random state, seed 7

Frames are checked row by row by signature, and the rows stored in full
pixel by pixel. Every test except ``power_up`` reads ``CONFIG`` before it
enables a frame. The throughput goal is 15,360 busy cycles at P = 2, scaled
by 2/P, plus 20% for bank conflicts: 36,864 at P = 1 and 18,432 at P = 2.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
     - Checks
     - Passes when
   * - ``workload``
     - one 32-row slice of the nominal pose with the decoder ahead, so every
       row is resident before the lanes reach it; ``ENABLE`` cleared late in
       the frame; every link held 67 pixels before the slice end and each
       lane then let out one pixel at a time; an idle window with no tile in
       flight
     - every pixel, ``LANE_BUSY0`` to ``7`` in every hclk cycle around each
       lane's slice end (see Slice reports), ``REPEATS``, ``FRAMES``,
       ``STATUS``, the frame interrupt and its clear, ``FRAMES`` and
       ``LANE_BUSY7`` again after an ``hrst_n`` that follows the idle window
     - all pixels match, no repeat, no slice count shown before the slice
       can have ended, slowest lane within the goal, between one busy cycle
       per request and 3% more (conflicts are rare at this pose), the frame
       ends normally and no other starts
   * - ``warp``
     - the largest roll of the warp range (0.5 degrees at 2,048 pixels) with
       the decoder a few rows ahead; a pose four rows (the fetch reserve)
       higher for slice 1, sent after the fetcher has retired rows behind
       the lanes and refilled their slots with rows of slice 1 under the old
       pose, and before slice 1's first tile latches it, as the last of three
       samples in three hclk cycles
     - 34 rows of every lane, that the ring has moved on (rows above 31
       read) before the jump, ``REPEATS``, ``LANE_BUSY0`` to ``7`` while
       slice 1 runs
     - all pixels match, slice 1 uses the newest sample, no repeat, every
       lane's count of slice 0 at least one busy cycle per request
   * - ``crossbar``
     - a 512-pixel source, so the four lanes of an eye read the banks of one
       region; CbCr quads at column 8k+7, luma pairs across rows, rows
       filled while the lanes read them
     - 16 rows of every lane, ``REPEATS``
     - all pixels match, no repeat, no hang
   * - ``crossbar_gaps``
     - requests split in two parts with a cycle between them; lane 0 of
       each eye reads every CbCr row that it enters in two parts, and lane 3
       reads a new quarter of both CbCr banks every four pixels, so it is
       now and then granted between them and lane 0's luma quad is held
       over that cycle
     - 16 rows of every lane, ``REPEATS``
     - all pixels match, ``REPEATS`` 0
   * - ``shared``
     - a 1,024-pixel source, lanes 0 and 1 of each eye in region 0 at full
       rate, a 24-row source that clamps most pixels to its bottom rows,
       ``tx_afull`` toggling on every link
     - 12 rows of every lane, pixels started after ``tx_afull`` rises
     - all pixels match, at most two pixels after each rise
   * - ``deep``
     - a ring that holds CbCr rows 22 and 33 in slots 6 and 1 when the lanes
       reach the bad CbCr row 23 in output row 9, so the substitution search
       compares row bits above the slot number that differ between slots
     - 11 rows of every lane, ``REPEATS``
     - all pixels match, ``REPEATS`` as the model counts for P
   * - ``commit``
     - a new set (eye offsets, bases, a 2,304-byte stride that cuts bursts
       at 4 KB boundaries) written and committed in the middle of a slice;
       the next frame's tokens during this one; reads of this frame still in
       flight at the next frame start; frame 1 starts every lane on the
       quarters that it held at the end of frame 0, which the fill of frame
       1 must drop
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
     - all pixels match, ``REPEATS`` as the model counts for P
   * - ``fetch``
     - the counterexamples of the fetch protocol models: up to 15
       speculative header reads against the job queue, stale rows (luma 6
       to 9 and their CbCr rows) that the decoder completes, with their
       token, while their speculative header is on its way back, tokens one
       row at a time against allocations; then a core reset and frame 1,
       whose rows rise along each lane, so that lane 1's first pixels read
       the lowest row of lanes 1 to 3, with lanes 1 to 3 stopped by
       ``tx_afull`` after output row 0 while lane 0 runs two rows on
     - 8 rows of every lane, which read the stale rows, ``REPEATS``, races
       seen; in frame 1 the luma window and the highest luma row read
       (frame 1 starts on an empty ring, so its pixels are not checked)
     - all pixels match, no repeat, no luma read above the window top, and
       eye 0 reads up to it (548)
   * - ``reset_core``
     - ``core_rst_n`` alone while the frame's first read address waits with
       ARREADY held low in the blanking, then at four link phases (0.2, 0.9,
       1.4 and 2.1 ns after a ``tx_clk`` edge) while pixels flow; a commit
       and a pose sample in the first hclk cycle after the last one
     - AXI4 address held over the reset and taken after it, links stopped
       after ``tx_valid`` drops, ``FRAMES`` and ``REPEATS`` restart, the
       pixels of every frame that restarts
     - all pixels match, which also shows that the held burst was drained
   * - ``reset_noc``
     - ``noc_rst_n`` alone with bursts outstanding and the decoder a few
       rows ahead of the lanes, the newest token in the first cycle after it
     - reads issued again and used by the checked rows, ``REPEATS``
     - all pixels match, no repeat
   * - ``reset_hclk``
     - ``hrst_n`` alone twice in a frame at its minimum length, with a write
       started inside the first and a write and a pose sample in the first
       hclk cycle after the second; a core reset that ends the frame; a
       commit, a pose and an ``hrst_n`` while idle, then ``ENABLE`` alone;
       ``hrst_n`` then ``core_rst_n`` with no pose between, then a commit
       and a frame
     - both writes, registers and ``ENABLE`` cleared, ``CONFIG`` (also
       after a write to it), unused addresses, the frame still running, no
       frame started while ``ENABLE`` is clear, the frame after the idle
       reset, the frame with the cleared sample
     - all pixels match: the core keeps its set and sample over an hclk
       reset, and has no sample after a core reset that follows one
   * - ``reset_all``
     - every reset together at its minimum length from a random start, each
       reset alone at 10 offsets across the pose, commit and token
       transfers, every reset together at 8 offsets across a commit
     - ports closed in every reset, each commit taken, then a frame
     - all pixels match, no repeat
   * - ``power_up``
     - every reset pin low from 0.1 ns, before the first clock edge, with
       the design in the simulator's random state; the first test of its
       run, which leaves the resets low for the next
     - ``axi_arvalid`` after each of the first eight ``noc_clk`` edges
     - ``axi_arvalid`` is 0 from the first edge on
   * - ``first_rows``
     - the ``first_rows`` view, whose output row 0 reads source rows 332 to
       336, with every row and token in memory before the commit, so the
       blanking must fetch those rows
     - the first 8 output rows of every lane, ``REPEATS``
     - all pixels match, ``REPEATS`` 0
   * - ``reset_tokens``
     - every row and token taken before the commit and ``ENABLE`` left set;
       ``core_rst_n`` alone for 10 to 17 core cycles after three output rows
       of frame 0, and no token after it
     - the first 8 output rows of the frame that follows, ``REPEATS``, no
       token sent after the reset
     - all pixels match, ``REPEATS`` 0, so the tokens taken before the reset
       still count
   * - ``late_rows``
     - the decoder behind the lanes: a luma row every 5 us and a CbCr row
       every 10 us, each with its token, and the frame enabled once the
       first token of each stream has been taken
     - the time that each link takes from the slice's first pixel to its
       last, ``REPEATS``
     - every link carries the slice's 30,720 pixels within 92,000 ns, so at
       most 1,493 of its periods of 2.856 ns are empty, and ``REPEATS`` is
       above 0; which pixels each row gets depends on the timing of the
       fill, so the pixels are not checked
   * - ``full_rate``
     - a top and lanes built at P = 2 (see How to run), one frame of the
       ``full_rate`` case with every row and token in memory before the
       commit
     - ``CONFIG``, every pixel, ``REPEATS``, ``IRQ_STATUS`` bit 1,
       ``LANE_BUSY0`` to ``7``, link periods without a pixel inside the
       frame
     - P is 2, all pixels match, ``REPEATS`` 0, ``IRQ_STATUS`` bit 1 clear,
       slowest lane within 18,432 busy cycles, a pixel in every link period

The table below maps the cases of the review and of the fetcher
specification onto the tests.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
   * - crossbar: CbCr straddle at 8k+7, luma row crossing, four lanes on
       one bank, a fill during these
     - ``crossbar`` (all four), ``shared`` and ``warp`` (straddles and
       crossings)
   * - 1,024-pixel source with two lanes in one region
     - ``shared``
   * - largest roll with the decoder on time, pose jump of the reserve
       between a slice's retirement and its tiles' pose latch
     - ``warp``
   * - core reset while ARVALID waits with ARREADY low
     - ``reset_core``
   * - link phase during a core reset
     - ``reset_core`` and ``link_update_phase`` in every run
   * - header job credit, token race, stage bypass, pointer lock
     - ``fetch``
   * - discard count with the waiting address
     - ``reset_core``
   * - core reset alone with no token after it
     - ``reset_tokens``
   * - start from a random state
     - the three runs that start with ``power_up``, and ``reset_all``
   * - decoder early, speculative hit, stale header, missing row, bad header
     - ``workload``, ``tokens``
   * - noc reset, first access after a reset
     - ``reset_noc``, ``reset_hclk``, ``reset_all``
   * - frame start with reads in flight, 4 KB boundary
     - ``commit``
   * - retire bound held by one lane while another runs ahead
     - ``fetch``

The hold multicycle path of the link rests on ``link_update_phase``: it
fails any change of ``tx_data`` or ``tx_valid`` that is not at the core edge
one core period after a ``tx_clk`` edge, in every run and across every
reset.

Resets are held for exactly their minimum length and released at a random
phase of every clock: 7.153 ns for ``core_rst_n`` (ten core cycles for the
lanes), 5.013 ns for ``hrst_n`` (two hclk periods for the pose and register
crossings) and 3.013 ns for ``noc_rst_n`` (the fetcher's 3 ns).
``reset_core`` clears ``ENABLE`` before each reset, and after it sends the
newest tokens again and then sets ``ENABLE``. The restarted frame fills the
ring during its blanking and is checked until the next reset cuts it.
``reset_tokens`` shows that the tokens taken before a core reset still
count. It leaves ``ENABLE`` set, holds ``core_rst_n`` for 10 to 17 core
cycles and sends no token after it.

Each case in the table below sets ``VBLANK`` to at least one and a half
times the least value with which its run was seen to pass, found with
``+vblank``:

.. list-table::
   :header-rows: 1

   * - Case
     - ``VBLANK``
     - Failed at
     - Passed at
   * - nominal pose (``workload``, ``nominal``, ``crossbar``, ``commit``
       frame 0)
     - 8,000
     - 3,000
     - 4,500
   * - ``shared``
     - 12,000
     - 6,000
     - 8,000
   * - ``deep``
     - 4,000
     - 2,000
     - 2,500
   * - ``tokens``
     - 10,000
     - 4,500
     - 6,000
   * - ``fetch``
     - 12,000
     - 4,000
     - 6,000
   * - ``warp``
     - 24,000
     - 14,000
     - 16,000
   * - ``commit`` frame 1
     - 24,000
     - 14,000
     - 16,000

Slice reports
~~~~~~~~~~~~~

``workload`` checks when each ``LANE_BUSY`` register takes the count of its
slice. A lane's count is final one cycle after its last request, but the
lane raises ``sts_slice_done`` only 12 edges after that request leaves its
port register, and the status sender samples the counts at least two cycles
after the pulse. A status transfer that starts for any other reason would
carry the count at least 12 cycles early, so the run makes sure that nothing
else starts one and times the reads.

Every link is held by ``tx_afull`` 67 pixels before the slice end, and the
lanes are left to settle for 500 ns. The output credits of a held lane
cover only the 64 pixels after the held one, so it stops short of its last
request, with its burst closed and 33 to 64 pixels in its FIFO. The lanes
are then let out one at a time, one pixel at a time: ``tx_afull`` falls just
after a falling edge of ``tx_clk`` and rises just after the next, so exactly
one pop decision sees it low. After each pop the run waits 100 ns, and
``LANE_BUSY`` of that lane is read in every hclk cycle with its address held
on the bus.

The burst reopens at the pop that leaves 32 pixels in the FIFO, so at that
pop the lane has issued the popped count plus 32 and needs a cycle for each
further beat. A read may show the new count no earlier than the data phase
that starts at

.. code-block:: none

   pop + (beats - 1 + 14) core cycles + 3 hclk periods

where the pop is the last one before the read, ``beats`` is the rest of the
slice after the popped count plus 32, in beats of P pixels, the 14 cycles are
the 12 edges to the pulse and the two to the sample, and the three hclk
periods are the two-stage synchronizer in front of the hclk copy and the
``ahb_hrdata`` register. The whole way from a pop to the read is shorter
than 100 ns, so a new count always belongs to the last pop. No other lane
moves and no other status changes meanwhile.

On commit ``f355aef`` every lane shows its count 4.0 to 4.9 ns after this
bound in Verilator, and 2.9 to 5.6 ns after it in a ``workload`` run of the
four-state simulator. Two broken copies of the RTL, built outside the repository, failed
the run on all eight lanes, 0.3 to 5.8 ns early: one with lane 6's slice
pulse inverted, and one whose status sender holds the running state at 0.
Both send the status back to back, and the first reported:

.. code-block:: none

   ERROR: 97476.130 ns LANE_BUSY0 shows 30824 from the hclk edge at 97472.080 ns, before its slice can end (97477.425 ns)

Results
-------

The runs below were made in Verilator through the sign-off command at P = 1
(``--only lock,design,bench,coverage,mutants``), on the RTL of run 41 with
the testbench of commit 82f2a8c, beside other jobs. They were not repeated
in the four-state simulator. The sign-off command timed the twelve runs at
49 s together, over the 40 s at which it notes that its gate-level and
mutant runs slow down.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Verilator
     - Result
   * - ``workload``
     - 118 us
     - 4.9 s
     - passes, slowest lane 30,892 busy cycles against 36,864
   * - ``warp``
     - 108 us
     - 6.4 s
     - passes
   * - ``power_up,crossbar,crossbar_gaps``, seed 4
     - 86 us
     - 3.3 s
     - passes, ``axi_arvalid`` low from the first edge in reset, 0 wrong pixels in ``crossbar_gaps``
   * - ``power_up,shared``, seed 11
     - 42 us
     - 1.5 s
     - passes
   * - ``power_up,deep``, seed 15
     - 39 us
     - 2.3 s
     - passes
   * - ``commit``
     - 114 us
     - 5.9 s
     - passes
   * - ``tokens,late_rows``
     - 189 us
     - 12.2 s
     - passes, slowest link (lane 5) 87.7 us for the slice against 92 us, no empty period
   * - ``fetch,first_rows``
     - 81 us
     - 3.0 s
     - passes, 0 wrong pixels in the first 8 output rows
   * - ``reset_core,reset_tokens``
     - 81 us
     - 3.8 s
     - passes, 0 wrong pixels in the frame after a 10-cycle core reset
   * - ``reset_noc``
     - 39 us
     - 2.2 s
     - passes
   * - ``reset_hclk``
     - 50 us
     - 2.0 s
     - passes
   * - ``reset_all``, seed 7
     - 25 us
     - 1.4 s
     - passes

With the sixth pipeline cycle of the row-strip cache (Row-strip cache and
crossbar, Pipeline) the slowest lane in ``workload`` takes 30,892 busy
cycles, 33 more than before. They come from the six credits, which leave no
spare cycle for a split request or a bank conflict.

Mutants
~~~~~~~

``signoff run signoff/meaford_lsr.toml --only lock,design,bench,coverage,mutants``
draws 30 mutants over all modules and 20 more in control logic. The draw is
seeded, so a run on the same RTL draws the same mutants. On the RTL of run
41 with the testbench of commit 82f2a8c the check catches 26 of 30 over all
modules (bar 26, one mutant proved equivalent and one set aside by rule)
and 16 of 20 in control logic (bar 14), in 2,633 s. The testbench before
``crossbar_gaps`` caught 25 of 30, since no run split a request of lane 4
with an odd number of idle cycles between its parts.

The survivors of the control draw are the fetch table's returned flag
without its reset, entry 33 of the table written in every cycle that stage
2 holds it, a held pair relation of the head in lane 4's
``row_cache_lane``, and lane 4's kept substitution result never reused
(``head_memo`` held at 0 after the engine loads it), which sends the
request to the engine again for the same result. The table below gives
the reason for each survivor of the draw over all modules, and for the
mutant that the proof found equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - ``lsr_endpoint_fifo`` of lane 0 writes slot 3 whenever three entries
       are kept, with or without a push
     - It changes no output, although the proof ends undecided. Slot 3
       holds an entry only while the FIFO holds four. With three entries
       kept and no push the count falls to three, so the written slot is
       empty and is written again by the push that fills it. With four
       entries and a pop, slot 2 takes the old slot 3 at the same edge.
   * - ``row_cache_step`` of lane 1 in eye 0 holds bit 2 of a need's defer
       index at 0 (``u_step_new``)
     - Proved equivalent. The drawn index belongs to a luma need, for
       which ``PLANE*4`` is 0 and the index is 1 or 3, so its bit 2 is
       always 0.
   * - ``row_fetch_noc`` holds bit 0 of the read data FIFO's free count at
       0
     - ``axi_rready`` then rises a beat later when one entry frees, so the
       interconnect waits a cycle more. Every beat is still taken in order,
       and the interface gives no bound on ``axi_rready`` that the pins can
       check.
   * - ``row_fetch_fill`` does not forget its state on the retimed noc
       reset (``~link_rst_n`` held at 0 in ``forget``)
     - No input can expose it. The fill port forgets at the next frame
       start too, and a kept row end reaches the fetch table only after the
       noc reset has freed the slot, where a row end changes only a slot in
       ``PIXL`` or ``SKIP``. A freed slot returns to ``PIXL`` only after a
       header read through both crossings and the interconnect, which takes
       longer.
   * - ``row_cache`` of eye 0 counts the cache as working when no lane has
       a head request (``|busy`` inverted in ``work``)
     - The cache's gates then stay open and its arbiter's head steps in
       idle cycles, where the specification (Row-strip cache and crossbar,
       Arbitration) keeps it in place. Such a step changes only the
       priority order that the next requests meet, and pixels and their
       order are unchanged. The testbench sees only the pins, because the
       sign-off command fails a bench that reaches inside the design, so it
       cannot time requests at the lane ports. The cache's unit bench fails
       on this mutant at once.

A copy of the RTL in which ``xbar_return`` of lane 4 inverts luma quad bit
25 in every idle cycle, the mutant that ``crossbar_gaps`` was written for,
passes every other run and fails ``crossbar_gaps`` with 11 wrong pixels
when that test runs alone, and with 8 in the seed 4 run. A copy that
reported the split requests of lane 4 counted 241 requests in two parts in
``crossbar_gaps``, 12 of them with one idle cycle between the parts.

Coverage
~~~~~~~~

Coverage over all runs (``--only coverage``, on the RTL of commit 15306d0
with the testbench of commit f355aef) is 99.5% of lines (2,195 of 2,207) and
98.5% of branches (997 of 1,012), as it was before the slice report check.
The points not reached are substitutions in which the row itself becomes
complete while it is planned again, a head whose slot falls incomplete
during a part, a fill word that is neither urgent nor written, three table
states of the fetcher that need a header or an allocation to meet a busy
slot, and the hold branches of the frame geometry, the core's pose sample
and the committed set, whose clock gates open only when they load.

Two broken copies of the lane were run on an earlier version to see the
link checks fail: data staged one phase late failed ``link_update_phase`` at
its first pixel, and ``tx_valid`` gated by the ``core_rst_n`` pin failed it
0.2 ns after a ``tx_clk`` edge, between core edges. The luma window check
failed ``fetch`` on the mutant of lane 1's row report: eye 0 read luma row
550 against a window top of 548.

Equivalence
-----------

Each level's final netlist is proved equal to its RTL with the equivalence
checker, and CI proves both after the flow. You run one proof with
``make equiv LEVEL=meaford_lsr NETLIST=build/meaford_lsr/6_final.v``, and
only a proof passes. The proof goes through the synthesized netlist of the
same build in three steps:

#. The synthesized netlist is proved against the RTL. The checker is guided
   by the inner stages that synthesis writes beside the netlist.
#. A copy of the final netlist with its clock gate copies merged back is
   proved against the synthesized netlist, register by register.
#. The final netlist is proved against the merged copy, register by
   register. The copies of the clock gates are the only difference. A copy
   whose enable the repair rebuilt takes its original's enable net in the
   netlist of this step, once the merge has proved the two enables equal,
   because the checker pairs a copied gate only where every input is its
   original's.

The banks, and at the top the lanes, are compared at their pins. Scan is
held off (``scan_en`` at 0), the ``scan_out`` ports are taken off every
design, and at the top the lanes' ``scan_in`` pins are left open, because
the chains are rewired after placement. Step 3 takes the latch of each
copied clock gate to power up like that of its original. Merging the copies
assumes the same, and the latch follows its enable from the first low phase
of the clock. Nothing else is left out. If you give the synthesized netlist
as ``NETLIST``, only step 1 runs.

The clock stage of the top copies every RTL clock gate whose loads spread
over more than 160 um, and gives each copy a share of the loads (27 copies).
The stages of synthesis do not describe the copies, so the proof of the
final top straight against its RTL paired no registers and ended undecided
after 1,101 s in CI run 27. The merge is a check of its own
(``scripts/merge_gate_copies.py``). It finds each copy by its name, the
original's name with ``_1``, ``_2`` and so on, and refuses the netlist
unless every copy meets three rules:

* It is a clock gate of the same kind as its original. A different drive
  strength is allowed, since the repair resizes gates.
* Each of its inputs comes from the same logic as the original's, seen
  through buffers, inverters and gates that the repair copied, to a depth of
  six gates. An enable or test input that the repair rebuilt from other
  gates must instead be proved equal to the original's, as described below.
  The clock input has no such exception.
* Every pin that it reaches through the clock tree was a load of the
  original in the synthesized netlist. The original and its copies together
  must reach all of those loads.

The script is not trusted, because step 3 proves the merge. It was seen to
fail on three broken copies of the final top, and step 3 alone also ended
undecided on the first and third.

The routed repair can rebuild a copy's enable from other gates that
compute the same function. In run 35 it drove two copies of
``u_cache0.g_lane_gate[0].u_gate.u_icg`` from an AND2 and an inverter, where
the original has a NAND2 of the same two nets. The merge then traces both
cones back to their leaves, which are register outputs, ports, macro pins
and the nets that both cones reach. It evaluates the two cones in every row
of their leaves when there are at most 20. Wider cones are written as two
small netlists in ``cones/`` of the check's folder and proved by the
equivalence checker, one thread for at most 60 s. A copy is refused when
the functions differ (the message gives a row of leaf values where they
do), when the two cones hold more than 2,000 gates, when a cone contains a
loop, or when the prover gives no proof.

``make gate-copies-check`` runs the merge on the small netlists in
``tests/cases/gate_copies``, where two gates, one with 2 and one with 24
leaves, each get one copy. It takes about 5 s, and each case must end as
the table says.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - enable through a buffer
     - merged
   * - enable rebuilt as an OR2 and an inverter for the NOR2
     - merged, proved in all 4 rows
   * - 24-input parity rebuilt from XNOR2 pairs and a chain
     - merged by the prover, and in all 16,777,216 rows with a leaf limit
       of 24
   * - enable rebuilt as an AND2 and an inverter (an OR of the registers)
     - refused, differs where ``a_n`` is 1 and ``b_n`` is 0
   * - clock through an AND2 of the clock with itself
     - refused, the clock comes from other logic
   * - parity rebuilt without ``wide[23]``
     - refused by the prover, and where ``wide[22]`` alone is 1 with a leaf
       limit of 24
   * - 24-input parity with no prover
     - refused, too many leaves
   * - 24-input parity with a limit of 30 gates
     - refused, too many gates
   * - 24-input parity with a prover that is missing or ends with exit 2
     - refused

``make gate-copies-netlist`` rebuilds the enable of
``u_fetch.u_gate.u_icg_3`` in a copy of the final top, once as an AND3 and
an inverter in place of the NAND3 that drives it (the same function) and
once as an OR3 and an inverter (another function), and proves both. The
first must pass and the second must fail. On run 35's final netlist, with 4
threads, the first was proved in 73 s, the rebuilt enable in all 8 rows of
its 3 leaves. The second was refused by the merge after 21 s, where
``_091374_`` alone is 1. In a trial with a merge that accepted that enable,
step 3 ended undecided (exit 2) after 78 s and named the rebuilt OR3 among
its suspects.

The figures below come from the build of commit caf1308, with the budget
that CI gives each level (1,200 s) and 6 threads. The times are whole
``make`` runs, including the reference and the merge.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - ``lsr_lane`` final
     - proved (no copies, so step 3 is left out)
     - 23 s
   * - ``meaford_lsr`` final
     - proved, steps 1 to 3 in 34 s, 4 s and 4 s
     - 75 s
   * - ``lsr_lane`` final with one AND gate made an OR
     - not equivalent in step 2, as it must be
     - 26 s
   * - ``meaford_lsr`` final with one AND gate made an OR
     - not equivalent in step 2, as it must be (7 s)
     - 71 s
   * - ``meaford_lsr`` final, a copy's enable taken from another gate
     - refused by the merge
     - 31 s
   * - ``meaford_lsr`` final, a copy made an AND gate
     - refused by the merge
     - 25 s
   * - ``meaford_lsr`` final, one clock pin moved to another gate's copy
     - refused by the merge
     - 20 s

On run 35's final top, with 4 threads, the merge proves the two rebuilt
enables of ``u_cache0.g_lane_gate[0]`` in all 4 rows of their 2 leaves, and
the whole proof passes in 57 s (the merge 22 s, steps 1 to 3 in 25 s, 3 s
and 3 s). Before the rebuilt enables were proved, the merge refused this
netlist after 21 s.

``make equiv-fault`` makes one AND gate of a copy of the netlist an OR and
passes only when the check finds the copy not equivalent. It passes at both
levels on the final netlists. At the top the changed gate (``_110499_``)
feeds the data pins of ``u_cache1.g_return[0].u_return.held``, and step 2
names it as the suspect.

A fault in the synthesized netlist itself is left to step 1, which has not
yet shown one as not equivalent at the top. With the same gate changed in
the synthesized netlist of that build, step 1 alone ended undecided after
327 s, with 1,877 registers that it could not pair. An undecided proof
fails, so such a netlist cannot pass.

Scan shift
----------

``make scan-check`` shifts every scan chain of both levels' final netlists
in four-state simulation, with the kit's cell models and without their
delays, and ``make scan-check-lane`` or ``make scan-check-top`` runs one
level. The top's chains pass through the lanes' chains, so the top runs
with the lane's final netlist in each lane and with the bank model. The
three clocks are driven in phase at 200 MHz, ``scan_en`` and ``test_mode``
are held at 1, the resets are held released and every functional input is
idle.

Each chain's length comes from its level's stitching report. Before the
simulation, every chain is followed back through the netlist from its
``scan_out`` port to its ``scan_in`` port, through buffers, inverters and
whole lane chains, and the flip-flops found must match the report. The
top's report counts every lane chain as long as the lane's longest chain,
so a top chain's length is its own flip-flops plus the lane report's length
of each lane chain that it holds.

A new bit goes into every chain ahead of each rising edge, at random but
for a run of alternating bits every 97 cycles, for twice the longest chain
plus 300 cycles. The scan flip-flop has only an inverted output, so every
stage inverts, and an inverter on the chain inverts once more. After each
edge the bit out of a chain must equal the bit that went in as many edges
before as the chain is long, inverted when the chain's flip-flops and
inverters are odd in number. A chain passes when every bit compared is
right and at least 300 were compared. A missing file, a chain on which the
netlist and its report disagree, a wrong bit or a run that does not end
within 600 s fails the check. CI runs both levels after the flow, and
``make signoff`` runs both after the sign-off command. The top takes about
25 s and 1 GB on 4 threads.

Reset loads
-----------

``make reset-load-check`` proves from the RTL that a reset of another domain
never leaves a flip-flop torn. Every flip-flop, clock gate, bank input and
lane input whose load such a reset reaches, directly or through a
synchronized copy, must be cleared or reloaded from state that the reset does
not reach while it is held, because its assertion can straddle the load's
edge. A reset belongs to the clock that shares its name stem in the design
file (``hrst_n`` to ``hclk``), and a flip-flop or clock gate to the clock
port at the root of its clock. Where a reset reaches state of its domain, the
check only counts the groups in a note, because that reset clears every
control register of the domain, and whether the datapath that it leaves is
reloaded before use is not a structural question. The check elaborates the
lane and the top (with the lanes as boxes) with ``test_mode`` and ``scan_en``
at 0, holds one reset asserted with every other input unknown and clocks the
design until its state repeats. It first runs the designs in
``tests/reset_load``: the good one must pass, the bad one must fail on
exactly its listed groups, and the one whose reaches all stay in their domain
must pass with exactly its listed groups in the note. A missing tool or file,
a cell that it does not read, a design without flip-flops, a reset that pairs
with no clock or a state that does not repeat fails the check. It takes
about 70 s and 0.8 GB, and CI runs it.

How to run
----------

``signoff run signoff/meaford_lsr.toml --only design,bench`` builds the
testbench in Verilator and runs every entry of ``bench.plusargs`` in
``design.json``, adding ``+period_ns=0.714``. ``signoff/lsr_lane.toml`` runs
the list in ``designs/lsr_lane.json`` for the lane, one test a run:
``workload``, ``warp``, ``crossbar``, ``shared``, ``commit``, ``tokens``,
``fetch`` and the four reset tests. To run a test by hand, build with the
file list of ``design.json``, ``tb/models/fakeram_256x128.v`` and a model of
the kit's ``ICGx1`` clock gate cell:

.. code-block:: none

   verilator --binary --timing -Wno-fatal --top meaford_lsr_tb tb/models/fakeram_256x128.v \
       ICG_MODEL tb/lsr_tb_pkg.sv RTL_FILES tb/lsr_tb_memory.sv tb/lsr_tb_link.sv \
       tb/meaford_lsr_tb.sv
   obj_dir/Vmeaford_lsr_tb +test=workload +period_ns=0.714
   obj_dir/Vmeaford_lsr_tb +test=tokens,late_rows +period_ns=0.714

The four-state simulator takes the same file list, and ``tools/README.rst``
says how it is started. ``+seed=N`` changes the interconnect's stalls and
the reset offsets, and ``+vblank=N`` overrides the ``VBLANK`` of the case,
which is how the blanking each case needs was found.

``full_rate`` needs a design built at P = 2. ``make unit-top-pixels``, which
``make unit`` includes, copies the RTL, sets the top's ``PIXELS`` default to
2, builds the whole design and the testbench with ``LSR_PIXELS`` defined as
2, and runs ``full_rate``. The run must end with ``BENCH PASS``.

Not covered
-----------

The testbench sees only the pins, as the sign-off command requires. The
texel latency and the service bound of a request inside the crossbar are
checked by the cache's own tests. Scan
shift and the shift mode are not run by this testbench. The sign-off command
runs P = 1 only, and at P = 2 only ``full_rate`` runs, through ``make
unit-top-pixels``. A row that completes while a slice is already reading it,
or whose token arrives after the lanes have passed it, gives pixels that
depend on the cycle of the fill. Such rows run only in ``late_rows``, which
checks the link timing and ``REPEATS`` but not the pixels, and in every
other test the rows either arrive before the lanes need them or stay missing
for the whole frame. A pose jump larger than the
fetch reserve is not run, because the rows that it then substitutes depend
on the timing of the fill.
