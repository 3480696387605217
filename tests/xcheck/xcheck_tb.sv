// Unknown control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks at their functional periods, with unrelated phases
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.357 core_clk = ~core_clk;

  initial begin
    #0.29;
    forever #0.5 noc_clk = ~noc_clk;
  end

  initial begin
    #0.61;
    forever #1.25 hclk = ~hclk;
  end

  // Inputs of the design, held idle until the traffic phase
  logic         core_rst_n;
  logic         noc_rst_n;
  logic         hrst_n;
  logic         tok_valid = 1'b0;
  logic [31:0]  tok_data = 32'd0;
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [127:0] axi_rdata = 128'd0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         pose_valid = 1'b0;
  logic [127:0] pose_data = 128'd0;
  logic [7:0]   tx_afull = 8'd0;

  // Outputs of the design
  wire          tok_ready;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_rready;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  wire [7:0]    tx_clk;
  wire [7:0]    tx_valid;
  wire [14:0]   tx_data [0:7];
  wire [15:0]   scan_out;

  // The bus answers for this slave only during its own data phase
  logic ahb_data_phase = 1'b0;
  wire  ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  meaford_lsr dut (
    .core_clk      (core_clk),
    .noc_clk       (noc_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .noc_rst_n     (noc_rst_n),
    .hrst_n        (hrst_n),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pose_valid    (pose_valid),
    .pose_data     (pose_data),
    .irq           (irq),
    .tx0_clk       (tx_clk[0]),
    .tx0_data      (tx_data[0]),
    .tx0_valid     (tx_valid[0]),
    .tx0_afull     (tx_afull[0]),
    .tx1_clk       (tx_clk[1]),
    .tx1_data      (tx_data[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_afull     (tx_afull[1]),
    .tx2_clk       (tx_clk[2]),
    .tx2_data      (tx_data[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_afull     (tx_afull[2]),
    .tx3_clk       (tx_clk[3]),
    .tx3_data      (tx_data[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_afull     (tx_afull[3]),
    .tx4_clk       (tx_clk[4]),
    .tx4_data      (tx_data[4]),
    .tx4_valid     (tx_valid[4]),
    .tx4_afull     (tx_afull[4]),
    .tx5_clk       (tx_clk[5]),
    .tx5_data      (tx_data[5]),
    .tx5_valid     (tx_valid[5]),
    .tx5_afull     (tx_afull[5]),
    .tx6_clk       (tx_clk[6]),
    .tx6_data      (tx_data[6]),
    .tx6_valid     (tx_valid[6]),
    .tx6_afull     (tx_afull[6]),
    .tx7_clk       (tx_clk[7]),
    .tx7_data      (tx_data[7]),
    .tx7_valid     (tx_valid[7]),
    .tx7_afull     (tx_afull[7]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Control ports of every lane, read through the hierarchy
  // The lane is a hardened partition, so these port names hold in the
  // netlist too.
  localparam LANE_SIGNALS = 12;

  `define LANE_CONTROL(lane) { \
    dut.lane.ctl_frame_go, dut.lane.tile_rsp_valid, dut.lane.tex_credit, dut.lane.tex_quad_valid, \
    dut.lane.tile_req_valid, dut.lane.tex_req_valid, dut.lane.sts_active, dut.lane.sts_frame_done, \
    dut.lane.sts_slice_done, dut.lane.sts_row_low_valid, dut.lane.tx_clk, dut.lane.tx_valid }

  wire [LANE_SIGNALS-1:0] lane_control [0:7];

  assign lane_control[0] = `LANE_CONTROL(u_lane0);
  assign lane_control[1] = `LANE_CONTROL(u_lane1);
  assign lane_control[2] = `LANE_CONTROL(u_lane2);
  assign lane_control[3] = `LANE_CONTROL(u_lane3);
  assign lane_control[4] = `LANE_CONTROL(u_lane4);
  assign lane_control[5] = `LANE_CONTROL(u_lane5);
  assign lane_control[6] = `LANE_CONTROL(u_lane6);
  assign lane_control[7] = `LANE_CONTROL(u_lane7);

  `undef LANE_CONTROL

  string lane_signal_name [0:LANE_SIGNALS-1] = '{
    "ctl_frame_go", "tile_rsp_valid", "tex_credit", "tex_quad_valid",
    "tile_req_valid", "tex_req_valid", "sts_active", "sts_frame_done",
    "sts_slice_done", "sts_row_low_valid", "tx_clk", "tx_valid"};

  // Run settings, with the minimum reset lengths as defaults
  // The interconnect reset has no stated minimum yet, so it is held for two
  // of its cycles, the rule that the control reset follows.
  int core_reset_cycles = 10;
  int noc_reset_cycles = 2;
  int hclk_reset_cycles = 2;
  int idle_cycles = 300;
  int traffic_cycles = 700;

  // Count unknown samples of each port
  bit      checking = 1'b0;
  int      samples = 0;
  int      unknown = 0;
  int      core_cycle = 0;
  int      unknown_count [string];
  realtime unknown_first [string];

  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
        $display("xcheck: %0.3f ns: %s is %b", $realtime, name, value);
      end
      unknown_count[name]++;
    end
  endtask

  // Sample each port in the middle of its own clock's cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      for (int lane = 0; lane < 8; lane++) begin
        sample($sformatf("tx%0d_clk", lane), tx_clk[lane]);
        sample($sformatf("tx%0d_valid", lane), tx_valid[lane]);
        for (int bit_index = 0; bit_index < LANE_SIGNALS; bit_index++) begin
          sample($sformatf("u_lane%0d.%s", lane, lane_signal_name[LANE_SIGNALS - 1 - bit_index]),
                 lane_control[lane][bit_index]);
        end
      end
    end
  end

  always @(negedge noc_clk) begin
    if (checking) begin
      sample("tok_ready", tok_ready);
      sample("axi_arvalid", axi_arvalid);
      sample("axi_rready", axi_rready);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
      sample("irq", irq);
    end
  end

  // Note which links carried a pixel, as a sign that the frame ran
  bit [7:0] link_seen = 8'd0;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (tx_valid[lane] === 1'b1 && tx_clk[lane] === 1'b0) begin
        link_seen[lane] = 1'b1;
      end
    end
  end

  // Memory answers every read burst with zero beats, in order
  int burst_beats [$];
  int beat_left = 0;
  int bursts = 0;

  always @(posedge noc_clk) begin
    if (noc_rst_n !== 1'b1) begin
      burst_beats.delete();
      beat_left = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        burst_beats.push_back(int'(axi_arlen) + 1);
        bursts++;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat_left--;
      end
      if (beat_left == 0 && burst_beats.size() != 0) begin
        beat_left = burst_beats.pop_front();
      end
      axi_rvalid <= (beat_left != 0);
      axi_rlast <= (beat_left == 1);
    end
  end

  // Send completion tokens for the first rows of both planes of eye 0
  int tokens = 0;

  task automatic send_tokens(int rows);
    for (int row = 0; row < rows; row++) begin
      @(posedge noc_clk);
      tok_valid <= 1'b1;
      tok_data <= {2'b00, 1'b0, row[0], 8'd0, 8'd0, 12'(row / 2)};
      @(posedge noc_clk);
      while (tok_ready !== 1'b1) @(posedge noc_clk);
      tokens++;
    end
    tok_valid <= 1'b0;
  endtask

  // Bus transfers
  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    ahb_hwdata <= 32'd0;
  endtask

  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= address;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
  endtask

  // Release each reset after its minimum length
  task automatic release_after(ref logic reset, input int cycles, input real period);
    #(cycles * period);
    reset = 1'b1;
  endtask

  // Toggle the almost-full flags of the odd lanes at unrelated times
  task automatic toggle_afull();
    forever begin
      #7.3;
      tx_afull[1] = ~tx_afull[1];
      tx_afull[3] = ~tx_afull[3];
      #5.1;
      tx_afull[5] = ~tx_afull[5];
      tx_afull[7] = ~tx_afull[7];
    end
  endtask

  realtime released;
  realtime started;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("noc_reset_cycles=%d", noc_reset_cycles));
    void'($value$plusargs("hclk_reset_cycles=%d", hclk_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));

    // Assert every reset from an unknown start
    core_rst_n = 1'bx;
    noc_rst_n = 1'bx;
    hrst_n = 1'bx;
    #0.1;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    hrst_n = 1'b0;
    $display("xcheck: resets asserted for %0d core, %0d noc and %0d hclk cycles",
             core_reset_cycles, noc_reset_cycles, hclk_reset_cycles);

    fork
      release_after(core_rst_n, core_reset_cycles, 0.714);
      release_after(noc_rst_n, noc_reset_cycles, 1.0);
      release_after(hrst_n, hclk_reset_cycles, 2.5);
    join
    released = $realtime;

    // Wait out the synchronizers: six core edges in a lane, three edges of
    // each clock at the top when the first stage resolves late
    fork
      repeat (6) @(posedge core_clk);
      repeat (3) @(posedge noc_clk);
      repeat (3) @(posedge hclk);
    join
    started = $realtime;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns, checking from %0.3f ns", released, started);

    // Idle after reset
    wait (core_cycle >= idle_cycles);
    $display("xcheck: %0d idle core cycles checked, %0d unknown samples", core_cycle, unknown);

    // Start a frame with a pose, almost-full toggling and register reads
    fork
      toggle_afull();
      send_tokens(8);
    join_none
    @(posedge hclk);
    pose_data <= {16'd0, 16'd0, 16'd0, 16'd8738, 16'd0, 16'd0, 16'd0, 16'd8738};
    pose_valid <= 1'b1;
    @(posedge hclk);
    pose_valid <= 1'b0;
    ahb_write(12'h010, {4'd0, 12'd1024, 4'd0, 12'd2048});
    ahb_write(12'h014, 32'd32);
    ahb_write(12'h018, 32'd2064);
    ahb_write(12'h01C, 32'd64);
    ahb_write(12'h024, 32'd1);
    ahb_write(12'h02C, 32'd2);
    ahb_write(12'h034, 32'd3);
    ahb_write(12'h03C, 32'd4);
    ahb_write(12'h044, 32'h0000_0204);
    ahb_write(12'h00C, 32'd3);
    ahb_write(12'h000, 32'd3);
    $display("xcheck: configuration committed with ENABLE at core cycle %0d", core_cycle);
    while (core_cycle < idle_cycles + traffic_cycles) begin
      ahb_read(12'h004);
      ahb_read(12'h080);
    end

    $display("xcheck: %0d core cycles checked, %0d samples, %0d unknown", core_cycle, samples, unknown);
    $display("xcheck: %0d of 8 links sent a pixel, %0d tokens taken, %0d read bursts asked", $countones(link_seen),
             tokens, bursts);
    report_data();
    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d samples from %0.3f ns", name, unknown_count[name], unknown_first[name]);
    end
    if (unknown != 0 || samples == 0) begin
      $display("xcheck: FAIL, %0d control ports unknown after reset", unknown_count.num());
      $error("unknown control outputs after reset");
    end else if (link_seen != 8'hff) begin
      // A link that never starts means the run did not reach the control paths it should have checked
      $display("xcheck: FAIL, the frame reached %0d of 8 links", $countones(link_seen));
      $error("frame did not reach every link");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("xcheck: FAIL, watchdog expired at core cycle %0d", core_cycle);
    $error("xcheck run hung");
    $finish;
  end

  // List data outputs that are unknown at the end, for information only
  task automatic report_data();
    string names;
    names = "";
    for (int lane = 0; lane < 8; lane++) begin
      if ($isunknown(tx_data[lane])) names = {names, $sformatf(" tx%0d_data", lane)};
    end
    if ($isunknown(ahb_hrdata)) names = {names, " ahb_hrdata"};
    if ($isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst})) names = {names, " axi_ar*"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    $display("xcheck: data outputs unknown at the end:%s", (names == "") ? " none" : names);
  endtask

endmodule
