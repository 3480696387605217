// Crossbar bank arbiter
module xbar_grant (
  input  wire            clk,
  input  wire            rst_n,

  input  wire [3:0]      eligible,
  input  wire [4*24-1:0] want,
  input  wire [3:0]      busy,
  input  wire [3:0]      last,

  input  wire            fill_valid,
  input  wire [23:0]     fill_select,
  input  wire            fill_urgent,
  input  wire            active,

  output reg  [3:0]      grant,
  output wire            fill_grant,
  output reg  [1:0]      head
);

  integer lane;
  integer other;
  integer start;
  integer rank;
  integer earlier;

  // Find every pair of lanes that share a bank, and the lanes on the fill bank
  // A lane's bank requests count only while it is eligible, which every use
  // below checks.
  reg [3:0] clash [0:3];
  reg [3:0] on_fill;

  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (other = 0; other < 4; other = other + 1) begin
        clash[lane][other] = |(want[lane*24 +: 24] & want[other*24 +: 24]);
      end
      on_fill[lane] = |(want[lane*24 +: 24] & fill_select);
    end
  end

  // Grant whole parts in priority order from each possible head lane
  // An urgent fill word keeps every lane off its bank for that cycle, the
  // head lane included, so that the fill writer cannot be starved. The four
  // orders are resolved side by side and the registered head picks one.
  wire [3:0] open_lane = eligible & ~({4{fill_valid & fill_urgent}} & on_fill);

  reg [3:0] order_grant [0:3];
  reg       clear;

  always @* begin
    for (start = 0; start < 4; start = start + 1) begin
      order_grant[start] = 4'd0;
      for (rank = 0; rank < 4; rank = rank + 1) begin
        lane  = (start + rank) % 4;
        clear = open_lane[lane];
        for (earlier = 0; earlier < rank; earlier = earlier + 1) begin
          other = (start + earlier) % 4;
          clear = clear & ~(order_grant[start][other] & clash[lane][other]);
        end
        order_grant[start][lane] = clear;
      end
    end
    grant = order_grant[head];
  end

  // Let the fill writer use a bank that no granted lane and not the head lane needs
  wire lane_on_fill = (on_fill[head] & eligible[head]) | (|(grant & on_fill));

  assign fill_grant = fill_valid & (fill_urgent | ~lane_on_fill);

  // Move the head on once its request is served or it has none
  // The head steps only in a cycle in which the cache is active. A gate can
  // stay open for one cycle after the work ends, and a step there would
  // change the priority order that the next requests meet.
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
    end else if (active && (!busy[head] || (grant[head] && last[head]))) begin
      head <= head + 2'd1;
    end
  end

endmodule
