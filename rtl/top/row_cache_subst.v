// Missing row substitution
module row_cache_subst #(
  parameter PIXELS = 1
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [3:0]             request,
  input  wire [4*PIXELS*12-1:0] lane_luma_y,
  input  wire [4*PIXELS*11-1:0] lane_chroma_y,
  input  wire [4*PIXELS+7:0]    lane_count,
  input  wire [31:0]            luma_complete,
  input  wire [15:0]            chroma_complete,
  input  wire [32*7-1:0]        luma_high,
  input  wire [16*7-1:0]        chroma_high,
  input  wire [11:0]            src_height,

  output reg  [3:0]             write,
  output reg  [PIXELS*5-1:0]    luma_slot_top,
  output reg  [PIXELS*5-1:0]    luma_slot_bottom,
  output reg  [PIXELS*4-1:0]    chroma_slot_top,
  output reg  [PIXELS*4-1:0]    chroma_slot_bottom,
  output reg  [PIXELS*4-1:0]    zero,
  output reg  [PIXELS+1:0]      count,
  output reg                    moved,
  output reg  [5:0]             repeat_rows,
  output wire                   busy
);

  // A request counts at most 4*P rows
  localparam COUNT = PIXELS + 2;

  integer offset;
  integer pixel;
  integer other;
  integer lane;
  integer slot;

  // Mark the lanes already in the pipeline
  // A lane that has just been served still shows its request for one cycle,
  // so its write pulse masks it as well.
  reg        prep_valid;
  reg [1:0]  prep_lane;
  reg        pick_valid;
  reg [1:0]  pick_lane;
  reg [1:0]  rotate;

  wire [3:0] prep_mark = prep_valid ? 4'd1 << prep_lane : 4'd0;
  wire [3:0] pick_mark = pick_valid ? 4'd1 << pick_lane : 4'd0;
  wire [3:0] in_flight = prep_mark | pick_mark | write;
  wire [3:0] waiting   = request & ~in_flight;

  // Choose the next lane in rotation
  reg [1:0] pick;
  reg [1:0] probe;
  reg       found;

  always @* begin
    pick  = rotate;
    found = 1'b0;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      probe = rotate + offset[1:0];
      if (waiting[probe]) begin
        pick  = probe;
        found = 1'b1;
      end
    end
  end

  wire start = found;

  // Take the rows of the chosen lane
  reg [PIXELS*12-1:0] luma_y;
  reg [PIXELS*11-1:0] chroma_y;

  always @(posedge clk) begin
    if (start) begin
      luma_y   <= lane_luma_y[pick*PIXELS*12 +: PIXELS*12];
      chroma_y <= lane_chroma_y[pick*PIXELS*11 +: PIXELS*11];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      pick_valid <= 1'b0;
      rotate     <= 2'd0;
    end else begin
      prep_valid <= start;
      pick_valid <= prep_valid;
      if (start) begin
        rotate <= pick + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      prep_lane <= pick;
    end
    if (prep_valid) begin
      pick_lane <= prep_lane;
    end
  end

  // Form the six candidate rows around each pixel
  reg [PIXELS*6*13-1:0] luma_row;
  reg [PIXELS*6*12-1:0] chroma_row;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      for (offset = 0; offset < 6; offset = offset + 1) begin
        luma_row[(pixel*6 + offset)*13 +: 13]   = {1'b0, luma_y[pixel*12 +: 12]} + offset[12:0] - 13'd2;
        chroma_row[(pixel*6 + offset)*12 +: 12] = {1'b0, chroma_y[pixel*11 +: 11]} + offset[11:0] - 12'd2;
      end
    end
  end

  reg [PIXELS*6*12-1:0] luma_candidate;
  reg [PIXELS*6-1:0]    luma_inside;
  reg [PIXELS*6*11-1:0] chroma_candidate;
  reg [PIXELS*6-1:0]    chroma_inside;
  reg [PIXELS*32-1:0]   luma_select;
  reg [PIXELS*16-1:0]   chroma_select;

  always @(posedge clk) begin
    if (prep_valid) begin
      for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
        for (offset = 0; offset < 6; offset = offset + 1) begin
          luma_candidate[(pixel*6 + offset)*12 +: 12]   <= luma_row[(pixel*6 + offset)*13 +: 12];
          chroma_candidate[(pixel*6 + offset)*11 +: 11] <= chroma_row[(pixel*6 + offset)*12 +: 11];
          luma_inside[pixel*6 + offset]                 <= ~luma_row[(pixel*6 + offset)*13 + 12]
                                                         & (luma_row[(pixel*6 + offset)*13 +: 12] < src_height);
          chroma_inside[pixel*6 + offset]               <= ~chroma_row[(pixel*6 + offset)*12 + 11]
                                                         & (chroma_row[(pixel*6 + offset)*12 +: 11] < src_height[11:1]);
        end
        luma_select[pixel*32 +: 32]   <= 32'd1 << luma_row[pixel*6*13 +: 5];
        chroma_select[pixel*16 +: 16] <= 16'd1 << chroma_row[pixel*6*12 +: 4];
      end
    end
  end

  // Look up which candidates are complete
  // The slot of the first candidate is decoded once, and each later
  // candidate uses that select turned by its offset.
  reg [PIXELS*6-1:0] luma_ok;
  reg [PIXELS*6-1:0] chroma_ok;
  reg [7:0]          luma_state;
  reg [7:0]          chroma_state;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      for (offset = 0; offset < 6; offset = offset + 1) begin
        luma_state   = 8'd0;
        chroma_state = 8'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
          luma_state = luma_state | ({8{luma_select[pixel*32 + (slot + 32 - offset) % 32]}}
                                     & {luma_complete[slot], luma_high[slot*7 +: 7]});
        end
        for (slot = 0; slot < 16; slot = slot + 1) begin
          chroma_state = chroma_state | ({8{chroma_select[pixel*16 + (slot + 16 - offset) % 16]}}
                                         & {chroma_complete[slot], chroma_high[slot*7 +: 7]});
        end
        luma_ok[pixel*6 + offset]   = luma_inside[pixel*6 + offset] & luma_state[7]
                                    & (luma_state[6:0] == luma_candidate[(pixel*6 + offset)*12 + 5 +: 7]);
        chroma_ok[pixel*6 + offset] = chroma_inside[pixel*6 + offset] & chroma_state[7]
                                    & (chroma_state[6:0] == chroma_candidate[(pixel*6 + offset)*11 + 4 +: 7]);
      end
    end
  end

  // Take the nearest complete row, trying r, r-1, r+1, r-2, r+2
  reg [2:0]          luma_top_pick;
  reg [2:0]          luma_bottom_pick;
  reg [2:0]          chroma_top_pick;
  reg [2:0]          chroma_bottom_pick;
  reg [5:0]          luma_near;
  reg [5:0]          chroma_near;
  reg [PIXELS*5-1:0] luma_top_slots;
  reg [PIXELS*5-1:0] luma_bottom_slots;
  reg [PIXELS*4-1:0] chroma_top_slots;
  reg [PIXELS*4-1:0] chroma_bottom_slots;
  reg [PIXELS*4-1:0] none;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      luma_near   = luma_ok[pixel*6 +: 6];
      chroma_near = chroma_ok[pixel*6 +: 6];
      luma_top_pick      = luma_near[2] ? 3'd2 : luma_near[1] ? 3'd1 : luma_near[3] ? 3'd3 : luma_near[0] ? 3'd0 : 3'd4;
      luma_bottom_pick   = luma_near[3] ? 3'd3 : luma_near[2] ? 3'd2 : luma_near[4] ? 3'd4 : luma_near[1] ? 3'd1 : 3'd5;
      chroma_top_pick    = chroma_near[2] ? 3'd2 : chroma_near[1] ? 3'd1 : chroma_near[3] ? 3'd3 : chroma_near[0] ? 3'd0 : 3'd4;
      chroma_bottom_pick = chroma_near[3] ? 3'd3 : chroma_near[2] ? 3'd2 : chroma_near[4] ? 3'd4 : chroma_near[1] ? 3'd1 : 3'd5;
      luma_top_slots[pixel*5 +: 5]      = luma_candidate[(pixel*6 + luma_top_pick)*12 +: 5];
      luma_bottom_slots[pixel*5 +: 5]   = luma_candidate[(pixel*6 + luma_bottom_pick)*12 +: 5];
      chroma_top_slots[pixel*4 +: 4]    = chroma_candidate[(pixel*6 + chroma_top_pick)*11 +: 4];
      chroma_bottom_slots[pixel*4 +: 4] = chroma_candidate[(pixel*6 + chroma_bottom_pick)*11 +: 4];
      none[pixel*4 + 0] = ~|luma_near[4:0];
      none[pixel*4 + 1] = ~|luma_near[5:1];
      none[pixel*4 + 2] = ~|chroma_near[4:0];
      none[pixel*4 + 3] = ~|chroma_near[5:1];
    end
  end

  // Count each substituted row of the request once
  // A row that an earlier pixel of the request also reads is not counted
  // again.
  reg [3:0]       fresh;
  reg [COUNT-1:0] substituted;

  always @* begin
    substituted = {COUNT{1'b0}};
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      fresh = 4'b1111;
      for (other = 0; other < pixel; other = other + 1) begin
        if (luma_candidate[(pixel*6 + 2)*12 +: 12] == luma_candidate[(other*6 + 2)*12 +: 12]
            || luma_candidate[(pixel*6 + 2)*12 +: 12] == luma_candidate[(other*6 + 3)*12 +: 12]) begin
          fresh[0] = 1'b0;
        end
        if (luma_candidate[(pixel*6 + 3)*12 +: 12] == luma_candidate[(other*6 + 2)*12 +: 12]
            || luma_candidate[(pixel*6 + 3)*12 +: 12] == luma_candidate[(other*6 + 3)*12 +: 12]) begin
          fresh[1] = 1'b0;
        end
        if (chroma_candidate[(pixel*6 + 2)*11 +: 11] == chroma_candidate[(other*6 + 2)*11 +: 11]
            || chroma_candidate[(pixel*6 + 2)*11 +: 11] == chroma_candidate[(other*6 + 3)*11 +: 11]) begin
          fresh[2] = 1'b0;
        end
        if (chroma_candidate[(pixel*6 + 3)*11 +: 11] == chroma_candidate[(other*6 + 2)*11 +: 11]
            || chroma_candidate[(pixel*6 + 3)*11 +: 11] == chroma_candidate[(other*6 + 3)*11 +: 11]) begin
          fresh[3] = 1'b0;
        end
      end
      substituted = substituted
                  + {{COUNT-1{1'b0}}, fresh[0] & ~luma_ok[pixel*6 + 2]}
                  + {{COUNT-1{1'b0}}, fresh[1] & ~luma_ok[pixel*6 + 3]}
                  + {{COUNT-1{1'b0}}, fresh[2] & ~chroma_ok[pixel*6 + 2]}
                  + {{COUNT-1{1'b0}}, fresh[3] & ~chroma_ok[pixel*6 + 3]};
    end
  end

  // Register the chosen rows of every pixel for the lane
  always @(posedge clk) begin
    if (!rst_n) begin
      write <= 4'd0;
    end else begin
      write <= pick_mark;
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      luma_slot_top      <= luma_top_slots;
      luma_slot_bottom   <= luma_bottom_slots;
      chroma_slot_top    <= chroma_top_slots;
      chroma_slot_bottom <= chroma_bottom_slots;
      zero               <= none;
      count              <= substituted;
    end
  end

  // Flag every change of the ring's complete rows
  // A lane reuses its last substitution only while no slot has changed
  // since it was looked up. The source height is left out, because it
  // changes only with a frame start, which clears every ok bit, and a
  // lookup in a ring without a complete row does not depend on it.
  reg [31:0] luma_seen;
  reg [15:0] chroma_seen;

  wire change = (luma_complete != luma_seen) | (chroma_complete != chroma_seen);

  always @(posedge clk) begin
    luma_seen   <= luma_complete;
    chroma_seen <= chroma_complete;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= change;
    end
  end

  // Count the substituted rows of each cycle
  // The count of a lookup is registered before it is summed with the
  // lanes' reuses, to keep the lookup and the sum in separate cycles.
  reg [COUNT-1:0] looked_up;
  reg [5:0]       sum;

  always @* begin
    sum = {{(6-COUNT){1'b0}}, looked_up};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      sum = sum + {{(6-COUNT){1'b0}}, lane_count[lane*COUNT +: COUNT]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      looked_up   <= {COUNT{1'b0}};
      repeat_rows <= 6'd0;
    end else begin
      looked_up   <= pick_valid ? substituted : {COUNT{1'b0}};
      repeat_rows <= sum;
    end
  end

  assign busy = prep_valid | pick_valid | (|write) | (looked_up != {COUNT{1'b0}}) | (|repeat_rows) | change | moved;

endmodule
