// Coordinate generator

module lsr_coord_gen #(
  parameter PIXELS = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,

  input  wire [11:0]          ctl_lane_x0,
  input  wire [11:0]          ctl_src_width,
  input  wire [11:0]          ctl_src_height,
  input  wire [11:0]          ctl_out_rows,
  input  wire                 ctl_frame_go,

  output wire                 tile_req_valid,
  output wire [11:0]          tile_req_x,
  output wire [11:0]          tile_req_y,
  input  wire                 tile_rsp_valid,
  input  wire [31:0]          tile_rsp_x,
  input  wire [31:0]          tile_rsp_y,
  input  wire [31:0]          tile_rsp_w,
  input  wire [95:0]          tile_rsp_coef,

  output wire                 coord_valid,
  input  wire                 coord_ready,
  output wire [PIXELS*11-1:0] coord_luma_x,
  output wire [PIXELS*12-1:0] coord_luma_y,
  output wire [PIXELS*10-1:0] coord_chroma_x,
  output wire [PIXELS*11-1:0] coord_chroma_y,
  output wire [PIXELS*16-1:0] coord_frac,
  output wire                 coord_frame_start,
  output wire                 coord_row_end,
  output wire                 coord_slice_end,
  output wire                 coord_frame_end,

  output reg                  active
);

  // Endpoints in flight or buffered, equal to the FIFO depth
  localparam CREDITS = 4;

  reg  [6:0]  last_slice;
  reg  [10:0] luma_x_max;
  reg  [11:0] luma_y_max;
  reg  [9:0]  chroma_x_max;
  reg  [10:0] chroma_y_max;

  wire        endpoint_valid;
  wire        endpoint_ready;
  wire [29:0] endpoint_x;
  wire [29:0] endpoint_y;
  wire [29:0] endpoint_w;
  wire        result_valid;
  wire [25:0] result_u;
  wire [25:0] result_v;
  wire        point_valid;
  wire [51:0] point;
  wire        point_pop;

  // Start a frame of at least one slice
  wire start = ctl_frame_go && !active && ctl_out_rows[11:5] != 7'd0;
  wire last_beat = coord_valid && coord_ready && coord_frame_end;

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (last_beat)
      active <= 1'b0;
  end

  // Take the frame's limits
  wire [11:0] half_width = {1'b0, ctl_src_width[11:1]};
  wire [11:0] half_height = {1'b0, ctl_src_height[11:1]};
  wire [11:0] luma_x_last = ctl_src_width - 12'd2;
  wire [11:0] chroma_x_last = half_width - 12'd2;
  wire [11:0] chroma_y_last = half_height - 12'd2;

  always @(posedge clk) begin
    if (start) begin
      last_slice <= ctl_out_rows[11:5] - 7'd1;
      luma_x_max <= luma_x_last[10:0];
      luma_y_max <= ctl_src_height - 12'd2;
      chroma_x_max <= chroma_x_last[9:0];
      chroma_y_max <= chroma_y_last[10:0];
    end
  end

  lsr_span_step #(
    .CREDITS(CREDITS)
  ) u_step (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .lane_x0(ctl_lane_x0),
    .last_slice(last_slice),
    .tile_req_valid(tile_req_valid),
    .tile_req_x(tile_req_x),
    .tile_req_y(tile_req_y),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_x(tile_rsp_x),
    .tile_rsp_y(tile_rsp_y),
    .tile_rsp_w(tile_rsp_w),
    .tile_rsp_coef(tile_rsp_coef),
    .endpoint_valid(endpoint_valid),
    .endpoint_ready(endpoint_ready),
    .endpoint_x(endpoint_x),
    .endpoint_y(endpoint_y),
    .endpoint_w(endpoint_w),
    .endpoint_pop(point_pop)
  );

  lsr_divide u_divide (
    .clk(clk),
    .rst_n(rst_n),
    .endpoint_valid(endpoint_valid),
    .endpoint_ready(endpoint_ready),
    .endpoint_x(endpoint_x),
    .endpoint_y(endpoint_y),
    .endpoint_w(endpoint_w),
    .result_valid(result_valid),
    .result_u(result_u),
    .result_v(result_v)
  );

  lsr_endpoint_fifo #(
    .WIDTH(52)
  ) u_points (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .push(result_valid),
    .push_data({result_v, result_u}),
    .pop(point_pop),
    .valid(point_valid),
    .head(point)
  );

  lsr_interp #(
    .PIXELS(PIXELS)
  ) u_interp (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .last_slice(last_slice),
    .luma_x_max(luma_x_max),
    .luma_y_max(luma_y_max),
    .chroma_x_max(chroma_x_max),
    .chroma_y_max(chroma_y_max),
    .point_valid(point_valid),
    .point_u(point[25:0]),
    .point_v(point[51:26]),
    .point_pop(point_pop),
    .coord_valid(coord_valid),
    .coord_ready(coord_ready),
    .coord_luma_x(coord_luma_x),
    .coord_luma_y(coord_luma_y),
    .coord_chroma_x(coord_chroma_x),
    .coord_chroma_y(coord_chroma_y),
    .coord_frac(coord_frac),
    .coord_frame_start(coord_frame_start),
    .coord_row_end(coord_row_end),
    .coord_slice_end(coord_slice_end),
    .coord_frame_end(coord_frame_end)
  );

endmodule
