// Meaford-LSR top-level testbench
`timescale 1ns/1ps

module meaford_lsr_tb;
  import lsr_tb_pkg::*;

  // Clocks
  real core_period = 0.714;
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #0.5 noc_clk = ~noc_clk;
  end

  initial begin
    #0.83;
    forever #1.25 hclk = ~hclk;
  end

  // Resets
  logic core_rst_n = 1'b1;
  logic noc_rst_n = 1'b1;
  logic hrst_n = 1'b1;

  // Pull every reset pin low before the first clock edge, as at power-up.
  // The fall is an edge, so that every asynchronous clear acts at once, as
  // it does on a pin held low from power-up.
  initial #0.1 {core_rst_n, noc_rst_n, hrst_n} = 3'b000;

  // Interconnect side
  logic         tok_valid;
  logic         tok_ready;
  logic [31:0]  tok_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // Control side
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [11:0]  ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hready;
  bit           ahb_data_phase = 0;
  logic         ahb_hresp;
  logic         pose_valid = 1'b0;
  logic [127:0] pose_data = '0;
  logic         irq;

  // Links
  logic [7:0]   tx_clk;
  logic [14:0]  tx_data [0:7];
  logic [7:0]   tx_valid;
  logic [7:0]   tx_afull;

  // Scan held off, test mode only where a run asks
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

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
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Decoder and memory
  lsr_tb_memory u_memory (
    .noc_clk     (noc_clk),
    .noc_rst_n   (noc_rst_n),
    .tok_ready   (tok_ready),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // Link receivers
  bit armed = 0;
  int afull_mode [0:7];
  int link_frame [0:7];
  int link_position [0:7];
  int link_errors [0:7];
  int link_pixels [0:7];
  int link_gaps [0:7];
  int link_afull_worst [0:7];
  int link_hold [0:7];
  int link_step [0:7];
  realtime link_time [0:7];
  realtime link_marked [0:7];
  string case_name = "nominal";
  int case_frames = 1;
  int case_rows [0:7];
  int case_stored [0:7];
  int restart_frame = 0;
  bit restart_check = 1;
  event load_lanes;
  event restart_lanes;
  event clear_lanes;
  logic [7:0] link_waiting;
  wire [31:0] link_received [0:7];

  for (genvar k = 0; k < 8; k++) begin : lane
    lsr_tb_link #(.LANE(k)) u_link (
      .core_clk    (core_clk),
      .tx_clk      (tx_clk[k]),
      .tx_data     (tx_data[k]),
      .tx_valid    (tx_valid[k]),
      .tx_afull    (tx_afull[k]),
      .armed       (armed),
      .afull_mode  (afull_mode[k]),
      .hold_at     (link_hold[k]),
      .steps       (link_step[k]),
      .frame       (link_frame[k]),
      .position    (link_position[k]),
      .errors      (link_errors[k]),
      .pixels      (link_pixels[k]),
      .gaps        (link_gaps[k]),
      .afull_worst (link_afull_worst[k]),
      .received_at (link_time[k]),
      .marked_at   (link_marked[k])
    );

    always @(load_lanes)
      u_link.load($sformatf("tests/cases/%s/lane%0d.hex", case_name, k), case_frames, case_rows,
                  case_stored);

    always @(restart_lanes) u_link.expect_restart(restart_frame, restart_check);

    always @(clear_lanes) u_link.clear();

    assign link_waiting[k] = u_link.resync;
    assign link_received[k] = u_link.since_mark;
  end

  // Bench state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  logic [31:0] random_state = 32'h9E37_79B9;
  logic [31:0] params [0:511];
  int vblank_cycles = -1;
  int pixels_per_cycle = 0;
  int slice_goal = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int k = 0; k < 8; k++) begin
      afull_mode[k] = 0;
      link_hold[k] = 0;
      link_step[k] = 0;
      case_rows[k] = 0;
      case_stored[k] = 0;
    end
  end

  function automatic logic [31:0] random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: %0t %s", $realtime, message);
  endtask

  // AHB-Lite bus with one slave
  // Outside a data phase of this slave the bus's default slave drives
  // HREADY high, as in any AHB-Lite system.
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  // AHB-Lite transfers
  // Inputs change and outputs are read on the falling edge of hclk.
  task automatic ahb_address(input bit write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
  endtask

  task automatic ahb_data(input logic [31:0] write_data, output logic [31:0] read_data);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    ahb_data_phase = 1;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail("AHB error response");
    @(negedge hclk);
    ahb_data_phase = 0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_address(write, address);
    @(negedge hclk);
    ahb_data(write_data, read_data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, value & mask));
  endtask

  // Pose samples
  task automatic send_pose(input logic [127:0] sample);
    @(negedge hclk);
    pose_valid = 1'b1;
    pose_data = sample;
    @(negedge hclk);
    pose_valid = 1'b0;
  endtask

  // Count cycles of each reset in every clock
  int core_reset_cycles = 0;
  int core_reset_noc_cycles = 0;
  int noc_reset_cycles = 0;
  int hclk_reset_cycles = 0;

  always @(negedge core_clk) core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
  always @(negedge noc_clk) core_reset_noc_cycles = core_rst_n ? 0 : core_reset_noc_cycles + 1;
  always @(negedge noc_clk) noc_reset_cycles = noc_rst_n ? 0 : noc_reset_cycles + 1;
  always @(negedge hclk) hclk_reset_cycles = hrst_n ? 0 : hclk_reset_cycles + 1;

  // Check that ports close in reset
  // A lane clears at its ninth core edge after the pin falls, or its tenth
  // when the synchronizer resolves late, and releases five edges after the
  // pin rises, so every link is still at its twelfth edge.
  always @(negedge core_clk) begin
    if (armed && core_reset_cycles == 12 && (tx_valid !== 8'h00 || tx_clk !== 8'h00))
      fail($sformatf("links not stopped 12 cycles into core reset: tx_clk %b, tx_valid %b",
                     tx_clk, tx_valid));
    if (armed && core_reset_cycles >= 10 && tx_valid !== 8'h00)
      fail($sformatf("tx_valid %b after %0d cycles of core reset", tx_valid, core_reset_cycles));
  end

  always @(negedge noc_clk) begin
    if (armed && noc_reset_cycles >= 2 && (tok_ready !== 1'b0 || axi_arvalid !== 1'b0))
      fail($sformatf("tok_ready %b, axi_arvalid %b in noc reset", tok_ready, axi_arvalid));
    if (armed && core_reset_noc_cycles >= 4 && tok_ready !== 1'b0)
      fail("tok_ready open while the core is in reset");
  end

  // Check that outputs move only at an edge of their own clock
  realtime core_edge = -1.0;
  realtime noc_edge = -1.0;
  realtime hclk_edge = -1.0;
  int edge_errors = 0;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge noc_clk) noc_edge = $realtime;
  always @(posedge hclk) hclk_edge = $realtime;

  always @(tok_ready or axi_arvalid or axi_araddr or axi_arlen or axi_rready) begin
    if (armed) begin
      port_noc_edge: assert ($realtime == noc_edge)
        else begin
          edge_errors++;
          if (edge_errors <= 5) $display("ERROR: %0t noc_clk port moved between noc_clk edges", $realtime);
        end
    end
  end

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp or irq) begin
    if (armed) begin
      port_hclk_edge: assert ($realtime == hclk_edge)
        else begin
          edge_errors++;
          if (edge_errors <= 5) $display("ERROR: %0t hclk port moved between hclk edges", $realtime);
        end
    end
  end

  // Check control outputs for unknown values
  always @(negedge core_clk) begin
    if (armed && core_rst_n && noc_rst_n && hrst_n
        && $isunknown({tok_ready, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, irq, tx_clk, tx_valid}))
      fail($sformatf("control output unknown after reset: tok_ready %b arvalid %b rready %b hreadyout %b hresp %b irq %b tx_clk %b tx_valid %b", tok_ready, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, irq, tx_clk, tx_valid));
  end

  // Read one register in every hclk cycle until it changes
  // The address stays on the bus, so each cycle starts another read, and
  // each value is taken in the data phase that began at the last hclk edge.
  // The value and that edge are returned; the value is the old one when the
  // register did not change before give_up.
  task automatic ahb_watch(input logic [11:0] address, input logic [31:0] old_value,
                           input realtime give_up, output logic [31:0] new_value,
                           output realtime new_edge);
    new_value = old_value;
    new_edge = -1.0;
    @(negedge hclk);
    ahb_address(1'b0, address);
    @(negedge hclk);
    ahb_data_phase = 1;
    forever begin
      if (ahb_hreadyout === 1'b1 && ahb_hrdata !== old_value) begin
        new_value = ahb_hrdata;
        new_edge = hclk_edge;
        break;
      end
      if ($realtime > give_up) break;
      @(negedge hclk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase = 0;
    @(negedge hclk);
  endtask

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] SRC_SIZE = 12'h010;
  localparam logic [11:0] FETCH = 12'h044;
  localparam logic [11:0] LANE_BUSY0 = 12'h080;
  localparam logic [11:0] REPEATS = 12'h0A0;
  localparam logic [11:0] FRAMES = 12'h0A4;
  localparam logic [11:0] CONFIG = 12'h0A8;

  // Frame parameters of the loaded case
  localparam int FRAME_WORDS = 40;

  function automatic logic [31:0] frame_word(input int frame, input int index);
    return params[16 + FRAME_WORDS * frame + index];
  endfunction

  // Repeats that the model counts for the design's requests of P pixels
  function automatic logic [31:0] frame_repeats(input int frame);
    return frame_word(frame, pixels_per_cycle == 1 ? 32 : 33);
  endfunction

  function automatic logic [127:0] frame_pose(input int frame, input int slice);
    int base;
    base = 20 + 4 * (slice > 0 ? 1 : 0);
    return {frame_word(frame, base + 3), frame_word(frame, base + 2), frame_word(frame, base + 1),
            frame_word(frame, base)};
  endfunction

  function automatic logic [7:0] frame_tag(input int frame);
    return frame_word(frame, 14);
  endfunction

  function automatic int source_height(input int frame);
    return frame_word(frame, 0) >> 16;
  endfunction

  function automatic int frame_layout(input int frame);
    return frame_word(frame, 18) & 1;
  endfunction

  // Load expected pixels and stimulus of a case
  task automatic load_case(input string name);
    case_name = name;
    for (int k = 0; k < 512; k++) params[k] = '0;
    $readmemh({"tests/cases/", name, "/case.hex"}, params);
    case_frames = params[0];
    if (case_frames < 1 || case_frames > 8) begin
      fail($sformatf("case %s: no frames", name));
      finish();
    end
    for (int f = 0; f < 8; f++) begin
      case_rows[f] = f < case_frames ? frame_word(f, 1) : 0;
      case_stored[f] = f < case_frames ? frame_word(f, 15) : 0;
    end
    -> load_lanes;
    #1;
    for (int f = 0; f < case_frames; f++) memory_layout(f);
    $display("case %s: %0d frames of %0d rows", name, case_frames, case_rows[0]);
  endtask

  // Point the memory at a frame's layout
  task automatic memory_layout(input int frame);
    int layout;
    logic [31:0] word [0:7];
    layout = frame_layout(frame);
    for (int k = 0; k < 8; k++) word[k] = frame_word(frame, 4 + k);
    u_memory.src_height[layout] = source_height(frame);
    u_memory.src_width[layout] = frame_word(frame, 0) & 32'hFFF;
    u_memory.row_stride[layout] = frame_word(frame, 2);
    u_memory.luma_base[layout][0] = {word[1][7:0], word[0]};
    u_memory.chroma_base[layout][0] = {word[3][7:0], word[2]};
    u_memory.luma_base[layout][1] = {word[5][7:0], word[4]};
    u_memory.chroma_base[layout][1] = {word[7][7:0], word[6]};
  endtask

  // Write a frame's set into the shadow registers
  task automatic write_config(input int frame);
    ahb_write(SRC_SIZE, frame_word(frame, 0));
    ahb_write(12'h014, frame_word(frame, 1));
    ahb_write(12'h018, frame_word(frame, 2));
    ahb_write(12'h01C, blanking(frame));
    for (int k = 0; k < 8; k++) ahb_write(12'h020 + 12'(4 * k), frame_word(frame, 4 + k));
    ahb_write(12'h040, frame_word(frame, 12));
    ahb_write(FETCH, frame_word(frame, 13));
  endtask

  // Rows that never become complete
  // A plane with an open-ended entry gets tokens up to LATE rows before its
  // first incomplete row. The LATE rows in between are complete in memory
  // and have no token, so only a speculative read brings them in time. The
  // rows from the gap on hold the previous frame's row (STALE kind) or were
  // never written. A BAD row has its token and a header of another frame.
  localparam int LATE = 2;
  localparam int STALE_ROWS = 4;
  localparam int KIND_NEVER = 0;
  localparam int KIND_STALE = 1;
  localparam int KIND_BAD = 2;

  int missing_places [6] = '{16, 17, 28, 29, 30, 31};

  function automatic logic [31:0] missing_spec(input int frame, input int place);
    return frame_word(frame, missing_places[place]);
  endfunction

  // First row of the open-ended entry of a plane, and its kind
  function automatic int first_missing(input int frame, input int eye, input int plane,
                                       output int kind);
    logic [31:0] spec;
    kind = KIND_NEVER;
    for (int k = 0; k < 6; k++) begin
      spec = missing_spec(frame, k);
      if (spec[31] && spec[29] == eye[0] && spec[28] == plane[0] && spec[23:12] == 0) begin
        kind = spec[27:26];
        return spec[11:0];
      end
    end
    return 1 << 20;
  endfunction

  function automatic bit bad_row(input int frame, input int eye, input int plane, input int row);
    logic [31:0] spec;
    for (int k = 0; k < 6; k++) begin
      spec = missing_spec(frame, k);
      if (spec[31] && spec[29] == eye[0] && spec[28] == plane[0] && spec[27:26] == KIND_BAD
          && row >= spec[11:0] && row < spec[11:0] + spec[23:12])
        return 1;
    end
    return 0;
  endfunction

  // Decode rows of every eye and plane
  // Source rows are counted in luma rows; a CbCr row comes with every even
  // luma row. Tokens go only with rows that are complete before the late ones.
  int newest_row = -1;

  task automatic decode_rows(input int frame, input int first, input int last, input bit write,
                             input bit tokens);
    int rows;
    int plane_row;
    int gap;
    int kind;
    for (int row = first; row <= last; row++) begin
      if (tokens && row > newest_row) newest_row = row;
      for (int plane = 0; plane < 2; plane++) begin
        rows = plane == 0 ? source_height(frame) : source_height(frame) / 2;
        if (plane == 1 && row % 2 == 1) continue;
        plane_row = plane == 0 ? row : row / 2;
        if (plane_row >= rows) continue;
        for (int eye = 0; eye < 2; eye++) begin
          gap = first_missing(frame, eye, plane, kind);
          if (plane_row < gap) begin
            if (write && bad_row(frame, eye, plane, plane_row))
              u_memory.write_bad_row(frame_layout(frame), eye[0], plane[0], plane_row, frame_tag(frame));
            else if (write)
              u_memory.write_row(frame_layout(frame), eye[0], plane[0], plane_row, frame_tag(frame));
            if (tokens && plane_row < gap - LATE)
              u_memory.send_token(eye[0], plane[0], plane_row, frame_tag(frame));
          end else if (write && kind == KIND_STALE && plane_row < gap + STALE_ROWS) begin
            u_memory.write_row(frame_layout(frame), eye[0], plane[0], plane_row, frame_tag(frame) - 8'd1);
          end
        end
      end
    end
  endtask

  // Decode rows a few at a time while a frame runs
  task automatic decode_paced(input int frame, input int first, input int last, input real interval_ns);
    fork
      begin
        for (int row = first; row <= last && row < source_height(frame); row++) begin
          #(interval_ns);
          decode_rows(frame, row, row, 1, 1);
        end
      end
    join_none
  endtask

  // Repeat the newest token of every plane, as after a core reset
  task automatic repeat_tokens(input int frame, input int last);
    int kind;
    for (int plane = 0; plane < 2; plane++) begin
      for (int eye = 0; eye < 2; eye++) begin
        int row;
        row = plane == 0 ? last : last / 2;
        if (row >= first_missing(frame, eye, plane, kind) - LATE)
          row = first_missing(frame, eye, plane, kind) - LATE - 1;
        u_memory.send_token(eye[0], plane[0], row, frame_tag(frame));
      end
    end
  endtask

  // Rows and pixels that every lane has sent of a frame
  function automatic int pixels_done(input int frame);
    int least;
    least = 1 << 30;
    for (int k = 0; k < 8; k++) begin
      int count;
      if (link_frame[k] > frame) count = 1 << 30;
      else if (link_frame[k] < frame) count = 0;
      else count = link_position[k];
      if (count < least) least = count;
    end
    return least;
  endfunction

  function automatic int pixels_most(input int frame);
    int most;
    most = 0;
    for (int k = 0; k < 8; k++) begin
      int count;
      if (link_frame[k] > frame) count = 1 << 30;
      else if (link_frame[k] < frame) count = 0;
      else count = link_position[k];
      if (count > most) most = count;
    end
    return most;
  endfunction

  function automatic int rows_done(input int frame);
    return pixels_done(frame) >= (1 << 30) ? 1 << 20 : pixels_done(frame) / LANE_WIDTH;
  endfunction

  function automatic int rows_most(input int frame);
    int most;
    most = 0;
    for (int k = 0; k < 8; k++) begin
      int rows;
      if (link_frame[k] > frame) rows = 1 << 20;
      else if (link_frame[k] < frame) rows = 0;
      else rows = link_position[k] / LANE_WIDTH;
      if (rows > most) most = rows;
    end
    return most;
  endfunction

  task automatic wait_rows(input int frame, input int rows);
    int reported;
    reported = -1;
    while (rows_done(frame) < rows) begin
      #100;
      if (rows_done(frame) != reported) begin
        reported = rows_done(frame);
        if (reported % 4 == 0 || reported >= rows)
          $display("%0t frame %0d: %0d rows on every link", $realtime, frame, reported);
      end
    end
  endtask

  task automatic wait_pixels(input int frame, input int count);
    while (pixels_done(frame) < count) #20;
  endtask

  task automatic wait_pixels_most(input int frame, input int count);
    while (pixels_most(frame) < count) #20;
  endtask

  // Minimum reset lengths
  // The lanes need ten core cycles, the pose and register crossings two
  // hclk periods, and the fetcher 3 ns of either reset.
  real core_reset_ns = 10 * 0.714 + 0.013;
  real noc_reset_ns = 3.013;
  real hclk_reset_ns = 5.013;

  // Apply the resets together and release them
  task automatic reset_all(input real hold_ns);
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(hold_ns);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Pulse one domain's reset for exactly its minimum length
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(core_reset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_noc_reset();
    noc_rst_n = 1'b0;
    #(noc_reset_ns);
    noc_rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset();
    hrst_n = 1'b0;
    #(hclk_reset_ns);
    hrst_n = 1'b1;
  endtask

  // Blanking of a frame in core cycles
  function automatic int blanking(input int frame);
    return vblank_cycles >= 0 ? vblank_cycles : frame_word(frame, 3);
  endfunction

  // Read P and derive the throughput goal
  // A slice takes 15,360 busy cycles at two pixels per cycle without
  // conflicts, and conflicts may add 20%.
  task automatic read_config();
    logic [31:0] value;
    ahb_read(CONFIG, value);
    pixels_per_cycle = value[1:0];
    if (value[31:2] !== 0 || (pixels_per_cycle != 1 && pixels_per_cycle != 2)) begin
      fail($sformatf("CONFIG reads %h, PIXELS must be 1 or 2", value));
      pixels_per_cycle = 1;
    end
    slice_goal = 15360 * 2 / pixels_per_cycle * 6 / 5;
    $display("%0t PIXELS %0d, slice goal %0d busy cycles", $realtime, pixels_per_cycle, slice_goal);
  endtask

  // Busy cycles of the slowest lane
  int lane_busy [0:7];

  task automatic read_slice_cycles(output int worst);
    logic [31:0] busy;
    worst = 0;
    for (int k = 0; k < 8; k++) begin
      ahb_read(LANE_BUSY0 + 12'(4 * k), busy);
      lane_busy[k] = busy[17:0];
      $display("lane %0d: %0d busy cycles in the last slice", k, busy[17:0]);
      if (busy[17:0] > worst) worst = busy[17:0];
    end
  endtask

  // Count every fault that the run has found so far
  function automatic int error_total();
    int total;
    total = errors + edge_errors + u_memory.errors;
    for (int k = 0; k < 8; k++) total += link_errors[k];
    return total;
  endfunction

  function automatic int pixel_errors();
    int total;
    total = 0;
    for (int k = 0; k < 8; k++) total += link_errors[k];
    return total;
  endfunction

  // End the run
  task automatic finish();
    int total;
    total = error_total();
    for (int k = 0; k < 8; k++) begin
      $display("lane %0d: %0d pixels, %0d gaps, %0d errors", k, link_pixels[k], link_gaps[k],
               link_errors[k]);
    end
    $display("memory: %0d bursts, %0d headers, %0d beats, %0d tokens, %0d errors",
             u_memory.bursts_accepted, u_memory.header_reads, u_memory.beats_sent,
             u_memory.tokens_sent, u_memory.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  // Each test of a run gets its own time, from its start.
  real watchdog_ns = 300000.0;
  realtime watchdog_at = 300001.0;

  initial begin
    forever begin
      #100;
      if ($realtime > watchdog_at) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish();
      end
    end
  end

  // Bring the design up on a frame of the loaded case
  // The fetcher starts on the frame when ENABLE is set and fills the ring
  // during the blanking, so every row decoded here is resident in time.
  task automatic start_case(input string name, input int frame, input int decoded_rows);
    load_case(name);
    reset_all(40.0);
    armed = 1;
    read_config();
    $display("%0t configure, pose and decode %0d rows", $realtime, decoded_rows);
    write_config(frame);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(frame, 0));
    decode_rows(frame, 0, decoded_rows - 1, 1, 1);
    $display("%0t enable", $realtime);
    ahb_write(CTRL, 32'h1);
  endtask

  // Check when LANE_BUSY takes the count of a slice
  // Every link is held 67 pixels before the slice end, where no lane has
  // the credit for its last request, and each lane in turn is then let out
  // one pixel at a time while its LANE_BUSY is read in every hclk cycle. A
  // burst reopens at the pop that leaves 32 pixels, so the last request
  // cannot leave before that pop plus a cycle for each further beat. The
  // pulse follows it by 12 edges, the sample by two more, and the copy in
  // hclk and HRDATA by three hclk periods. Each pop is followed by 100 ns,
  // longer than this whole way, so a new count always belongs to the last
  // pop. No other lane and no other status moves meanwhile.
  localparam real HCLK_PERIOD = 2.5;

  task automatic check_slice_reports();
    int slice_end;
    int held [0:7];
    logic [31:0] previous [0:7];
    slice_end = 32 * LANE_WIDTH;
    $display("%0t hold every link 67 pixels before the slice end", $realtime);
    for (int k = 0; k < 8; k++) link_hold[k] = slice_end - 67;
    for (int k = 0; k < 8; k++) begin
      while (link_frame[k] == 0 && link_position[k] < slice_end - 67) #20;
    end
    #500;
    for (int k = 0; k < 8; k++) begin
      held[k] = link_position[k];
      ahb_read(LANE_BUSY0 + 12'(4 * k), previous[k]);
      if (link_frame[k] != 0 || held[k] > slice_end - 65)
        fail($sformatf("link %0d ran on to pixel %0d of frame %0d while held", k, held[k], link_frame[k]));
    end

    // Step each lane and read its LANE_BUSY in every hclk cycle
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      realtime shown;
      realtime last_pop;
      realtime earliest;
      int popped;
      int beats;
      bit seen;
      seen = 0;
      last_pop = -1.0;
      popped = held[k];
      fork
        begin
          ahb_watch(LANE_BUSY0 + 12'(4 * k), previous[k], $realtime + 10000.0, value, shown);
          seen = 1;
        end
        begin
          for (int step = 0; step < 80 && !seen; step++) begin
            link_step[k]++;
            while (link_position[k] == popped) #0.1;
            if (seen && shown < link_time[k] - 4.0 * core_period) break;
            popped = link_position[k];
            last_pop = link_time[k] - 4.0 * core_period;
            for (int wait_ns = 0; wait_ns < 100 && !seen; wait_ns++) #1;
          end
        end
      join
      beats = (slice_end - popped - 32 + pixels_per_cycle - 1) / pixels_per_cycle;
      if (beats < 1) beats = 1;
      earliest = last_pop + real'(beats - 1 + 14) * core_period + 3.0 * HCLK_PERIOD;
      link_hold[k] = 0;
      if (shown < 0.0)
        fail($sformatf("LANE_BUSY%0d kept %0d while its lane was let out to pixel %0d", k, previous[k], popped));
      else if (last_pop < 0.0 || shown < earliest)
        fail($sformatf("LANE_BUSY%0d shows %0d from the hclk edge at %0.3f ns, before its slice can end (%0.3f ns)",
                       k, value, shown, earliest));
      else
        $display("%0t lane %0d: LANE_BUSY%0d shows %0d after pixel %0d, %0.1f ns after the earliest slice end",
                 $realtime, k, k, value, popped, shown - earliest);
    end
  endtask

  // Sustained workload with every row resident, then an idle window
  // ENABLE is cleared during the frame, so the frame ends normally and no
  // other starts.
  task automatic run_workload();
    int slice_cycles;
    real load_from;
    real load_to;
    real idle_from;
    start_case("workload", 0, 32);
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_rows(0, 2);
    load_from = $realtime;
    wait_rows(0, 30);
    load_to = $realtime;
    ahb_write(CTRL, 32'h0);
    check_slice_reports();
    wait_rows(0, case_rows[0]);
    #1000;
    idle_from = $realtime;
    read_slice_cycles(slice_cycles);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "workload repeats");
    ahb_expect(FRAMES, 32'hFFFF_FFFF, 1, "workload frames");
    ahb_expect(STATUS, 32'h3, 0, "workload idle");
    ahb_expect(IRQ_STATUS, 32'h3, 32'h1, "frame done interrupt");
    if (irq !== 1'b1) fail("irq low after the frame");
    ahb_write(IRQ_STATUS, 32'h1);
    ahb_expect(IRQ_STATUS, 32'h1, 32'h0, "frame done interrupt cleared");
    @(negedge hclk);
    @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after its status was cleared");
    #3000;
    if (pixels_most(1) != 0) fail("a frame started after ENABLE was cleared");
    $display("FIGURE slice_cycles %0d", slice_cycles);
    $display("FIGURE load_from_ns %0.0f", load_from);
    $display("FIGURE load_to_ns %0.0f", load_to);
    $display("FIGURE idle_from_ns %0.0f", idle_from);
    $display("FIGURE idle_to_ns %0.0f", $realtime);

    // Check that the status survives a reset of hclk alone
    // The core sends its status again within a few hclk cycles.
    pulse_hclk_reset();
    #100;
    ahb_expect(FRAMES, 32'hFFFF_FFFF, 1, "frames kept over hrst_n");
    ahb_expect(LANE_BUSY0 + 12'h01C, 32'h3_FFFF, lane_busy[7], "LANE_BUSY7 kept over hrst_n");
    if (slice_cycles > slice_goal)
      fail($sformatf("slice takes %0d busy cycles against %0d", slice_cycles, slice_goal));
    if (slice_cycles < 32 * LANE_WIDTH / pixels_per_cycle)
      fail($sformatf("slice takes %0d busy cycles, fewer than one per request", slice_cycles));

    // Hold the nominal slice to 3% over one request per cycle
    // At this pose the lanes of an eye read different regions, so conflicts
    // and waits of the coordinate generator add well under 1% (139 cycles at
    // P = 1). A lane that loses a cycle per span costs 6%.
    if (slice_cycles > 32 * LANE_WIDTH / pixels_per_cycle * 103 / 100)
      fail($sformatf("slice takes %0d busy cycles, over 3%% above one per request", slice_cycles));
  endtask

  // Reset of hclk alone while a frame runs
  // The reset clears ENABLE, but the core keeps its set and its pose, so the
  // running frame goes on unchanged and no other starts.
  task automatic run_reset_hclk();
    logic [31:0] value;
    start_case("nominal", 0, 32);
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_rows(0, 2);

    // Start a write inside an hclk reset
    $display("%0t hrst_n for %0.2f ns with a write started inside it", $realtime, hclk_reset_ns);
    #(real'(random() % 1000) / 1000.0 * 2.5);
    fork
      pulse_hclk_reset();
      begin
        @(negedge hclk);
        ahb_write(IRQ_ENABLE, 32'h2);
      end
    join
    ahb_expect(IRQ_ENABLE, 32'h3, 32'h2, "write started inside hrst_n");
    ahb_expect(CTRL, 32'h3, 0, "ENABLE after hrst_n");
    ahb_expect(SRC_SIZE, 32'hFFFF_FFFF, 0, "shadow register after hrst_n");
    ahb_expect(STATUS, 32'h1, 32'h1, "frame still runs after hrst_n");
    if (irq !== 1'b0) fail("irq set after hrst_n");
    wait_rows(0, 3);

    // Write and pose sample in the first cycle after a second reset
    $display("%0t hrst_n for %0.2f ns, then a write and a pose sample in the first cycle", $realtime,
             hclk_reset_ns);
    @(negedge hclk);
    #0.4;
    pulse_hclk_reset();
    @(negedge hclk);
    ahb_address(1'b1, IRQ_ENABLE);
    pose_valid = 1'b1;
    pose_data = frame_pose(0, 0);
    @(negedge hclk);
    pose_valid = 1'b0;
    ahb_data(32'h3, value);
    ahb_hwdata = 32'h0;
    ahb_expect(IRQ_ENABLE, 32'h3, 32'h3, "write in the first cycle after hrst_n");
    ahb_expect(CONFIG, 32'h3, pixels_per_cycle, "CONFIG after hrst_n");
    ahb_write(CONFIG, 32'hFFFF_FFFF);
    ahb_expect(CONFIG, 32'hFFFF_FFFF, pixels_per_cycle, "CONFIG after a write");
    ahb_expect(12'h0FC, 32'hFFFF_FFFF, 0, "unused address");
    ahb_expect(12'h048, 32'hFFFF_FFFF, 0, "unused address");
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_expect(IRQ_ENABLE, 32'h3, 32'h1, "write after hrst_n");
    wait_rows(0, 5);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats over hrst_n");

    // End the frame with a core reset, after which none starts
    $display("%0t core_rst_n ends the frame, ENABLE stays clear", $realtime);
    restart_frame = 0;
    restart_check = 1;
    -> restart_lanes;
    pulse_core_reset();
    #(real'(blanking(0)) * core_period + 1000.0);
    if (link_waiting !== 8'hFF) fail("a frame started after hrst_n cleared ENABLE");

    // Commit and send a pose again, reset hclk while idle, then set ENABLE alone
    // The sample offered right after the last hclk reset came before that
    // side left its reset, so it was dropped, and the core reset cleared the
    // core's own. The core must keep this set and sample over the idle reset,
    // so the frame repeats frame 0.
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(0, 0));
    #50;
    $display("%0t hrst_n while idle, then ENABLE alone", $realtime);
    pulse_hclk_reset();
    #20;
    restart_after_core_reset();
    wait_rows(0, 2);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats of the frame after hrst_n");

    // Reset hclk, then the core, with no pose sample in between
    // The hclk side has no sample to send again, so the core starts the
    // next frame with its cleared sample (frame 1 of the case).
    $display("%0t hrst_n, then core_rst_n with no pose sample, then a frame", $realtime);
    pulse_hclk_reset();
    #20;
    restart_frame = 1;
    -> restart_lanes;
    pulse_core_reset();
    #20;
    write_config(1);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    restart_after_core_reset();
    wait_rows(1, 2);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats of the frame with the cleared sample");
  endtask

  // Largest roll, and a pose jump of the fetch reserve between slices
  // The decoder keeps a few rows ahead of the lanes, so the fetcher retires
  // rows behind them and refills their slots with rows of slice 1 under the
  // old pose. The new pose moves slice 1 up by the reserve. It arrives after
  // that refill and before the first tile of slice 1 latches it, as the last
  // of three samples in three hclk cycles. Every row it selects must still
  // be resident.
  task automatic run_warp();
    logic [127:0] stray;
    int reserve;
    int slowest;
    start_case("warp", 0, 32);
    reserve = frame_word(0, 13) & 32'h3F;
    decode_paced(0, 32, 63, 3000.0);

    // Send the jump once the leading link is early in row 31
    // A lane asks for slice 1's first setup two tiles before the end of row
    // 31, and its link trails its requests by less than 200 pixels.
    wait_pixels_most(0, 31 * LANE_WIDTH + 100);
    if (rows_done(0) < 30) fail("links more than a row apart at the pose jump");
    $display("%0t pose %0d rows higher for slice 1, luma rows fetched up to %0d and %0d", $realtime,
             reserve, u_memory.highest_row[0][0], u_memory.highest_row[1][0]);
    if (u_memory.highest_row[0][0] < 32 || u_memory.highest_row[1][0] < 32)
      fail("the ring has not moved on before the pose jump");
    stray = frame_pose(0, 1) ^ 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978;
    @(negedge hclk);
    pose_valid = 1'b1;
    pose_data = stray;
    @(negedge hclk);
    pose_data = ~stray;
    @(negedge hclk);
    pose_data = frame_pose(0, 1);
    @(negedge hclk);
    pose_valid = 1'b0;
    wait_rows(0, 33);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "warp repeats");

    // Read the busy counts of slice 0 while slice 1 runs
    // No repeat, frame end or run change happens in between, so only the
    // slice end itself can have sent these counts.
    read_slice_cycles(slowest);
    for (int k = 0; k < 8; k++) begin
      if (lane_busy[k] < 32 * LANE_WIDTH / pixels_per_cycle)
        fail($sformatf("LANE_BUSY%0d reads %0d in slice 1, fewer than one per request of slice 0",
                       k, lane_busy[k]));
    end
  endtask

  // Four lanes on one bank, straddles and row crossings with fills
  task automatic run_crossbar();
    start_case("crossbar", 0, 12);
    decode_paced(0, 12, 63, 3000.0);
    wait_rows(0, 10);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "crossbar repeats");
  endtask

  // Split requests held apart
  // Lane 0 of each eye reads every CbCr row that it enters in two parts, and
  // lane 3 reads both CbCr banks every four pixels. Now and then lane 3 is
  // granted between the two parts, and lane 0's quad register holds the
  // bytes of the first part over that idle cycle.
  localparam int GAP_ROWS = 16;

  task automatic run_crossbar_gaps();
    logic [31:0] repeats;
    start_static("crossbar_gaps");
    $display("%0t enable one frame", $realtime);
    ahb_write(CTRL, 32'h1);
    wait_frame_marks();
    ahb_write(CTRL, 32'h0);
    wait_rows(0, GAP_ROWS);
    ahb_read(REPEATS, repeats);
    if (repeats !== 0) fail($sformatf("REPEATS reads %0d", repeats));
    verdict($sformatf("%0d output rows of every lane, pixel errors %0d (expected 0), REPEATS %0d (expected 0)",
                      GAP_ROWS, pixel_errors(), repeats));
  endtask

  // Substitution while the ring holds CbCr rows on both sides of row 32
  // Each output row reads about two source rows further down, and CbCr row
  // 23 has a bad header in both eyes. When the lanes reach it in row 9,
  // slot 1 holds row 33, whose row bits above the slot number differ from
  // those of the neighbour 22 that replaces row 23.
  task automatic run_deep();
    start_case("deep", 0, 72);
    wait_rows(0, 11);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, frame_repeats(0), "repeats of the bad CbCr row");
  endtask

  // Two lanes in one region at full rate, almost-full toggling on every link
  // The source is 24 rows tall, so the lanes also read the clamped bottom rows.
  task automatic run_shared();
    start_case("shared", 0, 32);
    for (int k = 0; k < 8; k++) afull_mode[k] = 1;
    wait_rows(0, 10);
    for (int k = 0; k < 8; k++) begin
      afull_mode[k] = 0;
      $display("lane %0d: at most %0d pixels after tx_afull rose", k, link_afull_worst[k]);
    end
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "shared repeats");
  endtask

  // Configuration commit during a slice
  task automatic run_commit();
    start_case("commit", 0, 32);
    wait_rows(0, 8);
    $display("%0t write the next set and commit it in the slice, send the next frame's pose", $realtime);
    write_config(1);
    ahb_write(CTRL, 32'h3);
    send_pose(frame_pose(1, 0));
    ahb_expect(STATUS, 32'h3, 32'h3, "commit waits in the frame");
    ahb_expect(CTRL, 32'h3, 32'h3, "commit bit set in the frame");
    wait_rows(0, 16);

    // Decode the next frame, and rows of this one that the fetcher still reads at its end
    $display("%0t decode the next frame and late rows of this one", $realtime);
    decode_rows(1, 0, 31, 1, 1);
    decode_paced(0, 32, 47, 4000.0);
    ahb_expect(STATUS, 32'h2, 32'h2, "commit still waits in the frame");
    wait_rows(1, 1);
    ahb_expect(CTRL, 32'h3, 32'h1, "commit taken at the frame start");
    ahb_expect(STATUS, 32'h3, 32'h1, "next frame runs with the new set");
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "commit repeats");
  endtask

  // Late, missing and stale tokens and rows, the deadline repeat
  task automatic run_tokens();
    logic [31:0] spec;
    u_memory.ar_ready_percent = 70;
    u_memory.r_valid_percent = 80;
    u_memory.latency_spread = 40;
    load_case("tokens");
    reset_all(40.0);
    armed = 1;
    read_config();
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    ahb_write(IRQ_ENABLE, 32'h2);
    send_pose(frame_pose(0, 0));

    // Write every row, send tokens for the first third only
    // The planes without an open gap are decoded far enough for their ring
    // to wrap before the lanes reach their bad row.
    $display("%0t decode 48 rows, tokens for 16", $realtime);
    decode_rows(0, 0, 47, 1, 0);
    decode_rows(0, 0, 15, 0, 1);
    ahb_write(CTRL, 32'h1);

    // Send the late tokens while the lanes run
    for (int row = 16; row < 48; row++) begin
      #1000;
      decode_rows(0, row, row, 0, 1);
    end

    // Tokens of the previous frame for stale and missing rows
    $display("%0t stale tokens", $realtime);
    for (int place = 0; place < 6; place++) begin
      spec = missing_spec(0, place);
      if (spec[31] && spec[23:12] == 0)
        u_memory.send_token(spec[29], spec[28], spec[11:0] + 1, frame_tag(0) - 8'd1);
    end
    wait_rows(0, case_rows[0]);
    #3000;
    ahb_expect(REPEATS, 32'hFFFF_FFFF, frame_repeats(0), "repeats of the missing rows");
    ahb_expect(IRQ_STATUS, 32'h2, 32'h2, "repeat interrupt");
    if (irq !== 1'b1) fail("irq low after repeats");
  endtask

  // Reset of core_clk alone
  // The core keeps the tokens that it took before a core reset alone, so the
  // newest tokens that the decoder sends again here add nothing to them.
  // ENABLE is cleared before each reset and set once they have been taken.
  // Every frame that restarts is checked until the next reset cuts it.
  task automatic restart_after_core_reset();
    repeat_tokens(0, 31);
    while (u_memory.tokens_waiting() > 0) @(negedge noc_clk);
    #50;
    ahb_write(CTRL, 32'h1);
    while (link_waiting !== 8'h00) #20;
  endtask

  task automatic run_reset_core();
    real offsets [4] = '{0.2, 0.9, 1.4, 2.1};
    logic [39:0] held_address;
    int accepted;
    load_case("nominal");
    reset_all(40.0);
    armed = 1;
    read_config();
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(0, 0));
    decode_rows(0, 0, 31, 1, 1);
    restart_frame = 0;
    restart_check = 1;

    // Reset while the first read address of the frame waits for ARREADY
    $display("%0t hold ARREADY low, enable and wait for a read address", $realtime);
    u_memory.hold_arready_low = 1;
    ahb_write(CTRL, 32'h1);
    fork
      begin
        while (axi_arvalid !== 1'b1) @(negedge noc_clk);
      end
      begin
        #4000;
      end
    join_any
    disable fork;
    if (axi_arvalid !== 1'b1) fail("no read address while the frame fetches");
    ahb_write(CTRL, 32'h0);
    held_address = axi_araddr;
    accepted = u_memory.bursts_accepted;
    $display("%0t core_rst_n for %0.2f ns with ARVALID waiting at %h", $realtime, core_reset_ns,
             held_address);
    -> restart_lanes;
    pulse_core_reset();
    repeat (20) @(negedge noc_clk);
    if (axi_arvalid !== 1'b1 || axi_araddr !== held_address)
      fail($sformatf("read address %h not held over core_rst_n", held_address));
    u_memory.hold_arready_low = 0;
    restart_after_core_reset();
    if (u_memory.bursts_accepted <= accepted) fail("the held read address was never taken");
    wait_rows(0, 1);

    // Reset at several link phases while pixels flow
    for (int k = 0; k < 4; k++) begin
      ahb_write(CTRL, 32'h0);
      if (k % 2 == 0) @(posedge tx_clk[k]);
      else @(negedge tx_clk[k]);
      #(offsets[k]);
      $display("%0t core_rst_n for %0.2f ns, %0.1f ns after a tx_clk%0d edge", $realtime,
               core_reset_ns, offsets[k], k);
      -> restart_lanes;
      pulse_core_reset();
      if (k < 3) begin
        restart_after_core_reset();
        wait_pixels(0, 100);
      end
    end

    // Commit and offer a pose sample in the first hclk cycle after the reset
    fork
      begin
        @(negedge hclk);
        ahb_write(CTRL, 32'h2);
      end
      begin
        @(negedge hclk);
        pose_valid = 1'b1;
        pose_data = frame_pose(0, 0);
        @(negedge hclk);
        pose_valid = 1'b0;
      end
    join
    wait_commit_taken(-1);
    ahb_expect(FRAMES, 32'hFFFF_FFFF, 0, "frames after core_rst_n");
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats after core_rst_n");

    // Check the frame that follows
    restart_after_core_reset();
    wait_rows(0, case_stored[0] / 2);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats of the frame after core_rst_n");
  endtask

  // Reset of noc_clk alone
  // The decoder stays a few rows ahead of the lanes, so the rows that the
  // reset cuts off are read again and then used by the checked rows.
  task automatic run_reset_noc();
    u_memory.latency_min = 60;
    u_memory.latency_spread = 60;
    start_case("nominal", 0, 8);
    decode_paced(0, 8, 31, 4000.0);
    wait_rows(0, 3);
    while (u_memory.bursts_waiting() < 2) @(negedge noc_clk);
    $display("%0t noc_rst_n for %0.2f ns with %0d bursts outstanding, newest token row %0d", $realtime,
             noc_reset_ns, u_memory.bursts_waiting(), newest_row);
    u_memory.bursts_after_mark = 0;
    noc_rst_n = 1'b0;
    #(noc_reset_ns);

    // Offer a token in the first cycle after the reset
    repeat_tokens(0, newest_row);
    noc_rst_n = 1'b1;
    wait_rows(0, 12);
    if (u_memory.bursts_after_mark == 0) fail("no read after noc_rst_n");
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats after noc_rst_n");
  endtask

  // Counterexamples of the fetch protocol models
  // Rows 0 to 47 are complete and headed from the start, but their tokens
  // come one at a time while the frame runs, so up to 15 speculative header
  // reads and their pixel jobs compete for the job queue. Luma rows 6 to 9
  // and their CbCr rows still hold the previous frame until their
  // speculative header has been read. The decoder then completes them and
  // sends their token while that stale header is on its way back. The first
  // output rows read them, so their pixels show that they were read again.
  task automatic run_fetch();
    u_memory.ar_ready_percent = 60;
    u_memory.r_valid_percent = 70;
    u_memory.latency_spread = 30;
    load_case("fetch");
    reset_all(40.0);
    armed = 1;
    read_config();
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(0, 0));
    decode_rows(0, 0, 47, 1, 0);
    for (int plane = 0; plane < 2; plane++) begin
      for (int eye = 0; eye < 2; eye++) begin
        for (int row = 6; row < 10; row++) begin
          int plane_row;
          plane_row = plane == 0 ? row : row / 2;
          u_memory.write_row(frame_layout(0), eye[0], plane[0], plane_row, frame_tag(0) - 8'd1);
          u_memory.race(frame_layout(0), eye[0], plane[0], plane_row, frame_tag(0));
        end
      end
    end
    decode_rows(0, 0, 1, 0, 1);
    #2000;
    ahb_write(CTRL, 32'h1);
    // Hold back the tokens of the stale rows until their headers have met
    // the decoder, because a token says that its row is complete.
    $display("%0t tokens one row at a time", $realtime);
    for (int row = 2; row < 48; row++) begin
      #600;
      while (row >= 6 && u_memory.races < 12) #100;
      decode_rows(0, row, row, 0, 1);
    end
    wait_rows(0, 8);
    $display("%0t %0d rows completed during their header read", $realtime, u_memory.races);
    if (u_memory.races == 0) fail("no header read met a completing row");
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "fetch repeats");
    run_window();
  endtask

  // Window top of each eye's luma ring
  // A lane reports the lowest luma row of its last complete output row, and
  // its requests lead its link by at most its 64 output credits and the
  // pixel on the pins. So a row that needs more requests than the link has
  // taken plus 66 is not complete yet, and the retire bound stays at or
  // below the least of these rows' lowest rows over the eye's lanes, less
  // the reserve. No luma row more than 31 above the bound may be read.
  bit window_on = 0;
  int window_table = 0;
  int window_rows = 1;
  int window_reserve = 0;

  always @(negedge core_clk) begin
    if (window_on) begin
      for (int eye = 0; eye < 2; eye++) begin
        int least;
        least = 1 << 20;
        for (int k = 4 * eye; k < 4 * eye + 4; k++) begin
          int row;
          row = (link_received[k] + 66) / LANE_WIDTH - 1;
          if (row < 0) row = 0;
          if (row >= window_rows) row = window_rows - 1;
          if (params[window_table + window_rows * k + row] < least)
            least = params[window_table + window_rows * k + row];
        end
        u_memory.window_limit[eye] = least - window_reserve + 31;
      end
    end
  end

  // Retire bound held by a lane inside its eye
  // Frame 1 of the case reads source rows above 511 that rise by two along
  // each lane, so lane 1's lowest row lies at its first pixels and below
  // lanes 2 and 3. Lanes 1 to 3 stop on tx_afull once they have reported
  // output row 0, and lane 0 runs on for two more rows, above lane 1. The
  // ring must then stop at 31 rows over lane 1's lowest row, less the
  // reserve. The frame starts on an empty ring, so its pixels are not checked.
  task automatic run_window();
    $display("%0t core_rst_n, then frame 1 with rows rising along each lane", $realtime);
    ahb_write(CTRL, 32'h0);
    restart_frame = 1;
    restart_check = 0;
    -> restart_lanes;
    pulse_core_reset();
    write_config(1);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(1, 0));
    decode_rows(1, 0, 699, 1, 0);
    decode_rows(1, 700, 700, 1, 1);
    window_reserve = frame_word(1, 13) & 32'h3F;
    window_rows = frame_word(1, 34);
    window_table = frame_word(1, 35);
    window_on = 1;
    #10;
    u_memory.window_check = 1;
    ahb_write(CTRL, 32'h1);

    // Stop lanes 1 to 3 once output row 0 has left their links
    // A lane's requests lead its link by at most 64 pixels, so each has then
    // reported row 0 and none can finish row 1.
    for (int k = 0; k < 4; k++) begin
      while (link_frame[k] != 1 || link_received[k] < LANE_WIDTH) #20;
    end
    $display("%0t stop lanes 1 to 3, lane 0 runs on", $realtime);
    for (int k = 1; k < 4; k++) afull_mode[k] = 2;
    while (link_received[0] < 3 * LANE_WIDTH) #20;
    #3000;
    u_memory.window_check = 0;
    window_on = 0;
    for (int k = 1; k < 4; k++) afull_mode[k] = 0;
    $display("%0t eye 0 read luma rows up to %0d against a window top of %0d", $realtime,
             u_memory.window_highest[0], u_memory.window_limit[0]);
    if (u_memory.window_highest[0] < u_memory.window_limit[0])
      fail("the ring did not move up to its top over lane 1's lowest row");
  endtask

  // Wait for a commit to be taken while no frame runs
  task automatic wait_commit_taken(input int sweep);
    logic [31:0] value;
    for (int tries = 0; tries < 20; tries++) begin
      ahb_read(CTRL, value);
      if (value[1] === 1'b0) return;
    end
    if (sweep < 0) fail("commit never taken while no frame runs");
    else fail($sformatf("commit never taken after reset sweep %0d", sweep));
  endtask

  // Every reset at its minimum length, together and in transfers
  task automatic run_reset_all();
    real longest;
    load_case("nominal");

    // Run from an unknown start, then reset everything together
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    hrst_n = 1'b1;
    #(10.0 + real'(random() % 10000) / 1000.0);
    longest = core_reset_ns > noc_reset_ns ? core_reset_ns : noc_reset_ns;
    longest = longest > hclk_reset_ns ? longest : hclk_reset_ns;
    $display("%0t every reset together for %0.2f ns", $realtime, longest);
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(longest);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    hrst_n = 1'b1;
    #20;
    armed = 1;

    // Sweep each reset over the pose, commit and token transfers
    // A token that arrives after a core reset and before the set is taken
    // again is read with the cleared set, so the memory answers stray
    // addresses here with zeros. The reset of everything that follows
    // clears the rows that such reads bring in.
    $display("%0t each reset alone over the pose, commit and token transfers", $realtime);
    u_memory.lenient = 1;
    write_config(0);
    for (int k = 0; k < 30; k++) begin
      logic [2:0] which;
      which = 3'b001 << (k % 3);
      fork
        begin
          u_memory.send_token(1'b0, 1'b0, k, frame_tag(0));
          send_pose(frame_pose(0, 0) ^ 128'(k));
          ahb_write(CTRL, 32'h2);
        end
        begin
          #(1.0 + 0.9 * (k / 3));
          if (which[0]) pulse_core_reset();
          if (which[1]) pulse_noc_reset();
          if (which[2]) pulse_hclk_reset();
        end
      join
      wait_commit_taken(k);
    end

    // Sweep every reset together over a commit
    $display("%0t every reset together over a commit", $realtime);
    for (int k = 0; k < 8; k++) begin
      fork
        ahb_write(CTRL, 32'h2);
        begin
          #(0.7 + 1.3 * k);
          core_rst_n = 1'b0;
          noc_rst_n = 1'b0;
          hrst_n = 1'b0;
          #(longest);
          core_rst_n = 1'b1;
          noc_rst_n = 1'b1;
          hrst_n = 1'b1;
        end
      join
      #60;
    end

    // Work normally afterwards
    $display("%0t configure after the sweeps, %0d stray reads in them", $realtime,
             u_memory.stray_reads);
    u_memory.lenient = 0;
    u_memory.drop_tokens();
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    read_config();
    send_pose(frame_pose(0, 0));
    decode_rows(0, 0, 31, 1, 1);
    ahb_write(CTRL, 32'h1);
    wait_rows(0, 2);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats after the sweeps");

    // Run a frame in test mode, where every reset reaches its domain unsynchronized
    // The lanes then clear without their port sequence, so the link checks
    // are held off while the resets are low.
    $display("%0t test mode: every reset together, then a frame", $realtime);
    armed = 0;
    test_mode = 1'b1;
    reset_all(40.0);
    #20;
    armed = 1;
    restart_frame = 0;
    restart_check = 1;
    -> restart_lanes;
    write_config(0);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(0, 0));
    repeat_tokens(0, 31);
    ahb_write(CTRL, 32'h1);
    while (link_waiting !== 8'h00) #20;
    wait_rows(0, 2);
    ahb_expect(REPEATS, 32'hFFFF_FFFF, 0, "repeats in test mode");
  endtask

  // Wait until the decoder's tokens have all been taken
  task automatic wait_tokens_taken();
    while (u_memory.tokens_waiting() > 0) @(negedge noc_clk);
  endtask

  // Wait until every link has started a frame
  task automatic wait_frame_marks();
    bit started;
    do begin
      #20;
      started = 1;
      for (int k = 0; k < 8; k++) if (link_frame[k] < 0 || link_waiting[k]) started = 0;
    end while (!started);
  endtask

  // Bring up frame 0 of a case with every row in memory and every token taken
  task automatic start_static(input string name);
    load_case(name);
    reset_all(40.0);
    armed = 1;
    read_config();
    write_config(0);
    $display("%0t decode all %0d rows with their tokens", $realtime, source_height(0));
    decode_rows(0, 0, source_height(0) - 1, 1, 1);
    wait_tokens_taken();
    $display("%0t %0d tokens taken, commit", $realtime, u_memory.tokens_sent);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    send_pose(frame_pose(0, 0));
  endtask

  // Power-up with every reset pin low before the first clock edge
  // The flip-flops start from the simulator's random state when the run
  // asks for it. The read address channel must close at the first noc_clk
  // edge, before the reset is released. The resets stay low for the next
  // test of the run.
  task automatic run_power_up(input bit first);
    logic arvalid_first;
    int low_from;
    if (!first || $realtime > 0.0)
      fail("power_up must be the first test of a run");
    @(posedge noc_clk);
    if (core_rst_n !== 1'b0 || noc_rst_n !== 1'b0 || hrst_n !== 1'b0)
      fail("every reset pin must be low at the first noc_clk edge");
    $display("%0t first noc_clk edge, every reset pin low", $realtime);
    @(negedge noc_clk);
    arvalid_first = axi_arvalid;
    low_from = arvalid_first === 1'b0 ? 1 : 0;
    for (int edge_count = 2; edge_count <= 8; edge_count++) begin
      @(negedge noc_clk);
      if (low_from == 0 && axi_arvalid === 1'b0) low_from = edge_count;
      if (low_from > 0 && axi_arvalid !== 1'b0)
        fail($sformatf("axi_arvalid %b at noc_clk edge %0d in reset", axi_arvalid, edge_count));
    end
    if (arvalid_first !== 1'b0)
      fail($sformatf("axi_arvalid %b after the first noc_clk edge in reset", arvalid_first));
    verdict($sformatf("axi_arvalid %b after the first noc_clk edge in reset (expected 0), low from edge %0d",
                      arvalid_first, low_from));
  endtask

  // Scaled source at two pixels per cycle
  // Needs a top built with PIXELS = 2. A slice must then take at most the
  // P = 2 goal in busy cycles and repeat no row, and its links must carry
  // a pixel in every period of the frame.
  task automatic run_full_rate();
    int worst_busy;
    int gaps_from [0:7];
    int gaps;
    int worst_gaps;
    realtime slowest;
    logic [31:0] repeats;
    logic [31:0] irq_status;
    watchdog_ns = 600000.0;
    watchdog_at = $realtime + watchdog_ns;
    start_static("full_rate");
    if (pixels_per_cycle != 2)
      fail($sformatf("full_rate needs a top built with PIXELS = 2, CONFIG reads %0d", pixels_per_cycle));
    for (int k = 0; k < 8; k++) gaps_from[k] = link_gaps[k];
    $display("%0t enable one frame", $realtime);
    ahb_write(CTRL, 32'h1);
    wait_frame_marks();
    ahb_write(CTRL, 32'h0);
    wait_rows(0, case_rows[0]);
    #1000;
    read_slice_cycles(worst_busy);
    ahb_read(REPEATS, repeats);
    ahb_read(IRQ_STATUS, irq_status);
    gaps = 0;
    worst_gaps = 0;
    slowest = 0.0;
    for (int k = 0; k < 8; k++) begin
      gaps += link_gaps[k] - gaps_from[k];
      if (link_gaps[k] - gaps_from[k] > worst_gaps) worst_gaps = link_gaps[k] - gaps_from[k];
      if (link_time[k] - link_marked[k] > slowest) slowest = link_time[k] - link_marked[k];
    end
    if (repeats !== 0) fail($sformatf("REPEATS reads %0d", repeats));
    if (irq_status[1] !== 1'b0) fail("IRQ_STATUS bit 1 set");
    if (worst_busy > slice_goal) fail($sformatf("slice takes %0d busy cycles against %0d", worst_busy, slice_goal));
    if (gaps != 0) fail($sformatf("%0d link periods without a pixel inside the frame", gaps));
    verdict({$sformatf("P %0d, REPEATS %0d (expected 0), IRQ_STATUS bit 1 %0d (expected 0), ", pixels_per_cycle,
                       repeats, irq_status[1]),
             $sformatf("LANE_BUSY at most %0d (goal %0d), ", worst_busy, slice_goal),
             $sformatf("%0d link periods without a pixel (expected 0, worst lane %0d), ", gaps, worst_gaps),
             $sformatf("frame on the slowest link %0.1f us, pixel errors %0d", slowest / 1000.0, pixel_errors())});
  endtask

  // First output row far above the ring's first 32 rows
  // Output row 0 reads source rows 332 to 336 and every row is in memory
  // before the commit, so the blanking must fetch those rows. The first
  // FIRST_ROWS rows of every lane hold the rows that the fill serves first.
  localparam int FIRST_ROWS = 8;

  task automatic run_first_rows();
    logic [31:0] repeats;
    start_static("first_rows");
    $display("%0t enable one frame", $realtime);
    ahb_write(CTRL, 32'h1);
    wait_frame_marks();
    ahb_write(CTRL, 32'h0);
    wait_rows(0, FIRST_ROWS);
    ahb_read(REPEATS, repeats);
    if (repeats !== 0) fail($sformatf("REPEATS reads %0d", repeats));
    verdict($sformatf("%0d output rows of every lane, pixel errors %0d (expected 0), REPEATS %0d (expected 0)",
                      FIRST_ROWS, pixel_errors(), repeats));
  endtask

  // Core reset alone with no token after it
  // Every token was taken before the commit and frames keep running with
  // ENABLE set. The decoder sends nothing after the reset, so the frame
  // that follows must fetch its rows from the tokens taken before it.
  task automatic run_reset_tokens();
    int cycles;
    int pixel_errors_from;
    int tokens_before;
    logic [31:0] repeats;
    start_static("reset_tokens");
    $display("%0t enable, frames run", $realtime);
    ahb_write(CTRL, 32'h1);
    wait_rows(0, 3);
    cycles = 10 + random() % 8;
    tokens_before = u_memory.tokens_sent;
    $display("%0t core_rst_n for %0d core cycles in row %0d of frame 0, no token after it", $realtime,
             cycles, rows_done(0));
    restart_frame = 0;
    restart_check = 1;
    -> restart_lanes;
    core_rst_n = 1'b0;
    #(real'(cycles) * core_period + 0.013);
    core_rst_n = 1'b1;
    pixel_errors_from = pixel_errors();
    wait_frame_marks();
    $display("%0t next frame starts", $realtime);
    wait_rows(0, FIRST_ROWS);
    ahb_read(REPEATS, repeats);
    if (repeats !== 0) fail($sformatf("REPEATS reads %0d", repeats));
    if (u_memory.tokens_sent != tokens_before) fail("a token was sent after the reset");
    verdict({$sformatf("core_rst_n for %0d core cycles, frame after it: %0d output rows of every lane, ", cycles,
                       FIRST_ROWS),
             $sformatf("pixel errors %0d (expected 0), REPEATS %0d (expected 0)", pixel_errors() - pixel_errors_from,
                       repeats)});
  endtask

  // Decoder behind the lanes, rows repeated at their deadline
  // The decoder writes a luma row every 5 us and a CbCr row every 10 us,
  // each followed by its token, and the frame starts after the first token
  // of each stream. The lanes outrun it, so most rows are substituted, and
  // which pixels each row gets depends on the fill's timing: the pixels are
  // not checked. The display scans a 32-row slice in 92 us, so every link
  // must carry the slice's 30,720 pixels within 92 us from its first pixel
  // to its last. That is 32,213 link periods of 2.856 ns, of which at most
  // 1,493 may be empty. At the link rate the slice takes 87.7 us.
  localparam real SCANOUT_NS = 92000.0;

  task automatic run_late_rows();
    realtime span [0:7];
    realtime slowest;
    int slowest_lane;
    int empty;
    bit done;
    logic [31:0] repeats;
    logic [31:0] irq_status;
    load_case("late_rows");
    reset_all(40.0);
    armed = 1;
    read_config();
    write_config(0);
    send_pose(frame_pose(0, 0));
    $display("%0t decoder: luma rows 5 us apart, CbCr rows 10 us apart, each with its token", $realtime);
    decode_rows(0, 0, 0, 1, 1);
    decode_paced(0, 1, source_height(0) - 1, 5000.0);
    wait_tokens_taken();
    $display("%0t first tokens taken, commit and enable one frame", $realtime);
    ahb_write(CTRL, 32'h2);
    wait_commit_taken(-1);
    restart_frame = 0;
    restart_check = 0;
    -> restart_lanes;
    ahb_write(CTRL, 32'h1);
    wait_frame_marks();
    ahb_write(CTRL, 32'h0);
    do begin
      #100;
      done = 1;
      for (int k = 0; k < 8; k++) if (link_received[k] < 32 * LANE_WIDTH) done = 0;
    end while (!done);
    ahb_read(REPEATS, repeats);
    ahb_read(IRQ_STATUS, irq_status);
    slowest = 0.0;
    slowest_lane = 0;
    for (int k = 0; k < 8; k++) begin
      span[k] = link_time[k] - link_marked[k];
      $display("lane %0d: slice on the link for %0.1f ns", k, span[k]);
      if (span[k] > slowest) begin
        slowest = span[k];
        slowest_lane = k;
      end
    end
    empty = int'(slowest / (4.0 * core_period)) + 1 - 32 * LANE_WIDTH;
    if (slowest > SCANOUT_NS)
      fail($sformatf("lane %0d takes %0.1f ns for the slice against %0.0f ns of scanout", slowest_lane, slowest,
                     SCANOUT_NS));
    if (repeats == 0) fail("no row repeated with the decoder behind the lanes");
    verdict({$sformatf("slowest link lane %0d %0.1f us for the slice (at most %0.1f us), ", slowest_lane,
                       slowest / 1000.0, SCANOUT_NS / 1000.0),
             $sformatf("%0d empty periods on it, REPEATS %0d (expected above 0), IRQ_STATUS bit 1 %0d", empty,
                       repeats, irq_status[1])});
  endtask

  // Tests of one run in turn
  // +test takes a list separated by commas. Each test after the first starts
  // from a cleared testbench and resets the design itself.
  string test_list = "workload";
  int test_errors_from = 0;

  task automatic clear_bench();
    armed = 0;
    window_on = 0;
    test_mode = 1'b0;
    newest_row = -1;
    restart_frame = 0;
    restart_check = 1;
    pose_valid = 1'b0;
    for (int k = 0; k < 8; k++) begin
      afull_mode[k] = 0;
      link_hold[k] = 0;
    end
    u_memory.clear();
    -> clear_lanes;
    #1;
  endtask

  // Print a test's result with its figures
  task automatic verdict(input string figures);
    int found;
    found = error_total() - test_errors_from;
    if (found == 0) $display("PASS %s: %s", test_name, figures);
    else $display("FAIL %s: %s; %0d errors", test_name, figures, found);
  endtask

  initial begin
    string names [$];
    int start;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vblank=%d", vblank_cycles));
    random_state = random_state ^ seed;
    u_memory.random_state = u_memory.random_state ^ ((seed - 1) * 32'h0001_0003);
    $display("run %s, seed %0d, core clock %0.3f ns", test_list, seed, core_period);
    start = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        names.push_back(test_list.substr(start, k - 1));
        start = k + 1;
      end
    end
    foreach (names[k]) begin
      test_name = names[k];
      if (k > 0) begin
        $display("%0t next test %s", $realtime, test_name);
        clear_bench();
      end
      test_errors_from = error_total();
      watchdog_ns = 300000.0;
      watchdog_at = $realtime + watchdog_ns;
      case (test_name)
        "workload": run_workload();
        "reset_hclk": run_reset_hclk();
        "warp": run_warp();
        "crossbar": run_crossbar();
        "crossbar_gaps": run_crossbar_gaps();
        "shared": run_shared();
        "deep": run_deep();
        "commit": run_commit();
        "tokens": run_tokens();
        "fetch": run_fetch();
        "reset_core": run_reset_core();
        "reset_noc": run_reset_noc();
        "reset_all": run_reset_all();
        "power_up": run_power_up(k == 0);
        "first_rows": run_first_rows();
        "reset_tokens": run_reset_tokens();
        "late_rows": run_late_rows();
        "full_rate": run_full_rate();
        default: fail($sformatf("no run named %s", test_name));
      endcase

      // End what a test left running, such as a paced decoder
      disable fork;
    end
    finish();
  end

endmodule
