// Texel latency without conflicts
`timescale 1ns/1ps

module texel_latency_tb;

  localparam PIXELS    = 1;
  localparam TEX_QUEUE = 6;

  // Cycles inside the lane, from its pixel path table: the port register
  // that takes the formed request and the input register that takes the
  // quad. The filter works on a quad that has already arrived.
  localparam LANE_CYCLES = 2;
  localparam LIMIT       = 8;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.357 clk = ~clk;

  // Ports
  logic [3:0]             req_valid = 4'd0;
  logic [4*PIXELS*11-1:0] req_luma_x = '0;
  logic [4*PIXELS*12-1:0] req_luma_y = '0;
  logic [4*PIXELS*10-1:0] req_chroma_x = '0;
  logic [4*PIXELS*11-1:0] req_chroma_y = '0;
  wire  [3:0]             req_credit;
  wire  [3:0]             quad_valid;
  wire  [4*PIXELS*32-1:0] quad_luma;
  wire  [4*PIXELS*32-1:0] quad_cb;
  wire  [4*PIXELS*32-1:0] quad_cr;
  logic                   fill_valid = 1'b0;
  wire                    fill_ready;
  logic                   fill_plane = 1'b0;
  logic [4:0]             fill_slot = 5'd0;
  logic [6:0]             fill_word = 7'd0;
  logic [127:0]           fill_data = 128'd0;
  logic [32*12-1:0]       ring_luma_row;
  logic [31:0]            ring_luma_ok = 32'd0;
  logic [16*12-1:0]       ring_chroma_row;
  logic [15:0]            ring_chroma_ok = 16'd0;
  wire                    repeat_count_inc;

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
    .src_height       (12'd1024),
    .repeat_count_inc (repeat_count_inc)
  );

  // Slot s holds row s of each plane
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      ring_luma_row[slot*12 +: 12] = 12'(slot);
    end
    for (int slot = 0; slot < 16; slot++) begin
      ring_chroma_row[slot*12 +: 12] = 12'(slot);
    end
  end

  // Source bytes
  function automatic logic [7:0] luma_byte(int row, int column);
    return 8'((row * 37) ^ (column * 5) ^ ((column >> 4) * 11));
  endfunction

  function automatic logic [7:0] chroma_byte(int row, int column, int cr);
    return 8'((row * 23) ^ (column * 3) ^ (cr * 101) ^ ((column >> 3) * 7));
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

  // Write one row through the fill port and mark it complete
  task automatic fill_row(int plane, int row);
    for (int word = 0; word < 128; word++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_plane = plane[0];
      fill_slot  = 5'(row);
      fill_word  = 7'(word);
      fill_data  = row_word(plane, row, word);
      @(posedge clk);
      while (!fill_ready) @(posedge clk);
    end
    @(negedge clk);
    fill_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (plane == 0) begin
      ring_luma_ok[row] = 1'b1;
    end else begin
      ring_chroma_ok[row] = 1'b1;
    end
  endtask

  // Requests of lane L stay in column region L, one word per bank, so the
  // four lanes never meet on a bank and no request is split.
  localparam LUMA_ROW   = 4;
  localparam CHROMA_ROW = 2;

  function automatic int luma_column(int lane, int index, int pixel);
    return lane * 512 + (2 * index) % 500 + pixel;
  endfunction

  function automatic int chroma_column(int lane, int index);
    return lane * 256 + 8 * ((index / 6) % 31) + index % 6;
  endfunction

  // Expected quads
  typedef struct {
    logic [PIXELS*32-1:0] luma;
    logic [PIXELS*32-1:0] cb;
    logic [PIXELS*32-1:0] cr;
    int                   issued;
  } expect_t;

  function automatic expect_t reference(int lane, int index);
    expect_t result;
    int x;
    int cx;
    cx = chroma_column(lane, index);
    for (int p = 0; p < PIXELS; p++) begin
      x = luma_column(lane, index, p);
      result.luma[p*32 +: 32] = {luma_byte(LUMA_ROW + 1, x + 1), luma_byte(LUMA_ROW + 1, x),
                                 luma_byte(LUMA_ROW, x + 1), luma_byte(LUMA_ROW, x)};
      result.cb[p*32 +: 32]   = {chroma_byte(CHROMA_ROW + 1, cx + 1, 0), chroma_byte(CHROMA_ROW + 1, cx, 0),
                                 chroma_byte(CHROMA_ROW, cx + 1, 0), chroma_byte(CHROMA_ROW, cx, 0)};
      result.cr[p*32 +: 32]   = {chroma_byte(CHROMA_ROW + 1, cx + 1, 1), chroma_byte(CHROMA_ROW + 1, cx, 1),
                                 chroma_byte(CHROMA_ROW, cx + 1, 1), chroma_byte(CHROMA_ROW, cx, 1)};
    end
    return result;
  endfunction

  // Lane models
  // A request leaves the lane's port register at edge n and is driven here
  // after that edge; a quad seen after edge m arrived at edge m.
  int      cycle = 0;
  bit      lane_on [4];
  int      issued [4];
  int      credits [4];
  bit      credit_in [4];
  expect_t expected [4][$];
  int      quads = 0;
  int      errors = 0;
  int      latency_min = 1000;
  int      latency_max = 0;
  int      repeats = 0;
  int      worst = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    expect_t want;
    int      latency;
    bit      issue;

    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && quad_valid[lane] === 1'b1) begin
        if (expected[lane].size() == 0) begin
          $display("latency: FAIL quad without a request on lane %0d at cycle %0d", lane, cycle);
          errors++;
        end else begin
          want = expected[lane].pop_front();
          latency = cycle - want.issued;
          quads++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (quad_luma[lane*PIXELS*32 +: PIXELS*32] !== want.luma ||
              quad_cb[lane*PIXELS*32 +: PIXELS*32] !== want.cb ||
              quad_cr[lane*PIXELS*32 +: PIXELS*32] !== want.cr) begin
            if (errors < 10) begin
              $display("latency: FAIL lane %0d quad at cycle %0d is not the stored texels", lane, cycle);
            end
            errors++;
          end
        end
      end

      // Count queue credits a cycle behind the pulse
      // The lane itself takes two cycles more, so this model can only fill the
      // queue sooner than a lane would.
      credits[lane] = credits[lane] + int'(credit_in[lane]);
      credit_in[lane] = rst_n && req_credit[lane] === 1'b1;
      issue = rst_n && lane_on[lane] && credits[lane] > 0;
      req_valid[lane] = issue;
      if (issue) begin
        credits[lane]--;
        want = reference(lane, issued[lane]);
        want.issued = cycle;
        expected[lane].push_back(want);
        for (int p = 0; p < PIXELS; p++) begin
          req_luma_x[(lane*PIXELS + p)*11 +: 11]   = 11'(luma_column(lane, issued[lane], p));
          req_luma_y[(lane*PIXELS + p)*12 +: 12]   = 12'(LUMA_ROW);
          req_chroma_x[(lane*PIXELS + p)*10 +: 10] = 10'(chroma_column(lane, issued[lane]));
          req_chroma_y[(lane*PIXELS + p)*11 +: 11] = 11'(CHROMA_ROW);
        end
        issued[lane]++;
      end
    end

    if (rst_n && repeat_count_inc !== 1'b0) begin
      repeats++;
    end
  end

  // Wait until every quad is back
  task automatic drain();
    int waited;
    waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
  endtask

  // Let the lanes in the mask issue for a number of cycles, in bursts
  task automatic run(string name, int bursts, int cycles, int lane_mask);
    int quads_before;
    quads_before = quads;
    latency_min = 1000;
    latency_max = 0;
    repeat (bursts) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_on[lane] = lane_mask[lane];
      end
      repeat (cycles) @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        lane_on[lane] = 1'b0;
      end
      drain();
    end
    $display("latency: %s: %0d quads, %0d to %0d cycles", name, quads - quads_before, latency_min, latency_max);
    if (latency_max > worst) worst = latency_max;
    if (quads == quads_before) begin
      $display("latency: FAIL %s returned no quad", name);
      errors++;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_on[lane] = 1'b0;
      credits[lane] = TEX_QUEUE;
      credit_in[lane] = 1'b0;
      issued[lane] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("latency: filling luma rows %0d and %0d, CbCr rows %0d and %0d", LUMA_ROW, LUMA_ROW + 1,
             CHROMA_ROW, CHROMA_ROW + 1);
    fill_row(0, LUMA_ROW);
    fill_row(0, LUMA_ROW + 1);
    fill_row(1, CHROMA_ROW);
    fill_row(1, CHROMA_ROW + 1);
    repeat (8) @(negedge clk);

    // Single requests into an empty queue, one lane at a time
    for (int lane = 0; lane < 4; lane++) begin
      run($sformatf("lane %0d, single requests", lane), 10, 1, 1 << lane);
    end

    // Every lane at full rate, each in its own region
    run("four lanes at full rate", 1, 400, 4'b1111);

    if (repeats != 0) begin
      $display("latency: FAIL %0d rows were substituted", repeats);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        $display("latency: FAIL lane %0d still waits for %0d quads", lane, expected[lane].size());
        errors++;
      end
    end

    $display("texel_latency_top_cycles %0d", worst);
    $display("texel_latency_lane_cycles %0d", LANE_CYCLES);
    $display("texel_latency_cycles %0d", worst + LANE_CYCLES);
    if (errors != 0 || quads == 0) begin
      $display("latency: FAIL, %0d errors in %0d quads", errors, quads);
      $error("texel latency not measured");
    end else if (worst + LANE_CYCLES > LIMIT) begin
      $display("latency: FAIL, %0d cycles against the limit of %0d", worst + LANE_CYCLES, LIMIT);
      $error("texel latency over the limit");
    end else begin
      $display("latency: PASS, %0d quads, limit %0d cycles", quads, LIMIT);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $display("latency: FAIL, watchdog expired at cycle %0d", cycle);
    $error("texel latency run hung");
    $finish;
  end

endmodule
