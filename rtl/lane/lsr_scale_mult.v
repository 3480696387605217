// Scale product, 30 by 18 bits in two halves

module lsr_scale_mult (
  input  wire        clk,
  input  wire [29:0] operand,
  input  wire [8:0]  half,
  input  wire        keep_low,
  output wire [25:0] product
);

  reg  signed [38:0] part;
  reg         [29:0] low;

  wire signed [29:0] value = operand;
  wire signed [9:0]  digit = {1'b0, half};

  // Multiply by one 9-bit half of the scale
  always @(posedge clk) begin
    part <= value * digit;
  end

  // Hold the low half; its bits below 9 carry nothing
  always @(posedge clk) begin
    if (keep_low)
      low <= part[38:9];
  end

  // Add the high half, nine places up
  wire [38:0] sum = {{9{low[29]}}, low} + part;

  assign product = sum[38:13];

endmodule
