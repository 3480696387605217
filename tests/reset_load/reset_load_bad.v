// Reset loads that fail
module reset_load_bad (
  input  wire       fast_clk,
  input  wire       slow_clk,
  input  wire       fast_rst_n,
  input  wire       slow_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       go,
  input  wire [1:0] address,
  input  wire [7:0] data,
  output reg  [7:0] crossing,
  output reg        waiting,
  output reg  [7:0] gated,
  output reg  [7:0] raw,
  output wire [7:0] stored
);

  wire fast_rst_fast_n;
  wire slow_rst_fast_n;

  lsr_reset_sync u_fast_rst_fast (
    .clk       (fast_clk),
    .rst_in_n  (fast_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fast_rst_fast_n)
  );

  lsr_reset_sync u_slow_rst_fast (
    .clk       (fast_clk),
    .rst_in_n  (slow_rst_n),
    .test_mode (test_mode),
    .rst_out_n (slow_rst_fast_n)
  );

  // Crossing reset in the load of a register without reset
  always @(posedge fast_clk) begin
    if (go & slow_rst_fast_n) begin
      crossing <= data;
    end
  end

  // Cleared by the own reset, loaded on the crossing one
  always @(posedge fast_clk) begin
    if (!fast_rst_fast_n) begin
      waiting <= 1'b0;
    end else if (go & slow_rst_fast_n) begin
      waiting <= 1'b1;
    end
  end

  // Gate closed by the crossing reset
  wire gclk;

  lsr_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (go & slow_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated <= data;
  end

  // Raw pin in a load
  always @(posedge fast_clk) begin
    if (go & slow_rst_n) begin
      raw <= data;
    end
  end

  // Array written on the crossing reset
  reg [7:0] table_mem [0:3];

  always @(posedge fast_clk) begin
    if (go & slow_rst_fast_n) begin
      table_mem[address] <= data;
    end
  end

  assign stored = table_mem[address];

endmodule
