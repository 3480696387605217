// Row cache unit testbench
`timescale 1ns/1ps

module tb_row_cache;

  parameter PIXELS    = 1;
  parameter TEX_QUEUE = 6;

  localparam HEIGHT = 1024;
  localparam NEEDS  = PIXELS * 8;

  // Service bound of a request at the head of its lane queue, in cycles.
  // A head request takes at most PARTS cycles of parts (four quarters per
  // pixel share one row parity at most, and a part serves at least one of
  // them, plus the cycle that plans a substituted request) and the
  // substitution wait, and an urgent fill word can take one cycle in every
  // FILL_WAIT + 1. The lane becomes the arbiter head after at most three
  // other head requests.
  localparam FILL_WAIT = 8;
  localparam PARTS     = 4 * PIXELS + 1;
  localparam SUBST     = 4 * (2 * PIXELS + 1) + 3;
  localparam HEAD_TIME = ((PARTS + SUBST) * (FILL_WAIT + 1) + FILL_WAIT - 1) / FILL_WAIT;
  localparam BOUND     = 4 * HEAD_TIME;

  // A fill word is accepted once the word ahead of it is written, which takes
  // at most FILL_WAIT cycles of waiting and one cycle to win its bank.
  localparam FILL_BOUND = FILL_WAIT + 2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.357 clk = ~clk;

  // Ports
  logic [3:0]             req_valid = '0;
  logic [4*PIXELS*11-1:0] req_luma_x = '0;
  logic [4*PIXELS*12-1:0] req_luma_y = '0;
  logic [4*PIXELS*10-1:0] req_chroma_x = '0;
  logic [4*PIXELS*11-1:0] req_chroma_y = '0;
  logic [3:0]             req_credit;
  logic [3:0]             quad_valid;
  logic [4*PIXELS*32-1:0] quad_luma;
  logic [4*PIXELS*32-1:0] quad_cb;
  logic [4*PIXELS*32-1:0] quad_cr;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic                   fill_plane = 1'b0;
  logic [4:0]             fill_slot = '0;
  logic [6:0]             fill_word = '0;
  logic [127:0]           fill_data = '0;
  logic [32*12-1:0]       ring_luma_row;
  logic [31:0]            ring_luma_ok;
  logic [16*12-1:0]       ring_chroma_row;
  logic [15:0]            ring_chroma_ok;
  logic [5:0]             repeat_count_inc;

  row_cache #(
    .PIXELS    (PIXELS),
    .TEX_QUEUE (TEX_QUEUE)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_luma_x       (req_luma_x),
    .req_luma_y       (req_luma_y),
    .req_chroma_x     (req_chroma_x),
    .req_chroma_y     (req_chroma_y),
    .req_credit       (req_credit),
    .quad_valid       (quad_valid),
    .quad_luma        (quad_luma),
    .quad_cb          (quad_cb),
    .quad_cr          (quad_cr),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_plane       (fill_plane),
    .fill_slot        (fill_slot),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ring_luma_row    (ring_luma_row),
    .ring_luma_ok     (ring_luma_ok),
    .ring_chroma_row  (ring_chroma_row),
    .ring_chroma_ok   (ring_chroma_ok),
    .src_width        (12'd2048),
    .src_height       (12'(HEIGHT)),
    .repeat_count_inc (repeat_count_inc)
  );

  // Twin of the cache with every clock gate held open
  // Its outputs must equal the gated cache's in every cycle, so a gate that
  // closes while a register behind it would still change is caught.
  logic [3:0]             open_req_credit;
  logic [3:0]             open_quad_valid;
  logic [4*PIXELS*32-1:0] open_quad_luma;
  logic [4*PIXELS*32-1:0] open_quad_cb;
  logic [4*PIXELS*32-1:0] open_quad_cr;
  logic                   open_fill_ready;
  logic [5:0]             open_repeat_count_inc;

  row_cache #(
    .PIXELS    (PIXELS),
    .TEX_QUEUE (TEX_QUEUE)
  ) open_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_luma_x       (req_luma_x),
    .req_luma_y       (req_luma_y),
    .req_chroma_x     (req_chroma_x),
    .req_chroma_y     (req_chroma_y),
    .req_credit       (open_req_credit),
    .quad_valid       (open_quad_valid),
    .quad_luma        (open_quad_luma),
    .quad_cb          (open_quad_cb),
    .quad_cr          (open_quad_cr),
    .fill_valid       (fill_valid),
    .fill_ready       (open_fill_ready),
    .fill_plane       (fill_plane),
    .fill_slot        (fill_slot),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ring_luma_row    (ring_luma_row),
    .ring_luma_ok     (ring_luma_ok),
    .ring_chroma_row  (ring_chroma_row),
    .ring_chroma_ok   (ring_chroma_ok),
    .src_width        (12'd2048),
    .src_height       (12'(HEIGHT)),
    .repeat_count_inc (open_repeat_count_inc)
  );

  // Open the twin's gates for good at the first wake-up after reset
  // Until then both caches follow the same enables, because fill_ready rises
  // only at the first clock edge that an input opens.
  logic woken = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      woken <= 1'b0;
    end else if (dut.shared_enable) begin
      woken <= 1'b1;
    end
  end

  initial begin
    force open_dut.u_gate.enable                  = woken | dut.shared_enable;
    force open_dut.g_lane_gate[0].u_gate.enable   = woken | dut.lane_enable[0];
    force open_dut.g_lane_gate[1].u_gate.enable   = woken | dut.lane_enable[1];
    force open_dut.g_lane_gate[2].u_gate.enable   = woken | dut.lane_enable[2];
    force open_dut.g_lane_gate[3].u_gate.enable   = woken | dut.lane_enable[3];
    force open_dut.g_region_gate[0].u_gate.enable = woken | dut.region_enable[0];
    force open_dut.g_region_gate[1].u_gate.enable = woken | dut.region_enable[1];
    force open_dut.g_region_gate[2].u_gate.enable = woken | dut.region_enable[2];
    force open_dut.g_region_gate[3].u_gate.enable = woken | dut.region_enable[3];
  end

  // Watch the queue of each lane
  int lane_count [4];

  always_comb begin
    lane_count[0] = int'(dut.g_lane[0].u_lane.queue_count) + int'(dut.g_lane[0].u_lane.has_next) + int'(dut.g_lane[0].u_lane.has_head);
    lane_count[1] = int'(dut.g_lane[1].u_lane.queue_count) + int'(dut.g_lane[1].u_lane.has_next) + int'(dut.g_lane[1].u_lane.has_head);
    lane_count[2] = int'(dut.g_lane[2].u_lane.queue_count) + int'(dut.g_lane[2].u_lane.has_next) + int'(dut.g_lane[2].u_lane.has_head);
    lane_count[3] = int'(dut.g_lane[3].u_lane.queue_count) + int'(dut.g_lane[3].u_lane.has_next) + int'(dut.g_lane[3].u_lane.has_head);
  end

  // Watch the arbiter head
  wire [1:0] arbiter_head = dut.head;
  int        head_before = -1;
  int        hold_errors = 0;

  // Source image, a different byte for every row, column and plane
  function automatic logic [7:0] luma_byte(int row, int column);
    return 8'((row * 131) ^ (column * 7) ^ ((column >> 4) * 29) ^ ((row >> 5) * 71) ^ (row * column));
  endfunction

  function automatic logic [7:0] chroma_byte(int row, int column, int cr);
    return 8'((row * 97) ^ (column * 13) ^ (cr * 55) ^ ((column >> 3) * 5) ^ ((row >> 4) * 37) ^ 11);
  endfunction

  function automatic logic [127:0] row_word(int plane, int row, int word);
    logic [127:0] data;
    for (int b = 0; b < 16; b++) begin
      if (plane == 0) begin
        data[b*8 +: 8] = luma_byte(row, word * 16 + b);
      end else begin
        data[b*8 +: 8] = chroma_byte(row, word * 8 + b / 2, b % 2);
      end
    end
    return data;
  endfunction

  // Ring as the fetcher shows it
  int luma_row_of[32];
  bit luma_ok_of[32];
  int chroma_row_of[16];
  bit chroma_ok_of[16];

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      ring_luma_row[s*12 +: 12] = 12'(luma_row_of[s]);
      ring_luma_ok[s]           = luma_ok_of[s];
    end
    for (int s = 0; s < 16; s++) begin
      ring_chroma_row[s*12 +: 12] = 12'(chroma_row_of[s]);
      ring_chroma_ok[s]           = chroma_ok_of[s];
    end
  end

  function automatic bit luma_complete(int row);
    return row >= 0 && row < HEIGHT && luma_ok_of[row % 32] && luma_row_of[row % 32] == row;
  endfunction

  function automatic bit chroma_complete(int row);
    return row >= 0 && row < HEIGHT / 2 && chroma_ok_of[row % 16] && chroma_row_of[row % 16] == row;
  endfunction

  function automatic int resolve(int plane, int row);
    int order[5] = '{0, -1, 1, -2, 2};
    for (int k = 0; k < 5; k++) begin
      if (plane == 0 ? luma_complete(row + order[k]) : chroma_complete(row + order[k])) begin
        return row + order[k];
      end
    end
    return -1;
  endfunction

  // Lane models and expected quads
  typedef struct {
    int luma_x[PIXELS];
    int luma_y[PIXELS];
    int chroma_x[PIXELS];
    int chroma_y[PIXELS];
  } request_t;

  typedef struct {
    logic [PIXELS*32-1:0] luma;
    logic [PIXELS*32-1:0] cb;
    logic [PIXELS*32-1:0] cr;
    int                   issued;
    request_t             request;
  } expect_t;

  expect_t expected [4][$];
  int      arrival [4][$];
  int      leave_last [4];
  int      queue_credit [4];
  bit      queue_ok [4];
  bit      credit_in [4];
  bit      lane_on [4];
  int      rate [4];
  int      cycle = 0;
  int      repeats_expected = 0;
  int      repeats_seen = 0;
  int      errors = 0;
  int      quads = 0;
  int      latency_max = 0;
  int      latency_min = 1000;
  int      service_max = 0;
  int      queue_max = 0;
  int      passed = 0;
  int      gate_errors = 0;
  int      gate_closed = 0;
  int      gate_cycles = 0;
  int      failed = 0;
  string   mode = "idle";

  function automatic bit listed(int values[$], int value);
    foreach (values[k]) begin
      if (values[k] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic expect_t reference(request_t request);
    expect_t result;
    int luma_top;
    int luma_bottom;
    int chroma_top;
    int chroma_bottom;
    int missing;
    int seen_luma[$];
    int seen_chroma[$];
    int x;
    int cx;
    logic [7:0] pair_byte;

    missing = 0;
    for (int p = 0; p < PIXELS; p++) begin
      if (!luma_complete(request.luma_y[p]) || !luma_complete(request.luma_y[p] + 1) ||
          !chroma_complete(request.chroma_y[p]) || !chroma_complete(request.chroma_y[p] + 1)) begin
        missing = 1;
      end
    end

    for (int p = 0; p < PIXELS; p++) begin
      x  = request.luma_x[p];
      cx = request.chroma_x[p];
      luma_top      = resolve(0, request.luma_y[p]);
      luma_bottom   = resolve(0, request.luma_y[p] + 1);
      chroma_top    = resolve(1, request.chroma_y[p]);
      chroma_bottom = resolve(1, request.chroma_y[p] + 1);
      result.luma[p*32 +: 8]      = (luma_top < 0) ? 8'd0 : luma_byte(luma_top, x);
      result.luma[p*32 + 8 +: 8]  = (luma_top < 0) ? 8'd0 : luma_byte(luma_top, x + 1);
      result.luma[p*32 + 16 +: 8] = (luma_bottom < 0) ? 8'd0 : luma_byte(luma_bottom, x);
      result.luma[p*32 + 24 +: 8] = (luma_bottom < 0) ? 8'd0 : luma_byte(luma_bottom, x + 1);
      result.cb[p*32 +: 8]        = (chroma_top < 0) ? 8'd0 : chroma_byte(chroma_top, cx, 0);
      result.cb[p*32 + 8 +: 8]    = (chroma_top < 0) ? 8'd0 : chroma_byte(chroma_top, cx + 1, 0);
      result.cb[p*32 + 16 +: 8]   = (chroma_bottom < 0) ? 8'd0 : chroma_byte(chroma_bottom, cx, 0);
      result.cb[p*32 + 24 +: 8]   = (chroma_bottom < 0) ? 8'd0 : chroma_byte(chroma_bottom, cx + 1, 0);
      result.cr[p*32 +: 8]        = (chroma_top < 0) ? 8'd0 : chroma_byte(chroma_top, cx, 1);
      result.cr[p*32 + 8 +: 8]    = (chroma_top < 0) ? 8'd0 : chroma_byte(chroma_top, cx + 1, 1);
      result.cr[p*32 + 16 +: 8]   = (chroma_bottom < 0) ? 8'd0 : chroma_byte(chroma_bottom, cx, 1);
      result.cr[p*32 + 24 +: 8]   = (chroma_bottom < 0) ? 8'd0 : chroma_byte(chroma_bottom, cx + 1, 1);

      // Count each missing row of the request once
      if (missing) begin
        for (int r = 0; r < 2; r++) begin
          if (!luma_complete(request.luma_y[p] + r) && !listed(seen_luma, request.luma_y[p] + r)) begin
            repeats_expected++;
          end
          if (!chroma_complete(request.chroma_y[p] + r) && !listed(seen_chroma, request.chroma_y[p] + r)) begin
            repeats_expected++;
          end
        end
        seen_luma.push_back(request.luma_y[p]);
        seen_luma.push_back(request.luma_y[p] + 1);
        seen_chroma.push_back(request.chroma_y[p]);
        seen_chroma.push_back(request.chroma_y[p] + 1);
      end
    end
    return result;
  endfunction

  // Request generators
  int position [4];
  int row_base [4];
  int luma_low = 0;
  int luma_high = 20;
  int chroma_low = 0;
  int chroma_high = 9;
  int fixed_luma_x [4][PIXELS];
  int fixed_luma_y [4][PIXELS];
  int fixed_chroma_x [4][PIXELS];
  int fixed_chroma_y [4][PIXELS];

  function automatic int pick(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  request_t recent [4][$];

  function automatic request_t generate_request(int lane);
    request_t request;
    int word;
    int step;
    int base;
    if (mode == "replay" && recent[lane].size() != 0) begin
      request = recent[lane].pop_back();
      for (int p = 0; p < PIXELS; p++) begin
        request.luma_y[p]   = request.luma_y[p] + 64;
        request.chroma_y[p] = request.chroma_y[p] + 32;
      end
      return request;
    end
    case (mode)
      "fixed": begin
        for (int p = 0; p < PIXELS; p++) begin
          request.luma_x[p]   = fixed_luma_x[lane][p];
          request.luma_y[p]   = fixed_luma_y[lane][p];
          request.chroma_x[p] = fixed_chroma_x[lane][p];
          request.chroma_y[p] = fixed_chroma_y[lane][p];
        end
      end
      "straddle": begin
        word = pick(lane * 32, lane * 32 + 30);
        for (int p = 0; p < PIXELS; p++) begin
          request.chroma_x[p] = (p == 0) ? word * 8 + 7 : word * 8 + pick(6, 8);
          request.chroma_y[p] = pick(chroma_low, chroma_high - 1);
          request.luma_x[p]   = request.chroma_x[p] * 2 + pick(0, 1);
          request.luma_y[p]   = pick(luma_low, luma_high - 1);
        end
        if (PIXELS == 2 && pick(0, 1) == 1) begin
          request.chroma_y[1] = request.chroma_y[0];
        end
      end
      "cross": begin
        base = pick(luma_low, luma_high - 3);
        for (int p = 0; p < PIXELS; p++) begin
          request.luma_x[p]   = lane * 512 + position[lane] + p;
          request.luma_y[p]   = base + 2 * p + ((PIXELS == 1 && position[lane] % 2 == 1) ? 2 : 0);
          request.chroma_x[p] = (lane * 512 + position[lane]) / 2 + p;
          request.chroma_y[p] = pick(chroma_low, chroma_high - 3) + 2 * p;
        end
        position[lane] = (position[lane] + 1) % 480;
      end
      "bank": begin
        for (int p = 0; p < PIXELS; p++) begin
          word = 32 + 2 * pick(0, 15);
          request.luma_x[p]   = word * 16 + pick(0, 14);
          request.luma_y[p]   = 2 * pick(luma_low / 2, (luma_high - 2) / 2);
          word = 32 + pick(0, 31);
          request.chroma_x[p] = word * 8 + pick(0, 6);
          request.chroma_y[p] = 2 * pick(chroma_low / 2, (chroma_high - 2) / 2);
        end
      end
      "wide": begin
        // A 1,024-pixel source puts lanes 0 and 1 in region 0 and lanes 2
        // and 3 in region 1. Every pixel steps a quarter pixel, so the CbCr
        // word changes every 32 pixels.
        for (int p = 0; p < PIXELS; p++) begin
          step = lane * 256 * 256 + position[lane];
          request.luma_x[p]   = step >> 8;
          request.luma_y[p]   = row_base[lane];
          request.chroma_x[p] = step >> 9;
          request.chroma_y[p] = row_base[lane] / 2;
          position[lane]      = (position[lane] + 68) % (255 * 256);
        end
      end
      "wide_jump": begin
        for (int p = 0; p < PIXELS; p++) begin
          step = (lane % 2) * 256 + (lane / 2) * 512 + position[lane];
          request.luma_x[p]   = step;
          request.luma_y[p]   = row_base[lane] + 2 * (position[lane] % 2);
          request.chroma_x[p] = step >> 1;
          request.chroma_y[p] = row_base[lane] / 2 + (position[lane] % 2);
          position[lane]      = (position[lane] + 17) % 240;
        end
      end
      "nominal": begin
        for (int p = 0; p < PIXELS; p++) begin
          step = lane * 512 * 256 + position[lane];
          request.luma_x[p]   = step >> 8;
          request.luma_y[p]   = row_base[lane];
          request.chroma_x[p] = step >> 9;
          request.chroma_y[p] = row_base[lane] / 2;
          position[lane]      = (position[lane] + 137) % (510 * 256);
        end
      end
      default: begin
        for (int p = 0; p < PIXELS; p++) begin
          request.luma_x[p]   = pick(0, 2046);
          request.luma_y[p]   = pick(luma_low, luma_high - 1);
          request.chroma_x[p] = pick(0, 1022);
          request.chroma_y[p] = pick(chroma_low, chroma_high - 1);
        end
        recent[lane].push_back(request);
        if (recent[lane].size() > 16) begin
          void'(recent[lane].pop_front());
        end
      end
    endcase
    return request;
  endfunction

  // Drive every input on the falling edge
  // The lane model keeps the real lane's registers: the credit input, the
  // credit count with its ready flag, and the request output register.
  int  fill_count = 0;
  int  fill_sent = 0;
  bit  fill_pending_ready = 1'b0;
  int  fill_plane_q[$];
  int  fill_slot_q[$];
  int  fill_word_q[$];
  int  fill_row_q[$];
  int  last_fill_accept = 0;
  int  fill_gap = 0;
  int  fill_woken = 0;
  int  fill_offered = 0;
  int  fill_wait_max = 0;
  int  fill_urgent_writes = 0;
  bit  background = 1'b0;

  always @(negedge clk) begin
    request_t request;
    expect_t  result;
    bit       issue;
    int       next_credit;
    expect_t want;
    int      latency;
    int      service;
    int      head_start;

    cycle++;

    // Check every output
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_count[lane] > TEX_QUEUE) begin
          $display("FAIL lane %0d queue holds %0d requests at cycle %0d", lane, lane_count[lane], cycle);
          errors++;
        end
        if (lane_count[lane] > queue_max) begin
          queue_max = lane_count[lane];
        end

        // Time each request from the queue head to its credit
        if (req_credit[lane]) begin
          if (arrival[lane].size() == 0) begin
            $display("FAIL credit without a request on lane %0d", lane);
            errors++;
          end else begin
            head_start = arrival[lane].pop_front();
            if (leave_last[lane] > head_start) begin
              head_start = leave_last[lane];
            end
            service = cycle - head_start;
            if (service > service_max) begin
              service_max = service;
            end
            if (service > BOUND) begin
              $display("FAIL lane %0d request served %0d cycles after reaching the queue head (bound %0d)", lane, service, BOUND);
              errors++;
            end
            leave_last[lane] = cycle;
          end
        end

        // Compare the quads
        if (quad_valid[lane]) begin
          if (expected[lane].size() == 0) begin
            $display("FAIL unexpected quad on lane %0d at cycle %0d", lane, cycle);
            errors++;
          end else begin
            want    = expected[lane].pop_front();
            latency = cycle - want.issued;
            quads++;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            if (quad_luma[lane*PIXELS*32 +: PIXELS*32] !== want.luma ||
                quad_cb[lane*PIXELS*32 +: PIXELS*32] !== want.cb ||
                quad_cr[lane*PIXELS*32 +: PIXELS*32] !== want.cr) begin
              if (errors < 10) begin
                $display("FAIL lane %0d quad at cycle %0d: luma %h want %h, cb %h want %h, cr %h want %h", lane, cycle,
                         quad_luma[lane*PIXELS*32 +: PIXELS*32], want.luma,
                         quad_cb[lane*PIXELS*32 +: PIXELS*32], want.cb,
                         quad_cr[lane*PIXELS*32 +: PIXELS*32], want.cr);
                for (int p = 0; p < PIXELS; p++) begin
                  $display("     pixel %0d luma (%0d, %0d) CbCr (%0d, %0d), issued at %0d in %s", p,
                           want.request.luma_x[p], want.request.luma_y[p], want.request.chroma_x[p], want.request.chroma_y[p], want.issued, mode);
                end
              end
              errors++;
            end
          end
        end
      end
      repeats_seen += int'(repeat_count_inc);

      // Compare with the twin whose gates stay open
      gate_cycles++;
      if (!dut.shared_enable) begin
        gate_closed++;
      end
      if (req_credit !== open_req_credit || quad_valid !== open_quad_valid ||
          fill_ready !== open_fill_ready || repeat_count_inc !== open_repeat_count_inc) begin
        if (gate_errors < 4) begin
          $display("FAIL outputs differ from the open-clock twin at cycle %0d: credit %b/%b, quad %b/%b, fill_ready %b/%b, repeat %b/%b",
                   cycle, req_credit, open_req_credit, quad_valid, open_quad_valid,
                   fill_ready, open_fill_ready, repeat_count_inc, open_repeat_count_inc);
        end
        gate_errors++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (quad_valid[lane] && open_quad_valid[lane] &&
            (quad_luma[lane*PIXELS*32 +: PIXELS*32] !== open_quad_luma[lane*PIXELS*32 +: PIXELS*32] ||
             quad_cb[lane*PIXELS*32 +: PIXELS*32] !== open_quad_cb[lane*PIXELS*32 +: PIXELS*32] ||
             quad_cr[lane*PIXELS*32 +: PIXELS*32] !== open_quad_cr[lane*PIXELS*32 +: PIXELS*32])) begin
          if (gate_errors < 4) begin
            $display("FAIL lane %0d quad differs from the open-clock twin at cycle %0d", lane, cycle);
          end
          gate_errors++;
        end
      end

      // Check that work is never left behind a closed gate
      if (dut.work && !(dut.active_shared && (&dut.active_lane) && (&dut.active_region))) begin
        if (gate_errors < 4) begin
          $display("FAIL work behind a closed clock gate at cycle %0d", cycle);
        end
        gate_errors++;
      end
      if (dut.fill_grant && dut.fill_urgent) begin
        fill_urgent_writes++;
      end

      // Keep the head in place until its whole request is served
      // A request still in the next register is not yet the lane's head
      // request, so the order may pass over it.
      if (head_before >= 0 && int'(arbiter_head) != head_before) begin
        hold_errors++;
        if (hold_errors < 4) begin
          $display("FAIL head moved from lane %0d with its request unserved at cycle %0d", head_before, cycle);
        end
        errors++;
      end
      head_before = -1;
      if (dut.busy[arbiter_head] && !(dut.grant[arbiter_head] && dut.last[arbiter_head])) begin
        head_before = int'(arbiter_head);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[lane].size() != 0 && cycle - expected[lane][0].issued > BOUND * TEX_QUEUE + 10) begin
          $display("FAIL lane %0d has waited %0d cycles for a quad", lane, cycle - expected[lane][0].issued);
          errors++;
          void'(expected[lane].pop_front());
        end
      end
      if (cycle % 2000 == 0 && cycle > 0 && $test$plusargs("trace")) begin
        $display("     cycle %0d mode %s quads %0d errors %0d", cycle, mode, quads, errors);
      end
    end


    // Take the fill word if the cache accepted it at the last edge
    if (fill_valid && fill_pending_ready) begin
      if (cycle - fill_offered > fill_wait_max) begin
        fill_wait_max = cycle - fill_offered;
      end
      if (cycle - fill_offered > FILL_BOUND) begin
        $display("FAIL fill word waited %0d cycles for acceptance (bound %0d)", cycle - fill_offered, FILL_BOUND);
        errors++;
      end
      void'(fill_plane_q.pop_front());
      void'(fill_slot_q.pop_front());
      void'(fill_word_q.pop_front());
      void'(fill_row_q.pop_front());
      fill_sent++;
      last_fill_accept = cycle;
    end
    if (fill_plane_q.size() > 0 && ((fill_valid && !fill_pending_ready) || fill_gap == 0 || cycle - last_fill_accept > fill_gap)) begin
      if (!fill_valid || fill_pending_ready) begin
        fill_offered = cycle;
        if (!dut.active_shared) begin
          fill_woken++;
        end
      end
      fill_valid = 1'b1;
      fill_plane = fill_plane_q[0][0];
      fill_slot  = 5'(fill_slot_q[0]);
      fill_word  = 7'(fill_word_q[0]);
      fill_data  = row_word(fill_plane_q[0], fill_row_q[0], fill_word_q[0]);
    end else begin
      fill_valid = 1'b0;
    end
    fill_pending_ready = fill_ready;

    // Issue requests as the lane would
    for (int lane = 0; lane < 4; lane++) begin
      issue = rst_n && lane_on[lane] && queue_ok[lane] && (($urandom % 100) < rate[lane]);
      req_valid[lane] = issue;
      if (issue) begin
        request = generate_request(lane);
        result  = reference(request);
        result.issued  = cycle;
        result.request = request;
        expected[lane].push_back(result);
        arrival[lane].push_back(cycle + 1);
        for (int p = 0; p < PIXELS; p++) begin
          req_luma_x[(lane*PIXELS + p)*11 +: 11]   = 11'(request.luma_x[p]);
          req_luma_y[(lane*PIXELS + p)*12 +: 12]   = 12'(request.luma_y[p]);
          req_chroma_x[(lane*PIXELS + p)*10 +: 10] = 10'(request.chroma_x[p]);
          req_chroma_y[(lane*PIXELS + p)*11 +: 11] = 11'(request.chroma_y[p]);
        end
      end
      next_credit = queue_credit[lane] - int'(issue) + int'(credit_in[lane]);
      if (next_credit < 0 || next_credit > TEX_QUEUE) begin
        $display("FAIL credit count of lane %0d is %0d at cycle %0d", lane, next_credit, cycle);
        errors++;
      end
      queue_credit[lane] = next_credit;
      queue_ok[lane]     = (next_credit != 0);
      credit_in[lane]    = rst_n && req_credit[lane];
    end
  end

  // Fill helpers
  task automatic fill_row(int plane, int slot, int row, int words);
    if (plane == 0) begin
      luma_ok_of[slot]  = 1'b0;
      luma_row_of[slot] = row;
    end else begin
      chroma_ok_of[slot]  = 1'b0;
      chroma_row_of[slot] = row;
    end
    @(negedge clk);
    for (int w = 0; w < words; w++) begin
      fill_plane_q.push_back(plane);
      fill_slot_q.push_back(slot);
      fill_word_q.push_back(w);
      fill_row_q.push_back(row);
    end
    while (fill_plane_q.size() > 0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    if (plane == 0) begin
      luma_ok_of[slot] = 1'b1;
    end else begin
      chroma_ok_of[slot] = 1'b1;
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet++;
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[lane].size() != 0 || req_valid[lane]) begin
          quiet = 0;
        end
      end
      if (fill_plane_q.size() != 0 || repeat_count_inc != 0) begin
        quiet = 0;
      end
    end
  endtask

  task automatic run_lanes(string name, int cycles, int lane_mask, int percent);
    mode = name;
    for (int lane = 0; lane < 4; lane++) begin
      position[lane] = 0;
      lane_on[lane] = lane_mask[lane];
      rate[lane]    = percent;
    end
    repeat (cycles) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_on[lane] = 1'b0;
    end
    background = 1'b0;
    wait_idle();
  endtask

  task automatic check(string name, int errors_before, int quads_before, string note);
    if (errors == errors_before && quads > quads_before) begin
      $display("PASS %s: %0d quads%s", name, quads - quads_before, note);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, %0d quads", name, errors - errors_before, quads - quads_before);
      failed++;
    end
  endtask

  // Refill the upper slots while the lanes read the lower ones
  int background_round = 0;

  task automatic refill_loop();
    while (background) begin
      background_round++;
      for (int s = 24; s < 32 && background; s++) begin
        fill_row(0, s, s + 32 * (background_round % 3), 128);
      end
      for (int s = 12; s < 16 && background; s++) begin
        fill_row(1, s, s + 16 * (background_round % 3), 128);
      end
    end
  endtask

  task automatic run_with_fill(string name, int cycles, int lane_mask, int percent);
    int sent_before;
    sent_before = fill_sent;
    background = 1'b1;
    fork
      refill_loop();
    join_none
    run_lanes(name, cycles, lane_mask, percent);
    repeat (4) @(negedge clk);
    $display("     %0d fill words written during %s", fill_sent - sent_before, name);
  endtask

  // Phases
  int errors_before;
  int quads_before;
  int repeats_before;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < 32; s++) begin
      luma_row_of[s] = s;
      luma_ok_of[s]  = 1'b0;
    end
    for (int s = 0; s < 16; s++) begin
      chroma_row_of[s] = s;
      chroma_ok_of[s]  = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      queue_credit[lane] = TEX_QUEUE;
      queue_ok[lane]     = 1'b1;
      credit_in[lane]    = 1'b0;
      lane_on[lane]      = 1'b0;
      position[lane]     = 0;
      row_base[lane]     = 2 * lane;
      leave_last[lane]   = 0;
    end
    $display("[row_cache] P=%0d TEX_QUEUE=%0d seed %0d, service bound %0d cycles", PIXELS, TEX_QUEUE, seed, BOUND);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Fill the ring through the fill port
    $display("[row_cache] filling 32 luma and 16 CbCr rows");
    for (int s = 0; s < 32; s++) begin
      fill_row(0, s, s, 128);
    end
    for (int s = 0; s < 16; s++) begin
      fill_row(1, s, s, 128);
    end
    wait_idle();

    // Latency without conflict and with an empty queue
    // The requests step right by a quarter at most, so each needs one new
    // quarter per row parity and is served in one part. A first request
    // loads the quarters at the start.
    mode = "fixed";
    for (int k = -1; k < 40; k++) begin
      if (k == 0) begin
        errors_before = errors;
        quads_before  = quads;
        latency_max   = 0;
        latency_min   = 1000;
      end
      for (int p = 0; p < PIXELS; p++) begin
        fixed_luma_x[0][p]   = 100 + 3 * k + p;
        fixed_luma_y[0][p]   = 4;
        fixed_chroma_x[0][p] = 50 + k + p;
        fixed_chroma_y[0][p] = 2;
      end
      lane_on[0] = 1'b1;
      rate[0]    = 100;
      @(negedge clk);
      lane_on[0] = 1'b0;
      wait_idle();
    end
    if (latency_min != 6 || latency_max != 6) begin
      $display("FAIL latency is %0d to %0d cycles, not 6", latency_min, latency_max);
      errors++;
    end
    check("latency", errors_before, quads_before, $sformatf(", every one 6 cycles from request to quad"));

    // CbCr quads straddling a word at column 8k+7
    errors_before = errors;
    quads_before  = quads;
    run_with_fill("straddle", 3000, 4'b1111, 100);
    check("cbcr_straddle", errors_before, quads_before, " with fills");

    // Luma rows y and y+2 in one request
    errors_before = errors;
    quads_before  = quads;
    run_with_fill("cross", 3000, 4'b1111, 100);
    check("row_cross", errors_before, quads_before, " with fills");

    // Four lanes on one bank
    errors_before = errors;
    quads_before  = quads;
    run_with_fill("bank", 3000, 4'b1111, 100);
    check("one_bank", errors_before, quads_before, " with fills");

    // Nominal scale, one region per lane
    errors_before = errors;
    quads_before  = quads;
    run_with_fill("nominal", 3000, 4'b1111, 100);
    check("nominal", errors_before, quads_before, " with fills");

    // A 1,024-pixel source with two lanes on each region
    errors_before = errors;
    quads_before  = quads;
    queue_max     = 0;
    run_with_fill("wide", 3000, 4'b1111, 100);
    run_with_fill("wide_jump", 3000, 4'b1111, 100);
    check("wide_1024", errors_before, quads_before, $sformatf(", queue peak %0d of %0d", queue_max, TEX_QUEUE));

    // Random traffic at random rates
    errors_before = errors;
    quads_before  = quads;
    run_with_fill("random", 4000, 4'b1111, 70);
    run_with_fill("random", 4000, 4'b1111, 100);
    check("random", errors_before, quads_before, " with fills");

    // Rows refilled while held words of the old rows remain
    errors_before = errors;
    quads_before  = quads;
    luma_low = 0;
    luma_high = 30;
    chroma_low = 0;
    chroma_high = 14;
    run_lanes("random", 2000, 4'b1111, 100);
    for (int s = 0; s < 32; s++) begin
      fill_row(0, s, s + 64, 128);
    end
    for (int s = 0; s < 16; s++) begin
      fill_row(1, s, s + 32, 128);
    end
    luma_low = 64;
    luma_high = 94;
    chroma_low = 32;
    chroma_high = 46;
    run_lanes("replay", 2000, 4'b1111, 100);
    check("refill", errors_before, quads_before, ", the last 16 requests of each lane replayed on the new rows");

    // Rows refilled one word at a time into an idle cache
    // Each word arrives after the gates have closed, so it must open the
    // lane sides itself to drop the held quarters of its word.
    errors_before = errors;
    quads_before  = quads;
    fill_woken    = 0;
    run_lanes("random", 2000, 4'b1111, 100);
    fill_gap = 6;
    for (int s = 0; s < 32; s++) begin
      fill_row(0, s, s + 128, 128);
    end
    for (int s = 0; s < 16; s++) begin
      fill_row(1, s, s + 64, 128);
    end
    fill_gap = 0;
    luma_low = 128;
    luma_high = 158;
    chroma_low = 64;
    chroma_high = 78;
    run_lanes("replay", 2000, 4'b1111, 100);
    check("idle_refill", errors_before, quads_before, $sformatf(", %0d fill words offered to closed gates", fill_woken));

    // Missing rows served from their neighbours
    errors_before  = errors;
    quads_before   = quads;
    repeats_before = repeats_seen;
    repeats_expected = 0;
    luma_ok_of[(64 + 10) % 32]   = 1'b0;
    luma_ok_of[(64 + 20) % 32]   = 1'b0;
    luma_ok_of[(64 + 21) % 32]   = 1'b0;
    luma_ok_of[(64 + 22) % 32]   = 1'b0;
    luma_ok_of[(64 + 23) % 32]   = 1'b0;
    luma_ok_of[(64 + 24) % 32]   = 1'b0;
    chroma_ok_of[(32 + 5) % 16]  = 1'b0;
    chroma_ok_of[(32 + 0) % 16]  = 1'b0;
    repeat (4) @(negedge clk);
    run_lanes("random", 3000, 4'b1111, 100);
    if (repeats_seen - repeats_before != repeats_expected) begin
      $display("FAIL repeat count %0d, expected %0d", repeats_seen - repeats_before, repeats_expected);
      errors++;
    end
    check("substitute", errors_before, quads_before, $sformatf(", %0d rows repeated", repeats_expected));

    if (gate_errors == 0 && gate_closed > 0) begin
      $display("PASS gating: outputs equal to the open-clock twin in %0d cycles, shared gate closed in %0d", gate_cycles, gate_closed);
      passed++;
    end else begin
      $display("FAIL gating: %0d differences from the open-clock twin, shared gate closed in %0d of %0d cycles", gate_errors, gate_closed, gate_cycles);
      failed++;
    end

    $display("[row_cache] %0d quads, latency %0d to %0d, longest head service %0d cycles (bound %0d)", quads, latency_min, latency_max, service_max, BOUND);
    $display("[row_cache] %0d fill words, longest wait %0d cycles (bound %0d), %0d written as urgent", fill_sent, fill_wait_max, FILL_BOUND, fill_urgent_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "row cache testbench failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(0.714 * 200000);
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "row cache testbench hung");
  end

endmodule
