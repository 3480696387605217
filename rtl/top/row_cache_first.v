// First open need of each role
module row_cache_first #(
  parameter PIXELS = 1
) (
  input  wire [PIXELS*8-1:0]          active,
  input  wire [PIXELS*8*2-1:0]        need_role,
  input  wire [PIXELS*8*12-1:0]       need_key,
  input  wire [PIXELS*8*PIXELS*8-1:0] same_role,
  input  wire [PIXELS*8*PIXELS*8-1:0] same_word,

  output wire [PIXELS*8-1:0]          first,
  output wire [PIXELS*8-1:0]          on_word,
  output wire [7:0]                   role_has,
  output wire [8*12-1:0]              role_key,
  output wire [8*8-1:0]               role_match
);

  localparam NEEDS = PIXELS * 8;

  genvar need;
  genvar role;

  // Take the first open need of each role
  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_first
      localparam [NEEDS-1:0] LOWER = (1 << need) - 1;

      assign first[need]   = active[need] & ~|(active & same_role[need*NEEDS +: NEEDS] & LOWER);
      assign on_word[need] = |(first & same_word[need*NEEDS +: NEEDS]);
    end
  endgenerate

  // Name the banks that each need can read
  // A luma role reads one of eight banks (region and word parity), a CbCr
  // role one of four (region).
  wire [NEEDS*8-1:0] need_match;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_match
      wire [11:0] key = need_key[need*12 +: 12];

      if ((need % 8) < 4) begin : g_luma
        assign need_match[need*8 +: 8] = 8'd1 << {key[7:6], key[1]};
      end else begin : g_chroma
        assign need_match[need*8 +: 8] = {4'd0, 4'd1 << key[7:6]};
      end
    end
  endgenerate

  // Collect the quarter and banks of each role
  generate
    for (role = 0; role < 8; role = role + 1) begin : g_role
      localparam [1:0] CODE = role % 4;

      reg [NEEDS-1:0] in_role;
      reg [11:0]      key;
      reg [7:0]       match;
      integer         n;

      always @* begin
        key   = 12'd0;
        match = 8'd0;
        for (n = 0; n < NEEDS; n = n + 1) begin
          in_role[n] = first[n] & ((n % 8) / 4 == role / 4) & (need_role[n*2 +: 2] == CODE);
          key        = key | ({12{in_role[n]}} & need_key[n*12 +: 12]);
          match      = match | ({8{in_role[n]}} & need_match[n*8 +: 8]);
        end
      end

      assign role_has[role]            = |in_role;
      assign role_key[role*12 +: 12]   = key;
      assign role_match[role*8 +: 8]   = match;
    end
  endgenerate

endmodule
