// Span interpolator

module lsr_interp #(
  parameter PIXELS = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 start,
  input  wire [6:0]           last_slice,
  input  wire [10:0]          luma_x_max,
  input  wire [11:0]          luma_y_max,
  input  wire [9:0]           chroma_x_max,
  input  wire [10:0]          chroma_y_max,

  input  wire                 point_valid,
  input  wire [25:0]          point_u,
  input  wire [25:0]          point_v,
  output wire                 point_pop,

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
  output wire                 coord_frame_end
);

  localparam integer BEATS = 16 / PIXELS;
  localparam [3:0] LAST_BEAT = BEATS[3:0] - 4'd1;
  localparam [30:0] PIXEL_COUNT = PIXELS;

  reg  [1:0]  point_index;
  reg  [25:0] prev_u;
  reg  [25:0] prev_v;

  reg         next_valid;
  reg  [25:0] next_u;
  reg  [25:0] next_v;
  reg  [26:0] next_du;
  reg  [26:0] next_dv;

  reg         span_valid;
  reg  [3:0]  beat;
  reg         half;
  reg  [4:0]  tile;
  reg  [4:0]  row;
  reg  [6:0]  slice;
  reg         first;
  reg  [26:0] du;
  reg  [26:0] dv;

  wire advance = span_valid && coord_ready;
  wire last_beat = beat == LAST_BEAT;
  wire take_next = next_valid && (!span_valid || (advance && last_beat));

  // Pair endpoints into spans; the third of a tile row ends the second span
  wire pop_first = point_valid && point_index == 2'd0;
  wire pop_span = point_valid && point_index != 2'd0 && (!next_valid || take_next);
  assign point_pop = pop_first || pop_span;

  always @(posedge clk) begin
    if (point_pop) begin
      prev_u <= point_u;
      prev_v <= point_v;
    end
    if (pop_span) begin
      next_u <= prev_u;
      next_v <= prev_v;
      next_du <= {point_u[25], point_u} - {prev_u[25], prev_u};
      next_dv <= {point_v[25], point_v} - {prev_v[25], prev_v};
    end
    if (take_next) begin
      du <= next_du;
      dv <= next_dv;
    end
  end

  // Step every pixel by P times the span slope
  wire [30:0] next_du_wide = {{4{next_du[26]}}, next_du};
  wire [30:0] next_dv_wide = {{4{next_dv[26]}}, next_dv};
  wire [30:0] step_u = {{4{du[26]}}, du} * PIXEL_COUNT;
  wire [30:0] step_v = {{4{dv[26]}}, dv} * PIXEL_COUNT;

  genvar p;
  generate
    for (p = 0; p < PIXELS; p = p + 1) begin : pixel
      localparam [30:0] INDEX = p;
      reg  [30:0] acc_u;
      reg  [30:0] acc_v;
      wire [30:0] start_u = {next_u[25], next_u, 4'b0000} + next_du_wide * INDEX;
      wire [30:0] start_v = {next_v[25], next_v, 4'b0000} + next_dv_wide * INDEX;

      // Hold 16 times the texel position
      always @(posedge clk) begin
        if (take_next) begin
          acc_u <= start_u;
          acc_v <= start_v;
        end else if (advance) begin
          acc_u <= acc_u + step_u;
          acc_v <= acc_v + step_v;
        end
      end

      lsr_texel_clamp u_clamp (
        .position_u(acc_u),
        .position_v(acc_v),
        .luma_x_max(luma_x_max),
        .luma_y_max(luma_y_max),
        .chroma_x_max(chroma_x_max),
        .chroma_y_max(chroma_y_max),
        .luma_x(coord_luma_x[p*11 +: 11]),
        .luma_y(coord_luma_y[p*12 +: 12]),
        .chroma_x(coord_chroma_x[p*10 +: 10]),
        .chroma_y(coord_chroma_y[p*11 +: 11]),
        .frac(coord_frac[p*16 +: 16])
      );
    end
  endgenerate

  // Move spans through the pairing, next and current stages
  always @(posedge clk) begin
    if (!rst_n || start) begin
      point_index <= 2'd0;
      next_valid <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      if (pop_first)
        point_index <= 2'd1;
      else if (pop_span)
        point_index <= point_index == 2'd2 ? 2'd0 : 2'd2;

      if (pop_span)
        next_valid <= 1'b1;
      else if (take_next)
        next_valid <= 1'b0;

      if (take_next)
        span_valid <= 1'b1;
      else if (advance && last_beat)
        span_valid <= 1'b0;
    end
  end

  // Track the position of the current beat
  wire row_end = last_beat && half && tile == 5'd29;
  wire slice_end = row_end && row == 5'd31;
  wire frame_end = slice_end && slice == last_slice;

  always @(posedge clk) begin
    if (start) begin
      beat <= 4'd0;
      half <= 1'b0;
      tile <= 5'd0;
      row <= 5'd0;
      slice <= 7'd0;
      first <= 1'b1;
    end else begin
      if (take_next)
        beat <= 4'd0;
      else if (advance)
        beat <= beat + 4'd1;

      if (advance && last_beat)
        half <= !half;
      if (advance && last_beat && half)
        tile <= tile == 5'd29 ? 5'd0 : tile + 5'd1;
      if (advance && row_end)
        row <= row + 5'd1;
      if (advance && slice_end)
        slice <= slice + 7'd1;

      if (advance)
        first <= 1'b0;
    end
  end

  // Present the current beat
  assign coord_valid = span_valid;
  assign coord_frame_start = span_valid && first;
  assign coord_row_end = span_valid && row_end;
  assign coord_slice_end = span_valid && slice_end;
  assign coord_frame_end = span_valid && frame_end;

endmodule
