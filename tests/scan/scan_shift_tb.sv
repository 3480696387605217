// Scan shift through every lane chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA_CYCLES = 300;

  // Shift clock at 200 MHz
  logic core_clk = 1'b0;

  always #2.5 core_clk = ~core_clk;

  logic [CHAINS-1:0] scan_in = '0;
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

  int lengths [CHAINS];
  int longest;
  int cycles;
  bit history [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Each stage of a chain inverts, because the scan flip-flop has only an
  // inverted output, so a chain of odd length returns its input inverted
  function automatic logic expected(int chain, int cycle);
    return history[chain][cycle - lengths[chain]] ^ lengths[chain][0];
  endfunction

  initial begin
    int seed;

    // Read the chain lengths that stitching reported
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan: FAIL, no length given for chain %0d (+chain_length%0d=N)", chain, chain);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 2 * longest + EXTRA_CYCLES;
    $display("scan: %0d chains of %0d, %0d, %0d and %0d flip-flops, %0d shift cycles",
      CHAINS, lengths[0], lengths[1], lengths[2], lengths[3], cycles);

    // Drive a new bit into every chain ahead of each rising edge, and after
    // the edge compare what each chain gives out with the bit that went in
    // as many edges before as the chain is long
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = (cycle % 97 < 8) ? cycle[0] : 1'($urandom);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (mismatches[chain] < 5) begin
              $display("scan: chain %0d cycle %0d: out %b, %b expected", chain, cycle, scan_out[chain],
                expected(chain, cycle));
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan: %0d of %0d cycles", cycle, cycles);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d, %0d flip-flops: %0d bits compared, %0d wrong", chain, lengths[chain],
          compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("scan: PASS, every chain shifted %0d or more bits through", EXTRA_CYCLES);
      $finish;
    end
  end

endmodule
