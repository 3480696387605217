// Scan shift checker
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter string NAME = "scan"
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int EXTRA_CYCLES = 300;

  int lengths [CHAINS];
  int inverters [CHAINS];
  int longest;
  int cycles;
  bit history [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Each stage of a chain inverts, because the scan flip-flop has only an
  // inverted output, so a chain of odd length returns its input inverted.
  // An inverter that layout put on the chain inverts once more.
  function automatic logic expected(int chain, int cycle);
    return history[chain][cycle - lengths[chain]] ^ (lengths[chain][0] ^ inverters[chain][0]);
  endfunction

  initial begin
    int seed;
    string sizes;

    scan_in = '0;

    // Read the chain lengths that stitching reported
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("%s: FAIL, no length given for chain %0d (+chain_length%0d=N)", NAME, chain, chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain_inverters%0d=%%d", chain), inverters[chain])) begin
        $display("%s: FAIL, no inverter count given for chain %0d (+chain_inverters%0d=N)", NAME, chain, chain);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      sizes = {sizes, $sformatf("%s%0d", chain ? ", " : "", lengths[chain])};
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 2 * longest + EXTRA_CYCLES;
    $display("%s: %0d chains of %s flip-flops, %0d shift cycles", NAME, CHAINS, sizes, cycles);

    // Drive a new bit into every chain ahead of each rising edge, and after
    // the edge compare what each chain gives out with the bit that went in
    // as many edges before as the chain is long
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = (cycle % 97 < 8) ? cycle[0] : 1'($urandom);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (mismatches[chain] < 5) begin
              $display("%s: chain %0d cycle %0d: out %b, %b expected", NAME, chain, cycle, scan_out[chain],
                expected(chain, cycle));
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("%s: %0d of %0d cycles", NAME, cycle, cycles);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%s: chain %0d, %0d flip-flops: %0d bits compared, %0d wrong", NAME, chain, lengths[chain],
          compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("%s: FAIL, %0d of %0d chains", NAME, failed, CHAINS);
        $fatal(1);
      end
      $display("%s: PASS, every chain shifted %0d or more bits through", NAME, EXTRA_CYCLES);
      $finish;
    end
  end

endmodule
