// Texel request planner
module row_cache_plan #(
  parameter PIXELS = 2
) (
  input  wire [PIXELS*11-1:0]             luma_x,
  input  wire [PIXELS*10-1:0]             chroma_x,
  input  wire [PIXELS*12-1:0]             row_luma_top,
  input  wire [PIXELS*12-1:0]             row_luma_bottom,
  input  wire [PIXELS*11-1:0]             row_chroma_top,
  input  wire [PIXELS*11-1:0]             row_chroma_bottom,
  input  wire [PIXELS*4-1:0]              row_zero,
  input  wire [PIXELS*8-1:0]              served,
  input  wire [24*9-1:0]                  tag,
  input  wire [8*9-1:0]                   prev_tag,
  input  wire [31:0]                      luma_complete,
  input  wire [15:0]                      chroma_complete,
  input  wire [32*7-1:0]                  luma_high,
  input  wire [16*7-1:0]                  chroma_high,

  output wire [PIXELS*8-1:0]              need_exist,
  output wire [PIXELS*8-1:0]              need_zero,
  output wire [PIXELS*8*3-1:0]            need_role,
  output wire [PIXELS*8*2-1:0]            need_region,
  output wire [PIXELS*8*8-1:0]            need_addr,
  output wire [PIXELS*8-1:0]              need_hit,
  output wire [PIXELS*8*PIXELS*8-1:0]     same_role,
  output wire [PIXELS*8*PIXELS*8-1:0]     same_bank,
  output wire [PIXELS*8*PIXELS*8-1:0]     same_word,
  output wire                             resident,

  output wire [11:0]                      part_region,
  output wire [47:0]                      part_addr,
  output wire [23:0]                      part_want,
  output wire [PIXELS*8-1:0]              part_fetch,
  output wire [PIXELS*8-1:0]              part_capture,
  output wire [PIXELS*8-1:0]              part_prev
);

  localparam NEEDS = PIXELS * 8;

  wire [5:0] part_read;

  genvar pixel;
  genvar quarter;
  genvar other;
  genvar role;
  genvar bank;

  // Unpack the tags and the ring copy
  wire [8:0] tag_entry       [0:23];
  wire [8:0] prev_entry      [0:7];
  wire [6:0] luma_high_entry [0:31];
  wire [6:0] chroma_high_entry [0:15];

  generate
    for (bank = 0; bank < 24; bank = bank + 1) begin : g_tag
      assign tag_entry[bank] = tag[bank*9 +: 9];
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_prev
      assign prev_entry[bank] = prev_tag[bank*9 +: 9];
    end
    for (bank = 0; bank < 32; bank = bank + 1) begin : g_luma_high
      assign luma_high_entry[bank] = luma_high[bank*7 +: 7];
    end
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_chroma_high
      assign chroma_high_entry[bank] = chroma_high[bank*7 +: 7];
    end
  endgenerate

  // Describe every word a request can need
  wire [NEEDS-1:0]   need_edge;
  wire [NEEDS-1:0]   prev_hit;
  wire [PIXELS-1:0]  pixel_resident;

  generate
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : g_pixel
      wire [10:0] x                = luma_x[pixel*11 +: 11];
      wire [9:0]  cx               = chroma_x[pixel*10 +: 10];
      wire [6:0]  word_luma        = x[10:4];
      wire [6:0]  word_luma_next   = x[10:4] + 7'd1;
      wire [6:0]  word_chroma      = cx[9:3];
      wire [6:0]  word_chroma_next = cx[9:3] + 7'd1;
      wire        straddle_luma    = &x[3:0];
      wire        straddle_chroma  = &cx[2:0];
      wire [11:0] luma_top         = row_luma_top[pixel*12 +: 12];
      wire [11:0] luma_bottom      = row_luma_bottom[pixel*12 +: 12];
      wire [10:0] chroma_top       = row_chroma_top[pixel*11 +: 11];
      wire [10:0] chroma_bottom    = row_chroma_bottom[pixel*11 +: 11];

      // Check the rows of the pixel for residency
      assign pixel_resident[pixel] = luma_complete[luma_top[4:0]] & (luma_high_entry[luma_top[4:0]] == luma_top[11:5])
                                   & luma_complete[luma_bottom[4:0]] & (luma_high_entry[luma_bottom[4:0]] == luma_bottom[11:5])
                                   & chroma_complete[chroma_top[3:0]] & (chroma_high_entry[chroma_top[3:0]] == chroma_top[10:4])
                                   & chroma_complete[chroma_bottom[3:0]] & (chroma_high_entry[chroma_bottom[3:0]] == chroma_bottom[10:4]);

      for (quarter = 0; quarter < 8; quarter = quarter + 1) begin : g_need
        localparam N = pixel * 8 + quarter;

        wire [11:0] row;
        wire [6:0]  word;
        wire [2:0]  role_bits;
        wire [7:0]  addr;
        wire [4:0]  bank_index;

        if (quarter < 4) begin : g_luma
          assign row        = (quarter < 2) ? luma_top : luma_bottom;
          assign word       = (quarter % 2 == 1) ? word_luma_next : word_luma;
          assign role_bits  = {1'b0, row[0], word[0]};
          assign addr       = {row[4:1], word[4:1]};
          assign bank_index = {1'b0, word[6:5], row[0], word[0]};
          assign need_exist[N] = (quarter % 2 == 1) ? straddle_luma : 1'b1;
          assign need_edge[N]  = 1'b0;
          assign prev_hit[N]   = 1'b0;
        end else begin : g_chroma
          assign row        = {1'b0, (quarter < 6) ? chroma_top : chroma_bottom};
          assign word       = (quarter % 2 == 1) ? word_chroma_next : word_chroma;
          assign role_bits  = {2'b10, row[0]};
          assign addr       = {row[3:1], word[4:0]};
          assign bank_index = {2'b10, word[6:5], row[0]};
          assign need_exist[N] = (quarter % 2 == 1) ? straddle_chroma : 1'b1;
          assign need_edge[N]  = straddle_chroma;
          assign prev_hit[N]   = prev_entry[{word[6:5], row[0]}][8] & (prev_entry[{word[6:5], row[0]}][7:0] == addr);
        end

        assign need_zero[N]          = row_zero[pixel*4 + quarter/2];
        assign need_role[N*3 +: 3]   = role_bits;
        assign need_region[N*2 +: 2] = word[6:5];
        assign need_addr[N*8 +: 8]   = addr;
        assign need_hit[N]           = tag_entry[bank_index][8] & (tag_entry[bank_index][7:0] == addr);
      end
    end
  endgenerate

  assign resident = &pixel_resident;

  // Relate every pair of needs of one plane
  // Two luma words of one pixel with opposite word parity never share a role,
  // and the two CbCr words of one pixel row always do.
  generate
    for (quarter = 0; quarter < NEEDS; quarter = quarter + 1) begin : g_row
      for (other = 0; other < NEEDS; other = other + 1) begin : g_column
        localparam PLANE      = (quarter % 8) / 4;
        localparam SAME_PIXEL = (quarter / 8) == (other / 8);
        localparam APART      = (PLANE != (other % 8) / 4) || (SAME_PIXEL && PLANE == 0 && quarter % 2 != other % 2);
        localparam ONE_ROW    = SAME_PIXEL && PLANE == 1 && (quarter % 8) / 2 == (other % 8) / 2;
        localparam INDEX      = quarter * NEEDS + other;
        localparam MIRROR     = other * NEEDS + quarter;

        if (quarter == other) begin : g_self
          assign same_role[INDEX] = 1'b1;
          assign same_bank[INDEX] = 1'b1;
          assign same_word[INDEX] = 1'b1;
        end else if (APART) begin : g_apart
          assign same_role[INDEX] = 1'b0;
          assign same_bank[INDEX] = 1'b0;
          assign same_word[INDEX] = 1'b0;
        end else if (other < quarter) begin : g_mirror
          assign same_role[INDEX] = same_role[MIRROR];
          assign same_bank[INDEX] = same_bank[MIRROR];
          assign same_word[INDEX] = same_word[MIRROR];
        end else begin : g_compare
          assign same_role[INDEX] = ONE_ROW ? 1'b1 : (need_role[quarter*3 +: 3] == need_role[other*3 +: 3]);
          assign same_bank[INDEX] = same_role[INDEX] & (need_region[quarter*2 +: 2] == need_region[other*2 +: 2]);
          assign same_word[INDEX] = same_bank[INDEX] & (need_addr[quarter*8 +: 8] == need_addr[other*8 +: 8]);
        end
      end
    end
  endgenerate

  // Take the first need of each role as its word
  // A CbCr straddle whose two words share a bank reads the right word and
  // takes the left word's edge pair from the held or previous word.
  wire [NEEDS-1:0] candidate = need_exist & ~served & ~need_zero;
  wire [NEEDS-1:0] base;
  wire [NEEDS-1:0] pair_up;
  wire [NEEDS-1:0] edge_ok;
  wire [NEEDS-1:0] chosen;
  wire [NEEDS-1:0] on_word;
  wire [NEEDS-1:0] on_edge;

  generate
    for (quarter = 0; quarter < NEEDS; quarter = quarter + 1) begin : g_base
      localparam [NEEDS-1:0] LOWER = (1 << quarter) - 1;

      assign base[quarter] = candidate[quarter] & ~|(candidate & same_role[quarter*NEEDS +: NEEDS] & LOWER);

      if (quarter % 8 == 4 || quarter % 8 == 6) begin : g_left
        assign pair_up[quarter] = need_edge[quarter] & candidate[quarter+1] & same_bank[quarter*NEEDS + quarter + 1];
        assign edge_ok[quarter] = need_hit[quarter] | (prev_hit[quarter] & need_hit[quarter+1]);
        assign chosen[quarter]  = base[quarter] & ~pair_up[quarter];
      end else if (quarter % 8 == 5 || quarter % 8 == 7) begin : g_right
        assign pair_up[quarter] = 1'b0;
        assign edge_ok[quarter] = 1'b0;
        assign chosen[quarter]  = base[quarter] | (base[quarter-1] & pair_up[quarter-1]);
      end else begin : g_plain
        assign pair_up[quarter] = 1'b0;
        assign edge_ok[quarter] = 1'b0;
        assign chosen[quarter]  = base[quarter];
      end
    end

    for (quarter = 0; quarter < NEEDS; quarter = quarter + 1) begin : g_word
      assign on_word[quarter] = |(chosen & same_word[quarter*NEEDS +: NEEDS]);
      assign on_edge[quarter] = |(base & pair_up & edge_ok & same_word[quarter*NEEDS +: NEEDS]);
    end
  endgenerate

  assign part_fetch   = chosen & ~need_hit;
  assign part_capture = need_exist & ~served & (need_zero | on_word | (need_edge & on_edge));
  assign part_prev    = need_exist & ~served & need_edge & on_edge & ~on_word;

  // Collect the read of each role
  generate
    for (role = 0; role < 6; role = role + 1) begin : g_role
      localparam [2:0] CODE = role;

      reg [NEEDS-1:0] in_role;
      reg [1:0]       region;
      reg [7:0]       addr;
      integer         n;

      always @* begin
        region = 2'd0;
        addr   = 8'd0;
        for (n = 0; n < NEEDS; n = n + 1) begin
          in_role[n] = ((n % 8 < 4) == (role < 4)) & chosen[n] & (need_role[n*3 +: 3] == CODE);
          region     = region | ({2{in_role[n]}} & need_region[n*2 +: 2]);
          addr       = addr | ({8{in_role[n]}} & need_addr[n*8 +: 8]);
        end
      end

      assign part_read[role]          = |(in_role & ~need_hit);
      assign part_region[role*2 +: 2] = region;
      assign part_addr[role*8 +: 8]   = addr;
    end

    // Spread each role read over its four regions
    for (bank = 0; bank < 24; bank = bank + 1) begin : g_want
      localparam         ROLE   = (bank < 16) ? bank % 4 : 4 + bank % 2;
      localparam integer PLACE  = (bank < 16) ? bank / 4 : (bank - 16) / 2;
      localparam [1:0]   REGION = PLACE[1:0];

      assign part_want[bank] = part_read[ROLE] & (part_region[ROLE*2 +: 2] == REGION);
    end
  endgenerate

endmodule
