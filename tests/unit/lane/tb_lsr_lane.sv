// Lane unit testbench
`timescale 1ps/1ps

module tb_lsr_lane;

  parameter int PIXELS    = 1;
  parameter int TEX_QUEUE = 6;
  parameter int SEED      = 1;

  localparam int PERIOD       = 714;
  localparam int LANE_WIDTH   = 960;
  localparam int BEATS        = LANE_WIDTH / PIXELS;
  localparam int RESET_CYCLES = 10;
  localparam int SRC_WIDTH    = 1024;
  localparam int SRC_HEIGHT   = 512;
  localparam int LANE_X0      = 960;
  localparam int EYE_OFFSET   = -88;
  localparam longint WATCHDOG = 2_000_000;

  // Clock and pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  logic                 ctl_frame_go = 1'b0;
  logic [11:0]          ctl_out_rows = 12'd64;
  logic                 tile_req_valid;
  logic [11:0]          tile_req_x;
  logic [11:0]          tile_req_y;
  logic                 tile_rsp_valid = 1'b0;
  logic [31:0]          tile_rsp_x = '0;
  logic [31:0]          tile_rsp_y = '0;
  logic [31:0]          tile_rsp_w = '0;
  logic [95:0]          tile_rsp_coef = '0;
  logic                 tex_req_valid;
  logic [PIXELS*11-1:0] tex_req_luma_x;
  logic [PIXELS*12-1:0] tex_req_luma_y;
  logic [PIXELS*10-1:0] tex_req_chroma_x;
  logic [PIXELS*11-1:0] tex_req_chroma_y;
  logic                 tex_credit = 1'b0;
  logic                 tex_quad_valid = 1'b0;
  logic [PIXELS*32-1:0] tex_quad_luma = '0;
  logic [PIXELS*32-1:0] tex_quad_cb = '0;
  logic [PIXELS*32-1:0] tex_quad_cr = '0;
  logic                 sts_active;
  logic                 sts_frame_done;
  logic                 sts_slice_done;
  logic [17:0]          sts_slice_busy;
  logic [11:0]          sts_row_low;
  logic                 sts_row_low_valid;
  logic                 tx_clk;
  logic [14:0]          tx_data;
  logic                 tx_valid;
  logic                 tx_afull = 1'b0;
  logic [3:0]           scan_out;

  lsr_lane #(
    .PIXELS    (PIXELS),
    .TEX_QUEUE (TEX_QUEUE)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .ctl_lane_x0       (12'(LANE_X0)),
    .ctl_src_width     (12'(SRC_WIDTH)),
    .ctl_src_height    (12'(SRC_HEIGHT)),
    .ctl_out_rows      (ctl_out_rows),
    .ctl_frame_go      (ctl_frame_go),
    .tile_req_valid    (tile_req_valid),
    .tile_req_x        (tile_req_x),
    .tile_req_y        (tile_req_y),
    .tile_rsp_valid    (tile_rsp_valid),
    .tile_rsp_x        (tile_rsp_x),
    .tile_rsp_y        (tile_rsp_y),
    .tile_rsp_w        (tile_rsp_w),
    .tile_rsp_coef     (tile_rsp_coef),
    .tex_req_valid     (tex_req_valid),
    .tex_req_luma_x    (tex_req_luma_x),
    .tex_req_luma_y    (tex_req_luma_y),
    .tex_req_chroma_x  (tex_req_chroma_x),
    .tex_req_chroma_y  (tex_req_chroma_y),
    .tex_credit        (tex_credit),
    .tex_quad_valid    (tex_quad_valid),
    .tex_quad_luma     (tex_quad_luma),
    .tex_quad_cb       (tex_quad_cb),
    .tex_quad_cr       (tex_quad_cr),
    .sts_active        (sts_active),
    .sts_frame_done    (sts_frame_done),
    .sts_slice_done    (sts_slice_done),
    .sts_slice_busy    (sts_slice_busy),
    .sts_row_low       (sts_row_low),
    .sts_row_low_valid (sts_row_low_valid),
    .tx_clk            (tx_clk),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_afull          (tx_afull)
  );

  // Check bookkeeping

  string check_order[$];
  int    check_runs[string];
  int    check_fails[string];

  function automatic void check(string name, bit ok, string message);
    if (!check_runs.exists(name)) begin
      check_order.push_back(name);
      check_runs[name]  = 0;
      check_fails[name] = 0;
    end
    check_runs[name]++;
    if (!ok) begin
      check_fails[name]++;
      if (check_fails[name] <= 5) begin
        $display("[lane] FAIL %s at %0t ps: %s", name, $time, message);
      end
    end
  endfunction

  // Start checking the pins once the power-up reset has cleared the random start state
  bit armed = 1'b0;

  // Draw from a fixed generator so that runs repeat
  int unsigned random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Source image and reference warp

  function automatic int texel(int plane, int x, int y);
    int unsigned key;
    key = (plane << 26) ^ (y << 13) ^ x;
    key = key * 32'h9E3779B1;
    key = key ^ (key >> 15);
    key = key * 32'h85EBCA6B;
    key = key ^ (key >> 13);
    return int'(key >> 24);
  endfunction

  function automatic int signed coefficient(logic [95:0] coef, int index);
    return int'($signed(coef[index*16 +: 16]));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int lerp(int p00, int p01, int p10, int p11, int fx, int fy);
    int top;
    int bottom;
    top    = p00 * (16 - fx) + p01 * fx;
    bottom = p10 * (16 - fx) + p11 * fx;
    return (top * (16 - fy) + bottom * fy + 32) >> 6;
  endfunction

  // Tile answers by frame, slice and tile
  int          tile_x[int];
  int          tile_y[int];
  int          tile_w[int];
  logic [95:0] tile_coef[int];

  function automatic int tile_key(int frame, int y0, int x0);
    return frame * 65536 + (y0 / 32) * 64 + (x0 - LANE_X0) / 32;
  endfunction

  // Divide one span endpoint
  function automatic void endpoint(int key, int i, int r, output longint u, output longint v);
    int signed x;
    int signed y;
    int signed w;
    longint    clamped;
    longint    reciprocal;
    x = tile_x[key] + ((coefficient(tile_coef[key], 0) * i + coefficient(tile_coef[key], 1) * r) <<< 2);
    y = tile_y[key] + ((coefficient(tile_coef[key], 2) * i + coefficient(tile_coef[key], 3) * r) <<< 2);
    w = tile_w[key] + ((coefficient(tile_coef[key], 4) * i + coefficient(tile_coef[key], 5) * r) <<< 2);
    clamped    = clamp(longint'(w), 64'sd1 <<< 29, 64'sd2147483647);
    reciprocal = (64'sd1 <<< 46) / clamped;
    u = (longint'(x) * reciprocal) >>> 24;
    v = (longint'(y) * reciprocal) >>> 24;
  endfunction

  // Expected pixel and luma row of one output position
  function automatic logic [29:0] reference(int frame, int row, int column, output int luma_row);
    int     key;
    int     r;
    int     i;
    int     span;
    int     j;
    longint ua;
    longint va;
    longint ub;
    longint vb;
    longint u;
    longint v;
    longint uc;
    longint vc;
    longint uh;
    longint vh;
    int     lx;
    int     ly;
    int     cx;
    int     cy;
    int     luma;
    int     cb;
    int     cr;
    key  = tile_key(frame, row - row % 32, LANE_X0 + column - column % 32);
    r    = row % 32;
    i    = column % 32;
    span = i - i % 16;
    j    = i % 16;
    if (!tile_x.exists(key)) begin
      check("tile_answer_known", 1'b0, $sformatf("no tile answer for frame %0d row %0d column %0d", frame, row, column));
      luma_row = 0;
      return '0;
    end
    endpoint(key, span, r, ua, va);
    endpoint(key, span + 16, r, ub, vb);
    u  = ua + (((ub - ua) * j) >>> 4);
    v  = va + (((vb - va) * j) >>> 4);
    uc = clamp(u, 0, longint'(SRC_WIDTH - 1) * 256 - 1);
    vc = clamp(v, 0, longint'(SRC_HEIGHT - 1) * 256 - 1);
    uh = clamp(u >>> 1, 0, longint'(SRC_WIDTH / 2 - 1) * 256 - 1);
    vh = clamp(v >>> 1, 0, longint'(SRC_HEIGHT / 2 - 1) * 256 - 1);
    lx = int'(uc >> 8);
    ly = int'(vc >> 8);
    cx = int'(uh >> 8);
    cy = int'(vh >> 8);
    luma = lerp(texel(0, lx, ly), texel(0, lx + 1, ly), texel(0, lx, ly + 1), texel(0, lx + 1, ly + 1),
                int'((uc >> 4) & 15), int'((vc >> 4) & 15));
    cb   = lerp(texel(1, cx, cy), texel(1, cx + 1, cy), texel(1, cx, cy + 1), texel(1, cx + 1, cy + 1),
                int'((uh >> 4) & 15), int'((vh >> 4) & 15));
    cr   = lerp(texel(2, cx, cy), texel(2, cx + 1, cy), texel(2, cx, cy + 1), texel(2, cx + 1, cy + 1),
                int'((uh >> 4) & 15), int'((vh >> 4) & 15));
    luma_row = ly;
    return {10'(luma), 10'(cb), 10'(cr)};
  endfunction

  // Stand-in for the top: pose unit, request queue and crossbar

  int          pose [0:7];
  int          frame_id = 0;
  longint      cycle = 0;
  int          stall_percent = 0;

  function automatic void new_pose();
    pose[0] = 4096 + random_range(-500, 500);
    pose[1] = random_range(-300, 300);
    pose[2] = random_range(-250, 700) * 16;
    pose[3] = random_range(-300, 300);
    pose[4] = 8192 + random_range(-2000, 2000);
    pose[5] = random_range(-20, 300) * 16;
    pose[6] = random_range(-6000, 6000);
    pose[7] = random_range(-6000, 6000);
  endfunction

  typedef struct {
    longint               enter;
    logic [PIXELS*11-1:0] luma_x;
    logic [PIXELS*12-1:0] luma_y;
    logic [PIXELS*10-1:0] chroma_x;
    logic [PIXELS*11-1:0] chroma_y;
  } request_t;

  typedef struct {
    longint               due;
    logic [PIXELS*32-1:0] luma;
    logic [PIXELS*32-1:0] cb;
    logic [PIXELS*32-1:0] cr;
  } quad_t;

  request_t queue [$];
  quad_t    returns [$];
  int       tile_state = 0;
  longint   tile_due;
  int       tile_wait_x;
  int       tile_wait_y;
  longint   requests_sent = 0;

  // The top resets with the lane, from the pin until the lane's clear ends
  bit top_reset = 1'b1;
  bit top_cleared = 1'b0;

  always @(negedge core_rst_n) begin
    top_reset   = 1'b1;
    top_cleared = 1'b0;
  end

  function automatic logic [31:0] quad(int plane, int x, int y);
    return {8'(texel(plane, x + 1, y + 1)), 8'(texel(plane, x, y + 1)), 8'(texel(plane, x + 1, y)), 8'(texel(plane, x, y))};
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    tex_credit     <= 1'b0;
    tex_quad_valid <= 1'b0;
    tile_rsp_valid <= 1'b0;

    if (!dut.rst_n) begin
      top_cleared = 1'b1;
    end
    if (top_reset && top_cleared && dut.rst_n && !dut.closing && core_rst_n) begin
      top_reset = 1'b0;
    end

    if (top_reset) begin
      queue.delete();
      returns.delete();
      tile_state = 0;
    end else begin
      // Serve the queue head unless a bank conflict holds it. A request waits one cycle in the next request
      // register, the credit leaves with the grant and the quads three cycles later, which is six cycles after
      // the request when the queue was empty.
      if (queue.size() > 0 && queue[0].enter + 1 < cycle && random_range(0, 99) >= stall_percent) begin
        request_t head;
        quad_t    answer;
        head = queue.pop_front();
        for (int p = 0; p < PIXELS; p++) begin
          answer.luma[p*32 +: 32] = quad(0, int'(head.luma_x[p*11 +: 11]), int'(head.luma_y[p*12 +: 12]));
          answer.cb[p*32 +: 32]   = quad(1, int'(head.chroma_x[p*10 +: 10]), int'(head.chroma_y[p*11 +: 11]));
          answer.cr[p*32 +: 32]   = quad(2, int'(head.chroma_x[p*10 +: 10]), int'(head.chroma_y[p*11 +: 11]));
        end
        answer.due = cycle + 3;
        returns.push_back(answer);
        tex_credit <= 1'b1;
      end

      // Take a request into the queue
      if (tex_req_valid) begin
        request_t entry;
        entry.enter    = cycle;
        entry.luma_x   = tex_req_luma_x;
        entry.luma_y   = tex_req_luma_y;
        entry.chroma_x = tex_req_chroma_x;
        entry.chroma_y = tex_req_chroma_y;
        queue.push_back(entry);
        requests_sent++;
        check("queue_never_overflows", queue.size() <= TEX_QUEUE, $sformatf("%0d requests queued", queue.size()));
      end

      // Return the quads that are due
      if (returns.size() > 0 && returns[0].due == cycle) begin
        quad_t answer;
        answer = returns.pop_front();
        tex_quad_valid <= 1'b1;
        tex_quad_luma  <= answer.luma;
        tex_quad_cb    <= answer.cb;
        tex_quad_cr    <= answer.cr;
      end

      // Answer tile setups within 64 cycles
      case (tile_state)
        0: begin
          if (tile_req_valid) begin
            tile_wait_x = int'(tile_req_x);
            tile_wait_y = int'(tile_req_y);
            tile_due    = cycle + random_range(1, 40);
            tile_state  = 1;
          end
        end
        1: begin
          check("tile_request_held", tile_req_valid && int'(tile_req_x) == tile_wait_x && int'(tile_req_y) == tile_wait_y,
                "tile request changed before its answer");
          if (cycle == tile_due) begin
            int key;
            int x0;
            int y0;
            x0 = tile_wait_x;
            y0 = tile_wait_y;
            key = tile_key(frame_id, y0, x0);
            tile_x[key]    = ((pose[0] * x0 + pose[1] * y0) <<< 2) + ((pose[2] + EYE_OFFSET) <<< 12);
            tile_y[key]    = ((pose[3] * x0 + pose[4] * y0) <<< 2) + (pose[5] <<< 12);
            tile_w[key]    = (1 <<< 30) + ((pose[6] * x0 + pose[7] * y0) <<< 2);
            tile_coef[key] = {16'(pose[7]), 16'(pose[6]), 16'(pose[4]), 16'(pose[3]), 16'(pose[1]), 16'(pose[0])};
            tile_rsp_valid <= 1'b1;
            tile_rsp_x     <= tile_x[key];
            tile_rsp_y     <= tile_y[key];
            tile_rsp_w     <= tile_w[key];
            tile_rsp_coef  <= tile_coef[key];
            tile_state     = 2;
          end
        end
        2: begin
          tile_state = 3;
        end
        default: begin
          check("tile_request_drops_after_answer", !tile_req_valid, "tile request still high a cycle after the answer");
          tile_state = 0;
        end
      endcase
    end
  end

  // Link receiver, sampling on both tx_clk edges

  logic [14:0] high_half;
  bit          high_valid = 1'b0;
  bit          expect_mark = 1'b0;
  int          rx_frame = -1;
  longint      rx_index = 0;
  longint      rx_pixels = 0;
  int          sent_after_afull = 0;

  always @(posedge tx_clk) begin
    high_half  = tx_data;
    high_valid = tx_valid && armed;
    if (tx_valid && tx_afull) begin
      sent_after_afull++;
      check("afull_at_most_two_pixels", sent_after_afull <= 2, $sformatf("%0d pixels after tx_afull rose", sent_after_afull));
    end
  end

  always @(posedge tx_afull) begin
    sent_after_afull = 0;
  end

  always @(negedge tx_clk) begin
    if (!armed) begin
      high_valid = 1'b0;
    end else if (high_valid) begin
      logic [29:0] pixel;
      logic [29:0] expected;
      int          luma_row;
      pixel = {high_half, tx_data};
      if (tx_valid) begin
        check("frame_start_mark", expect_mark, "frame start mark on a pixel that does not start a frame");
        rx_frame    = frame_id;
        rx_index    = 0;
        expect_mark = 1'b0;
      end else begin
        check("frame_start_mark", !expect_mark && rx_frame >= 0, "first pixel of a frame without its mark");
      end
      expected = reference(rx_frame, int'(rx_index / LANE_WIDTH), int'(rx_index % LANE_WIDTH), luma_row);
      check("pixel_stream", pixel === expected,
            $sformatf("frame %0d pixel %0d: got %h expected %h", rx_frame, rx_index, pixel, expected));
      rx_index++;
      rx_pixels++;
    end else begin
      check("empty_period_unmarked", !tx_valid, "frame start mark in a period without a pixel");
    end
    high_valid = 1'b0;
  end

  // Check the link timing. The data and valid pins may move only in the core cycle after a tx_clk edge.
  // The hold multicycle path of the link's output constraints rests on check link_update_phase.

  logic        last_clk = 1'b0;
  logic [14:0] last_data = '0;
  logic        last_valid = 1'b0;
  bit          clk_moved_before = 1'b0;
  int          clk_run = 0;
  bit          reset_in_run = 1'b0;
  time         last_core_edge = 0;

  always @(posedge core_clk) begin
    last_core_edge = $time;
  end

  always @(tx_clk or tx_data or tx_valid) begin
    if (armed) check("link_pins_move_on_core_edges", $time == last_core_edge, "a link pin moved between core clock edges");
  end

  always @(negedge core_clk) begin
    bit clk_moved;
    bit data_moved;
    clk_moved  = (tx_clk !== last_clk);
    data_moved = (tx_data !== last_data) || (tx_valid !== last_valid);
    if (data_moved && armed) begin
      check("link_update_phase", clk_moved_before && !clk_moved,
            "tx_data or tx_valid moved other than one core cycle after a tx_clk edge");
    end
    if (!dut.rst_n || dut.closing) begin
      reset_in_run = 1'b1;
    end
    if (clk_moved && armed) begin
      if (last_clk) begin
        check("tx_clk_high_two_cycles", clk_run == 2, $sformatf("tx_clk high for %0d cycles", clk_run));
      end else if (!reset_in_run) begin
        check("tx_clk_low_two_cycles", clk_run == 2, $sformatf("tx_clk low for %0d cycles", clk_run));
      end
    end
    if (clk_moved) begin
      clk_run      = 1;
      reset_in_run = 1'b0;
    end else begin
      clk_run++;
    end
    clk_moved_before = clk_moved;
    last_clk   = tx_clk;
    last_data  = tx_data;
    last_valid = tx_valid;
  end

  // Check the reset sequence

  longint      reset_fall = 0;
  longint      reset_rise = 0;
  longint      closed_at = 0;
  longint      still_at = 0;
  longint      clear_at = 0;
  logic        last_rst_n = 1'b1;
  int          closing_cycles = 0;
  int          quiet_cycles = 0;
  int          clears = 0;
  bit          release_check = 1'b0;
  logic        last_clk_at_edge = 1'b0;
  logic [14:0] last_data_at_edge = '0;
  logic        last_valid_at_edge = 1'b0;

  always @(posedge core_clk) begin
    // Close the ports before the clear
    if (dut.closing) begin
      closing_cycles++;
    end else begin
      closing_cycles = 0;
    end
    if (closing_cycles == 1) begin
      closed_at = cycle;
    end
    if (closing_cycles >= 2) begin
      check("reset_ports_closed", !tex_req_valid && !tile_req_valid && !sts_row_low_valid && !sts_frame_done && !sts_slice_done,
            "a valid port is high while the lane resets");
    end

    // Count the cycles in which the link pins stood still
    if (tx_clk === last_clk_at_edge && tx_data === last_data_at_edge && tx_valid === last_valid_at_edge) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
      still_at     = cycle;
    end

    // Clear the logic only after the link is stopped
    if (dut.rst_n === 1'b0 && last_rst_n !== 1'b0 && armed) begin
      check("reset_link_stopped_before_clear",
            tx_clk === 1'b0 && tx_valid === 1'b0 && tx_data === 15'd0 && quiet_cycles >= 1 && !high_valid,
            $sformatf("clear with tx_clk %b valid %b data %h, pins still for %0d cycles", tx_clk, tx_valid, tx_data, quiet_cycles));
    end
    if (dut.rst_n === 1'b0 && last_rst_n !== 1'b0) begin
      clears++;
      clear_at = cycle;
    end
    if (dut.rst_n === 1'b0 && last_rst_n === 1'b0 && armed) begin
      check("reset_link_held_still", tx_clk === 1'b0 && tx_valid === 1'b0 && tx_data === 15'd0,
            "a link pin moved during the clear");
    end
    if (dut.rst_n === 1'b1 && last_rst_n === 1'b0 && clears > 0) begin
      release_check = 1'b1;
      armed         = 1'b1;
    end

    // Every control output is known once the first reset has ended
    if (armed) begin
      check("control_outputs_known",
            !$isunknown({tile_req_valid, tex_req_valid, sts_active, sts_frame_done, sts_slice_done, sts_row_low_valid,
                         tx_clk, tx_valid, scan_out}),
            "a control output is unknown after reset");
    end
    last_rst_n = dut.rst_n;
    last_clk_at_edge   = tx_clk;
    last_data_at_edge  = tx_data;
    last_valid_at_edge = tx_valid;
  end

  // Check that the datapath gate stays open through the reset
  always @(negedge core_clk) begin
    if (!dut.rst_n) begin
      check("reset_holds_gate_open", dut.gate_enable === 1'b1, "datapath gate closed during reset");
    end
    if (release_check) begin
      check("reset_clears_credits_and_pointers",
            dut.u_texreq.queue_credits == TEX_QUEUE && dut.u_texreq.issue_count == 0 &&
            dut.write_pointer == 0 && dut.read_pointer == 0 && dut.u_frac_fifo.empty && !dut.run,
            "state left over after reset");
      release_check = 1'b0;
    end
  end

  // Status ports and gate activity

  int     row_reports = 0;
  int     slice_reports = 0;
  int     frames_done = 0;
  int     busy_figures [$];
  longint gated_edges = 0;
  bit     last_run = 1'b0;

  always @(posedge dut.datapath_clk) begin
    gated_edges++;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && dut.rst_n) begin
      if (sts_row_low_valid) begin
        int low;
        int luma_row;
        logic [29:0] unused;
        low = 4095;
        for (int column = 0; column < LANE_WIDTH; column++) begin
          unused = reference(frame_id, row_reports, column, luma_row);
          if (luma_row < low) begin
            low = luma_row;
          end
        end
        check("row_low", int'(sts_row_low) == low, $sformatf("row %0d: got %0d expected %0d", row_reports, sts_row_low, low));
        row_reports++;
      end
      if (sts_slice_done) begin
        slice_reports++;
        busy_figures.push_back(int'(sts_slice_busy));
      end
      if (sts_frame_done) begin
        frames_done++;
      end
      if (dut.run && !last_run) begin
        check("gate_opens_at_low_mark", dut.fifo_fill <= 32, $sformatf("gate opened with %0d pixels in the FIFO", dut.fifo_fill));
      end
      last_run = dut.run;
    end
  end

  // Count what the fractions and the queue hold
  int frac_most = 0;
  int queue_most = 0;
  int afull_most = 0;

  always @(posedge core_clk) begin
    if (armed && dut.rst_n) begin
      if (int'(dut.u_frac_fifo.count) > frac_most) begin
        frac_most = int'(dut.u_frac_fifo.count);
      end
      if (queue.size() > queue_most) begin
        queue_most = queue.size();
      end
      if (sent_after_afull > afull_most && tx_afull) begin
        afull_most = sent_after_afull;
      end
      if (dut.tex_quad_valid_q) begin
        check("quad_has_fractions", !dut.u_frac_fifo.empty, "quad returned with no request outstanding");
      end
    end
  end

  // Toggle the almost-full flag at times unrelated to the core clock
  bit afull_toggling = 1'b0;

  initial begin
    forever begin
      if (afull_toggling) begin
        #(random_range(300, 60 * PERIOD));
        tx_afull = 1'b1;
        #(random_range(200, 80 * PERIOD));
        tx_afull = 1'b0;
      end else begin
        tx_afull = 1'b0;
        #(PERIOD * 10);
      end
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG) begin
      check("watchdog", 1'b0, "simulation ran past its cycle limit");
      finish_run();
    end
  end

  // Sequence

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Pulse ctl_frame_go for one cycle from a falling edge
  task automatic start_frame(int rows);
    @(negedge core_clk);
    ctl_out_rows = 12'(rows);
    frame_id++;
    row_reports = 0;
    expect_mark = 1'b1;
    ctl_frame_go = 1'b1;
    @(negedge core_clk);
    ctl_frame_go = 1'b0;
  endtask

  task automatic wait_frame_done(int frames);
    while (frames_done < frames) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until the FIFO and link are empty
  task automatic wait_drained();
    while (!(dut.fifo_empty && !tx_valid && !high_valid && dut.fifo_fill == 0)) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
  endtask

  // Assert the reset at a chosen link phase and offset, for a chosen length
  task automatic pulse_reset(int phase, int offset, int length, bit go_in_last_cycle);
    int clears_before;
    int waited;
    clears_before = clears;
    @(posedge core_clk);
    while (dut.u_link_tx.phase != 2'(phase)) begin
      @(posedge core_clk);
    end
    #(offset);
    core_rst_n = 1'b0;
    reset_fall = cycle;
    #(length);
    core_rst_n = 1'b1;
    reset_rise = cycle;
    waited = 0;
    while (clears == clears_before && waited < 40) begin
      @(negedge core_clk);
      waited++;
    end
    check("reset_sequence_runs", clears != clears_before, "no clear followed the reset");

    // Offer a frame start in the last cycle of the clear, where it must be ignored
    if (go_in_last_cycle) begin
      while (!(dut.reset_steps[6] && !dut.reset_request)) begin
        @(negedge core_clk);
      end
      ctl_frame_go = 1'b1;
      @(negedge core_clk);
      ctl_frame_go = 1'b0;
    end

    while (!(dut.rst_n === 1'b1 && dut.reset_steps[0] === 1'b0)) begin
      @(posedge core_clk);
    end
    $display("[lane]   ports closed after %0d cycles, link still after %0d, clear after %0d, released %0d cycles after the pin",
             closed_at - reset_fall, still_at - reset_fall, clear_at - reset_fall, cycle - reset_rise);
  endtask

  // Wait for the end of the lane's reset, then start a frame in its first cycle
  task automatic frame_in_first_cycle(int rows);
    while (!(dut.rst_n === 1'b1 && dut.reset_steps[0] === 1'b0 && dut.reset_request === 1'b0)) begin
      @(negedge core_clk);
    end
    ctl_out_rows = 12'(rows);
    frame_id++;
    row_reports = 0;
    expect_mark = 1'b1;
    ctl_frame_go = 1'b1;
    @(negedge core_clk);
    ctl_frame_go = 1'b0;
    wait_cycles(2);
    check("first_cycle_access", sts_active === 1'b1, "frame start in the first cycle after reset was not taken");
  endtask

  task automatic finish_run();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("[lane] checks:");
    foreach (check_order[index]) begin
      string name;
      name = check_order[index];
      $display("[lane]   %-42s %8d runs %6d failures", name, check_runs[name], check_fails[name]);
      if (check_fails[name] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("[lane] %0d cycles, %0d pixels received, %0d requests", cycle, rx_pixels, requests_sent);
    $display("[lane] most fractions held %0d of %0d, most requests queued %0d of %0d, most pixels after tx_afull %0d",
             frac_most, TEX_QUEUE + 4, queue_most, TEX_QUEUE, afull_most);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane testbench failed");
    end
    $finish;
  endtask

  longint frame_cycles;
  longint frame_gated;

  initial begin
    int rows;
    $display("[lane] PIXELS=%0d TEX_QUEUE=%0d seed %0d", PIXELS, TEX_QUEUE, SEED);
    new_pose();

    // Power up from a random state with the shortest reset
    $display("[lane] case 1: reset of %0d cycles from a random state", RESET_CYCLES);
    #(random_range(0, PERIOD - 1));
    core_rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    core_rst_n = 1'b1;

    // Two slices with pose changes, no conflicts, no back-pressure
    $display("[lane] case 2: two slices, frame start in the first cycle after reset");
    frame_in_first_cycle(64);
    frame_cycles = cycle;
    frame_gated  = gated_edges;
    fork
      begin
        while (frames_done < 1) begin
          wait_cycles(20000);
          new_pose();
        end
      end
      wait_frame_done(1);
    join
    frame_cycles = cycle - frame_cycles;
    frame_gated  = gated_edges - frame_gated;
    $display("[lane]   frame done after %0d cycles, datapath clock ran %0d of them (%0d%%)",
             frame_cycles, frame_gated, 100 * frame_gated / frame_cycles);
    check("gate_runs_in_bursts", frame_gated * 2 < frame_cycles, "datapath clock ran more than half the frame");
    foreach (busy_figures[index]) begin
      $display("[lane]   slice %0d: %0d busy cycles for %0d beats", index, busy_figures[index], 32 * BEATS);
      check("slice_busy_range", busy_figures[index] >= 32 * BEATS && busy_figures[index] <= 32 * BEATS * 3 / 2,
            $sformatf("slice busy %0d", busy_figures[index]));
    end
    check("slice_done_count", slice_reports == 2, $sformatf("%0d slice ends", slice_reports));
    wait_drained();
    check("frame_complete", rx_index == 64 * LANE_WIDTH, $sformatf("%0d pixels of frame", rx_index));

    // The gate stays shut with no frame
    frame_gated = gated_edges;
    wait_cycles(2000);
    check("idle_gate_closed", gated_edges == frame_gated, $sformatf("%0d gated edges while idle", gated_edges - frame_gated));

    // Bank conflicts and almost-full toggling
    $display("[lane] case 3: bank conflicts and tx_afull toggling");
    stall_percent  = 40;
    afull_toggling = 1'b1;
    start_frame(32);
    wait_frame_done(2);
    wait_drained();
    afull_toggling = 1'b0;
    stall_percent  = 10;
    check("frame_complete", rx_index == 32 * LANE_WIDTH, $sformatf("%0d pixels of frame", rx_index));

    // Resets in mid-traffic at every link phase
    for (int index = 0; index < 8; index++) begin
      int length;
      length = (index == 6) ? 300 : RESET_CYCLES * PERIOD;
      $display("[lane] case %0d: reset %0d ps long at link phase %0d", 4 + index, length, index % 4);
      frames_done = 0;
      frame_in_first_cycle(32);
      wait_cycles(random_range(600, 5000));
      pulse_reset(index % 4, random_range(1, PERIOD - 1), length, index == 7);
      if (index == 7) begin
        wait_cycles(30);
        check("no_access_during_reset", sts_active === 1'b0 && !tile_req_valid, "frame start taken during reset");
      end
    end

    // One whole frame after the last reset
    $display("[lane] case 12: whole frame after a reset");
    frames_done = 0;
    frame_in_first_cycle(32);
    wait_frame_done(1);
    wait_drained();
    check("frame_complete", rx_index == 32 * LANE_WIDTH, $sformatf("%0d pixels of frame", rx_index));
    finish_run();
  end

endmodule
