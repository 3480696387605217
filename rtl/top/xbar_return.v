// Held words and quad return of one lane
module xbar_return #(
  parameter PIXELS = 2,
  parameter LANE   = 0
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  grant,
  input  wire                  last,
  input  wire [PIXELS*8-1:0]   capture,
  input  wire [PIXELS*8-1:0]   from_prev,
  input  wire [11:0]           role_region,
  input  wire [PIXELS*18-1:0]  pixel_info,

  input  wire [24*128-1:0]     read_data,
  input  wire [23:0]           read_valid,
  input  wire [24*2-1:0]       read_lane,

  output reg                   quad_valid,
  output reg  [PIXELS*32-1:0]  quad_luma,
  output reg  [PIXELS*32-1:0]  quad_cb,
  output reg  [PIXELS*32-1:0]  quad_cr,
  output wire                  busy
);

  localparam NEEDS = PIXELS * 8;
  localparam DESC  = 1 + NEEDS + NEEDS + 12 + PIXELS * 18;

  integer bank;
  integer pixel;
  integer index;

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
      desc_address <= {pixel_info, role_region, from_prev, capture, last};
    end
    if (valid[0]) begin
      desc_memory <= desc_address;
    end
    if (valid[1]) begin
      desc_data <= desc_memory;
    end
  end

  wire                 part_last   = desc_data[0];
  wire [NEEDS-1:0]     part_take   = desc_data[1 +: NEEDS];
  wire [NEEDS-1:0]     part_prev   = desc_data[1 + NEEDS +: NEEDS];
  wire [11:0]          part_region = desc_data[1 + 2*NEEDS +: 12];
  wire [PIXELS*18-1:0] part_pixel  = desc_data[1 + 2*NEEDS + 12 +: PIXELS*18];

  // Hold the last word read from each bank
  // The previous CbCr word keeps only its edge pairs (0 and 7), which is all
  // that a straddling quad takes from it.
  reg [127:0] held      [0:23];
  reg [31:0]  prev_edge [0:7];

  always @(posedge clk) begin
    for (bank = 0; bank < 24; bank = bank + 1) begin
      if (read_valid[bank] && read_lane[bank*2 +: 2] == LANE) begin
        held[bank] <= read_data[bank*128 +: 128];
      end
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (read_valid[16 + bank] && read_lane[(16 + bank)*2 +: 2] == LANE) begin
        prev_edge[bank] <= {held[16 + bank][127:112], held[16 + bank][15:0]};
      end
    end
  end

  // Select one of four words
  function [127:0] pick_word;
    input [1:0]   select;
    input [127:0] word0;
    input [127:0] word1;
    input [127:0] word2;
    input [127:0] word3;
    begin
      case (select)
        2'd0:    pick_word = word0;
        2'd1:    pick_word = word1;
        2'd2:    pick_word = word2;
        default: pick_word = word3;
      endcase
    end
  endfunction

  // Select one of four edge pairs
  function [31:0] pick_edges;
    input [1:0]  select;
    input [31:0] edges0;
    input [31:0] edges1;
    input [31:0] edges2;
    input [31:0] edges3;
    begin
      case (select)
        2'd0:    pick_edges = edges0;
        2'd1:    pick_edges = edges1;
        2'd2:    pick_edges = edges2;
        default: pick_edges = edges3;
      endcase
    end
  endfunction

  // Take one byte of a word
  function [7:0] pick_byte;
    input [127:0] word;
    input [3:0]   position;
    begin
      case (position)
        4'd0:    pick_byte = word[7:0];
        4'd1:    pick_byte = word[15:8];
        4'd2:    pick_byte = word[23:16];
        4'd3:    pick_byte = word[31:24];
        4'd4:    pick_byte = word[39:32];
        4'd5:    pick_byte = word[47:40];
        4'd6:    pick_byte = word[55:48];
        4'd7:    pick_byte = word[63:56];
        4'd8:    pick_byte = word[71:64];
        4'd9:    pick_byte = word[79:72];
        4'd10:   pick_byte = word[87:80];
        4'd11:   pick_byte = word[95:88];
        4'd12:   pick_byte = word[103:96];
        4'd13:   pick_byte = word[111:104];
        4'd14:   pick_byte = word[119:112];
        default: pick_byte = word[127:120];
      endcase
    end
  endfunction

  // Take one CbCr pair of a word
  function [15:0] pick_pair;
    input [127:0] word;
    input [2:0]   position;
    begin
      case (position)
        3'd0:    pick_pair = word[15:0];
        3'd1:    pick_pair = word[31:16];
        3'd2:    pick_pair = word[47:32];
        3'd3:    pick_pair = word[63:48];
        3'd4:    pick_pair = word[79:64];
        3'd5:    pick_pair = word[95:80];
        3'd6:    pick_pair = word[111:96];
        default: pick_pair = word[127:112];
      endcase
    end
  endfunction

  // Select the word of each role from its region
  wire [127:0] luma_word   [0:3];
  wire [127:0] chroma_word [0:1];
  wire [31:0]  chroma_prev [0:1];

  genvar role;

  generate
    for (role = 0; role < 4; role = role + 1) begin : g_luma_role
      assign luma_word[role] = pick_word(part_region[role*2 +: 2], held[role], held[4 + role], held[8 + role], held[12 + role]);
    end
    for (role = 0; role < 2; role = role + 1) begin : g_chroma_role
      assign chroma_word[role] = pick_word(part_region[(4 + role)*2 +: 2], held[16 + role], held[18 + role], held[20 + role], held[22 + role]);
      assign chroma_prev[role] = pick_edges(part_region[(4 + role)*2 +: 2], prev_edge[role], prev_edge[2 + role], prev_edge[4 + role], prev_edge[6 + role]);
    end
  endgenerate

  // Pick the bytes of every quad
  // Each role word gives the two bytes (or pairs) at the pixel's column, and
  // the row parity and straddle then choose among those few bytes.
  reg [17:0]  info;
  reg [3:0]   column;
  reg [2:0]   pair;
  reg [7:0]   near_byte [0:3];
  reg [7:0]   far_byte  [0:3];
  reg [15:0]  near_pair [0:1];
  reg [15:0]  far_pair  [0:1];
  reg [1:0]   top_near;
  reg [1:0]   top_far;
  reg [1:0]   bottom_near;
  reg [1:0]   bottom_far;
  reg [7:0]   take;
  reg [31:0]  luma_bytes;
  reg [31:0]  cb_bytes;
  reg [31:0]  cr_bytes;
  reg [31:0]  luma_keep;
  reg [31:0]  chroma_keep;
  reg [15:0]  pair_left;
  reg [15:0]  pair_right;
  reg [PIXELS*32-1:0] next_luma;
  reg [PIXELS*32-1:0] next_cb;
  reg [PIXELS*32-1:0] next_cr;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      info   = part_pixel[pixel*18 +: 18];
      take   = part_take[pixel*8 +: 8];
      column = info[3:0];
      pair   = info[12:10];

      for (index = 0; index < 4; index = index + 1) begin
        near_byte[index] = pick_byte(luma_word[index], column);
        far_byte[index]  = pick_byte(luma_word[index], column + 4'd1);
      end
      for (index = 0; index < 2; index = index + 1) begin
        near_pair[index] = pick_pair(chroma_word[index], pair);
        far_pair[index]  = pick_pair(chroma_word[index], pair + 3'd1);
      end

      // Take the luma rows
      top_near    = {info[6], info[4]};
      top_far     = {info[6], info[4] ^ info[5]};
      bottom_near = {info[7], info[4]};
      bottom_far  = {info[7], info[4] ^ info[5]};
      luma_bytes[7:0]   = info[8] ? 8'd0 : near_byte[top_near];
      luma_bytes[15:8]  = info[8] ? 8'd0 : far_byte[top_far];
      luma_bytes[23:16] = info[9] ? 8'd0 : near_byte[bottom_near];
      luma_bytes[31:24] = info[9] ? 8'd0 : far_byte[bottom_far];

      luma_keep[7:0]   = {8{take[0]}};
      luma_keep[15:8]  = {8{info[5] ? take[1] : take[0]}};
      luma_keep[23:16] = {8{take[2]}};
      luma_keep[31:24] = {8{info[5] ? take[3] : take[2]}};

      // Take the top CbCr row
      pair_left  = part_prev[pixel*8 + 4] ? chroma_prev[info[14]][31:16] : near_pair[info[14]];
      pair_right = (info[13] && part_prev[pixel*8 + 5]) ? chroma_prev[info[14]][15:0] : far_pair[info[14]];
      if (info[16]) begin
        pair_left  = 16'd0;
        pair_right = 16'd0;
      end
      cb_bytes[15:0] = {pair_right[7:0], pair_left[7:0]};
      cr_bytes[15:0] = {pair_right[15:8], pair_left[15:8]};

      // Take the bottom CbCr row
      pair_left  = part_prev[pixel*8 + 6] ? chroma_prev[info[15]][31:16] : near_pair[info[15]];
      pair_right = (info[13] && part_prev[pixel*8 + 7]) ? chroma_prev[info[15]][15:0] : far_pair[info[15]];
      if (info[17]) begin
        pair_left  = 16'd0;
        pair_right = 16'd0;
      end
      cb_bytes[31:16] = {pair_right[7:0], pair_left[7:0]};
      cr_bytes[31:16] = {pair_right[15:8], pair_left[15:8]};

      chroma_keep[7:0]   = {8{take[4]}};
      chroma_keep[15:8]  = {8{info[13] ? take[5] : take[4]}};
      chroma_keep[23:16] = {8{take[6]}};
      chroma_keep[31:24] = {8{info[13] ? take[7] : take[6]}};

      next_luma[pixel*32 +: 32] = (luma_bytes & luma_keep) | (quad_luma[pixel*32 +: 32] & ~luma_keep);
      next_cb[pixel*32 +: 32]   = (cb_bytes & chroma_keep) | (quad_cb[pixel*32 +: 32] & ~chroma_keep);
      next_cr[pixel*32 +: 32]   = (cr_bytes & chroma_keep) | (quad_cr[pixel*32 +: 32] & ~chroma_keep);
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
