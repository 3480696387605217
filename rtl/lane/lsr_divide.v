// Perspective divide

module lsr_divide (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        endpoint_valid,
  output wire        endpoint_ready,
  input  wire [29:0] endpoint_x,
  input  wire [29:0] endpoint_y,
  input  wire [29:0] endpoint_w,
  output wire        result_valid,
  output wire [25:0] result_u,
  output wire [25:0] result_v
);

  // W comes without its two zero low bits, so its bound 2^29 is 2^27 here
  localparam [28:0] W_MIN = 29'h0800_0000;
  localparam [28:0] W_HALF = 29'h1000_0000;

  // Clamp W from below
  wire w_low = endpoint_w[29] || endpoint_w[28:27] == 2'b00;
  wire [28:0] divisor = w_low ? W_MIN : endpoint_w[28:0];
  wire [30:0] divisor3 = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  // Take the first digit of 2^44 / divisor
  wire digit_two = divisor == W_MIN;
  wire digit_one = !divisor[28] || divisor == W_HALF;
  wire [28:0] first_remainder = digit_two ? 29'd0 : digit_one ? W_HALF - divisor : W_HALF;
  wire [1:0] first_digit = digit_two ? 2'd2 : digit_one ? 2'd1 : 2'd0;

  // Alternate between two units, loading at most every fourth cycle
  reg       turn;
  reg [1:0] spacing;
  wire [1:0] unit_free;
  wire [1:0] unit_done;
  wire [35:0] unit_quotient;
  wire [59:0] unit_x;
  wire [59:0] unit_y;

  assign endpoint_ready = spacing == 2'd0 && unit_free[turn];
  wire dispatch = endpoint_valid && endpoint_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      spacing <= 2'd0;
    end else begin
      turn <= turn ^ dispatch;
      spacing <= dispatch ? 2'd3 : spacing - {1'b0, spacing != 2'd0};
    end
  end

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : recip
      lsr_recip_unit u_unit (
        .clk(clk),
        .rst_n(rst_n),
        .load(dispatch && turn == k),
        .divisor(divisor),
        .divisor3(divisor3),
        .remainder_in(first_remainder),
        .digit_in(first_digit),
        .x_in(endpoint_x),
        .y_in(endpoint_y),
        .free(unit_free[k]),
        .done(unit_done[k]),
        .quotient(unit_quotient[k*18 +: 18]),
        .x_hold(unit_x[k*30 +: 30]),
        .y_hold(unit_y[k*30 +: 30])
      );
    end
  endgenerate

  // Multiply X, then Y, of a finished unit by each half of R
  wire finish = |unit_done;
  wire pick = unit_done[1];
  wire [17:0] finish_r = pick ? unit_quotient[35:18] : unit_quotient[17:0];
  reg  [29:0] operand;
  reg  [8:0]  half;
  reg  [29:0] saved_y;
  reg  [17:0] saved_r;
  reg         pass_valid;
  reg  [1:0]  pass;
  reg         part_valid;
  reg  [1:0]  part_pass;
  reg  [25:0] u_hold;
  wire [25:0] product;

  // Load the operands of the next pass into registers
  always @(posedge clk) begin
    if (finish) begin
      operand <= pick ? unit_x[59:30] : unit_x[29:0];
      half <= finish_r[8:0];
      saved_y <= pick ? unit_y[59:30] : unit_y[29:0];
      saved_r <= finish_r;
    end else begin
      operand <= pass == 2'd1 ? saved_y : operand;
      half <= pass[0] ? saved_r[8:0] : saved_r[17:9];
    end
  end

  // Step four passes; the next finish comes four cycles later at the earliest
  always @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass <= 2'd0;
      part_valid <= 1'b0;
      part_pass <= 2'd0;
    end else begin
      pass_valid <= finish || (pass_valid && pass != 2'd3);
      pass <= finish ? 2'd0 : pass + {1'b0, pass_valid};
      part_valid <= pass_valid;
      part_pass <= pass;
    end
  end

  lsr_scale_mult u_mult (
    .clk(clk),
    .operand(operand),
    .half(half),
    .keep_low(part_valid && !part_pass[0]),
    .product(product)
  );

  // Pair u with the v that follows it
  always @(posedge clk) begin
    if (part_valid && part_pass == 2'd1)
      u_hold <= product;
  end

  assign result_valid = part_valid && part_pass == 2'd3;
  assign result_u = u_hold;
  assign result_v = product;

endmodule
