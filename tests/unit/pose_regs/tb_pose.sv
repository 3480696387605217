// Pose unit testbench

`timescale 1ps/1ps

module tb_pose;

  localparam int CORE_HALF = 357;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_MIN = 5000;
  localparam int LATENCY_MAX = 64;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  int core_phase;
  int hclk_phase;

  // Clocks with random phase
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    core_phase = $urandom(seed) % (2 * CORE_HALF);
    hclk_phase = $urandom % (2 * HCLK_HALF);
    fork
      begin
        #(core_phase);
        forever #(CORE_HALF) core_clk = !core_clk;
      end
      begin
        #(hclk_phase);
        forever #(HCLK_HALF) hclk = !hclk;
      end
    join_none
  end

  // Reset synchronizers as in the top
  wire core_rst_core_n;
  wire hclk_rst_hclk_n;
  wire core_rst_hclk_n;
  wire hclk_rst_core_n;

  lsr_reset_sync u_core_rst_core (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_core_n));
  lsr_reset_sync u_hclk_rst_hclk (.clk(hclk), .rst_in_n(hrst_n), .test_mode(1'b0), .rst_out_n(hclk_rst_hclk_n));
  lsr_reset_sync u_core_rst_hclk (.clk(hclk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_hclk_n));
  lsr_reset_sync u_hclk_rst_core (.clk(core_clk), .rst_in_n(hrst_n), .test_mode(1'b0), .rst_out_n(hclk_rst_core_n));

  // Unit under test
  logic         pose_valid = 1'b0;
  logic [127:0] pose_data = '0;
  logic [31:0]  eye_offset = '0;
  logic [7:0]   req_valid = '0;
  logic [95:0]  req_x = '0;
  logic [95:0]  req_y = '0;
  wire  [7:0]   rsp_valid;
  wire  [31:0]  rsp_x;
  wire  [31:0]  rsp_y;
  wire  [31:0]  rsp_w;
  wire  [95:0]  rsp_coef;

  pose_unit dut (
    .hclk            (hclk),
    .hclk_rst_hclk_n (hclk_rst_hclk_n),
    .core_rst_hclk_n (core_rst_hclk_n),
    .core_clk        (core_clk),
    .core_rst_core_n (core_rst_core_n),
    .hclk_rst_core_n (hclk_rst_core_n),
    .test_enable     (1'b0),
    .pose_valid      (pose_valid),
    .pose_data       (pose_data),
    .eye_offset      (eye_offset),
    .tile_req_valid  (req_valid),
    .tile_req_x      (req_x),
    .tile_req_y      (req_y),
    .tile_rsp_valid  (rsp_valid),
    .tile_rsp_x      (rsp_x),
    .tile_rsp_y      (rsp_y),
    .tile_rsp_w      (rsp_w),
    .tile_rsp_coef   (rsp_coef)
  );

  // Lane input registers of the top
  logic [7:0]  lane_valid = '0;
  logic [31:0] lane_x [8];
  logic [31:0] lane_y [8];
  logic [31:0] lane_w [8];
  logic [95:0] lane_coef [8];

  always @(posedge core_clk) begin
    lane_valid <= core_rst_core_n ? rsp_valid : 8'd0;
    for (int k = 0; k < 8; k++) begin
      if (rsp_valid[k]) begin
        lane_x[k] <= rsp_x;
        lane_y[k] <= rsp_y;
        lane_w[k] <= rsp_w;
        lane_coef[k] <= rsp_coef;
      end
    end
  end

  // Record each sample that reaches the core, and its delay
  logic [127:0] core_seen [$];
  logic [127:0] core_last = '0;
  realtime sent_time [logic [127:0]];
  realtime delay_worst = 0;

  always @(posedge hclk) begin
    if (pose_valid && hrst_n && core_rst_n) begin
      sent_time[pose_data] = $realtime;
    end
  end

  realtime reset_time = 0;

  // Leave out samples sent again after a reset
  always @(negedge core_clk) begin
    if (!hrst_n || !core_rst_n || !core_rst_core_n || !hclk_rst_hclk_n) begin
      reset_time = $realtime;
    end
    if (dut.u_receive.pose !== core_last) begin
      core_last = dut.u_receive.pose;
      core_seen.push_back(core_last);
      if (sent_time.exists(core_last) && sent_time[core_last] > reset_time
          && $realtime - sent_time[core_last] > delay_worst) begin
        delay_worst = $realtime - sent_time[core_last];
      end
    end
  end

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Expected tile setup
  function automatic void setup_ref(input logic [127:0] sample, input logic [31:0] offsets,
                                    input int lane, input int x, input int y,
                                    output logic [31:0] rx, output logic [31:0] ry,
                                    output logic [31:0] rw, output logic [95:0] coef);
    longint h [8];
    longint eye;
    longint value;
    for (int i = 0; i < 8; i++) begin
      h[i] = longint'($signed(sample[16*i +: 16]));
    end
    eye = (lane >= 4) ? longint'($signed(offsets[31:16])) : longint'($signed(offsets[15:0]));
    value = ((h[0] * x + h[1] * y) <<< 2) + ((h[2] + eye) <<< 12);
    rx = value[31:0];
    value = ((h[3] * x + h[4] * y) <<< 2) + (h[5] <<< 12);
    ry = value[31:0];
    value = (64'sd1 <<< 30) + ((h[6] * x + h[7] * y) <<< 2);
    rw = value[31:0];
    coef = {sample[127:112], sample[111:96], sample[79:64], sample[63:48], sample[31:16], sample[15:0]};
  endfunction

  // Send one sample in hclk
  // Drive on falling edges, away from the sampling edge
  task automatic send_pose(input logic [127:0] sample);
    @(negedge hclk);
    pose_valid = 1'b1;
    pose_data = sample;
    @(negedge hclk);
    pose_valid = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic logic [127:0] random_sample();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Lane model: request, wait for the answer, check it
  int latency_worst = 0;
  int latency_best = 1000;

  task automatic lane_request(input int lane, input int x, input int y, input logic [127:0] sample);
    int cycles;
    logic [31:0] ex;
    logic [31:0] ey;
    logic [31:0] ew;
    logic [95:0] ecoef;
    @(negedge core_clk);
    req_valid[lane] = 1'b1;
    req_x[lane*12 +: 12] = x[11:0];
    req_y[lane*12 +: 12] = y[11:0];
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (lane_valid[lane] !== 1'b1 && cycles < 200);
    req_valid[lane] = 1'b0;
    if (cycles > latency_worst) begin
      latency_worst = cycles;
    end
    if (cycles < latency_best) begin
      latency_best = cycles;
    end
    setup_ref(sample, eye_offset, lane, x, y, ex, ey, ew, ecoef);
    check(cycles <= LATENCY_MAX, $sformatf("lane %0d answered after %0d cycles", lane, cycles));
    check(lane_x[lane] === ex && lane_y[lane] === ey && lane_w[lane] === ew && lane_coef[lane] === ecoef,
          $sformatf("lane %0d tile (%0d, %0d): got %h %h %h, expected %h %h %h",
                    lane, x, y, lane_x[lane], lane_y[lane], lane_w[lane], ex, ey, ew));
    repeat (1 + $urandom % 3) @(negedge core_clk);
  endtask

  // Reset both domains
  task automatic reset_all();
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(4 * RESET_MIN);
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    wait_core(8);
  endtask

  // Load a sample and wait until the core holds it
  task automatic load_pose(input logic [127:0] sample);
    int cycles;
    send_pose(sample);
    cycles = 0;
    while (dut.u_receive.pose !== sample && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    check(dut.u_receive.pose === sample, "sample reached the core");
  endtask

  // Run all eight lanes for a number of tiles each
  task automatic run_lanes(input int tiles, input bit together, input bit full_range, input logic [127:0] sample);
    for (int lane = 0; lane < 8; lane++) begin
      automatic int l = lane;
      fork
        begin
          if (!together) begin
            wait_core($urandom % 20);
          end
          for (int t = 0; t < tiles; t++) begin
            int x;
            int y;
            if (full_range) begin
              x = $urandom % 4096;
              y = $urandom % 4096;
            end else begin
              x = 960 * (l % 4) + 32 * ($urandom % 30);
              y = 32 * ($urandom % 128);
            end
            lane_request(l, x, y, sample);
          end
        end
      join_none
    end
    wait fork;
  endtask

  logic [127:0] extreme [4] = '{
    {8{16'h8000}},
    {8{16'h7fff}},
    {16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff},
    {16'h7fff, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h8000}
  };

  initial begin
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    logic [127:0] sample;
    int base;
    int errors;

    reset_all();

    // Tile setups against the formulas
    $display("setup: tile setups of all eight lanes against the formulas");
    for (int round = 0; round < 12; round++) begin
      sample = (round < 4) ? extreme[round] : random_sample();
      eye_offset = (round < 4) ? {16'h8000, 16'h7fff} : $urandom;
      load_pose(sample);
      run_lanes(6, round % 2 == 0, round >= 8, sample);
      $display("setup: round %0d done, worst latency %0d cycles", round, latency_worst);
    end
    check(latency_worst <= LATENCY_MAX, $sformatf("worst latency %0d", latency_worst));

    // Samples during a transfer
    $display("pose: three samples in three hclk cycles");
    a = random_sample();
    b = random_sample();
    c = random_sample();
    base = core_seen.size();
    @(negedge hclk);
    pose_valid = 1'b1;
    pose_data = a;
    @(negedge hclk);
    pose_data = b;
    @(negedge hclk);
    pose_data = c;
    @(negedge hclk);
    pose_valid = 1'b0;
    wait_core(100);
    check(core_seen.size() == base + 2, $sformatf("core took %0d samples, expected 2", core_seen.size() - base));
    check(core_seen[base] === a, "first sample reached the core");
    check(core_seen[core_seen.size() - 1] === c, "newest sample reached the core");
    for (int i = base; i < core_seen.size(); i++) begin
      check(core_seen[i] !== b, "replaced sample never reached the core");
    end
    run_lanes(2, 1, 0, c);

    // Random sample stream
    $display("pose: random stream, a sample in half of 800 hclk cycles");
    begin
      logic [127:0] sent [$];
      int position;
      base = core_seen.size();
      for (int i = 0; i < 800; i++) begin
        @(negedge hclk);
        if ($urandom % 2 == 0) begin
          sample = random_sample();
          sent.push_back(sample);
          pose_valid = 1'b1;
          pose_data = sample;
        end else begin
          pose_valid = 1'b0;
        end
      end
      @(negedge hclk);
      pose_valid = 1'b0;
      wait_core(100);
      errors = 0;
      position = 0;
      for (int i = base; i < core_seen.size(); i++) begin
        while (position < sent.size() && sent[position] !== core_seen[i]) begin
          position++;
        end
        if (position >= sent.size()) begin
          errors++;
        end
      end
      check(errors == 0, $sformatf("%0d core samples out of order or never sent", errors));
      check(core_last === sent[sent.size() - 1], "last sample of the stream reached the core");
      check(core_seen.size() - base < sent.size(), "some samples were replaced while waiting");
      $display("pose: core took %0d of %0d samples", core_seen.size() - base, sent.size());
      sample = sent[sent.size() - 1];
    end

    // Core reset alone
    $display("reset: core_clk alone, minimum length, at random phases");
    for (int i = 0; i < 20; i++) begin
      #($urandom % 7000);
      core_rst_n = 1'b0;
      #(RESET_MIN);
      core_rst_n = 1'b1;
      wait_core(60);
      check(dut.u_receive.pose === sample, "core got the newest sample back after its reset");
    end
    run_lanes(2, 1, 0, sample);

    // Reset of hclk alone during transfers
    $display("reset: hclk alone, minimum length, during transfers");
    for (int i = 0; i < 20; i++) begin
      a = random_sample();
      fork
        send_pose(a);
        begin
          #($urandom % 12000);
          hrst_n = 1'b0;
          #(RESET_MIN);
          hrst_n = 1'b1;
        end
      join
      wait_core(60);
      check(dut.u_receive.pose === a || dut.u_receive.pose === sample, "core holds a whole sample after an hclk reset");
      sample = dut.u_receive.pose;
      b = random_sample();
      load_pose(b);
      sample = b;
    end
    run_lanes(2, 0, 0, sample);

    // Both resets together
    $display("reset: both together");
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    wait_core(60);
    check(dut.u_receive.pose === 128'd0, "core sample is zero after both resets");
    run_lanes(1, 1, 0, 128'd0);
    load_pose(c);
    run_lanes(1, 1, 1, c);

    $display("setup latency at the lane ports %0d to %0d cycles", latency_best, latency_worst);
    $display("longest delay from a sample's capture to the core %0.1f ns", delay_worst / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%0d checks failed", failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog expired");
  end

endmodule
