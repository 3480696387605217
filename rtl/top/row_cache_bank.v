// Bank port of the crossbar
module row_cache_bank (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   lane_grant,
  input  wire [4*8-1:0] lane_addr,
  input  wire         fill_grant,
  input  wire [7:0]   fill_addr,
  input  wire [127:0] write_data,

  output wire [127:0] read_data,
  output reg          read_valid,
  output reg  [1:0]   read_lane,
  output wire         active
);

  integer lane;

  // Select the address of the granted requester
  reg [7:0] next_addr;
  reg [1:0] next_lane;

  always @* begin
    next_addr = fill_grant ? fill_addr : 8'd0;
    next_lane = 2'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_grant[lane]) begin
        next_addr = next_addr | lane_addr[lane*8 +: 8];
        next_lane = next_lane | lane[1:0];
      end
    end
  end

  // Register the access in the pin channel
  reg       enable;
  reg       write;
  reg [7:0] address;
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
      address <= next_addr;
      lane_q  <= next_lane;
    end
  end

  lsr_bank u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Mark the read data for its lane
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enable & ~write;
    end
  end

  always @(posedge clk) begin
    if (enable) begin
      read_lane <= lane_q;
    end
  end

  assign active = enable | read_valid;

endmodule
