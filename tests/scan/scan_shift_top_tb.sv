// Scan shift through every top chain
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 16;

  // The tester drives the three clocks in phase at 200 MHz
  logic clock = 1'b0;

  always #2.5 clock = ~clock;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Test controls in shift, resets released, every functional input idle
  meaford_lsr dut (
    .core_clk    (clock),
    .noc_clk     (clock),
    .hclk        (clock),
    .core_rst_n  (1'b1),
    .noc_rst_n   (1'b1),
    .hrst_n      (1'b1),
    .tok_valid   (1'b0),
    .tok_data    ('0),
    .axi_arready (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .ahb_hsel    (1'b0),
    .ahb_htrans  ('0),
    .ahb_hwrite  (1'b0),
    .ahb_hsize   ('0),
    .ahb_haddr   ('0),
    .ahb_hwdata  ('0),
    .ahb_hready  (1'b1),
    .pose_valid  (1'b0),
    .pose_data   ('0),
    .tx0_afull   (1'b0),
    .tx1_afull   (1'b0),
    .tx2_afull   (1'b0),
    .tx3_afull   (1'b0),
    .tx4_afull   (1'b0),
    .tx5_afull   (1'b0),
    .tx6_afull   (1'b0),
    .tx7_afull   (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS), .NAME("scan top")) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
