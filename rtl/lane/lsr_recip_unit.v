// Reciprocal unit, radix 4

module lsr_recip_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [28:0] divisor,
  input  wire [30:0] divisor3,
  input  wire [28:0] remainder_in,
  input  wire [1:0]  digit_in,
  input  wire [29:0] x_in,
  input  wire [29:0] y_in,
  output wire        free,
  output wire        done,
  output reg  [17:0] quotient,
  output reg  [29:0] x_hold,
  output reg  [29:0] y_hold
);

  reg [3:0]  count;
  reg [28:0] w;
  reg [30:0] w3;
  reg [28:0] remainder;

  // Try one, two and three divisors
  wire [31:0] shifted = {1'b0, remainder, 2'b00};
  wire [31:0] less1 = shifted - {3'b000, w};
  wire [31:0] less2 = shifted - {2'b00, w, 1'b0};
  wire [31:0] less3 = shifted - {1'b0, w3};

  // Keep the largest that leaves no borrow
  wire [1:0] digit = !less3[31] ? 2'd3 : !less2[31] ? 2'd2 : !less1[31] ? 2'd1 : 2'd0;
  wire [28:0] remainder_next = !less3[31] ? less3[28:0] : !less2[31] ? less2[28:0] : !less1[31] ? less1[28:0] : shifted[28:0];

  wire stepping = count > 4'd1;
  assign done = count == 4'd1;
  assign free = count <= 4'd1;

  // Count the load, eight steps and the result cycle
  always @(posedge clk) begin
    if (!rst_n)
      count <= 4'd0;
    else if (load)
      count <= 4'd9;
    else if (count != 4'd0)
      count <= count - 4'd1;
  end

  always @(posedge clk) begin
    if (load) begin
      w <= divisor;
      w3 <= divisor3;
      remainder <= remainder_in;
      quotient <= {16'd0, digit_in};
      x_hold <= x_in;
      y_hold <= y_in;
    end else if (stepping) begin
      remainder <= remainder_next;
      quotient <= {quotient[15:0], digit};
    end
  end

endmodule
