// Reset loads that pass
module reset_load_good (
  input  wire       fast_clk,
  input  wire       slow_clk,
  input  wire       fast_rst_n,
  input  wire       slow_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       go,
  input  wire [7:0] data,
  output reg  [7:0] held,
  output reg        valid,
  output reg  [7:0] gated,
  output reg  [7:0] copy,
  output reg  [7:0] marked,
  output reg  [3:0] count
);

  wire fast_rst_fast_n;
  wire slow_rst_fast_n;
  wire slow_request;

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

  // Retime the crossing reset before it qualifies a load
  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_slow_request (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (~slow_rst_fast_n),
    .q     (slow_request)
  );

  always @(posedge fast_clk) begin
    if (go & ~slow_request) begin
      held <= data;
    end
  end

  // Load on the reset that clears the register
  always @(posedge fast_clk) begin
    if (!fast_rst_fast_n) begin
      valid <= 1'b0;
    end else if (go) begin
      valid <= 1'b1;
    end
  end

  // Hold the gate open in reset
  wire gclk;
  reg  busy;

  always @(posedge fast_clk) begin
    busy <= go | ~fast_rst_fast_n;
  end

  lsr_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (!fast_rst_fast_n) begin
      gated <= 8'd0;
    end else if (go) begin
      gated <= data;
    end
  end

  // Reload from untorn state at every edge of the reset
  always @(posedge fast_clk) begin
    copy <= data;
  end

  always @(posedge fast_clk) begin
    if (!slow_rst_fast_n) begin
      marked <= copy;
    end else if (go) begin
      marked <= data;
    end
  end

  // Clear on the retimed reset, or on the pin's in test mode
  wire slow_retimed_n = test_mode ? slow_rst_fast_n : ~slow_request;

  always @(posedge fast_clk) begin
    if (!slow_retimed_n) begin
      count <= 4'd0;
    end else if (go) begin
      count <= count + 4'd1;
    end
  end

endmodule
