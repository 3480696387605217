// Reads and captures of a request part
module row_cache_step #(
  parameter PIXELS = 1
) (
  input  wire [7:0]             role_miss,
  input  wire [8*8-1:0]         role_match,
  input  wire [PIXELS*8-1:0]    base,
  input  wire [PIXELS*8-1:0]    deferable,
  input  wire [PIXELS*8*2-1:0]  need_role,
  input  wire                   stuck,

  output wire [PIXELS*8-1:0]    capture,
  output wire [7:0]             part_read,
  output wire                   part_last,
  output reg  [23:0]            want,
  output reg  [23:0]            want_odd
);

  localparam NEEDS = PIXELS * 8;

  genvar need;
  genvar role;

  // Read one quarter per row parity in a part
  // Both quarter roles of one plane and row parity come back over one
  // gather, so when both must be read the odd one waits for the next part.
  wire [7:0] defer;

  generate
    for (role = 0; role < 8; role = role + 1) begin : g_defer
      if (role % 2 == 1) begin : g_odd
        assign defer[role] = role_miss[role] & role_miss[role-1];
      end else begin : g_even
        assign defer[role] = 1'b0;
      end
    end
  endgenerate

  assign part_read = role_miss & ~defer;

  // Capture every open need on the chosen words but the waiting ones
  // The last flag looks at each plane and row parity once, so that it
  // follows the defers by two gates.
  wire [NEEDS-1:0] waits;
  reg  [3:0]       parity_waits;
  integer          open_need;

  generate
    for (need = 0; need < NEEDS; need = need + 1) begin : g_capture
      localparam PLANE = (need % 8) / 4;

      assign waits[need] = deferable[need] & defer[PLANE*4 + 2*need_role[need*2 + 1] + 1];
    end
  endgenerate

  always @* begin
    parity_waits = 4'd0;
    for (open_need = 0; open_need < NEEDS; open_need = open_need + 1) begin
      parity_waits[((open_need % 8) / 4)*2 + need_role[open_need*2 + 1]] = parity_waits[((open_need % 8) / 4)*2 + need_role[open_need*2 + 1]]
                                                                         | deferable[open_need];
    end
  end

  assign capture   = base & ~waits;
  assign part_last = ~stuck & ~|(parity_waits & {defer[7], defer[5], defer[3], defer[1]});

  // Spread each role read over the banks
  integer bank;
  integer even;
  integer index;

  always @* begin
    for (bank = 0; bank < 24; bank = bank + 1) begin
      if (bank < 16) begin
        even  = 2 * ((bank / 2) % 2);
        index = (bank / 4) * 2 + bank % 2;
      end else begin
        even  = 4 + 2 * ((bank - 16) % 2);
        index = (bank - 16) / 2;
      end
      want_odd[bank] = part_read[even + 1] & role_match[(even + 1)*8 + index];
      want[bank]     = (part_read[even] & role_match[even*8 + index]) | want_odd[bank];
    end
  end

endmodule
