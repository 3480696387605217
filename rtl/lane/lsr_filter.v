// Bilinear filter for one pixel
module lsr_filter (
  input  wire        clk,
  input  wire [31:0] quad_luma,
  input  wire [31:0] quad_cb,
  input  wire [31:0] quad_cr,
  input  wire [15:0] frac,
  output wire [29:0] pixel
);

  // Each blend is a sum of partial products. One stage reduces the rows in carry-save form and the next
  // adds what is left, so no stage holds both a deep compressor tree and a carry chain.

  function [11:0] sum12;
    input [11:0] a;
    input [11:0] b;
    input [11:0] c;
    sum12 = a ^ b ^ c;
  endfunction

  function [11:0] carry12;
    input [11:0] a;
    input [11:0] b;
    input [11:0] c;
    carry12 = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), 1'b0};
  endfunction

  function [15:0] sum16;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    sum16 = a ^ b ^ c;
  endfunction

  function [15:0] carry16;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    carry16 = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
  endfunction

  // Weighs one row of two texels along x, p0*(16 - f) + p1*f, as three rows
  function [35:0] blend_x;
    input [7:0] p0;
    input [7:0] p1;
    input [3:0] f;
    reg   [3:0]  rest;
    reg   [11:0] row0;
    reg   [11:0] row1;
    reg   [11:0] row2;
    reg   [11:0] row3;
    reg   [11:0] row4;
    reg   [11:0] row5;
    reg   [11:0] row6;
    reg   [11:0] row7;
    reg   [11:0] level1 [0:5];
    reg   [11:0] level2 [0:3];
    begin
      rest = 4'd0 - f;
      row0 = {4'd0, p0 & {8{rest[0]}}};
      row1 = {3'd0, p0 & {8{rest[1]}}, 1'b0};
      row2 = {2'd0, p0 & {8{rest[2]}}, 2'b0};
      row3 = (f == 4'd0) ? {p0, 4'b0} : {1'd0, p0 & {8{rest[3]}}, 3'b0};
      row4 = {4'd0, p1 & {8{f[0]}}};
      row5 = {3'd0, p1 & {8{f[1]}}, 1'b0};
      row6 = {2'd0, p1 & {8{f[2]}}, 2'b0};
      row7 = {1'd0, p1 & {8{f[3]}}, 3'b0};
      level1[0] = sum12(row0, row1, row2);
      level1[1] = carry12(row0, row1, row2);
      level1[2] = sum12(row3, row4, row5);
      level1[3] = carry12(row3, row4, row5);
      level1[4] = row6;
      level1[5] = row7;
      level2[0] = sum12(level1[0], level1[1], level1[2]);
      level2[1] = carry12(level1[0], level1[1], level1[2]);
      level2[2] = sum12(level1[3], level1[4], level1[5]);
      level2[3] = carry12(level1[3], level1[4], level1[5]);
      blend_x = {sum12(level2[0], level2[1], level2[2]), carry12(level2[0], level2[1], level2[2]), level2[3]};
    end
  endfunction

  // Weighs two rows along y and adds the rounding term, top*(16 - f) + bottom*f + 32, as two rows
  function [31:0] blend_y;
    input [11:0] top;
    input [11:0] bottom;
    input [3:0]  f;
    input [3:0]  rest;
    input        whole;
    reg   [15:0] row0;
    reg   [15:0] row1;
    reg   [15:0] row2;
    reg   [15:0] row3;
    reg   [15:0] row4;
    reg   [15:0] row5;
    reg   [15:0] row6;
    reg   [15:0] row7;
    reg   [15:0] level1 [0:5];
    reg   [15:0] level2 [0:3];
    reg   [15:0] level3 [0:2];
    begin
      row0 = {4'd0, top & {12{rest[0]}}};
      row1 = {3'd0, top & {12{rest[1]}}, 1'b0};
      row2 = {2'd0, top & {12{rest[2]}}, 2'b0};
      row3 = whole ? {top, 4'b0} : {1'd0, top & {12{rest[3]}}, 3'b0};
      row4 = {4'd0, bottom & {12{f[0]}}};
      row5 = {3'd0, bottom & {12{f[1]}}, 1'b0};
      row6 = {2'd0, bottom & {12{f[2]}}, 2'b0};
      row7 = {1'd0, bottom & {12{f[3]}}, 3'b0};
      level1[0] = sum16(row0, row1, row2);
      level1[1] = carry16(row0, row1, row2);
      level1[2] = sum16(row3, row4, row5);
      level1[3] = carry16(row3, row4, row5);
      level1[4] = sum16(row6, row7, 16'd32);
      level1[5] = carry16(row6, row7, 16'd32);
      level2[0] = sum16(level1[0], level1[1], level1[2]);
      level2[1] = carry16(level1[0], level1[1], level1[2]);
      level2[2] = sum16(level1[3], level1[4], level1[5]);
      level2[3] = carry16(level1[3], level1[4], level1[5]);
      level3[0] = sum16(level2[0], level2[1], level2[2]);
      level3[1] = carry16(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      blend_y = {sum16(level3[0], level3[1], level3[2]), carry16(level3[0], level3[1], level3[2])};
    end
  endfunction

  wire [3:0] luma_fx   = frac[3:0];
  wire [3:0] luma_fy   = frac[7:4];
  wire [3:0] chroma_fx = frac[11:8];
  wire [3:0] chroma_fy = frac[15:12];

  reg  [3:0] luma_fy_held;
  reg  [3:0] chroma_fy_held;

  always @(posedge clk) begin
    luma_fy_held   <= luma_fy;
    chroma_fy_held <= chroma_fy;
  end

  wire [95:0] quad = {quad_luma, quad_cb, quad_cr};

  genvar channel;
  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_channel
      wire [31:0] texels = quad[channel*32 +: 32];
      wire [3:0]  fx     = (channel == 2) ? luma_fx : chroma_fx;
      wire [3:0]  fy     = (channel == 2) ? luma_fy_held : chroma_fy_held;

      reg  [3:0]  fy_sums;
      reg  [3:0]  rest;
      reg         whole;
      reg  [35:0] top_rows;
      reg  [35:0] bottom_rows;
      reg  [11:0] top;
      reg  [11:0] bottom;
      reg  [31:0] value_rows;
      reg  [9:0]  value;

      // Weigh the texels along x
      always @(posedge clk) begin
        top_rows    <= blend_x(texels[7:0], texels[15:8], fx);
        bottom_rows <= blend_x(texels[23:16], texels[31:24], fx);
      end

      // Sum along x and prepare this channel's own y weights, to keep their fanout low
      always @(posedge clk) begin
        top     <= top_rows[35:24] + top_rows[23:12] + top_rows[11:0];
        bottom  <= bottom_rows[35:24] + bottom_rows[23:12] + bottom_rows[11:0];
        fy_sums <= fy;
        rest    <= 4'd0 - fy;
        whole   <= (fy == 4'd0);
      end

      // Weigh the rows along y
      always @(posedge clk) begin
        value_rows <= blend_y(top, bottom, fy_sums, rest, whole);
      end

      // Sum along y and round to 10 bits
      wire [15:0] sum = value_rows[31:16] + value_rows[15:0];

      always @(posedge clk) begin
        value <= sum[15:6];
      end

      assign pixel[channel*10 +: 10] = value;
    end
  endgenerate

endmodule
