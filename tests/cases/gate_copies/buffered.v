// Small gate copy, buffered enable

module gate_copies (clk, scan_en, a, b, wide, d, q);
  input clk;
  input scan_en;
  input a;
  input b;
  input [23:0] wide;
  input [5:0] d;
  output [5:0] q;
  wire a_n;
  wire b_n;
  wire small_enable;
  wire small_clock;
  wire [21:0] parity;
  wire wide_enable;
  wire wide_clock;
  wire small_enable_buffered;
  wire small_clock_1;

  // Small gate, enabled when both registers hold 1
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(a), .QN(a_n));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(b), .QN(b_n));
  NOR2x1_ASAP7_75t_R small_and (.A(a_n), .B(b_n), .Y(small_enable));
  ICGx1_ASAP7_75t_R \u_small.u_icg  (.CLK(clk), .ENA(small_enable), .SE(scan_en), .GCLK(small_clock));
  BUFx2_ASAP7_75t_R small_buffer (.A(small_enable), .Y(small_enable_buffered));
  ICGx2_ASAP7_75t_R \u_small.u_icg_1  (.CLK(clk), .ENA(small_enable_buffered), .SE(scan_en), .GCLK(small_clock_1));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(small_clock), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(small_clock), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg[2]  (.CLK(small_clock_1), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \q_reg[3]  (.CLK(small_clock_1), .D(d[3]), .QN(q[3]));

  // Wide gate, enabled by the parity of 24 inputs
  XOR2x1_ASAP7_75t_R parity_0 (.A(wide[0]), .B(wide[1]), .Y(parity[0]));
  XOR2x1_ASAP7_75t_R parity_1 (.A(wide[2]), .B(wide[3]), .Y(parity[1]));
  XOR2x1_ASAP7_75t_R parity_2 (.A(wide[4]), .B(wide[5]), .Y(parity[2]));
  XOR2x1_ASAP7_75t_R parity_3 (.A(wide[6]), .B(wide[7]), .Y(parity[3]));
  XOR2x1_ASAP7_75t_R parity_4 (.A(wide[8]), .B(wide[9]), .Y(parity[4]));
  XOR2x1_ASAP7_75t_R parity_5 (.A(wide[10]), .B(wide[11]), .Y(parity[5]));
  XOR2x1_ASAP7_75t_R parity_6 (.A(wide[12]), .B(wide[13]), .Y(parity[6]));
  XOR2x1_ASAP7_75t_R parity_7 (.A(wide[14]), .B(wide[15]), .Y(parity[7]));
  XOR2x1_ASAP7_75t_R parity_8 (.A(wide[16]), .B(wide[17]), .Y(parity[8]));
  XOR2x1_ASAP7_75t_R parity_9 (.A(wide[18]), .B(wide[19]), .Y(parity[9]));
  XOR2x1_ASAP7_75t_R parity_10 (.A(wide[20]), .B(wide[21]), .Y(parity[10]));
  XOR2x1_ASAP7_75t_R parity_11 (.A(wide[22]), .B(wide[23]), .Y(parity[11]));
  XOR2x1_ASAP7_75t_R parity_12 (.A(parity[0]), .B(parity[1]), .Y(parity[12]));
  XOR2x1_ASAP7_75t_R parity_13 (.A(parity[2]), .B(parity[3]), .Y(parity[13]));
  XOR2x1_ASAP7_75t_R parity_14 (.A(parity[4]), .B(parity[5]), .Y(parity[14]));
  XOR2x1_ASAP7_75t_R parity_15 (.A(parity[6]), .B(parity[7]), .Y(parity[15]));
  XOR2x1_ASAP7_75t_R parity_16 (.A(parity[8]), .B(parity[9]), .Y(parity[16]));
  XOR2x1_ASAP7_75t_R parity_17 (.A(parity[10]), .B(parity[11]), .Y(parity[17]));
  XOR2x1_ASAP7_75t_R parity_18 (.A(parity[12]), .B(parity[13]), .Y(parity[18]));
  XOR2x1_ASAP7_75t_R parity_19 (.A(parity[14]), .B(parity[15]), .Y(parity[19]));
  XOR2x1_ASAP7_75t_R parity_20 (.A(parity[16]), .B(parity[17]), .Y(parity[20]));
  XOR2x1_ASAP7_75t_R parity_21 (.A(parity[18]), .B(parity[19]), .Y(parity[21]));
  XOR2x1_ASAP7_75t_R parity_22 (.A(parity[21]), .B(parity[20]), .Y(wide_enable));
  ICGx1_ASAP7_75t_R \u_wide.u_icg  (.CLK(clk), .ENA(wide_enable), .SE(scan_en), .GCLK(wide_clock));
  DFFHQNx1_ASAP7_75t_R \q_reg[4]  (.CLK(wide_clock), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \q_reg[5]  (.CLK(wide_clock), .D(d[5]), .QN(q[5]));
endmodule
