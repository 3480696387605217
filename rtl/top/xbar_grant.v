// Crossbar bank arbiter
module xbar_grant (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   eligible,
  input  wire [4*24-1:0] want,
  input  wire [3:0]   busy,
  input  wire [3:0]   last,

  input  wire         fill_valid,
  input  wire [4:0]   fill_bank,
  input  wire         fill_urgent,

  output reg  [3:0]   grant,
  output wire         fill_grant,
  output reg  [1:0]   head
);

  integer rank;
  integer lane;
  integer other;

  reg [23:0] lane_want;

  // Find every pair of lanes that share a bank
  reg [3:0] clash [0:3];

  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (other = 0; other < 4; other = other + 1) begin
        clash[lane][other] = |(want[lane*24 +: 24] & want[other*24 +: 24]);
      end
    end
  end

  // Grant whole parts in priority order from the head lane
  // An urgent fill word keeps every lane off its bank for that cycle, the
  // head lane included, so that the fill writer cannot be starved.
  reg [3:0] fill_block;
  reg       clear;

  always @* begin
    grant = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_want        = want[lane*24 +: 24];
      fill_block[lane] = fill_valid & fill_urgent & lane_want[fill_bank];
    end
    for (rank = 0; rank < 4; rank = rank + 1) begin
      lane  = {30'd0, head + rank[1:0]};
      clear = eligible[lane] & ~fill_block[lane];
      for (other = 0; other < 4; other = other + 1) begin
        clear = clear & ~(grant[other] & clash[lane][other]);
      end
      grant[lane] = clear;
    end
  end

  // Let the fill writer use a bank that no granted lane and no head lane needs
  reg        lane_on_fill;
  reg [23:0] user_want;
  integer    user;

  always @* begin
    user_want    = want[head*24 +: 24];
    lane_on_fill = user_want[fill_bank];
    for (user = 0; user < 4; user = user + 1) begin
      user_want    = want[user*24 +: 24];
      lane_on_fill = lane_on_fill | (grant[user] & user_want[fill_bank]);
    end
  end

  assign fill_grant = fill_valid & (fill_urgent | ~lane_on_fill);

  // Move the head on once its request is served or it has none
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
    end else if (!busy[head] || (grant[head] && last[head])) begin
      head <= head + 2'd1;
    end
  end

endmodule
