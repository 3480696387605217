// Bank port of the crossbar
module row_cache_bank (
  input  wire            clk,
  input  wire            rst_n,

  input  wire [3:0]      lane_grant,
  input  wire [3:0]      lane_odd,
  input  wire [4*10-1:0] lane_even_addr,
  input  wire [4*10-1:0] lane_odd_addr,
  input  wire            fill_grant,
  input  wire [7:0]      fill_addr,
  input  wire [127:0]    write_data,

  output reg  [31:0]     read_data,
  output reg  [3:0]      granted,
  output reg             granted_odd
);

  integer lane;

  // Register the grant of this bank
  // Only the grant is registered at the end of arbitration. The addresses
  // come from the registers that hold the granted parts, and the bank's own
  // input latches take them at the next edge, so the wire from the arbiter
  // to the bank's pins is driven from flip-flops.
  reg filled;

  always @(posedge clk) begin
    if (!rst_n) begin
      granted <= 4'd0;
      filled  <= 1'b0;
    end else begin
      granted <= lane_grant;
      filled  <= fill_grant;
    end
  end

  always @(posedge clk) begin
    granted_odd <= |(lane_grant & lane_odd);
  end

  // Select the address and quarter of the granted requester
  reg [9:0] next_addr;

  always @* begin
    next_addr = filled ? {fill_addr, 2'd0} : 10'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (granted[lane]) begin
        next_addr = next_addr | (granted_odd ? lane_odd_addr[lane*10 +: 10] : lane_even_addr[lane*10 +: 10]);
      end
    end
  end

  wire enable = filled | (|granted);

  wire [127:0] word;

  lsr_bank u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (filled),
    .address    (next_addr[9:2]),
    .write_data (write_data),
    .read_data  (word)
  );

  // Keep the quarter of the read data
  reg [1:0] read_quarter;

  always @(posedge clk) begin
    if (enable) begin
      read_quarter <= next_addr[1:0];
    end
  end

  // Pass on only the quarter that the lane reads
  // Every lane then needs 32 bits, not a whole word, from each bank.
  always @* begin
    case (read_quarter)
      2'd0:    read_data = word[31:0];
      2'd1:    read_data = word[63:32];
      2'd2:    read_data = word[95:64];
      default: read_data = word[127:96];
    endcase
  end

endmodule
