// Texel request quarters
module row_cache_plan #(
  parameter PIXELS = 1
) (
  input  wire [PIXELS*11-1:0]   luma_x,
  input  wire [PIXELS*10-1:0]   chroma_x,
  input  wire [PIXELS*9-1:0]    luma_far,
  input  wire [PIXELS*9-1:0]    chroma_far,
  input  wire [PIXELS*5-1:0]    luma_top,
  input  wire [PIXELS*5-1:0]    luma_bottom,
  input  wire [PIXELS*4-1:0]    chroma_top,
  input  wire [PIXELS*4-1:0]    chroma_bottom,
  input  wire [PIXELS*4-1:0]    row_zero,

  output wire [PIXELS*8-1:0]    need_exist,
  output wire [PIXELS*8-1:0]    need_zero,
  output wire [PIXELS*8*2-1:0]  need_role,
  output wire [PIXELS*8*12-1:0] need_key
);

  genvar pixel;
  genvar quarter;

  // Describe the eight quarters of every pixel
  // A quarter is four bytes of a bank word, four luma pixels or two CbCr
  // pairs. Needs 0 to 3 are luma and 4 to 7 CbCr, each as top near, top far,
  // bottom near and bottom far. A far quarter exists only when the quad
  // straddles a quarter boundary, and its index comes in already counted up,
  // so that no adder sits in this wiring.
  generate
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : g_pixel
      wire [10:0] x                   = luma_x[pixel*11 +: 11];
      wire [9:0]  cx                  = chroma_x[pixel*10 +: 10];
      wire [8:0]  quarter_luma        = x[10:2];
      wire [8:0]  quarter_luma_next   = luma_far[pixel*9 +: 9];
      wire [8:0]  quarter_chroma      = cx[9:1];
      wire [8:0]  quarter_chroma_next = chroma_far[pixel*9 +: 9];
      wire        straddle_luma       = &x[1:0];
      wire        straddle_chroma     = cx[0];

      for (quarter = 0; quarter < 8; quarter = quarter + 1) begin : g_need
        localparam N = pixel * 8 + quarter;

        wire [4:0] row;
        wire [8:0] place;

        if (quarter < 4) begin : g_luma
          assign row   = (quarter < 2) ? luma_top[pixel*5 +: 5] : luma_bottom[pixel*5 +: 5];
          assign place = (quarter % 2 == 1) ? quarter_luma_next : quarter_luma;
          assign need_key[N*12 +: 12] = {row[4:1], place[8:1]};
          assign need_exist[N]        = (quarter % 2 == 1) ? straddle_luma : 1'b1;
        end else begin : g_chroma
          assign row   = {1'b0, (quarter < 6) ? chroma_top[pixel*4 +: 4] : chroma_bottom[pixel*4 +: 4]};
          assign place = (quarter % 2 == 1) ? quarter_chroma_next : quarter_chroma;
          assign need_key[N*12 +: 12] = {1'b0, row[3:1], place[8:1]};
          assign need_exist[N]        = (quarter % 2 == 1) ? straddle_chroma : 1'b1;
        end

        assign need_role[N*2 +: 2] = {row[0], place[0]};
        assign need_zero[N]        = row_zero[pixel*4 + quarter/2];
      end
    end
  endgenerate

endmodule
