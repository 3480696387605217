// Missing row substitution
module row_cache_subst #(
  parameter PIXELS = 1
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [3:0]             request,
  input  wire [4*PIXELS*12-1:0] lane_luma_y,
  input  wire [4*PIXELS*11-1:0] lane_chroma_y,
  input  wire [31:0]            luma_complete,
  input  wire [15:0]            chroma_complete,
  input  wire [32*7-1:0]        luma_high,
  input  wire [16*7-1:0]        chroma_high,
  input  wire [11:0]            src_height,

  output reg  [3:0]             write,
  output reg                    write_pixel,
  output reg  [4:0]             luma_slot_top,
  output reg  [4:0]             luma_slot_bottom,
  output reg  [3:0]             chroma_slot_top,
  output reg  [3:0]             chroma_slot_bottom,
  output reg  [3:0]             zero,
  output reg  [3:0]             done,
  output reg                    repeat_pulse,
  output wire                   busy
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] PREP = 2'd1;
  localparam [1:0] PICK = 2'd2;

  localparam [0:0] LAST_PIXEL = (PIXELS == 2) ? 1'b1 : 1'b0;

  integer offset;
  integer pixel;

  reg [1:0]             state;
  reg [1:0]             lane;
  reg [1:0]             rotate;
  reg                   current;
  reg [PIXELS*12-1:0]   luma_y;
  reg [PIXELS*11-1:0]   chroma_y;
  reg [6*12-1:0]        luma_candidate;
  reg [5:0]             luma_inside;
  reg [6*11-1:0]        chroma_candidate;
  reg [5:0]             chroma_inside;
  reg [4:0]             pending;

  // Choose the next lane in rotation
  // A lane that has just been served still shows its request for one cycle,
  // so its done pulse masks it.
  reg [1:0] pick;
  reg [1:0] probe;
  reg       found;
  wire [3:0] waiting = request & ~done;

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

  wire start = (state == IDLE) & found & (pending < 5'd8);

  // Form the six candidate rows around the pixel
  reg [6*13-1:0] luma_row;
  reg [6*12-1:0] chroma_row;

  // Keep the pixel index inside the rows at one pixel a cycle, where the
  // index register holds 0 after reset but may power up at 1
  wire pixel_index = current & LAST_PIXEL;

  always @* begin
    for (offset = 0; offset < 6; offset = offset + 1) begin
      luma_row[offset*13 +: 13]   = {1'b0, luma_y[pixel_index*12 +: 12]} + offset[12:0] - 13'd2;
      chroma_row[offset*12 +: 12] = {1'b0, chroma_y[pixel_index*11 +: 11]} + offset[11:0] - 12'd2;
    end
  end

  reg [31:0] luma_select;
  reg [15:0] chroma_select;

  always @(posedge clk) begin
    if (state == PREP) begin
      for (offset = 0; offset < 6; offset = offset + 1) begin
        luma_candidate[offset*12 +: 12]   <= luma_row[offset*13 +: 12];
        chroma_candidate[offset*11 +: 11] <= chroma_row[offset*12 +: 11];
        luma_inside[offset]               <= ~luma_row[offset*13 + 12] & (luma_row[offset*13 +: 12] < src_height);
        chroma_inside[offset]             <= ~chroma_row[offset*12 + 11] & (chroma_row[offset*12 +: 11] < src_height[11:1]);
      end
      luma_select   <= 32'd1 << luma_row[4:0];
      chroma_select <= 16'd1 << chroma_row[3:0];
    end
  end

  // Look up which candidates are complete
  // The slot of the first candidate is decoded once, and each later
  // candidate uses that select turned by its offset.
  reg [5:0]  luma_ok;
  reg [5:0]  chroma_ok;
  reg [7:0]  luma_state;
  reg [7:0]  chroma_state;
  integer    slot;

  always @* begin
    for (offset = 0; offset < 6; offset = offset + 1) begin
      luma_state   = 8'd0;
      chroma_state = 8'd0;
      for (slot = 0; slot < 32; slot = slot + 1) begin
        luma_state = luma_state | ({8{luma_select[(slot + 32 - offset) % 32]}} & {luma_complete[slot], luma_high[slot*7 +: 7]});
      end
      for (slot = 0; slot < 16; slot = slot + 1) begin
        chroma_state = chroma_state | ({8{chroma_select[(slot + 16 - offset) % 16]}} & {chroma_complete[slot], chroma_high[slot*7 +: 7]});
      end
      luma_ok[offset]   = luma_inside[offset] & luma_state[7] & (luma_state[6:0] == luma_candidate[offset*12 + 5 +: 7]);
      chroma_ok[offset] = chroma_inside[offset] & chroma_state[7] & (chroma_state[6:0] == chroma_candidate[offset*11 + 4 +: 7]);
    end
  end

  // Take the nearest complete row, trying r, r-1, r+1, r-2, r+2
  reg [2:0] luma_top_pick;
  reg [2:0] luma_bottom_pick;
  reg [2:0] chroma_top_pick;
  reg [2:0] chroma_bottom_pick;
  reg [3:0] none;

  always @* begin
    luma_top_pick      = luma_ok[2] ? 3'd2 : luma_ok[1] ? 3'd1 : luma_ok[3] ? 3'd3 : luma_ok[0] ? 3'd0 : 3'd4;
    luma_bottom_pick   = luma_ok[3] ? 3'd3 : luma_ok[2] ? 3'd2 : luma_ok[4] ? 3'd4 : luma_ok[1] ? 3'd1 : 3'd5;
    chroma_top_pick    = chroma_ok[2] ? 3'd2 : chroma_ok[1] ? 3'd1 : chroma_ok[3] ? 3'd3 : chroma_ok[0] ? 3'd0 : 3'd4;
    chroma_bottom_pick = chroma_ok[3] ? 3'd3 : chroma_ok[2] ? 3'd2 : chroma_ok[4] ? 3'd4 : chroma_ok[1] ? 3'd1 : 3'd5;
    none[0] = ~|luma_ok[4:0];
    none[1] = ~|luma_ok[5:1];
    none[2] = ~|chroma_ok[4:0];
    none[3] = ~|chroma_ok[5:1];
  end

  // Count each substituted row of the request once
  reg [3:0] fresh;
  reg [2:0] substituted;

  always @* begin
    fresh = 4'b1111;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      if (pixel < current) begin
        if (luma_y[pixel*12 +: 12] == luma_candidate[2*12 +: 12] || luma_y[pixel*12 +: 12] + 12'd1 == luma_candidate[2*12 +: 12]) begin
          fresh[0] = 1'b0;
        end
        if (luma_y[pixel*12 +: 12] == luma_candidate[3*12 +: 12] || luma_y[pixel*12 +: 12] + 12'd1 == luma_candidate[3*12 +: 12]) begin
          fresh[1] = 1'b0;
        end
        if (chroma_y[pixel*11 +: 11] == chroma_candidate[2*11 +: 11] || chroma_y[pixel*11 +: 11] + 11'd1 == chroma_candidate[2*11 +: 11]) begin
          fresh[2] = 1'b0;
        end
        if (chroma_y[pixel*11 +: 11] == chroma_candidate[3*11 +: 11] || chroma_y[pixel*11 +: 11] + 11'd1 == chroma_candidate[3*11 +: 11]) begin
          fresh[3] = 1'b0;
        end
      end
    end
    substituted = {2'b00, fresh[0] & ~luma_ok[2]}
                + {2'b00, fresh[1] & ~luma_ok[3]}
                + {2'b00, fresh[2] & ~chroma_ok[2]}
                + {2'b00, fresh[3] & ~chroma_ok[3]};
  end

  // Step through the pixels of one request
  always @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      rotate  <= 2'd0;
      lane    <= 2'd0;
      current <= 1'b0;
      write   <= 4'd0;
      done    <= 4'd0;
    end else begin
      write <= 4'd0;
      done  <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            lane    <= pick;
            current <= 1'b0;
            state   <= PREP;
          end
        end
        PREP: begin
          state <= PICK;
        end
        default: begin
          write[lane] <= 1'b1;
          if (current == LAST_PIXEL) begin
            done[lane] <= 1'b1;
            rotate     <= lane + 2'd1;
            state      <= IDLE;
          end else begin
            current <= current + 1'b1;
            state   <= PREP;
          end
        end
      endcase
    end
  end

  // Latch the rows of the chosen lane
  always @(posedge clk) begin
    if (start) begin
      luma_y   <= lane_luma_y[pick*PIXELS*12 +: PIXELS*12];
      chroma_y <= lane_chroma_y[pick*PIXELS*11 +: PIXELS*11];
    end
  end

  // Register the chosen rows for the lane
  always @(posedge clk) begin
    if (state == PICK) begin
      write_pixel        <= current;
      luma_slot_top      <= luma_candidate[luma_top_pick*12 +: 5];
      luma_slot_bottom   <= luma_candidate[luma_bottom_pick*12 +: 5];
      chroma_slot_top    <= chroma_candidate[chroma_top_pick*11 +: 4];
      chroma_slot_bottom <= chroma_candidate[chroma_bottom_pick*11 +: 4];
      zero               <= none;
    end
  end

  // Drain the repeat count one row per cycle
  // Each pixel's count is registered before it is added, to keep the
  // lookup and the count in separate cycles.
  reg [2:0] counted;

  always @(posedge clk) begin
    if (!rst_n) begin
      counted      <= 3'd0;
      pending      <= 5'd0;
      repeat_pulse <= 1'b0;
    end else begin
      counted      <= (state == PICK) ? substituted : 3'd0;
      pending      <= pending + {2'b00, counted} - {4'd0, (pending != 5'd0)};
      repeat_pulse <= (pending != 5'd0);
    end
  end

  assign busy = (state != IDLE) | (counted != 3'd0) | (pending != 5'd0) | repeat_pulse | (|write) | (|done);

endmodule
