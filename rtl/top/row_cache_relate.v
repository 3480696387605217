// Pairs of needs that share a role or a word
module row_cache_relate #(
  parameter PIXELS = 1,
  parameter FRESH  = 0
) (
  input  wire [PIXELS*8*2-1:0]        need_role,
  input  wire [PIXELS*8*12-1:0]       need_key,

  output wire [PIXELS*8*PIXELS*8-1:0] same_role,
  output wire [PIXELS*8*PIXELS*8-1:0] same_word
);

  localparam NEEDS = PIXELS * 8;

  genvar need;
  genvar other;

  // Relate every pair of needs of one plane
  // The near and far quarters of one pixel have opposite quarter parity, so
  // those pairs never share a role. A fresh request reads rows y and y+1,
  // so its top and bottom rows of one pixel never share a role either; only
  // substitution can make them equal in parity.
  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_row
      for (other = 0; other < NEEDS; other = other + 1) begin : g_column
        localparam PLANE      = (need % 8) / 4;
        localparam SAME_PIXEL = (need / 8) == (other / 8);
        localparam ROWS_APART = (FRESH != 0) && ((need % 4) / 2 != (other % 4) / 2);
        localparam APART      = (PLANE != (other % 8) / 4) || (SAME_PIXEL && (need % 2 != other % 2 || ROWS_APART));
        localparam INDEX      = need * NEEDS + other;
        localparam MIRROR     = other * NEEDS + need;

        if (need == other) begin : g_self
          assign same_role[INDEX] = 1'b1;
          assign same_word[INDEX] = 1'b1;
        end else if (APART) begin : g_apart
          assign same_role[INDEX] = 1'b0;
          assign same_word[INDEX] = 1'b0;
        end else if (other < need) begin : g_mirror
          assign same_role[INDEX] = same_role[MIRROR];
          assign same_word[INDEX] = same_word[MIRROR];
        end else begin : g_compare
          assign same_role[INDEX] = need_role[need*2 +: 2] == need_role[other*2 +: 2];
          assign same_word[INDEX] = same_role[INDEX] & (need_key[need*12 +: 12] == need_key[other*12 +: 12]);
        end
      end
    end
  endgenerate

endmodule
