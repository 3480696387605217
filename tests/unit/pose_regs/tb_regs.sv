// Register and frame control testbench

`timescale 1ps/1ps

module tb_regs;

  localparam int CORE_HALF = 357;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_MIN = 5000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] SRC_SIZE = 12'h010;
  localparam logic [11:0] OUT_ROWS = 12'h014;
  localparam logic [11:0] ROW_STRIDE = 12'h018;
  localparam logic [11:0] VBLANK = 12'h01C;
  localparam logic [11:0] EYE_OFFSET = 12'h040;
  localparam logic [11:0] FETCH = 12'h044;
  localparam logic [11:0] LANE_BUSY0 = 12'h080;
  localparam logic [11:0] REPEATS = 12'h0A0;
  localparam logic [11:0] FRAMES = 12'h0A4;
  localparam logic [11:0] CONFIG = 12'h0A8;

  // Shadow registers and their masks
  localparam int SHADOWS = 14;
  logic [11:0] shadow_addr [SHADOWS] = '{
    12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
    12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044
  };
  logic [31:0] shadow_mask [SHADOWS] = '{
    32'h0FFF_0FFF, 32'h0000_0FFF, 32'h0000_FFFF, 32'h000F_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF,
    32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_0F3F
  };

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

  // Bus signals, HREADY looped back
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          irq;

  // Core side
  wire          take;
  wire          taken;
  wire          take_needed;
  wire          enable;
  wire [11:0]   cfg_src_width;
  wire [11:0]   cfg_src_height;
  wire [11:0]   cfg_out_rows;
  wire [15:0]   cfg_row_stride;
  wire [19:0]   cfg_vblank;
  wire [39:0]   cfg_luma_base0;
  wire [39:0]   cfg_chroma_base0;
  wire [39:0]   cfg_luma_base1;
  wire [39:0]   cfg_chroma_base1;
  wire [31:0]   cfg_eye_offset;
  wire [5:0]    cfg_reserve;
  wire [3:0]    cfg_spec_ahead;
  logic [7:0]   slice_done = '0;
  logic [143:0] slice_busy = '0;
  logic [11:0]  repeat_inc = '0;
  logic [7:0]   lane_frame_done = '0;
  wire          frame_go;
  wire          running;
  wire          frame_done;
  wire [31:0]   frames;

  lsr_regs u_regs (
    .hclk             (hclk),
    .hclk_rst_hclk_n  (hclk_rst_hclk_n),
    .core_rst_hclk_n  (core_rst_hclk_n),
    .core_clk         (core_clk),
    .core_rst_core_n  (core_rst_core_n),
    .hclk_rst_core_n  (hclk_rst_core_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .take             (take),
    .taken            (taken),
    .take_needed      (take_needed),
    .enable           (enable),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_out_rows     (cfg_out_rows),
    .cfg_row_stride   (cfg_row_stride),
    .cfg_vblank       (cfg_vblank),
    .cfg_luma_base0   (cfg_luma_base0),
    .cfg_chroma_base0 (cfg_chroma_base0),
    .cfg_luma_base1   (cfg_luma_base1),
    .cfg_chroma_base1 (cfg_chroma_base1),
    .cfg_eye_offset   (cfg_eye_offset),
    .cfg_reserve      (cfg_reserve),
    .cfg_spec_ahead   (cfg_spec_ahead),
    .lane_slice_done  (slice_done),
    .lane_slice_busy  (slice_busy),
    .repeat_inc       (repeat_inc),
    .frames           (frames),
    .frame_done       (frame_done),
    .running          (running)
  );

  lsr_frame_ctl u_frame (
    .clk             (core_clk),
    .rst_n           (core_rst_core_n),
    .enable          (enable),
    .take_needed     (take_needed),
    .take            (take),
    .taken           (taken),
    .cfg_out_rows    (cfg_out_rows),
    .cfg_vblank      (cfg_vblank),
    .lane_frame_done (lane_frame_done),
    .frame_go        (frame_go),
    .running         (running),
    .frame_done      (frame_done),
    .frames          (frames)
  );

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Bus transfers, driven and sampled on falling edges
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  // Write then read one address in back-to-back address phases
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Configuration sets, each field derived from one number
  typedef struct {
    logic [31:0] word [SHADOWS];
  } config_set;

  function automatic config_set make_set(input int id);
    config_set set;
    for (int i = 0; i < SHADOWS; i++) begin
      set.word[i] = {$urandom} & shadow_mask[i];
    end
    set.word[1] = 32 * (1 + id % 100);
    set.word[3] = 20 + id % 40;
    return set;
  endfunction

  task automatic write_set(input config_set set);
    for (int i = 0; i < SHADOWS; i++) begin
      ahb_write(shadow_addr[i], set.word[i]);
    end
  endtask

  function automatic bit core_holds(input config_set set);
    return cfg_src_width == set.word[0][11:0]
        && cfg_src_height == set.word[0][27:16]
        && cfg_out_rows == set.word[1][11:0]
        && cfg_row_stride == set.word[2][15:0]
        && cfg_vblank == set.word[3][19:0]
        && cfg_luma_base0 == {set.word[5][7:0], set.word[4]}
        && cfg_chroma_base0 == {set.word[7][7:0], set.word[6]}
        && cfg_luma_base1 == {set.word[9][7:0], set.word[8]}
        && cfg_chroma_base1 == {set.word[11][7:0], set.word[10]}
        && cfg_eye_offset == set.word[12]
        && cfg_reserve == set.word[13][5:0]
        && cfg_spec_ahead == set.word[13][11:8];
  endfunction

  // Lane model: finish each frame after a delay per lane
  logic frame_go_lane = 1'b0;
  bit lanes_hold = 0;
  int lane_delay_max = 300;
  int frame_starts = 0;
  int frame_ends = 0;
  int last_done_cycle = 0;
  int go_gap_min = 1 << 30;
  longint core_cycle = 0;

  // Lanes forget their frame in a core reset, as the real lanes do
  int reset_epoch = 0;

  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
    frame_go_lane <= frame_go & core_rst_core_n;
    if (!core_rst_core_n) begin
      reset_epoch++;
    end
    if (frame_go) begin
      frame_starts++;
      if (frame_ends > 0 && core_cycle - last_done_cycle < go_gap_min) begin
        go_gap_min = core_cycle - last_done_cycle;
      end
    end
    if (frame_done) begin
      frame_ends++;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (frame_go_lane) begin
        for (int lane = 0; lane < 8; lane++) begin
          automatic int l = lane;
          automatic int epoch = reset_epoch;
          fork
            begin
              wait_core(20 + $urandom % lane_delay_max);
              wait (!lanes_hold);
              @(negedge core_clk);
              if (epoch == reset_epoch) begin
                slice_busy[l*18 +: 18] = $urandom;
                slice_done[l] = 1'b1;
                lane_frame_done[l] = 1'b1;
                @(negedge core_clk);
                slice_done[l] = 1'b0;
                lane_frame_done[l] = 1'b0;
              end
            end
          join_none
        end
      end
    end
  end

  // Note the cycle of the last lane's frame end
  always @(negedge core_clk) begin
    if (running && (&(u_frame.done_mask | lane_frame_done))) begin
      last_done_cycle = core_cycle;
    end
  end

  // The committed set never changes while a frame runs
  logic [273:0] cfg_bits;
  logic [273:0] cfg_bits_last;
  int cfg_changes_in_frame = 0;
  int cfg_changes = 0;
  assign cfg_bits = {cfg_src_width, cfg_src_height, cfg_out_rows, cfg_row_stride, cfg_vblank, cfg_luma_base0,
                     cfg_chroma_base0, cfg_luma_base1, cfg_chroma_base1, cfg_eye_offset, cfg_reserve, cfg_spec_ahead};

  always @(negedge core_clk) begin
    if (core_rst_core_n && cfg_bits !== cfg_bits_last) begin
      cfg_changes++;
      if (running) begin
        cfg_changes_in_frame++;
      end
    end
    cfg_bits_last <= cfg_bits;
  end

  // Longest run of wait states outside reset
  int wait_run = 0;
  int wait_worst = 0;

  always @(negedge hclk) begin
    if (ahb_hreadyout === 1'b0 && hclk_rst_hclk_n === 1'b1) begin
      wait_run++;
      if (wait_run > wait_worst) begin
        wait_worst = wait_run;
      end
    end else begin
      wait_run = 0;
    end
  end

  // Longest take and status delay
  int take_run = 0;
  int take_worst = 0;
  realtime frame_done_time = 0;
  realtime status_delay_worst = 0;
  logic [31:0] frames_seen = '0;

  always @(negedge core_clk) begin
    if (take === 1'b1) begin
      take_run++;
      if (take_run > take_worst && hrst_n && core_rst_n) begin
        take_worst = take_run;
      end
    end else begin
      take_run = 0;
    end
    if (frame_done === 1'b1) begin
      frame_done_time = $realtime;
    end
  end

  // Count only steps by one, so a count sent again after a reset is left out
  always @(negedge hclk) begin
    if (u_regs.u_status_hclk.status_frames !== frames_seen) begin
      if (u_regs.u_status_hclk.status_frames == frames_seen + 1 && frames_seen != 0
          && $realtime - frame_done_time > status_delay_worst) begin
        status_delay_worst = $realtime - frame_done_time;
      end
      frames_seen = u_regs.u_status_hclk.status_frames;
    end
  end

  task automatic wait_frames(input int count);
    int target;
    target = frame_ends + count;
    while (frame_ends < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_commit_clear(input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb_read(CTRL, data);
      tries++;
    end while (data[1] && tries < 20000);
    check(!data[1], $sformatf("%s: COMMIT cleared", what));
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(4 * RESET_MIN);
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    config_set first;
    config_set second;
    config_set third;
    int count;
    int busy_values [8];

    reset_all();

    // Reset values and unused addresses
    $display("ahb: reset values and unused addresses");
    for (int address = 0; address < 12'h100; address += 4) begin
      ahb_expect(address[11:0], (address == CONFIG) ? 32'd1 : 32'd0, "after reset");
    end
    ahb_expect(12'hFFC, 32'd0, "unused address");

    // Read and write every shadow register
    $display("ahb: shadow registers read back");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < SHADOWS; i++) begin
        value = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : $urandom;
        ahb_write(shadow_addr[i], value);
        ahb_expect(shadow_addr[i], value & shadow_mask[i], "shadow register");
      end
    end

    // Read right behind a write
    $display("ahb: read in the address phase after a write");
    for (int i = 0; i < SHADOWS; i++) begin
      value = $urandom;
      ahb_write_read(shadow_addr[i], value, data);
      check(data === (value & shadow_mask[i]), $sformatf("read behind write at %h", shadow_addr[i]));
    end
    ahb_write_read(IRQ_ENABLE, 32'h3, data);
    check(data === 32'h3, "IRQ_ENABLE read behind write");
    ahb_write(IRQ_ENABLE, 32'h0);

    // Read-only registers ignore writes
    $display("ahb: read-only registers ignore writes");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_expect(STATUS, 32'd0, "STATUS after write");
    for (int address = 12'h080; address <= 12'h0A4; address += 4) begin
      ahb_write(address[11:0], 32'hFFFF_FFFF);
      ahb_expect(address[11:0], 32'd0, "status register after write");
    end

    // Commit while idle
    $display("commit: taken at once while no frame runs");
    first = make_set(1);
    write_set(first);
    ahb_write(CTRL, 32'h2);
    wait_commit_clear("idle commit");
    check(core_holds(first), "core holds the first set");
    check(cfg_changes_in_frame == 0, "no change in a frame");

    // Writes after the commit wait for the next commit
    second = make_set(2);
    write_set(second);
    wait_core(50);
    check(core_holds(first), "shadow writes alone leave the core set");

    // Run frames
    $display("frame: start with ENABLE, VBLANK between frames");
    ahb_write(CTRL, 32'h1);
    wait_frames(3);
    check(frame_starts >= 3, "frames started");
    check(go_gap_min >= first.word[3], $sformatf("frame gap %0d cycles, VBLANK %0d", go_gap_min, first.word[3]));
    $display("frame: smallest gap from the last lane's end to frame_go %0d cycles at VBLANK %0d",
             go_gap_min, first.word[3]);
    check(core_holds(first), "core still holds the first set");

    // Commit during a frame
    $display("commit: written during a frame, taken at the next frame start");
    lanes_hold = 1;
    while (!running) @(posedge core_clk);
    wait_core(30);
    ahb_write(CTRL, 32'h3);
    ahb_read(CTRL, data);
    check(data === 32'h3, "COMMIT reads 1 while the frame runs");
    ahb_expect(STATUS, 32'h3, "STATUS shows a waiting commit and a running frame");
    third = make_set(3);
    write_set(third);
    repeat (100) @(posedge hclk);
    check(core_holds(first), "old set holds during the frame");
    ahb_read(CTRL, data);
    check(data === 32'h3, "COMMIT still 1 during the frame");
    count = frame_starts;
    lanes_hold = 0;
    while (frame_starts == count) @(posedge core_clk);
    check(core_holds(second), "second set active at the next frame start");
    wait_commit_clear("frame commit");
    check(cfg_changes_in_frame == 0, "no change of the set in a frame");

    // Split base address with a frame start between its words
    $display("commit: base address words with a frame start between them");
    ahb_write(12'h020, 32'h1111_2222);
    wait_frames(1);
    ahb_write(12'h024, 32'h33);
    wait_frames(1);
    check(cfg_luma_base0 == {second.word[5][7:0], second.word[4]}, "base unchanged without a commit");
    ahb_write(CTRL, 32'h3);
    wait_commit_clear("base commit");
    check(cfg_luma_base0 == 40'h33_1111_2222, "base taken whole");
    check(cfg_changes_in_frame == 0, "no change of the set in a frame");

    // Status counters and interrupts
    $display("irq: frame done and repeat");
    ahb_write(IRQ_STATUS, 32'h3);
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    wait_frames(1);
    repeat (20) @(posedge hclk);
    ahb_read(IRQ_STATUS, data);
    check(data[0] === 1'b1, "frame done sets IRQ_STATUS bit 0");
    check(irq === 1'b0, "irq low while disabled");
    ahb_write(IRQ_ENABLE, 32'h1);
    repeat (3) @(posedge hclk);
    check(irq === 1'b1, "irq high when enabled");
    ahb_write(IRQ_STATUS, 32'h1);
    repeat (2) @(posedge hclk);
    ahb_read(IRQ_STATUS, data);
    check(data[0] === 1'b0 || running === 1'b0, "write 1 clears bit 0");
    lanes_hold = 1;
    while (!running) @(posedge core_clk);
    ahb_write(IRQ_STATUS, 32'h3);
    repeat (3) @(posedge hclk);
    check(irq === 1'b0, "irq low after clear");
    @(negedge core_clk);
    // Rows substituted in a cycle, eye 1 in the upper six bits
    repeat_inc = {6'd1, 6'd1};
    @(negedge core_clk);
    repeat_inc = {6'd0, 6'd1};
    @(negedge core_clk);
    repeat_inc = {6'd5, 6'd0};
    @(negedge core_clk);
    repeat_inc = '0;
    repeat (20) @(posedge hclk);
    ahb_read(IRQ_STATUS, data);
    check(data === 32'h2, "repeat sets IRQ_STATUS bit 1");
    check(irq === 1'b0, "repeat masked");
    ahb_write(IRQ_ENABLE, 32'h2);
    repeat (3) @(posedge hclk);
    check(irq === 1'b1, "repeat raises irq");
    ahb_expect(REPEATS, 32'd8, "REPEATS counts both eyes");
    ahb_write(IRQ_STATUS, 32'h2);
    repeat (3) @(posedge hclk);
    check(irq === 1'b0, "irq low after clearing the repeat");
    count = frame_ends;
    lanes_hold = 0;
    wait_frames(1);
    lanes_hold = 1;
    wait_core(4);
    for (int l = 0; l < 8; l++) begin
      busy_values[l] = slice_busy[l*18 +: 18];
    end
    repeat (20) @(posedge hclk);
    ahb_read(FRAMES, data);
    check(data == frames && data == frame_ends, $sformatf("FRAMES %0d, frames ended %0d", data, frame_ends));
    for (int l = 0; l < 8; l++) begin
      ahb_expect(LANE_BUSY0 + 4 * l, busy_values[l], "LANE_BUSY");
    end
    lanes_hold = 0;

    // Disable during a frame
    $display("frame: ENABLE cleared during a frame");
    while (!running) @(posedge core_clk);
    ahb_write(CTRL, 32'h0);
    count = frame_starts;
    wait_frames(1);
    wait_core(2000);
    check(frame_starts == count, "no frame after ENABLE cleared");
    ahb_expect(STATUS, 32'h0, "STATUS idle");

    // Commits against frame starts
    $display("commit: 40 commits at random times against frame starts");
    ahb_write(CTRL, 32'h1);
    lane_delay_max = 40;
    for (int i = 0; i < 40; i++) begin
      third = make_set(10 + i);
      write_set(third);
      repeat ($urandom % 60) @(posedge hclk);
      ahb_write(CTRL, 32'h3);
    end
    wait_commit_clear("commit series");
    wait_frames(2);
    check(core_holds(third), "last committed set active");
    check(cfg_changes_in_frame == 0, $sformatf("%0d changes of the set in a frame", cfg_changes_in_frame));

    // Reset of hclk alone during a frame
    $display("reset: hclk alone during a frame");
    lane_delay_max = 300;
    lanes_hold = 1;
    while (!running) @(posedge core_clk);
    #($urandom % 3000);
    check(u_regs.u_status_hclk.status_frames != 0, "FRAMES counts before hclk reset");
    hrst_n = 1'b0;
    #(RESET_MIN);
    check(u_regs.u_status_hclk.status_frames == 0 && u_regs.u_status_hclk.status_repeats == 0
          && u_regs.u_status_hclk.status_busy == 0 && u_regs.u_status_hclk.status_running == 0,
          "status copy cleared during hclk reset");
    hrst_n = 1'b1;
    repeat (4) @(posedge hclk);
    check(core_holds(third), "core keeps its set");
    check(running === 1'b1, "running frame goes on");
    ahb_expect(CTRL, 32'h0, "CTRL after hclk reset");
    ahb_expect(SRC_SIZE, 32'h0, "SRC_SIZE after hclk reset");
    count = frame_starts;
    lanes_hold = 0;
    wait_frames(1);
    wait_core(2000);
    check(frame_starts == count, "no new frame after hclk reset");
    repeat (20) @(posedge hclk);
    ahb_read(FRAMES, data);
    check(data == frames, "FRAMES sent again after hclk reset");

    // Transfers during reset and right after it
    $display("reset: transfers in the first hclk cycle after hrst_n rises and during reset");
    @(posedge hclk);
    hrst_n = 1'b0;
    #(RESET_MIN);
    @(negedge hclk);
    hrst_n = 1'b1;
    ahb_write(OUT_ROWS, 32'h40);
    ahb_expect(OUT_ROWS, 32'h40, "write in the first cycle after reset is performed");
    @(negedge hclk);
    hrst_n = 1'b0;
    fork
      ahb_write(VBLANK, 32'h1234);
      begin
        #(4 * RESET_MIN);
        check(ahb_hreadyout === 1'b0, "transfer waits while the registers are in reset");
        hrst_n = 1'b1;
      end
    join
    ahb_expect(VBLANK, 32'h1234, "write during reset is performed after it");
    ahb_expect(OUT_ROWS, 32'h0, "register cleared by the reset");

    // Core reset alone
    $display("reset: core_clk alone, set fetched again at the next frame start");
    write_set(first);
    ahb_write(CTRL, 32'h3);
    wait_commit_clear("commit before core reset");
    wait_frames(1);
    check(core_holds(first), "first set active");
    #($urandom % 3000);
    core_rst_n = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    wait_core(4);
    check(cfg_out_rows == 12'd0, "core set cleared by core reset");
    count = frame_starts;
    while (frame_starts == count) @(posedge core_clk);
    check(core_holds(first), "committed set restored without a new commit");
    repeat (20) @(posedge hclk);
    ahb_read(FRAMES, data);
    check(data == frames, "FRAMES restarts after core reset");
    ahb_expect(CTRL, 32'h1, "ENABLE kept through core reset");

    // Resets at random points of the take handshake
    $display("reset: each domain alone during 60 takes");
    for (int i = 0; i < 60; i++) begin
      logic core_side;
      core_side = i[0];
      second = make_set(100 + i);
      write_set(second);
      ahb_write(CTRL, 32'h3);
      while (!take) @(posedge core_clk);
      #($urandom % 12000);
      if (core_side) begin
        core_rst_n = 1'b0;
      end else begin
        hrst_n = 1'b0;
      end
      #(RESET_MIN);
      core_rst_n = 1'b1;
      hrst_n = 1'b1;
      repeat (6) @(posedge hclk);
      if (!core_side) begin
        wait_core(40);
        check(core_holds(first) || core_holds(second), $sformatf("core keeps a whole set through hclk reset %0d", i));
        if (core_holds(second)) begin
          first = second;
        end
        write_set(first);
        ahb_write(CTRL, 32'h3);
      end else begin
        first = second;
      end
      wait_commit_clear("commit after reset in a take");
      wait_frames(1);
      check(core_holds(first), $sformatf("set after reset %0d in a take", i));
      check(cfg_changes_in_frame == 0, "no change of the set in a frame");
    end

    check(wait_worst <= 6, $sformatf("%0d wait states in a row", wait_worst));
    $display("frames run %0d, set changes %0d, changes inside a frame %0d", frame_starts, cfg_changes, cfg_changes_in_frame);
    $display("longest CTRL write wait %0d hclk cycles", wait_worst);
    $display("longest take %0d core cycles, longest status delay %0.1f ns", take_worst, status_delay_worst / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%0d checks failed", failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog expired");
  end

endmodule
