// Fill write buffer
module row_cache_fill #(
  parameter WAIT = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire         fill_plane,
  input  wire [4:0]   fill_slot,
  input  wire [6:0]   fill_word,
  input  wire [127:0] fill_data,

  output wire         head_valid,
  output wire [4:0]   head_bank,
  output wire [7:0]   head_addr,
  output wire [127:0] head_data,
  output wire         urgent,
  input  wire         grant,

  output reg  [31:0]  luma_pending,
  output reg  [15:0]  chroma_pending
);

  reg [1:0]   count;
  reg [4:0]   bank  [0:1];
  reg [7:0]   addr  [0:1];
  reg [127:0] data  [0:1];
  reg         plane [0:1];
  reg [4:0]   slot  [0:1];
  reg [3:0]   waited;

  wire accept = fill_valid & fill_ready;

  assign fill_ready = (count != 2'd2);
  assign head_valid = (count != 2'd0);
  assign head_bank  = bank[0];
  assign head_addr  = addr[0];
  assign head_data  = data[0];
  assign urgent     = (waited >= WAIT);

  // Place the word in its bank
  wire [4:0] new_bank = fill_plane ? {2'b10, fill_word[6:5], fill_slot[0]} : {1'b0, fill_word[6:5], fill_slot[0], fill_word[0]};
  wire [7:0] new_addr = fill_plane ? {fill_slot[3:1], fill_word[4:0]} : {fill_slot[4:1], fill_word[4:1]};

  // Keep two words in order
  wire load_first  = accept & ((count == 2'd0) | ((count == 2'd1) & grant));
  wire load_second = accept & ~load_first;
  wire shift       = grant & (count == 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, accept} - {1'b0, grant};
    end
  end

  always @(posedge clk) begin
    if (load_first) begin
      bank[0]  <= new_bank;
      addr[0]  <= new_addr;
      data[0]  <= fill_data;
      plane[0] <= fill_plane;
      slot[0]  <= fill_slot;
    end else if (shift) begin
      bank[0]  <= bank[1];
      addr[0]  <= addr[1];
      data[0]  <= data[1];
      plane[0] <= plane[1];
      slot[0]  <= slot[1];
    end
    if (load_second) begin
      bank[1]  <= new_bank;
      addr[1]  <= new_addr;
      data[1]  <= fill_data;
      plane[1] <= fill_plane;
      slot[1]  <= fill_slot;
    end
  end

  // Count the cycles the head word has waited
  always @(posedge clk) begin
    if (!rst_n) begin
      waited <= 4'd0;
    end else if (grant || !head_valid) begin
      waited <= 4'd0;
    end else if (!urgent) begin
      waited <= waited + 4'd1;
    end
  end

  // Mark the slots that still have a word to write
  always @* begin
    luma_pending   = 32'd0;
    chroma_pending = 16'd0;
    if (count != 2'd0) begin
      if (plane[0]) begin
        chroma_pending[slot[0][3:0]] = 1'b1;
      end else begin
        luma_pending[slot[0]] = 1'b1;
      end
    end
    if (count == 2'd2) begin
      if (plane[1]) begin
        chroma_pending[slot[1][3:0]] = 1'b1;
      end else begin
        luma_pending[slot[1]] = 1'b1;
      end
    end
  end

endmodule
