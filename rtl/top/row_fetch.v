// Row fetcher
module row_fetch (
  input  wire         core_clk,
  input  wire         noc_clk,
  input  wire         core_rst_n,
  input  wire         noc_rst_n,
  input  wire         core_rst_noc_n,
  input  wire         noc_rst_core_n,
  input  wire         test_enable,

  // completion tokens
  input  wire         tok_valid,
  output wire         tok_ready,
  input  wire [31:0]  tok_data,

  // AXI4 read master
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [127:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  // committed configuration
  input  wire [39:0]  cfg_luma_base0,
  input  wire [39:0]  cfg_luma_base1,
  input  wire [39:0]  cfg_chroma_base0,
  input  wire [39:0]  cfg_chroma_base1,
  input  wire [15:0]  cfg_row_stride,
  input  wire [11:0]  cfg_src_width,
  input  wire [11:0]  cfg_src_height,
  input  wire [5:0]   cfg_reserve,
  input  wire [3:0]   cfg_spec_ahead,

  input  wire         frame_go,
  input  wire [127:0] pose,
  input  wire [7:0]   row_low_valid,
  input  wire [95:0]  row_low,

  // fill port of both caches
  output wire [1:0]   fill_valid,
  input  wire [1:0]   fill_ready,
  output wire         fill_plane,
  output wire [4:0]   fill_slot,
  output wire [6:0]   fill_word,
  output wire [127:0] fill_data,

  // ring state
  output wire [383:0] ring_luma_row0,
  output wire [383:0] ring_luma_row1,
  output wire [31:0]  ring_luma_ok0,
  output wire [31:0]  ring_luma_ok1,
  output wire [191:0] ring_chroma_row0,
  output wire [191:0] ring_chroma_row1,
  output wire [15:0]  ring_chroma_ok0,
  output wire [15:0]  ring_chroma_ok1
);

  // Fetcher state runs on a gated clock; the crossings stay on core_clk
  wire gclk;

  // The noc side runs on a gated noc_clk, and its synchronizers, gate enable
  // and ready flip-flops on the free one
  wire noc_gclk;
  wire noc_enable;

  // Take the committed configuration into registers; it is static within a frame
  reg [15:0] row_stride;
  reg [11:0] src_width;
  reg [11:0] src_height;
  reg [5:0]  reserve;
  reg [3:0]  spec_ahead;

  always @(posedge gclk) begin
    row_stride <= cfg_row_stride;
    src_width  <= cfg_src_width;
    src_height <= cfg_src_height;
    reserve    <= cfg_reserve;
    spec_ahead <= cfg_spec_ahead;
  end

  // Either reset clears both sides of every crossing
  wire core_link_n = core_rst_n & noc_rst_core_n;
  wire noc_link_n  = noc_rst_n & core_rst_noc_n;

  // Retime the noc reset for the core side
  // It asserts at any time, and the core side keeps most of its state across
  // it, so the gate and every load take it from this one copy, two core_clk
  // edges late. Only the FIFOs' core sides, which it clears, take it at once.
  wire abandon;

  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_abandon (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~noc_rst_core_n),
    .q     (abandon)
  );

  wire core_side_n = core_rst_n & ~abandon;

  // Tokens
  wire        token_push;
  wire [21:0] token_in;
  wire [2:0]  token_level;
  wire        token_pop;
  wire [21:0] token_out;
  wire        token_empty;

  // Only the noc reset clears the tokens, so that a core reset alone keeps
  // every token taken at the port
  lsr_async_fifo #(
    .WIDTH      (22),
    .DEPTH_LOG2 (2)
  ) u_token_fifo (
    .wr_clk      (noc_gclk),
    .wr_sync_clk (noc_clk),
    .wr_rst_n    (noc_rst_n),
    .wr_push     (token_push),
    .wr_data     (token_in),
    .wr_level    (token_level),
    .rd_clk      (core_clk),
    .rd_sync_clk (core_clk),
    .rd_rst_n    (noc_rst_core_n),
    .rd_pop      (token_pop),
    .rd_data     (token_out),
    .rd_empty    (token_empty)
  );

  // Read requests
  wire        request_push;
  wire [55:0] request_in;
  wire [3:0]  request_level;
  wire        request_pop;
  wire [55:0] request_out;
  wire        request_empty;

  lsr_async_fifo #(
    .WIDTH      (56),
    .DEPTH_LOG2 (3)
  ) u_request_fifo (
    .wr_clk      (core_clk),
    .wr_sync_clk (core_clk),
    .wr_rst_n    (core_link_n),
    .wr_push     (request_push),
    .wr_data     (request_in),
    .wr_level    (request_level),
    .rd_clk      (noc_gclk),
    .rd_sync_clk (noc_clk),
    .rd_rst_n    (noc_link_n),
    .rd_pop      (request_pop),
    .rd_data     (request_out),
    .rd_empty    (request_empty)
  );

  // Read data
  wire         data_push;
  wire [145:0] data_in;
  wire [3:0]   data_level;
  wire         data_pop;
  wire [145:0] data_out;
  wire         data_empty;

  lsr_async_fifo #(
    .WIDTH      (146),
    .DEPTH_LOG2 (3)
  ) u_data_fifo (
    .wr_clk      (noc_gclk),
    .wr_sync_clk (noc_clk),
    .wr_rst_n    (noc_link_n),
    .wr_push     (data_push),
    .wr_data     (data_in),
    .wr_level    (data_level),
    .rd_clk      (core_clk),
    .rd_sync_clk (core_clk),
    .rd_rst_n    (core_link_n),
    .rd_pop      (data_pop),
    .rd_data     (data_out),
    .rd_empty    (data_empty)
  );

  // Read master on noc_clk
  row_fetch_noc u_noc (
    .clk           (noc_gclk),
    .free_clk      (noc_clk),
    .rst_n         (noc_rst_n),
    .core_rst_n    (core_rst_noc_n),
    .gate_enable   (noc_enable),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .token_push    (token_push),
    .token_data    (token_in),
    .token_level   (token_level),
    .request_empty (request_empty),
    .request_data  (request_out),
    .request_pop   (request_pop),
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
    .data_push     (data_push),
    .data_out      (data_in),
    .data_level    (data_level)
  );

  // Gate the noc side
  // The enable is a register, because the gate's enable is timed against the
  // early clock at the gate. A token or request therefore waits one noc_clk
  // cycle for the gate to open, and tok_ready stays low while it is closed.
  lsr_clock_gate u_noc_gate (
    .clk         (noc_clk),
    .enable      (noc_enable),
    .test_enable (test_enable),
    .gclk        (noc_gclk)
  );

  // Token state
  wire        token_active;
  wire        table_active;
  wire        issue_active;
  wire        fill_active;
  wire [1:0]  running;
  wire [15:0] frame_tag;
  wire [47:0] tok_count;

  row_fetch_token u_token (
    .clk         (gclk),
    .rst_n       (core_rst_n),
    .abandon     (abandon),
    .token_empty (token_empty),
    .token_data  (token_out),
    .token_pop   (token_pop),
    .frame_go    (frame_go),
    .running     (running),
    .frame_tag   (frame_tag),
    .tok_count   (tok_count),
    .active      (token_active)
  );

  // Retire bound, which starts from the first output row's rows
  wire [23:0] bound;
  wire        bound_hold;
  wire        bound_active;

  row_fetch_bound u_bound (
    .clk           (gclk),
    .free_clk      (core_clk),
    .rst_n         (core_rst_n),
    .frame_go      (frame_go),
    .reserve       (reserve),
    .src_height    (src_height),
    .pose_d        (pose[63:48]),
    .pose_f        (pose[95:80]),
    .pose_g        (pose[111:96]),
    .row_low_valid (row_low_valid),
    .row_low       (row_low),
    .bound         (bound),
    .hold          (bound_hold),
    .active        (bound_active)
  );

  // Slot table
  wire        flush;
  wire        hdr_valid;
  wire [1:0]  hdr_stream;
  wire [4:0]  hdr_slot;
  wire [7:0]  hdr_tag;
  wire [11:0] hdr_row;
  wire        hdr_error;
  wire        hdr_take;
  wire        done_valid;
  wire [1:0]  done_stream;
  wire [4:0]  done_slot;
  wire        done_error;
  wire        job_push;
  wire [1:0]  job_kind;
  wire [1:0]  job_stream;
  wire [4:0]  job_slot;
  wire [11:0] job_row;
  wire        job_pop;

  row_fetch_table u_table (
    .clk              (gclk),
    .rst_n            (core_rst_n),
    .abandon          (abandon),
    .frame_go         (frame_go),
    .flush            (flush),
    .running          (running),
    .frame_tag        (frame_tag),
    .tok_count        (tok_count),
    .bound            (bound),
    .hold             (bound_hold),
    .src_height       (src_height),
    .spec_ahead       (spec_ahead),
    .hdr_valid        (hdr_valid),
    .hdr_stream       (hdr_stream),
    .hdr_slot         (hdr_slot),
    .hdr_tag          (hdr_tag),
    .hdr_row          (hdr_row),
    .hdr_error        (hdr_error),
    .hdr_take         (hdr_take),
    .done_valid       (done_valid),
    .done_stream      (done_stream),
    .done_slot        (done_slot),
    .done_error       (done_error),
    .job_push         (job_push),
    .job_kind         (job_kind),
    .job_stream       (job_stream),
    .job_slot         (job_slot),
    .job_row          (job_row),
    .job_pop          (job_pop),
    .ring_luma_row0   (ring_luma_row0),
    .ring_luma_row1   (ring_luma_row1),
    .ring_luma_ok0    (ring_luma_ok0),
    .ring_luma_ok1    (ring_luma_ok1),
    .ring_chroma_row0 (ring_chroma_row0),
    .ring_chroma_row1 (ring_chroma_row1),
    .ring_chroma_ok0  (ring_chroma_ok0),
    .ring_chroma_ok1  (ring_chroma_ok1),
    .active           (table_active)
  );

  // Request issue
  row_fetch_issue u_issue (
    .clk           (gclk),
    .rst_n         (core_side_n),
    .clear         (frame_go),
    .job_push      (job_push),
    .job_kind      (job_kind),
    .job_stream    (job_stream),
    .job_slot      (job_slot),
    .job_row       (job_row),
    .job_pop       (job_pop),
    .luma_base0    (cfg_luma_base0),
    .luma_base1    (cfg_luma_base1),
    .chroma_base0  (cfg_chroma_base0),
    .chroma_base1  (cfg_chroma_base1),
    .row_stride    (row_stride),
    .src_width     (src_width),
    .request_level (request_level),
    .request_push  (request_push),
    .request_data  (request_in),
    .active        (issue_active)
  );

  // Read data and fill port
  row_fetch_fill u_fill (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .link_rst_n   (core_side_n),
    .frame_go     (frame_go),
    .data_empty   (data_empty),
    .data_in      (data_out),
    .data_pop     (data_pop),
    .request_push (request_push),
    .flush        (flush),
    .hdr_valid    (hdr_valid),
    .hdr_stream   (hdr_stream),
    .hdr_slot     (hdr_slot),
    .hdr_tag      (hdr_tag),
    .hdr_row      (hdr_row),
    .hdr_error    (hdr_error),
    .hdr_take     (hdr_take),
    .done_valid   (done_valid),
    .done_stream  (done_stream),
    .done_slot    (done_slot),
    .done_error   (done_error),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_plane   (fill_plane),
    .fill_slot    (fill_slot),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .active       (fill_active)
  );

  // Gate the fetcher clock
  // The clock stays open while a token, read beat or frame start arrives,
  // while any unit holds work, and for SETTLE cycles after that, so that the
  // retire bound and the table's candidates, which load every cycle, reach
  // their final values before the clock stops.
  // A lane report comes from across the die and lands in a free-clock
  // register, so it opens the gate only through the settle count, a cycle
  // later. Its enable then never waits for a lane pin.
  localparam SETTLE = 4'd8;

  wire events = ~core_side_n | frame_go | ~token_empty | ~data_empty;
  wire report = |row_low_valid;
  wire busy   = token_active | bound_active | table_active | issue_active | fill_active;

  reg [3:0] settle;

  always @(posedge core_clk) begin
    if (events | report | busy) begin
      settle <= SETTLE;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  wire gate_enable = events | busy | (settle != 4'd0);

  lsr_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
