// Reset loads in the own domain alone
module reset_load_own (
  input  wire       fast_clk,
  input  wire       slow_clk,
  input  wire       fast_rst_n,
  input  wire       slow_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       go,
  input  wire [1:0] address,
  input  wire [7:0] data,
  output reg  [7:0] captured,
  output reg  [7:0] gated,
  output reg  [7:0] sampled,
  output wire [7:0] stored
);

  wire fast_rst_fast_n;
  wire slow_rst_slow_n;

  lsr_reset_sync u_fast_rst_fast (
    .clk       (fast_clk),
    .rst_in_n  (fast_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fast_rst_fast_n)
  );

  lsr_reset_sync u_slow_rst_slow (
    .clk       (slow_clk),
    .rst_in_n  (slow_rst_n),
    .test_mode (test_mode),
    .rst_out_n (slow_rst_slow_n)
  );

  // Own reset in the load of a register without reset
  always @(posedge fast_clk) begin
    if (go & fast_rst_fast_n) begin
      captured <= data;
    end
  end

  // Gate closed by the own reset
  wire gclk;

  lsr_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (go & fast_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated <= data;
  end

  // Same in the slow domain
  always @(posedge slow_clk) begin
    if (go & slow_rst_slow_n) begin
      sampled <= data;
    end
  end

  // Array written on the own reset
  reg [7:0] table_mem [0:3];

  always @(posedge fast_clk) begin
    if (go & fast_rst_fast_n) begin
      table_mem[address] <= data;
    end
  end

  assign stored = table_mem[address];

endmodule
