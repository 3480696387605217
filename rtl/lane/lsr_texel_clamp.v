// Texel clamp, one pixel

module lsr_texel_clamp (
  input  wire [30:0] position_u,
  input  wire [30:0] position_v,
  input  wire [10:0] luma_x_max,
  input  wire [11:0] luma_y_max,
  input  wire [9:0]  chroma_x_max,
  input  wire [10:0] chroma_y_max,
  output wire [10:0] luma_x,
  output wire [11:0] luma_y,
  output wire [9:0]  chroma_x,
  output wire [10:0] chroma_y,
  output wire [15:0] frac
);

  wire [3:0] luma_fx;
  wire [3:0] luma_fy;
  wire [3:0] chroma_fx;
  wire [3:0] chroma_fy;

  lsr_texel_axis #(.SHIFT(12), .WIDTH(11)) u_luma_x (
    .position(position_u),
    .limit(luma_x_max),
    .texel(luma_x),
    .fraction(luma_fx)
  );

  lsr_texel_axis #(.SHIFT(12), .WIDTH(12)) u_luma_y (
    .position(position_v),
    .limit(luma_y_max),
    .texel(luma_y),
    .fraction(luma_fy)
  );

  lsr_texel_axis #(.SHIFT(13), .WIDTH(10)) u_chroma_x (
    .position(position_u),
    .limit(chroma_x_max),
    .texel(chroma_x),
    .fraction(chroma_fx)
  );

  lsr_texel_axis #(.SHIFT(13), .WIDTH(11)) u_chroma_y (
    .position(position_v),
    .limit(chroma_y_max),
    .texel(chroma_y),
    .fraction(chroma_fy)
  );

  assign frac = {chroma_fy, chroma_fx, luma_fy, luma_fx};

endmodule
