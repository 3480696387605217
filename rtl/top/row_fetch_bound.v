// Row fetch retire bound
module row_fetch_bound (
  input  wire        clk,
  input  wire        free_clk,
  input  wire        rst_n,
  input  wire        frame_go,
  input  wire [5:0]  reserve,
  input  wire [11:0] src_height,
  input  wire [15:0] pose_d,
  input  wire [15:0] pose_f,
  input  wire [15:0] pose_g,
  input  wire [7:0]  row_low_valid,
  input  wire [95:0] row_low,
  output wire [23:0] bound,
  output wire        hold,
  output wire        active
);

  function [11:0] min12;
    input [11:0] a;
    input [11:0] b;
    begin
      min12 = (a < b) ? a : b;
    end
  endfunction

  // Lowest source row of the first output row
  // At y = 0 the rows of an eye's first output row depend only on d, f and
  // g. Along the row v is a ratio of two linear functions of x, so its
  // lowest value lies at the ends x = 0 and x = 3840, and every interpolated
  // pixel lies between its span's ends. At x = 0, W is exactly 2^30 and v is
  // f * 16. At x = 3840, Y * 2^22 / W is divided out one bit per cycle. The
  // lane's rounded reciprocal reads up to 64 units of v lower than this
  // quotient when g is not 0, and that margin is taken off. The bound starts
  // at that row less the reserve, and the table allocates nothing before.
  localparam [4:0] STEPS = 5'd23;

  reg        dividing;
  reg [4:0]  steps;
  reg [31:0] remainder;
  reg [31:0] divisor;
  reg [22:0] quotient;
  reg [15:0] near_f;
  reg        perspective;
  reg [4:0]  finish;
  reg [23:0] lowest;
  reg [23:0] margined;
  reg [11:0] first_row;
  reg [11:0] first_start;

  wire signed [31:0] far_y = ({{16{pose_f[15]}}, pose_f} <<< 12)
                           + ({{16{pose_d[15]}}, pose_d} <<< 14)
                           - ({{16{pose_d[15]}}, pose_d} <<< 10);
  wire signed [31:0] far_w = 32'sh4000_0000
                           + ({{16{pose_g[15]}}, pose_g} <<< 14)
                           - ({{16{pose_g[15]}}, pose_g} <<< 10);

  wire [32:0] difference = {1'b0, remainder} - {1'b0, divisor};
  wire        fits       = ~difference[32];
  wire [31:0] kept       = fits ? difference[31:0] : remainder;

  wire [23:0] near_v = {{4{near_f[15]}}, near_f, 4'd0};
  wire [23:0] far_v  = {1'b0, quotient};
  wire [11:0] top    = (src_height > 12'd2) ? src_height - 12'd2 : 12'd0;

  // Start the division at the frame start; a negative Y clamps to row 0
  always @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      steps    <= 5'd0;
    end else if (frame_go) begin
      dividing <= 1'b1;
      steps    <= STEPS;
    end else if (dividing) begin
      dividing <= (steps != 5'd1);
      steps    <= steps - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (frame_go) begin
      remainder   <= far_y[31] ? 32'd0 : far_y;
      divisor     <= far_w;
      quotient    <= 23'd0;
      near_f      <= pose_f;
      perspective <= (pose_g != 16'd0);
    end else if (dividing) begin
      remainder <= {kept[30:0], 1'b0};
      quotient  <= {quotient[21:0], fits};
    end
  end

  // Take the lower end, less the margin, clamp it to the image, less the reserve
  always @(posedge clk) begin
    if (!rst_n | frame_go) begin
      finish <= 5'd0;
    end else begin
      finish <= {finish[3:0], dividing & (steps == 5'd1)};
    end
  end

  always @(posedge clk) begin
    lowest      <= ($signed(near_v) < $signed(far_v)) ? near_v : far_v;
    margined    <= lowest - (perspective ? 24'd64 : 24'd0);
    first_row   <= margined[23] ? 12'd0 : (margined[22:8] > {3'd0, top}) ? top : margined[19:8];
    first_start <= (first_row > {6'd0, reserve}) ? first_row - {6'd0, reserve} : 12'd0;
  end

  // Hold the table until the load, so that its registered candidates start
  // from the new bound
  wire first_load = finish[4];

  assign hold   = dividing | (finish != 5'd0);
  assign active = hold;

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_eye
      reg [11:0] low [0:3];
      reg [11:0] pair [0:1];
      reg [11:0] least;
      reg [11:0] candidate;
      reg [11:0] limit;

      // Keep each lane's last report
      // A report can arrive while the fetcher's gate is closed, so these
      // registers run on the free clock, and the gate opens in the next
      // cycle on the fetcher's settle count.
      genvar k;
      for (k = 0; k < 4; k = k + 1) begin : g_lane
        always @(posedge free_clk) begin
          if (!rst_n | frame_go) begin
            low[k] <= 12'd0;
          end else if (row_low_valid[4*e+k]) begin
            low[k] <= row_low[12*(4*e+k) +: 12];
          end
        end
      end

      // Take the lowest lane, less the reserve, and never move back
      // The lanes' reports are compared in pairs a cycle before the lower of
      // each pair is taken, because the reports come from across the die.
      reg [11:0] held [0:3];
      reg [1:0]  lower;

      always @(posedge clk) begin
        if (!rst_n | frame_go) begin
          held[0]   <= 12'd0;
          held[1]   <= 12'd0;
          held[2]   <= 12'd0;
          held[3]   <= 12'd0;
          lower     <= 2'd0;
          pair[0]   <= 12'd0;
          pair[1]   <= 12'd0;
          least     <= 12'd0;
          candidate <= 12'd0;
          limit     <= 12'd0;
        end else begin
          held[0]   <= low[0];
          held[1]   <= low[1];
          held[2]   <= low[2];
          held[3]   <= low[3];
          lower[0]  <= low[0] < low[1];
          lower[1]  <= low[2] < low[3];
          pair[0]   <= lower[0] ? held[0] : held[1];
          pair[1]   <= lower[1] ? held[2] : held[3];
          least     <= min12(pair[0], pair[1]);
          candidate <= (least > {6'd0, reserve}) ? least - {6'd0, reserve} : 12'd0;
          if (first_load) begin
            limit <= first_start;
          end else begin
            limit <= (candidate > limit) ? candidate : limit;
          end
        end
      end

      assign bound[12*e +: 12] = limit;
    end
  endgenerate

endmodule
