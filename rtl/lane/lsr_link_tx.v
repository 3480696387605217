// Forwarded-clock link transmitter
module lsr_link_tx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        stop,

  input  wire        fifo_empty,
  input  wire [29:0] fifo_data,
  input  wire        fifo_mark,
  output wire        fifo_pop,

  output reg         tx_clk,
  output reg  [14:0] tx_data,
  output reg         tx_valid,
  input  wire        tx_afull
);

  reg [1:0]  phase;
  reg        clock_on;
  reg [14:0] next_data;
  reg        next_valid;
  reg [14:0] low_half;
  reg        low_mark;
  wire       afull;

  // Synchronize the almost-full flag
  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_afull_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_afull),
    .q     (afull)
  );

  // Count the four core cycles of a link period
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Take a pixel on the falling edge of tx_clk
  assign fifo_pop = (phase == 2'd1) & ~fifo_empty & ~afull & ~stop;

  // Let the clock run or stop only at its falling edge, so a high phase is never cut short
  always @(posedge clk) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
    end else if (phase == 2'd1) begin
      clock_on <= ~stop;
    end
  end

  // Stage each half on a tx_clk edge
  always @(posedge clk) begin
    if (!rst_n) begin
      next_data  <= 15'd0;
      next_valid <= 1'b0;
      low_half   <= 15'd0;
      low_mark   <= 1'b0;
    end else if (phase == 2'd1) begin
      next_data  <= fifo_pop ? fifo_data[29:15] : 15'd0;
      next_valid <= fifo_pop;
      low_half   <= fifo_pop ? fifo_data[14:0] : 15'd0;
      low_mark   <= fifo_pop & fifo_mark;
    end else if (phase == 2'd3) begin
      next_data  <= low_half;
      next_valid <= low_mark;
    end
  end

  // Drive the pins, tx_clk high in phases 0 and 1 and the halves one cycle behind the staging registers.
  // These flops load on every cycle and have no enable, so synthesis puts no clock gate in front of them.
  always @(posedge clk) begin
    if (!rst_n) begin
      tx_clk   <= 1'b0;
      tx_data  <= 15'd0;
      tx_valid <= 1'b0;
    end else begin
      tx_clk   <= clock_on & (phase[1] == phase[0]);
      tx_data  <= next_data;
      tx_valid <= next_valid;
    end
  end

endmodule
