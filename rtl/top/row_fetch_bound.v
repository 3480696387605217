// Row fetch retire bound
module row_fetch_bound (
  input  wire        clk,
  input  wire        free_clk,
  input  wire        rst_n,
  input  wire        frame_go,
  input  wire [5:0]  reserve,
  input  wire [7:0]  row_low_valid,
  input  wire [95:0] row_low,
  output wire [23:0] bound
);

  function [11:0] min12;
    input [11:0] a;
    input [11:0] b;
    begin
      min12 = (a < b) ? a : b;
    end
  endfunction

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
          limit     <= (candidate > limit) ? candidate : limit;
        end
      end

      assign bound[12*e +: 12] = limit;
    end
  endgenerate

endmodule
