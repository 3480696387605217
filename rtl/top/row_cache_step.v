// Next part of a split request
module row_cache_step #(
  parameter PIXELS = 2
) (
  input  wire [PIXELS*8-1:0]          need_exist,
  input  wire [PIXELS*8-1:0]          need_zero,
  input  wire [PIXELS*8*3-1:0]        need_role,
  input  wire [PIXELS*8*2-1:0]        need_region,
  input  wire [PIXELS*8*8-1:0]        need_addr,
  input  wire [PIXELS*8-1:0]          need_hit,
  input  wire [PIXELS*8*PIXELS*8-1:0] same_role,
  input  wire [PIXELS*8*PIXELS*8-1:0] same_bank,
  input  wire [PIXELS*8*PIXELS*8-1:0] same_word,
  input  wire [PIXELS*8-1:0]          served,
  input  wire [PIXELS*8-1:0]          fetch,
  input  wire [PIXELS*8-1:0]          capture,

  output wire [PIXELS*8-1:0]          next_served,
  output wire [PIXELS*8-1:0]          next_hit,
  output wire [11:0]                  part_region,
  output wire [47:0]                  part_addr,
  output wire [23:0]                  part_want,
  output wire [PIXELS*8-1:0]          part_fetch,
  output wire [PIXELS*8-1:0]          part_capture
);

  localparam NEEDS = PIXELS * 8;

  wire [5:0] part_read;

  genvar need;
  genvar role;
  genvar bank;

  // Update the held state as if the current part is granted
  wire [NEEDS-1:0] unserved;
  wire [NEEDS-1:0] candidate;
  wire [NEEDS-1:0] held;

  assign next_served = served | capture;
  assign unserved    = need_exist & ~next_served;
  assign candidate   = unserved & ~need_zero;
  assign held        = candidate & next_hit;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_hit
      wire read_bank = |(fetch & same_bank[need*NEEDS +: NEEDS]);
      wire read_word = |(fetch & same_word[need*NEEDS +: NEEDS]);

      assign next_hit[need] = read_bank ? read_word : need_hit[need];
    end
  endgenerate

  // Serve the held words of a role first, then its first missing word
  wire [NEEDS-1:0] chosen;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_choose
      localparam [NEEDS-1:0] LOWER = (1 << need) - 1;

      wire any_held   = |(held & same_role[need*NEEDS +: NEEDS]);
      wire first_held = held[need] & ~|(held & same_role[need*NEEDS +: NEEDS] & LOWER);
      wire first_any  = candidate[need] & ~|(candidate & same_role[need*NEEDS +: NEEDS] & LOWER);

      assign chosen[need] = any_held ? first_held : first_any;
    end

    for (need = 0; need < NEEDS; need = need + 1) begin : g_capture
      wire on_word = |(chosen & same_word[need*NEEDS +: NEEDS]);

      assign part_capture[need] = (candidate[need] & on_word) | (unserved[need] & need_zero[need]);
    end
  endgenerate

  assign part_fetch = chosen & ~next_hit;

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

      assign part_read[role]          = |(in_role & ~next_hit);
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
