Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan. Each finding below was worked as a
concrete case through the plan and is kept with its fix and the test or run
that covers it. The last column gives the state of that test or run in this repository
now.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - D1
     - Output in tile order cannot feed a raster display through FIFOs that
       cannot reorder (row 0, column 32 would leave at slot 1,024).
     - serious
     - Lanes produce rows in raster order across their 30 tiles and keep a
       row-start state per tile.
     - Testbench: every link's pixel stream is compared in order with the
       reference model.
     - written; fails on the integrated RTL (open)
   * - D2
     - A tile-ordered slice frees no ring slot before its last tile, so the
       next slice finds too few free slots and repeats rows.
     - serious
     - Raster order, slots retired once every lane of the eye has passed
       them, fill in order of first use, supported warp range stated.
     - Testbench workload at zero warp and at the largest supported roll
       with ``REPEATS`` zero; message model of the fetcher.
     - message model passes; workload run open
   * - D3
     - One endpoint every 8 cycles gives 23,040 busy cycles a slice, 25% over
       the goal.
     - serious
     - The divide accepts one endpoint every 5 cycles.
     - Workload ``FIGURE slice_cycles``; unit test of the divide's issue
       rate.
     - issue-rate unit test passes; workload figure open
   * - D4
     - All-or-nothing grants never serve a request that needs two words of
       one bank (CbCr straddle, row crossing), so the lane hangs.
     - serious
     - Held words per lane and bank, split into parts, queued requests with
       credits, quads with a valid, fraction FIFO, head lane keeps priority,
       fill writer yields.
     - Crossbar unit test and testbench runs with the straddle, row
       crossing, four lanes on one bank and a concurrent fill, plus a bound
       on service time.
     - crossbar unit test passes
   * - D5
     - A clock gate closed during reset hides the synchronous reset from the
       FIFO pointers and credits.
     - serious
     - Every clock gate is held open while its domain is in reset.
     - Four-state simulation with no unknown control output after reset;
       testbench runs from a random start state.
     - reset check passes; the testbench's three power-up runs start from
       random states and pass
   * - D6
     - A reset of one domain alone leaves the other side of a crossing with
       stale pointers, counts or beats.
     - serious
     - Resets are synchronized into partner domains and clear both sides,
       ports close through registers, the noc side drains, the core side
       reissues. Only the noc reset clears the token crossing and the
       newest tokens, so the tokens taken before a core reset alone still
       count (Row fetcher, Core reset alone).
     - Testbench resets of each domain alone in mid-traffic, at minimum
       length, with an access right after release.
     - fetcher unit test passes; the testbench's ``reset_core``,
       ``reset_noc``, ``reset_hclk`` and ``reset_tokens`` runs pass
   * - D7
     - A 40-bit base written as two words can be torn by a slice start.
     - serious
     - Shadow registers and a commit taken at a frame's first slice.
     - Testbench commit during a slice.
     - register unit test passes
   * - D8
     - Lane flip-flops 250 ps behind the top's fail hold on every lane
       input.
     - serious
     - Every sink of every level near 550 ps, lane pins tapped earlier.
     - Insertion and skew script, flat hold timing.
     - not yet
   * - D9
     - A request stage that crosses 400 um of wire leaves no time for
       arbitration at SS.
     - serious
     - Texel pipeline stages follow the placement, 250 um at most a stage.
     - Placed timing at SS; latency check at the lane's ports.
     - latency check passes; placed top fails by 1,169 ps (open)
   * - D10
     - 23,000 cells do not fit a 100 x 35 um lane at 68%.
     - moderate
     - Lane outline derived from the synthesized area.
     - Floorplan check (utilization).
     - floorplan check passes
   * - D11
     - A 25 um crossbar band breaks the 12 um channel limit.
     - moderate
     - Arrays at most 12 um above the lanes, crossbar logic in the channels.
     - Floorplan check (channels).
     - floorplan check passes
   * - D12
     - A gate that is open whenever a tile is in flight never closes during
       scanout.
     - moderate
     - The datapath gate opens in bursts at the FIFO low watermark.
     - Power script over the load and idle windows.
     - not yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - D13
     - With only output credits, a lane can send 16 requests in 16 cycles
       into a queue of four. On a 1,024-pixel source, lanes 0 and 1 share
       region 0 and are each served every second cycle, so the fifth
       waiting request is lost and its credits and fractions go out of step.
     - serious
     - The top returns a credit for each request that leaves its queue, and
       the lane sends only while it holds one. The queue has six entries,
       which covers the five-cycle registered credit loop at one request per
       cycle.
     - Crossbar unit test ``wide_1024`` (queue peak 6 of 6); testbench run
       with a 1,024-pixel source.
     - crossbar unit test ``wide_1024`` passes
   * - D14
     - Rows are retired and refilled under the old pose. A pose that arrives
       after the deadline and moves the slice up by three rows finds rows 96
       and 97 overwritten by 128 and 129, and the lanes show rows from 32
       lines below.
     - serious
     - Slots are retired only ``FETCH`` reserve rows behind the lowest row
       that any lane of the eye still reads, and residency is checked when a
       request is arbitrated, against the row that the tile's latched pose
       selects. The supported pose step between slices is stated in the
       fetch protocol.
     - Testbench run with a pose change of a few rows between slices;
       message model of the fetcher.
     - message model passes; top bench open
   * - D15
     - A core reset alone clears the read request crossing while ARVALID
       waits with ARREADY low. ARVALID falls before the handshake, and a
       burst that the interconnect still returns is not counted, so its
       beats are taken as data after the reset.
     - serious
     - ARVALID and its payload sit in a noc_clk register that only the noc
       reset clears. After a core reset the handshake completes and its
       burst joins the count of beats to discard.
     - Fetcher unit test and testbench run with a core reset while ARREADY
       is low.
     - fetcher unit test ``core_reset_ar_held`` passes
   * - D16
     - Asynchronous gating of valid ports by the reset drops ``tx_valid``
       next to a forwarded-clock edge and drops ``tok_ready`` at any time.
     - serious
     - Every valid and ready port is driven by a flip-flop of its own clock
       and closes at that clock's first edge after the synchronized reset.
       The link drops ``tx_valid`` in its update cycle and stops ``tx_clk``
       before the lane logic is cleared.
     - Lane unit test ``reset_link_stopped_before_clear``; testbench
       assertion ``link_update_phase`` across resets.
     - lane unit test passes

Changes after the reviews
-------------------------

Later changes to the architecture are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - D17
     - The crossbar keeps one 32-bit quarter per lane and role instead of a
       word per lane and bank. Row 5 of the next frame lands in slot 5 with
       the same tag as row 5 of the last frame, so a lane could reuse a
       quarter of the old frame.
     - serious
     - A fill write drops every held quarter of its word, and the fetcher
       writes every word that a lane can read (columns are clamped to the
       source width) before the slot is complete.
     - Crossbar unit test ``refill`` (the last 16 requests of each lane
       replayed on new rows).
     - crossbar unit test passes
   * - D18
     - The fetcher started one cycle before the lanes. A 2,048-pixel row
       takes 129 beats, so the rows of the first output row were never
       resident and were substituted in every frame.
     - serious
     - Frame control starts the fetcher when it takes the configuration and
       the lanes ``VBLANK`` cycles later, so the ring fills during the
       blanking. The retire bound of each frame starts at the lowest row of
       the first output row less the reserve, so the blanking fills the
       rows that this output row reads wherever the pose puts it (Row
       fetcher, Allocation and the retire bound).
     - Testbench: every run compares the first output row with the model.
     - testbench runs
   * - D19
     - With P = 1 a lane needs 30,720 busy cycles a slice, so the goal of
       18,432 (15,360 plus 20%) cannot be met.
     - moderate
     - None in the design. The goal scales with P to 36,864 at P = 1, and
       a slice still uses 30% of the 122,880 cycles of its scanout, so the
       lanes still idle most of each frame. The locked figure is listed as
       open because it states the P = 2 goal.
     - Workload run, ``FIGURE slice_cycles``.
     - testbench runs
   * - D20
     - The crossbar planned a new head's first part in one cycle, from the
       queue output through the quarter adders, the pair compares, the first
       need of each role and the compare with the held tags, 20 to 27 cells.
       Within five cache cycles it could not meet 714 ps: -233.9 ps placed
       and -677.8 ps routed and extracted at SS (run 12).
     - serious
     - A sixth cache cycle in front of the planner. A next request register
       holds the static plan of the first part, and the head's cycle only
       compares role keys with the held tags. The texel latency counts the
       lane's port register, six cache cycles and the lane's input register,
       eight in all, and the six credits just cover the six-cycle credit
       loop.
     - Latency check (6 cache cycles, 8 in all); crossbar unit test
       ``latency`` (every quad 6 cycles) and ``wide_1024`` (queue peak 6 of
       6); placed timing at SS.
     - latency check and crossbar unit test pass; placed top still short
       (open)

Review of the sixth cache cycle
-------------------------------

The revised cache chapter was read the same way, by a reader who had only
the requirements and the plan, after D20 was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - D21
     - The plan did not say that a new head's first part sees the held tags
       as the current head's last part leaves them. Read literally, request
       B (luma row 10) after A (row 12) after Z (row 10) on one role would
       match Z's stale tag and take row 12's bytes.
     - serious (plan)
     - The RTL forwards the reads of the current part to the compare of
       every next part, the first part of the next request included
       (``forward_read``). The plan now states it.
     - Crossbar unit test: every quad is compared with the stored texels
       over random requests.
     - crossbar unit test passes
   * - D22
     - A request served in two parts, such as a straddling luma quad whose
       two quarters of one row parity are both new after a row change,
       returns its quad in 9 cycles with no other requester involved.
     - serious (requirement)
     - None in the design yet. The plan counts a second part as a conflict
       on the lane's own return path, because both quarters of one row
       parity return over it. Whether the requirement's "without
       conflict" allows this is open with the customer. Two return paths
       per row parity would remove it, at the cost of twice the held
       quarters.
     - Latency check (single-part requests only).
     - open
   * - D23
     - A reset pulse of 300 ps, below the 10-cycle minimum, releases the
       cache before a lane whose synchronizer resolves late has closed its
       port, so a last request and its credit can arrive after the lane was
       cleared.
     - minor
     - None. Pulses below the minimum length are outside the
       specification, and the testbench's short-pulse case must be read as
       a lane-only case.
     - Not covered.
     - open
