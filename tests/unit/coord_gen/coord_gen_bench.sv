// Coordinate generator checks at one pixel count

module coord_gen_bench #(
  parameter int PIXELS = 1,
  parameter bit LONG_RUN = 1'b1
) (
  input  logic clk,
  input  logic run,
  output logic finished,
  output int   passed,
  output int   failed
);

  localparam int TILES = 30;
  localparam int ROW_BEATS = 960 / PIXELS;
  localparam int MAX_SLICES = 4;

  // Cycles from the first setup answer to the first beat, at coord_ready = 1
  localparam int FIRST_BEAT_LATENCY = 24;

  // Pose coefficients, h0 to h7, in the units of the pose sample
  localparam int POSES = 7;
  localparam int POSE_SCALE = 0;
  localparam int POSE_ROLL = 1;
  localparam int POSE_PERSPECTIVE = 2;
  localparam int POSE_OFF_IMAGE = 3;
  localparam int POSE_STEEP = 4;
  localparam int POSE_EDGE_HIGH = 5;
  localparam int POSE_EDGE_LOW = 6;
  int pose [POSES][8] = '{
    '{8738, 0, 0, 0, 8738, 160, 0, 0},
    '{8705, -760, 1600, 760, 8705, -640, 0, 0},
    '{8738, 300, -800, -200, 8738, 480, -24000, 12000},
    '{8738, 0, 24000, 0, 8738, -800, 0, 0},
    '{-17476, 9000, 30000, 6000, -12000, 9000, -32768, -32768},
    '{8738, 0, 18400, 0, 8738, 17248, 0, 0},
    '{8738, 0, -3200, 0, 8738, -128, 0, 0}
  };

  logic rst_n = 1'b0;

  // Stimulus knobs, changed between frames
  int lane_x0;
  int src_width;
  int src_height;
  int out_rows;
  int pose_first;
  int pose_count;
  int latency_max;
  int ready_percent;
  int pause_every;
  int pause_length;

  logic [11:0] ctl_lane_x0;
  logic [11:0] ctl_src_width;
  logic [11:0] ctl_src_height;
  logic [11:0] ctl_out_rows;
  logic        ctl_frame_go = 1'b0;
  logic        tile_req_valid;
  logic [11:0] tile_req_x;
  logic [11:0] tile_req_y;
  logic        tile_rsp_valid = 1'b0;
  logic [31:0] tile_rsp_x;
  logic [31:0] tile_rsp_y;
  logic [31:0] tile_rsp_w;
  logic [95:0] tile_rsp_coef;
  logic        coord_valid;
  logic        coord_ready = 1'b0;
  logic [PIXELS*11-1:0] coord_luma_x;
  logic [PIXELS*12-1:0] coord_luma_y;
  logic [PIXELS*10-1:0] coord_chroma_x;
  logic [PIXELS*11-1:0] coord_chroma_y;
  logic [PIXELS*16-1:0] coord_frac;
  logic        coord_frame_start;
  logic        coord_row_end;
  logic        coord_slice_end;
  logic        coord_frame_end;
  logic        active;

  assign ctl_lane_x0 = 12'(lane_x0);
  assign ctl_src_width = 12'(src_width);
  assign ctl_src_height = 12'(src_height);
  assign ctl_out_rows = 12'(out_rows);

  lsr_coord_gen #(.PIXELS(PIXELS)) dut (.*);

  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Draw from a fixed xorshift sequence
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL P=%0d cycle %0d: %s", PIXELS, cycle, what);
    end
  endtask

  // Reference arithmetic, as the specification writes it
  function automatic longint reciprocal(int w);
    longint clamped = w;
    if (clamped < (64'sd1 << 29))
      clamped = 64'sd1 << 29;
    if (clamped > (64'sd1 << 31) - 1)
      clamped = (64'sd1 << 31) - 1;
    return (64'sd1 << 46) / clamped;
  endfunction

  function automatic int perspective(int value, longint r);
    longint product = longint'(value) * r;
    return int'(product >>> 24);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      value = low;
    if (value > high)
      value = high;
    return value;
  endfunction

  // Setups handed out, by slice and tile
  int setup_x [MAX_SLICES][TILES];
  int setup_y [MAX_SLICES][TILES];
  int setup_w [MAX_SLICES][TILES];
  int setup_pose [MAX_SLICES][TILES];
  bit setup_given [MAX_SLICES][TILES];

  function automatic int wrap(longint value);
    return int'(value);
  endfunction

  // Evaluate one span endpoint directly from its tile's setup
  task automatic endpoint(int slice, int tile, int row, int i, output int u, output int v);
    int p = setup_pose[slice][tile];
    longint r;
    int x = wrap(longint'(setup_x[slice][tile]) + ((longint'(pose[p][0]) * i + longint'(pose[p][1]) * row) <<< 2));
    int y = wrap(longint'(setup_y[slice][tile]) + ((longint'(pose[p][3]) * i + longint'(pose[p][4]) * row) <<< 2));
    int w = wrap(longint'(setup_w[slice][tile]) + ((longint'(pose[p][6]) * i + longint'(pose[p][7]) * row) <<< 2));
    r = reciprocal(w);
    u = perspective(x, r);
    v = perspective(y, r);
  endtask

  // Pose unit model
  int pose_now = 0;
  int pose_timer = 0;
  int rsp_wait = -1;
  int next_tile = 0;
  int next_slice = 0;
  int req_low = 0;
  longint first_answer_cycle = -1;
  longint first_request_cycle = -1;

  always @(posedge clk) begin
    if (pose_timer == 0) begin
      pose_now <= pose_first + (pose_now - pose_first + 1) % pose_count;
      pose_timer <= 20 + below(300);
    end else begin
      pose_timer <= pose_timer - 1;
    end
  end

  always @(posedge clk) begin
    tile_rsp_valid <= 1'b0;
    if (!rst_n) begin
      rsp_wait = -1;
      req_low = 1;
    end else if (tile_rsp_valid) begin
      if (first_answer_cycle < 0)
        first_answer_cycle = cycle;
      rsp_wait = -1;
      req_low = 0;
    end else if (tile_req_valid) begin
      if (rsp_wait < 0) begin
        if (first_request_cycle < 0)
          first_request_cycle = cycle;
        check(req_low > 0 || next_tile == 0 && next_slice == 0, "request raised without a low cycle");
        check(int'(tile_req_x) == lane_x0 + 32 * next_tile && int'(tile_req_y) == 32 * next_slice,
              $sformatf("request (%0d, %0d) out of order, expected tile %0d of slice %0d", tile_req_x, tile_req_y, next_tile, next_slice));
        rsp_wait = below(latency_max);
      end else if (rsp_wait == 0) begin
        automatic int x0 = int'(tile_req_x);
        automatic int y0 = int'(tile_req_y);
        automatic int p = pose_now;
        automatic int slice = y0 / 32;
        automatic int tile = (x0 - lane_x0) / 32;
        setup_x[slice][tile] = wrap(((longint'(pose[p][0]) * x0 + longint'(pose[p][1]) * y0) <<< 2) + (longint'(pose[p][2]) <<< 12));
        setup_y[slice][tile] = wrap(((longint'(pose[p][3]) * x0 + longint'(pose[p][4]) * y0) <<< 2) + (longint'(pose[p][5]) <<< 12));
        setup_w[slice][tile] = wrap((64'sd1 << 30) + ((longint'(pose[p][6]) * x0 + longint'(pose[p][7]) * y0) <<< 2));
        setup_pose[slice][tile] = p;
        setup_given[slice][tile] = 1'b1;
        tile_rsp_valid <= 1'b1;
        tile_rsp_x <= setup_x[slice][tile];
        tile_rsp_y <= setup_y[slice][tile];
        tile_rsp_w <= setup_w[slice][tile];
        tile_rsp_coef <= {16'(pose[p][7]), 16'(pose[p][6]), 16'(pose[p][4]), 16'(pose[p][3]), 16'(pose[p][1]), 16'(pose[p][0])};
        next_tile = next_tile == TILES - 1 ? 0 : next_tile + 1;
        next_slice = next_tile == 0 ? next_slice + 1 : next_slice;
      end else begin
        rsp_wait--;
      end
    end else begin
      req_low++;
    end
  end

  // Back-pressure, with long pauses now and then
  int pause_left = 0;
  int pause_timer = 0;

  always @(posedge clk) begin
    if (pause_every > 0 && pause_timer >= pause_every) begin
      pause_timer <= 0;
      pause_left <= pause_length;
    end else begin
      pause_timer <= pause_timer + 1;
    end
    if (pause_left > 0) begin
      pause_left <= pause_left - 1;
      coord_ready <= 1'b0;
    end else begin
      coord_ready <= below(100) < ready_percent;
    end
  end

  // Check every accepted beat against the reference
  int beat_slice;
  int beat_row;
  int beat_index;
  int beats_seen;
  int bubbles_first_row;
  int bubbles_other_rows;
  int clamped_low;
  int clamped_high;
  int last_texel;
  longint first_beat_cycle;
  longint go_cycle;
  bit frame_open = 1'b0;
  bit beats_started = 1'b0;

  always @(posedge clk) begin
    if (frame_open && beats_started && coord_ready && !coord_valid) begin
      if (beat_row == 0)
        bubbles_first_row++;
      else
        bubbles_other_rows++;
    end
    if (coord_valid && coord_ready) begin
      automatic int column = beat_index * PIXELS;
      automatic int tile = column / 32;
      automatic int span = (column % 32) / 16;
      automatic int slices = out_rows / 32;
      automatic int u_a;
      automatic int v_a;
      automatic int u_b;
      automatic int v_b;
      automatic bit ok = 1'b1;
      automatic string note = "";
      if (!beats_started)
        first_beat_cycle = cycle;
      beats_started = 1'b1;
      check(frame_open && setup_given[beat_slice][tile], "beat before its tile setup");
      endpoint(beat_slice, tile, beat_row, 16 * span, u_a, v_a);
      endpoint(beat_slice, tile, beat_row, 16 * span + 16, u_b, v_b);
      for (int p = 0; p < PIXELS; p++) begin
        automatic int j = (column + p) % 16;
        automatic int u = u_a + (((u_b - u_a) * j) >>> 4);
        automatic int v = v_a + (((v_b - v_a) * j) >>> 4);
        automatic int uc = clamp(u, 0, (src_width - 1) * 256 - 1);
        automatic int vc = clamp(v, 0, (src_height - 1) * 256 - 1);
        automatic int uh = clamp(u >>> 1, 0, (src_width / 2 - 1) * 256 - 1);
        automatic int vh = clamp(v >>> 1, 0, (src_height / 2 - 1) * 256 - 1);
        automatic int frac = (((vh >> 4) & 15) << 12) | (((uh >> 4) & 15) << 8) | (((vc >> 4) & 15) << 4) | ((uc >> 4) & 15);
        if (uc == u && uc >> 8 == src_width - 2 || vc == v && vc >> 8 == src_height - 2)
          last_texel++;
        if (u < 0 || v < 0)
          clamped_low++;
        if (u > (src_width - 1) * 256 - 1 || v > (src_height - 1) * 256 - 1)
          clamped_high++;
        if (coord_luma_x[p*11 +: 11] !== 11'(uc >> 8) || coord_luma_y[p*12 +: 12] !== 12'(vc >> 8) ||
            coord_chroma_x[p*10 +: 10] !== 10'(uh >> 8) || coord_chroma_y[p*11 +: 11] !== 11'(vh >> 8) ||
            coord_frac[p*16 +: 16] !== 16'(frac)) begin
          ok = 1'b0;
          note = $sformatf("pixel %0d got (%0d %0d %0d %0d %04h) expected (%0d %0d %0d %0d %04h)", p,
                           coord_luma_x[p*11 +: 11], coord_luma_y[p*12 +: 12], coord_chroma_x[p*10 +: 10],
                           coord_chroma_y[p*11 +: 11], coord_frac[p*16 +: 16],
                           uc >> 8, vc >> 8, uh >> 8, vh >> 8, frac);
        end
      end
      check(ok, $sformatf("slice %0d row %0d column %0d: %s", beat_slice, beat_row, column, note));
      check(coord_frame_start == (beat_slice == 0 && beat_row == 0 && beat_index == 0) &&
            coord_row_end == (beat_index == ROW_BEATS - 1) &&
            coord_slice_end == (beat_index == ROW_BEATS - 1 && beat_row == 31) &&
            coord_frame_end == (beat_index == ROW_BEATS - 1 && beat_row == 31 && beat_slice == slices - 1),
            $sformatf("flags %b%b%b%b at slice %0d row %0d column %0d", coord_frame_start, coord_row_end,
                      coord_slice_end, coord_frame_end, beat_slice, beat_row, column));
      beats_seen++;
      if (beat_index == ROW_BEATS - 1) begin
        beat_index = 0;
        if (beat_row == 31) begin
          beat_row = 0;
          beat_slice++;
          $display("  slice %0d done at cycle %0d, %0d beats, %0d failed so far", beat_slice, cycle, beats_seen, failed);
        end else begin
          beat_row++;
        end
      end else begin
        beat_index++;
      end
      if (beat_slice == slices)
        frame_open = 1'b0;
    end
  end

  // Set up a frame and pulse frame_go
  task automatic open_frame(string name, int x0, int width, int height, int rows, int first, int count,
                            int latency, int ready, int every, int length);
    $display("frame %s: lane x0 %0d, source %0dx%0d, %0d rows, P=%0d", name, x0, width, height, rows, PIXELS);
    lane_x0 = x0;
    src_width = width;
    src_height = height;
    out_rows = rows;
    pose_first = first;
    pose_count = count;
    pose_now = first;
    latency_max = latency;
    ready_percent = ready;
    pause_every = every;
    pause_length = length;
    next_tile = 0;
    next_slice = 0;
    first_answer_cycle = -1;
    first_request_cycle = -1;
    foreach (setup_given[s, t])
      setup_given[s][t] = 1'b0;
    beat_slice = 0;
    beat_row = 0;
    beat_index = 0;
    beats_seen = 0;
    bubbles_first_row = 0;
    bubbles_other_rows = 0;
    clamped_low = 0;
    clamped_high = 0;
    last_texel = 0;
    beats_started = 1'b0;
    repeat (3) @(posedge clk);
    check(!active && !coord_valid && !tile_req_valid, "generator idle before frame_go");
    frame_open = 1'b1;
    @(negedge clk);
    ctl_frame_go = 1'b1;
    @(negedge clk);
    go_cycle = cycle;
    ctl_frame_go = 1'b0;
  endtask

  // Pulse frame_go while a frame runs; the generator must ignore it
  task automatic pulse_go();
    @(negedge clk);
    ctl_frame_go = 1'b1;
    @(negedge clk);
    ctl_frame_go = 1'b0;
  endtask

  // Run one frame and wait for its last beat
  task automatic run_frame(string name, int x0, int width, int height, int rows, int first, int count,
                           int latency, int ready, int every, int length, int extra_go, bit exact_latency);
    longint start;
    int expected_beats = rows * ROW_BEATS;
    open_frame(name, x0, width, height, rows, first, count, latency, ready, every, length);
    start = cycle;
    while (frame_open && cycle - start < 400000) begin
      @(posedge clk);
      if (extra_go > 0 && cycle - start == extra_go)
        pulse_go();
    end
    check(!frame_open, $sformatf("frame %s finished", name));
    check(beats_seen == expected_beats, $sformatf("frame %s beats %0d of %0d", name, beats_seen, expected_beats));
    @(posedge clk);
    check(!active, "active falls after the last beat");
    $display("  %0d beats in %0d cycles, bubbles %0d in first rows and %0d in others", beats_seen, cycle - start,
             bubbles_first_row, bubbles_other_rows);
    $display("  pixels clamped low %0d, clamped high %0d, in the last texel unclamped %0d", clamped_low, clamped_high, last_texel);
    $display("  first tile request %0d cycle after frame_go, first beat %0d cycles after frame_go and %0d after the first setup",
             first_request_cycle - go_cycle + 1, first_beat_cycle - go_cycle + 1, first_beat_cycle - first_answer_cycle);
    if (exact_latency)
      check(first_beat_cycle - first_answer_cycle == FIRST_BEAT_LATENCY,
            $sformatf("first beat %0d cycles after the first setup, expected %0d", first_beat_cycle - first_answer_cycle, FIRST_BEAT_LATENCY));
  endtask

  // Reset in the middle of a frame, then check that every output is idle
  task automatic reset_mid_frame(int beats_before);
    open_frame("cut by reset", 960, 1920, 1088, 64, POSE_ROLL, 2, 16, 80, 0, 0);
    while (beats_seen < beats_before)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!coord_valid && !tile_req_valid && !active, "outputs idle after the first reset edge");
    frame_open = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(!coord_valid && !tile_req_valid && !active, "outputs idle after reset");
    $display("  reset after %0d beats", beats_seen);
  endtask

  // Divide alone: issue rate and exactness at the clamp edges
  logic        div_valid = 1'b0;
  logic        div_ready;
  logic [29:0] div_x;
  logic [29:0] div_y;
  logic [29:0] div_w;
  logic        div_result_valid;
  logic [25:0] div_u;
  logic [25:0] div_v;
  int div_expect_u [$];
  int div_expect_v [$];
  int div_accepted = 0;
  int div_checked = 0;
  longint div_last_accept = 0;
  int div_gap_max = 0;
  bit div_running = 1'b0;

  lsr_divide u_divide_check (
    .clk(clk),
    .rst_n(rst_n),
    .endpoint_valid(div_valid),
    .endpoint_ready(div_ready),
    .endpoint_x(div_x),
    .endpoint_y(div_y),
    .endpoint_w(div_w),
    .result_valid(div_result_valid),
    .result_u(div_u),
    .result_v(div_v)
  );

  int edge_w [12] = '{32'h2000_0000, 32'h1fff_fffc, 32'h0000_0000, 32'h8000_0000, 32'hffff_fffc,
                      32'h4000_0000, 32'h3fff_fffc, 32'h4000_0004, 32'h7fff_fffc, 32'h2000_0004,
                      32'h6000_0000, 32'h5555_5554};

  function automatic int operand(int index, int which);
    if (index < 24)
      return which == 0 ? 32'h7fff_fffc : 32'h8000_0000;
    return int'(draw() & 32'hffff_fffc);
  endfunction

  task automatic next_divide(int index, output logic [29:0] x30, output logic [29:0] y30, output logic [29:0] w30);
    int w = index < 24 ? edge_w[index % 12] : int'(draw() & 32'hffff_fffc);
    int x = operand(index, index % 2);
    int y = operand(index, 1 - index % 2);
    longint r = reciprocal(w);
    x30 = x[31:2];
    y30 = y[31:2];
    w30 = w[31:2];
    div_expect_u.push_back(perspective(x, r));
    div_expect_v.push_back(perspective(y, r));
  endtask

  always @(posedge clk) begin
    automatic logic [29:0] next_x;
    automatic logic [29:0] next_y;
    automatic logic [29:0] next_w;
    if (div_running && div_valid && div_ready) begin
      if (div_accepted > 0)
        div_gap_max = div_gap_max > int'(cycle - div_last_accept) ? div_gap_max : int'(cycle - div_last_accept);
      div_last_accept = cycle;
      div_accepted++;
      next_divide(div_accepted, next_x, next_y, next_w);
      div_x <= next_x;
      div_y <= next_y;
      div_w <= next_w;
    end
    if (div_result_valid) begin
      automatic int u = div_expect_u.pop_front();
      automatic int v = div_expect_v.pop_front();
      check(26'(u) === div_u && 26'(v) === div_v,
            $sformatf("divide result %0d got %h %h expected %h %h", div_checked, div_u, div_v, 26'(u), 26'(v)));
      div_checked++;
    end
  end

  task automatic run_divide(int count);
    longint start;
    longint first_accept;
    $display("divide alone: %0d endpoints, issue rate and clamp edges", count);
    @(negedge clk);
    next_divide(0, div_x, div_y, div_w);
    div_running = 1'b1;
    div_valid = 1'b1;
    while (div_accepted == 0)
      @(posedge clk);
    first_accept = cycle;
    while (div_accepted < count)
      @(negedge clk);
    div_valid = 1'b0;
    start = cycle;
    while (div_checked < count && cycle - start < 100)
      @(posedge clk);
    check(div_checked == count, $sformatf("divide returned %0d of %0d results", div_checked, count));
    $display("  %0d endpoints in %0d cycles, %.2f cycles each, longest gap %0d",
             count, div_last_accept - first_accept, real'(div_last_accept - first_accept) / (count - 1), div_gap_max);
    check(div_gap_max <= 5, "divide accepts one endpoint every 5 cycles or faster");
    div_running = 1'b0;
  endtask

  initial begin
    automatic int seed = 1;
    passed = 0;
    failed = 0;
    finished = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 2 + PIXELS;
    lane_x0 = 960;
    src_width = 1920;
    src_height = 1088;
    out_rows = 32;
    pose_first = 0;
    pose_count = 1;
    latency_max = 1;
    ready_percent = 0;
    pause_every = 0;
    pause_length = 0;
    while (!run)
      @(posedge clk);
    $display("coord_gen checks, P=%0d, seed %0d", PIXELS, seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    if (LONG_RUN) begin
      run_divide(400);
      run_frame("mixed poses", 960, 1920, 1088, 96, POSE_SCALE, 4, 64, 70, 700, 60, 5000, 1'b0);
      run_frame("full rate", 2880, 1280, 720, 32, POSE_ROLL, 4, 8, 100, 900, 40, 0, 1'b1);
      check(bubbles_other_rows == 0, "full rate after row 0, pauses included");
      run_frame("steep", 0, 2048, 4094, 32, POSE_STEEP, 1, 64, 85, 0, 0, 0, 1'b0);
      run_frame("image edges high", 960, 1920, 1088, 32, POSE_EDGE_HIGH, 1, 32, 80, 0, 0, 0, 1'b0);
      run_frame("image edges low", 0, 1920, 1088, 32, POSE_EDGE_LOW, 1, 32, 80, 0, 0, 0, 1'b0);
    end else begin
      reset_mid_frame(3000);
      run_frame("mixed poses", 0, 2048, 1088, 64, POSE_SCALE, 5, 64, 60, 700, 60, 0, 1'b0);
      run_frame("image edges high", 960, 1920, 1088, 32, POSE_EDGE_HIGH, 1, 32, 80, 0, 0, 0, 1'b0);
    end

    $display("P=%0d: %0d passed, %0d failed", PIXELS, passed, failed);
    finished = 1'b1;
  end

endmodule
