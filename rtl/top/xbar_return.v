// Held quarters and quad return of one lane
module xbar_return #(
  parameter PIXELS = 1
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  grant,
  input  wire                  last,
  input  wire [PIXELS*8-1:0]   capture,
  input  wire [PIXELS*13-1:0]  pixel_info,

  input  wire [24*32-1:0]      read_data,
  input  wire [23:0]           bank_grant,
  input  wire [23:0]           bank_odd,

  output reg                   quad_valid,
  output reg  [PIXELS*32-1:0]  quad_luma,
  output reg  [PIXELS*32-1:0]  quad_cb,
  output reg  [PIXELS*32-1:0]  quad_cr,
  output wire                  busy
);

  localparam NEEDS = PIXELS * 8;
  localparam DESC  = 1 + NEEDS + PIXELS * 13;

  integer pixel;
  integer rows;
  integer bank;

  // Carry the part down the pipeline
  reg [2:0]      valid;
  reg [DESC-1:0] desc_address;
  reg [DESC-1:0] desc_memory;
  reg [DESC-1:0] desc_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
    end else begin
      valid <= {valid[1:0], grant};
    end
  end

  always @(posedge clk) begin
    if (grant) begin
      desc_address <= {pixel_info, capture, last};
    end
    if (valid[0]) begin
      desc_memory <= desc_address;
    end
    if (valid[1]) begin
      desc_data <= desc_memory;
    end
  end

  wire                 part_last  = desc_data[0];
  wire [NEEDS-1:0]     part_take  = desc_data[1 +: NEEDS];
  wire [PIXELS*13-1:0] part_pixel = desc_data[1 + NEEDS +: PIXELS*13];

  // Register which banks read for this lane
  // A bank's grant register names the lane that its next read data belongs
  // to, so each lane takes its selects a cycle ahead into flip-flops of its
  // own. The held quarters then load on a local enable, and no lane number
  // is compared across the array.
  reg [23:0] from_bank;
  reg [23:0] from_odd;

  always @(posedge clk) begin
    if (!rst_n) begin
      from_bank <= 24'd0;
    end else begin
      from_bank <= bank_grant;
    end
  end

  always @(posedge clk) begin
    from_odd <= bank_odd;
  end

  // Gather the quarters read for this lane
  // A part reads at most one quarter per plane and row parity, so both
  // quarter roles share one gather and the quarter parity picks the role.
  reg [31:0] incoming [0:3];
  reg [1:0]  arrive [0:3];

  always @* begin
    for (rows = 0; rows < 4; rows = rows + 1) begin
      incoming[rows] = 32'd0;
      arrive[rows]   = 2'd0;
    end
    for (bank = 0; bank < 24; bank = bank + 1) begin
      rows = (bank < 16) ? (bank / 2) % 2 : 2 + bank % 2;
      incoming[rows] = incoming[rows] | ({32{from_bank[bank]}} & read_data[bank*32 +: 32]);
      arrive[rows]   = arrive[rows] | {from_bank[bank] & from_odd[bank], from_bank[bank] & ~from_odd[bank]};
    end
  end

  // Hold one quarter per role
  // Roles 0 to 3 are luma and 4 to 7 CbCr, each numbered by row parity then
  // quarter parity.
  reg [31:0] held [0:7];

  always @(posedge clk) begin
    for (rows = 0; rows < 4; rows = rows + 1) begin
      if (arrive[rows][0]) begin
        held[rows*2] <= incoming[rows];
      end
      if (arrive[rows][1]) begin
        held[rows*2 + 1] <= incoming[rows];
      end
    end
  end

  // Take two neighbouring bytes of a quarter pair
  function [15:0] pick_bytes;
    input [63:0] quarters;
    input [2:0]  position;
    reg   [71:0] wrapped;
    begin
      wrapped = {quarters[7:0], quarters};
      case (position)
        3'd0:    pick_bytes = wrapped[15:0];
        3'd1:    pick_bytes = wrapped[23:8];
        3'd2:    pick_bytes = wrapped[31:16];
        3'd3:    pick_bytes = wrapped[39:24];
        3'd4:    pick_bytes = wrapped[47:32];
        3'd5:    pick_bytes = wrapped[55:40];
        3'd6:    pick_bytes = wrapped[63:48];
        default: pick_bytes = wrapped[71:56];
      endcase
    end
  endfunction

  // Take two neighbouring CbCr pairs of a quarter pair
  function [31:0] pick_pairs;
    input [63:0] quarters;
    input [1:0]  position;
    reg   [79:0] wrapped;
    begin
      wrapped = {quarters[15:0], quarters};
      case (position)
        2'd0:    pick_pairs = wrapped[31:0];
        2'd1:    pick_pairs = wrapped[47:16];
        2'd2:    pick_pairs = wrapped[63:32];
        default: pick_pairs = wrapped[79:48];
      endcase
    end
  endfunction

  // Pick the bytes of every quad
  // The even and odd quarters of one row parity form an 8-byte window in
  // which the column's low bits point at the near texel; the far texel
  // follows it, wrapping into the other quarter when the quad straddles.
  reg [12:0]  info;
  reg [7:0]   take;
  reg [15:0]  luma_pick [0:1];
  reg [31:0]  chroma_pick [0:1];
  reg [15:0]  top;
  reg [15:0]  bottom;
  reg [31:0]  pair_top;
  reg [31:0]  pair_bottom;
  reg         straddle;
  reg [31:0]  luma_keep;
  reg [31:0]  chroma_keep;
  reg [PIXELS*32-1:0] next_luma;
  reg [PIXELS*32-1:0] next_cb;
  reg [PIXELS*32-1:0] next_cr;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      info = part_pixel[pixel*13 +: 13];
      take = part_take[pixel*8 +: 8];

      luma_pick[0]   = pick_bytes({held[1], held[0]}, info[2:0]);
      luma_pick[1]   = pick_bytes({held[3], held[2]}, info[2:0]);
      chroma_pick[0] = pick_pairs({held[5], held[4]}, info[6:5]);
      chroma_pick[1] = pick_pairs({held[7], held[6]}, info[6:5]);

      // Take the luma rows
      top      = info[9] ? 16'd0 : luma_pick[info[3]];
      bottom   = info[10] ? 16'd0 : luma_pick[info[4]];
      straddle = &info[1:0];

      luma_keep[7:0]   = {8{take[0]}};
      luma_keep[15:8]  = {8{straddle ? take[1] : take[0]}};
      luma_keep[23:16] = {8{take[2]}};
      luma_keep[31:24] = {8{straddle ? take[3] : take[2]}};

      // Take the CbCr rows
      pair_top    = info[11] ? 32'd0 : chroma_pick[info[7]];
      pair_bottom = info[12] ? 32'd0 : chroma_pick[info[8]];
      straddle    = info[5];

      chroma_keep[7:0]   = {8{take[4]}};
      chroma_keep[15:8]  = {8{straddle ? take[5] : take[4]}};
      chroma_keep[23:16] = {8{take[6]}};
      chroma_keep[31:24] = {8{straddle ? take[7] : take[6]}};

      next_luma[pixel*32 +: 32] = ({bottom, top} & luma_keep) | (quad_luma[pixel*32 +: 32] & ~luma_keep);
      next_cb[pixel*32 +: 32]   = ({pair_bottom[23:16], pair_bottom[7:0], pair_top[23:16], pair_top[7:0]} & chroma_keep)
                                | (quad_cb[pixel*32 +: 32] & ~chroma_keep);
      next_cr[pixel*32 +: 32]   = ({pair_bottom[31:24], pair_bottom[15:8], pair_top[31:24], pair_top[15:8]} & chroma_keep)
                                | (quad_cr[pixel*32 +: 32] & ~chroma_keep);
    end
  end

  // Register the quads above the lane
  always @(posedge clk) begin
    if (valid[2]) begin
      quad_luma <= next_luma;
      quad_cb   <= next_cb;
      quad_cr   <= next_cr;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= valid[2] & part_last;
    end
  end

  assign busy = (|valid) | quad_valid;

endmodule
