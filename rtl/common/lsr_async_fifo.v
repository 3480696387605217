// Asynchronous FIFO
module lsr_async_fifo #(
  parameter WIDTH      = 32,
  parameter DEPTH_LOG2 = 2
) (
  input  wire                  wr_clk,
  input  wire                  wr_sync_clk,
  input  wire                  wr_rst_n,
  input  wire                  wr_push,
  input  wire [WIDTH-1:0]      wr_data,
  output wire [DEPTH_LOG2:0]   wr_level,

  input  wire                  rd_clk,
  input  wire                  rd_sync_clk,
  input  wire                  rd_rst_n,
  input  wire                  rd_pop,
  output wire [WIDTH-1:0]      rd_data,
  output wire                  rd_empty
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg  [WIDTH-1:0]    storage [0:DEPTH-1];
  reg  [DEPTH_LOG2:0] wr_bin;
  reg  [DEPTH_LOG2:0] wr_gray;
  reg  [DEPTH_LOG2:0] rd_bin;
  reg  [DEPTH_LOG2:0] rd_gray;
  wire [DEPTH_LOG2:0] rd_gray_at_wr;
  wire [DEPTH_LOG2:0] wr_gray_at_rd;
  reg  [DEPTH_LOG2:0] rd_bin_at_wr;

  integer i;

  // Write side
  wire [DEPTH_LOG2:0] wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, wr_push};

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= {(DEPTH_LOG2+1){1'b0}};
      wr_gray <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= (wr_bin_next >> 1) ^ wr_bin_next;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Convert the read pointer back to binary
  always @* begin
    rd_bin_at_wr[DEPTH_LOG2] = rd_gray_at_wr[DEPTH_LOG2];
    for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1) begin
      rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_at_wr[i];
    end
  end

  // The level counts entries before this cycle's push
  assign wr_level = wr_bin - rd_bin_at_wr;

  // Read side
  wire [DEPTH_LOG2:0] rd_bin_next = rd_bin + {{DEPTH_LOG2{1'b0}}, rd_pop};

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= {(DEPTH_LOG2+1){1'b0}};
      rd_gray <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= (rd_bin_next >> 1) ^ rd_bin_next;
    end
  end

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

  // Pointer synchronizers
  // Each runs on its side's free clock, so that the other side's pointer is
  // seen while that side's own clock is gated off.
  lsr_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_to_rd (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  lsr_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_to_wr (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

endmodule
