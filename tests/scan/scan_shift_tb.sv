// Scan shift through every lane chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  // Shift clock at 200 MHz
  logic core_clk = 1'b0;

  always #2.5 core_clk = ~core_clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Test controls in shift, every functional input idle
  lsr_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_lane_x0    ('0),
    .ctl_src_width  ('0),
    .ctl_src_height ('0),
    .ctl_out_rows   ('0),
    .ctl_frame_go   (1'b0),
    .tile_rsp_valid (1'b0),
    .tile_rsp_x     ('0),
    .tile_rsp_y     ('0),
    .tile_rsp_w     ('0),
    .tile_rsp_coef  ('0),
    .tex_credit     (1'b0),
    .tex_quad_valid (1'b0),
    .tex_quad_luma  ('0),
    .tex_quad_cb    ('0),
    .tex_quad_cr    ('0),
    .tx_afull       (1'b0)
  );

  scan_shift_check #(.CHAINS(CHAINS), .NAME("scan lane")) check (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
