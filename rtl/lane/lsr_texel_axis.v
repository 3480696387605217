// Texel clamp, one axis

module lsr_texel_axis #(
  parameter SHIFT = 12,
  parameter WIDTH = 11
) (
  input  wire [30:0]      position,
  input  wire [WIDTH-1:0] limit,
  output wire [WIDTH-1:0] texel,
  output wire [3:0]       fraction
);

  wire below = position[30];
  wire [30-SHIFT:0] whole = position[30:SHIFT];
  wire above = whole > {{(31-SHIFT-WIDTH){1'b0}}, limit};

  // Pin to texel 0 or to the last texel pair with fraction 15
  assign texel = below ? {WIDTH{1'b0}} : above ? limit : position[SHIFT+WIDTH-1:SHIFT];
  assign fraction = below ? 4'd0 : above ? 4'd15 : position[SHIFT-1:SHIFT-4];

endmodule
