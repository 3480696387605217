// Next part of a texel request
module row_cache_step #(
  parameter PIXELS = 1
) (
  input  wire [PIXELS*8-1:0]    need_exist,
  input  wire [PIXELS*8-1:0]    need_zero,
  input  wire [PIXELS*8*2-1:0]  need_role,
  input  wire [PIXELS*8*12-1:0] need_key,
  input  wire [PIXELS*8-1:0]    served,
  input  wire [7:0]             tag_valid,
  input  wire [8*12-1:0]        tag_key,

  output wire [PIXELS*8-1:0]    capture,
  output wire [7:0]             part_read,
  output wire [8*12-1:0]        part_key,
  output wire                   part_last
);

  localparam NEEDS = PIXELS * 8;

  genvar need;
  genvar other;
  genvar role;

  wire [NEEDS-1:0] active = need_exist & ~served & ~need_zero;

  // Relate every pair of needs of one plane
  // The near and far quarters of one pixel have opposite quarter parity, so
  // those pairs never share a role.
  wire [NEEDS*NEEDS-1:0] same_role;
  wire [NEEDS*NEEDS-1:0] same_word;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_row
      for (other = 0; other < NEEDS; other = other + 1) begin : g_column
        localparam PLANE      = (need % 8) / 4;
        localparam SAME_PIXEL = (need / 8) == (other / 8);
        localparam APART      = (PLANE != (other % 8) / 4) || (SAME_PIXEL && need % 2 != other % 2);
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

  // Take the first open need of each role
  wire [NEEDS-1:0] first;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_first
      localparam [NEEDS-1:0] LOWER = (1 << need) - 1;

      assign first[need] = active[need] & ~|(active & same_role[need*NEEDS +: NEEDS] & LOWER);
    end
  endgenerate

  // Collect the quarter of each role and check it against the held one
  wire [7:0] role_has;
  wire [7:0] role_miss;
  wire [7:0] defer;

  generate
    for (role = 0; role < 8; role = role + 1) begin : g_role
      localparam [1:0] CODE = role % 4;

      reg [NEEDS-1:0] in_role;
      reg [11:0]      key;
      integer         n;

      always @* begin
        key = 12'd0;
        for (n = 0; n < NEEDS; n = n + 1) begin
          in_role[n] = first[n] & ((n % 8) / 4 == role / 4) & (need_role[n*2 +: 2] == CODE);
          key        = key | ({12{in_role[n]}} & need_key[n*12 +: 12]);
        end
      end

      assign role_has[role]          = |in_role;
      assign role_miss[role]         = role_has[role] & ~(tag_valid[role] & (tag_key[role*12 +: 12] == key));
      assign part_key[role*12 +: 12] = key;
    end

    // Read one quarter per row parity in a part
    // Both quarter roles of one plane and row parity come back over one
    // gather, so when both must be read the odd one waits for the next part.
    for (role = 0; role < 8; role = role + 1) begin : g_defer
      if (role % 2 == 1) begin : g_odd
        assign defer[role] = role_miss[role] & role_miss[role-1];
      end else begin : g_even
        assign defer[role] = 1'b0;
      end
    end
  endgenerate

  assign part_read = role_miss & ~defer;

  // Capture every open need on the chosen words
  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_capture
      wire on_word;
      wire waits;

      assign on_word = |(first & same_word[need*NEEDS +: NEEDS]);

      if ((need % 8) >= 4) begin : g_chroma
        assign waits = need_role[need*2] & defer[5 + 2*need_role[need*2 + 1]];
      end else begin : g_luma
        assign waits = need_role[need*2] & defer[1 + 2*need_role[need*2 + 1]];
      end

      assign capture[need] = need_exist[need] & ~served[need] & (need_zero[need] | (on_word & ~waits));
    end
  endgenerate

  assign part_last = &(~need_exist | served | capture);

endmodule
