// Warp lane partition

`ifndef LSR_PIXELS
`define LSR_PIXELS 1
`endif

module lsr_lane #(
  parameter PIXELS    = `LSR_PIXELS,
  parameter TEX_QUEUE = 6
) (
  input  wire                 core_clk,
  input  wire                 core_rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire [3:0]           scan_in,
  output wire [3:0]           scan_out,

  input  wire [11:0]          ctl_lane_x0,
  input  wire [11:0]          ctl_src_width,
  input  wire [11:0]          ctl_src_height,
  input  wire [11:0]          ctl_out_rows,
  input  wire                 ctl_frame_go,

  output reg                  tile_req_valid,
  output reg  [11:0]          tile_req_x,
  output reg  [11:0]          tile_req_y,
  input  wire                 tile_rsp_valid,
  input  wire [31:0]          tile_rsp_x,
  input  wire [31:0]          tile_rsp_y,
  input  wire [31:0]          tile_rsp_w,
  input  wire [95:0]          tile_rsp_coef,

  output wire                 tex_req_valid,
  output wire [PIXELS*11-1:0] tex_req_luma_x,
  output wire [PIXELS*12-1:0] tex_req_luma_y,
  output wire [PIXELS*10-1:0] tex_req_chroma_x,
  output wire [PIXELS*11-1:0] tex_req_chroma_y,
  input  wire                 tex_credit,
  input  wire                 tex_quad_valid,
  input  wire [PIXELS*32-1:0] tex_quad_luma,
  input  wire [PIXELS*32-1:0] tex_quad_cb,
  input  wire [PIXELS*32-1:0] tex_quad_cr,

  output reg                  sts_active,
  output reg                  sts_frame_done,
  output reg                  sts_slice_done,
  output wire [17:0]          sts_slice_busy,
  output wire [11:0]          sts_row_low,
  output wire                 sts_row_low_valid,

  output wire                 tx_clk,
  output wire [14:0]          tx_data,
  output wire                 tx_valid,
  input  wire                 tx_afull
);

  localparam       RESET_STEPS = 6;
  localparam       FRAC_DEPTH  = TEX_QUEUE + 4;
  localparam       FRAC_WIDTH  = PIXELS*16 + 3;
  localparam [6:0] LOW_MARK    = 7'd32;
  localparam [6:0] USED_MAX    = 64 - PIXELS;

  assign scan_out = 4'd0;

  // Reset
  wire                 reset_sync_n;
  wire                 reset_request;
  reg  [RESET_STEPS:0] reset_steps;

  lsr_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_sync_n)
  );

  // Retime the asserted reset, which arrives at any time, before it closes the ports
  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~reset_sync_n),
    .q     (reset_request)
  );

  // Step through the sequence and finish it even when the request ends early
  always @(posedge core_clk) begin
    if (reset_request || (reset_steps[0] && !reset_steps[RESET_STEPS])) begin
      reset_steps <= {reset_steps[RESET_STEPS-1:0], 1'b1};
    end else begin
      reset_steps <= {(RESET_STEPS+1){1'b0}};
    end
  end

  // Close the ports as soon as the request is seen. The clear takes effect seven edges later, two edges
  // after the link has stopped in its slowest phase.
  wire closing = reset_request | reset_steps[0];
  wire rst_n   = test_mode ? reset_sync_n : ~reset_steps[RESET_STEPS-1];

  // Ports on the free clock
  reg [11:0] ctl_lane_x0_q;
  reg [11:0] ctl_src_width_q;
  reg [11:0] ctl_src_height_q;
  reg [11:0] ctl_out_rows_q;
  reg        frame_go;
  reg        burst;
  reg        run;

  always @(posedge core_clk) begin
    ctl_lane_x0_q    <= ctl_lane_x0;
    ctl_src_width_q  <= ctl_src_width;
    ctl_src_height_q <= ctl_src_height;
    ctl_out_rows_q   <= ctl_out_rows;
  end

  // Run a frame from its start until its last pixel is in the FIFO
  always @(posedge core_clk) begin
    if (!rst_n) begin
      frame_go   <= 1'b0;
      sts_active <= 1'b0;
    end else begin
      frame_go <= ctl_frame_go & ~closing;
      if (frame_go) begin
        sts_active <= 1'b1;
      end else if (sts_frame_done) begin
        sts_active <= 1'b0;
      end
    end
  end

  // Datapath clock gate
  wire       datapath_clk;
  wire [6:0] write_pointer;
  wire [6:0] read_pointer;
  wire [6:0] issue_count;
  wire       datapath_busy;

  wire [6:0] fifo_fill   = write_pointer - read_pointer;
  wire [6:0] credit_used = issue_count - read_pointer;
  wire       fifo_low    = (fifo_fill <= LOW_MARK);
  wire       used_up     = (credit_used > USED_MAX);
  wire       refill      = frame_go | (sts_active & fifo_low);

  // Issue requests from the low watermark until the credits are used up
  always @(posedge core_clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
      run   <= 1'b0;
    end else begin
      burst <= refill | (burst & sts_active & ~used_up);
      run   <= refill | (run & (datapath_busy | (burst & sts_active)));
    end
  end

  // Hold the gate open through the reset, so the gated flops see it
  wire gate_enable = run | frame_go | closing | ~rst_n;

  lsr_clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Register the gated input ports

  reg                 tile_rsp_valid_q;
  reg [31:0]          tile_rsp_x_q;
  reg [31:0]          tile_rsp_y_q;
  reg [31:0]          tile_rsp_w_q;
  reg [95:0]          tile_rsp_coef_q;
  reg                 tex_credit_q;
  reg                 tex_quad_valid_q;
  reg [PIXELS*32-1:0] tex_quad_luma_q;
  reg [PIXELS*32-1:0] tex_quad_cb_q;
  reg [PIXELS*32-1:0] tex_quad_cr_q;

  always @(posedge datapath_clk) begin
    if (!rst_n) begin
      tile_rsp_valid_q <= 1'b0;
      tex_credit_q     <= 1'b0;
      tex_quad_valid_q <= 1'b0;
    end else begin
      tile_rsp_valid_q <= tile_rsp_valid;
      tex_credit_q     <= tex_credit;
      tex_quad_valid_q <= tex_quad_valid;
    end
  end

  always @(posedge datapath_clk) begin
    tile_rsp_x_q    <= tile_rsp_x;
    tile_rsp_y_q    <= tile_rsp_y;
    tile_rsp_w_q    <= tile_rsp_w;
    tile_rsp_coef_q <= tile_rsp_coef;
    tex_quad_luma_q <= tex_quad_luma;
    tex_quad_cb_q   <= tex_quad_cb;
    tex_quad_cr_q   <= tex_quad_cr;
  end

  // Coordinate generator

  wire                 coord_tile_req_valid;
  wire [11:0]          coord_tile_req_x;
  wire [11:0]          coord_tile_req_y;
  wire                 coord_valid;
  wire                 coord_ready;
  wire [PIXELS*11-1:0] coord_luma_x;
  wire [PIXELS*12-1:0] coord_luma_y;
  wire [PIXELS*10-1:0] coord_chroma_x;
  wire [PIXELS*11-1:0] coord_chroma_y;
  wire [PIXELS*16-1:0] coord_frac;
  wire                 coord_frame_start;
  wire                 coord_row_end;
  wire                 coord_slice_end;
  wire                 coord_frame_end;

  lsr_coord_gen #(
    .PIXELS (PIXELS)
  ) u_coord_gen (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .ctl_lane_x0       (ctl_lane_x0_q),
    .ctl_src_width     (ctl_src_width_q),
    .ctl_src_height    (ctl_src_height_q),
    .ctl_out_rows      (ctl_out_rows_q),
    .ctl_frame_go      (frame_go),
    .tile_req_valid    (coord_tile_req_valid),
    .tile_req_x        (coord_tile_req_x),
    .tile_req_y        (coord_tile_req_y),
    .tile_rsp_valid    (tile_rsp_valid_q),
    .tile_rsp_x        (tile_rsp_x_q),
    .tile_rsp_y        (tile_rsp_y_q),
    .tile_rsp_w        (tile_rsp_w_q),
    .tile_rsp_coef     (tile_rsp_coef_q),
    .coord_valid       (coord_valid),
    .coord_ready       (coord_ready),
    .coord_luma_x      (coord_luma_x),
    .coord_luma_y      (coord_luma_y),
    .coord_chroma_x    (coord_chroma_x),
    .coord_chroma_y    (coord_chroma_y),
    .coord_frac        (coord_frac),
    .coord_frame_start (coord_frame_start),
    .coord_row_end     (coord_row_end),
    .coord_slice_end   (coord_slice_end),
    .coord_frame_end   (coord_frame_end),
    .active            ()
  );

  // Drop the tile request in the cycle after its answer. The answer pin is taken straight into this flop,
  // because the registered copy would come a cycle too late.
  always @(posedge datapath_clk) begin
    if (!rst_n) begin
      tile_req_valid <= 1'b0;
    end else begin
      tile_req_valid <= coord_tile_req_valid & ~tile_rsp_valid & ~tile_rsp_valid_q & ~closing;
    end
  end

  always @(posedge datapath_clk) begin
    tile_req_x <= coord_tile_req_x;
    tile_req_y <= coord_tile_req_y;
  end

  // Texel requests and fractions

  wire                  queue_idle;
  wire                  frac_ready;
  wire                  frac_push;
  wire [FRAC_WIDTH-1:0] frac_data;
  wire [FRAC_WIDTH-1:0] frac_head;
  wire                  frac_empty;
  wire                  row_busy;

  lsr_texreq #(
    .PIXELS    (PIXELS),
    .TEX_QUEUE (TEX_QUEUE)
  ) u_texreq (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .closing           (closing),
    .frame_go          (frame_go),
    .frame_run         (sts_active),
    .burst             (burst),
    .coord_valid       (coord_valid),
    .coord_ready       (coord_ready),
    .coord_luma_x      (coord_luma_x),
    .coord_luma_y      (coord_luma_y),
    .coord_chroma_x    (coord_chroma_x),
    .coord_chroma_y    (coord_chroma_y),
    .coord_frac        (coord_frac),
    .coord_frame_start (coord_frame_start),
    .coord_row_end     (coord_row_end),
    .coord_slice_end   (coord_slice_end),
    .coord_frame_end   (coord_frame_end),
    .tex_req_valid     (tex_req_valid),
    .tex_req_luma_x    (tex_req_luma_x),
    .tex_req_luma_y    (tex_req_luma_y),
    .tex_req_chroma_x  (tex_req_chroma_x),
    .tex_req_chroma_y  (tex_req_chroma_y),
    .tex_credit        (tex_credit_q),
    .read_count        (read_pointer),
    .issue_count       (issue_count),
    .queue_idle        (queue_idle),
    .frac_ready        (frac_ready),
    .frac_push         (frac_push),
    .frac_data         (frac_data),
    .sts_slice_busy    (sts_slice_busy),
    .sts_row_low       (sts_row_low),
    .sts_row_low_valid (sts_row_low_valid),
    .row_busy          (row_busy)
  );

  lsr_frac_fifo #(
    .WIDTH (FRAC_WIDTH),
    .DEPTH (FRAC_DEPTH)
  ) u_frac_fifo (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .push      (frac_push),
    .push_data (frac_data),
    .ready     (frac_ready),
    .pop       (tex_quad_valid_q),
    .head      (frac_head),
    .empty     (frac_empty)
  );

  // Filter each pixel
  localparam FILTER_STAGES = 4;

  wire [PIXELS*30-1:0] pixels;
  reg  [FILTER_STAGES-1:0] stage_valid;
  reg  [3*FILTER_STAGES-1:0] stage_marks;

  genvar pixel;
  generate
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : g_filter
      lsr_filter u_filter (
        .clk       (datapath_clk),
        .quad_luma (tex_quad_luma_q[pixel*32 +: 32]),
        .quad_cb   (tex_quad_cb_q[pixel*32 +: 32]),
        .quad_cr   (tex_quad_cr_q[pixel*32 +: 32]),
        .frac      (frac_head[pixel*16 +: 16]),
        .pixel     (pixels[pixel*30 +: 30])
      );
    end
  endgenerate

  // Carry the beat marks beside the filter
  always @(posedge datapath_clk) begin
    if (!rst_n) begin
      stage_valid <= {FILTER_STAGES{1'b0}};
    end else begin
      stage_valid <= {stage_valid[FILTER_STAGES-2:0], tex_quad_valid_q};
    end
  end

  always @(posedge datapath_clk) begin
    stage_marks <= {stage_marks[3*FILTER_STAGES-4:0], frac_head[FRAC_WIDTH-1 -: 3]};
  end

  wire       pixel_valid = stage_valid[FILTER_STAGES-1];
  wire [2:0] pixel_marks = stage_marks[3*FILTER_STAGES-1 -: 3];

  // Report slice and frame ends as their last pixel enters the FIFO
  always @(posedge datapath_clk) begin
    if (!rst_n) begin
      sts_slice_done <= 1'b0;
      sts_frame_done <= 1'b0;
    end else begin
      sts_slice_done <= pixel_valid & pixel_marks[1] & ~closing;
      sts_frame_done <= pixel_valid & pixel_marks[2] & ~closing;
    end
  end

  // Output FIFO and link

  wire        fifo_pop;
  wire [29:0] fifo_data;
  wire        fifo_mark;
  wire        fifo_empty;

  lsr_out_fifo #(
    .PIXELS (PIXELS)
  ) u_out_fifo (
    .write_clk     (datapath_clk),
    .read_clk      (core_clk),
    .rst_n         (rst_n),
    .write_valid   (pixel_valid),
    .write_data    (pixels),
    .write_mark    (pixel_marks[0]),
    .write_pointer (write_pointer),
    .read_pop      (fifo_pop),
    .read_data     (fifo_data),
    .read_mark     (fifo_mark),
    .read_empty    (fifo_empty),
    .read_pointer  (read_pointer)
  );

  lsr_link_tx u_link_tx (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .stop       (closing),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_mark  (fifo_mark),
    .fifo_pop   (fifo_pop),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_afull   (tx_afull)
  );

  // Keep the gate open while anything is in flight
  assign datapath_busy = tex_req_valid
                       | ~queue_idle
                       | tex_credit_q
                       | ~frac_empty
                       | tex_quad_valid_q
                       | (|stage_valid)
                       | sts_slice_done
                       | sts_frame_done
                       | row_busy
                       | coord_tile_req_valid
                       | tile_req_valid
                       | tile_rsp_valid_q;

endmodule
