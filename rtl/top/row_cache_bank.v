// Bank port of the crossbar
module row_cache_bank (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [3:0]    lane_grant,
  input  wire [4*10-1:0] lane_addr,
  input  wire          fill_grant,
  input  wire [7:0]    fill_addr,
  input  wire [127:0]  write_data,

  output reg  [31:0]   read_data,
  output reg           read_valid,
  output reg  [1:0]    read_lane,
  output reg           read_odd,
  output wire          active
);

  integer lane;

  // Select the address and quarter of the granted requester
  reg [9:0] next_addr;
  reg [1:0] next_lane;

  always @* begin
    next_addr = fill_grant ? {fill_addr, 2'd0} : 10'd0;
    next_lane = 2'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_grant[lane]) begin
        next_addr = next_addr | lane_addr[lane*10 +: 10];
        next_lane = next_lane | lane[1:0];
      end
    end
  end

  // Register the access in the pin channel
  reg       enable;
  reg       write;
  reg [7:0] address;
  reg [1:0] quarter;
  reg [1:0] lane_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= fill_grant | (|lane_grant);
      write  <= fill_grant;
    end
  end

  always @(posedge clk) begin
    if (fill_grant || lane_grant != 4'd0) begin
      address <= next_addr[9:2];
      quarter <= next_addr[1:0];
      lane_q  <= next_lane;
    end
  end

  wire [127:0] word;

  lsr_bank u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (word)
  );

  // Mark the read data for its lane
  reg [1:0] read_quarter;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enable & ~write;
    end
  end

  always @(posedge clk) begin
    if (enable) begin
      read_lane    <= lane_q;
      read_quarter <= quarter;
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
    read_odd = read_quarter[0];
  end

  assign active = enable | read_valid;

endmodule
