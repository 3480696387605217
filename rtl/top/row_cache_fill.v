// Fill write buffer
module row_cache_fill #(
  parameter WAIT = 8
) (
  input  wire         clk,
  input  wire         free_clk,
  input  wire         rst_n,
  input  wire         active,

  input  wire         fill_valid,
  output reg          fill_ready,
  input  wire         fill_plane,
  input  wire [4:0]   fill_slot,
  input  wire [6:0]   fill_word,
  input  wire [127:0] fill_data,

  output wire         head_valid,
  output wire [4:0]   head_bank,
  output reg  [23:0]  head_select,
  output wire [7:0]   head_addr,
  output wire [127:0] head_data,
  output wire         urgent,
  input  wire         grant,

  output wire         next_valid,
  output wire [1:0]   next_rows,
  output wire [10:0]  next_word_key,

  output reg  [31:0]  luma_pending,
  output reg  [15:0]  chroma_pending,
  output wire         busy
);

  reg [1:0]   count;
  reg         write_index;
  reg         read_index;
  reg [4:0]   bank   [0:1];
  reg [23:0]  select [0:1];
  reg [7:0]   addr   [0:1];
  reg [127:0] data   [0:1];
  reg         plane  [0:1];
  reg [4:0]   slot   [0:1];
  reg [3:0]   waited;

  wire accept = fill_valid & fill_ready;

  assign head_valid  = (count != 2'd0);
  assign head_bank   = bank[read_index];
  assign head_addr   = addr[read_index];
  assign head_data   = data[read_index];
  assign urgent      = (waited >= WAIT);

  // Place the word in its bank
  wire [4:0] new_bank = fill_plane ? {2'b10, fill_word[6:5], fill_slot[0]} : {1'b0, fill_word[6:5], fill_slot[0], fill_word[0]};
  wire [7:0] new_addr = fill_plane ? {fill_slot[3:1], fill_word[4:0]} : {fill_slot[4:1], fill_word[4:1]};

  // Keep two words in order
  // The words stay where they were written and the read position moves on
  // a grant, so the grant steers no data.
  wire [1:0] count_next = count + {1'b0, accept} - {1'b0, grant};

  always @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_index <= ~write_index;
      end
      if (grant) begin
        read_index <= ~read_index;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      bank[write_index]   <= new_bank;
      select[write_index] <= 24'd1 << new_bank;
      addr[write_index]   <= new_addr;
      data[write_index]   <= fill_data;
      plane[write_index]  <= fill_plane;
      slot[write_index]   <= fill_slot;
    end
  end

  // Open the fill port while the buffer has room
  // The register runs on the free clock, so that the port does not depend on
  // the buffer's gate. After reset it rises at the end of the first active
  // cycle, which is the first edge that the gate passes.
  always @(posedge free_clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (count_next != 2'd2) & (fill_ready | active);
    end
  end

  // Register the bank select of the next head word
  // The arbiter takes it straight from a flip-flop.
  wire head_index_next = grant ? ~read_index : read_index;

  always @(posedge clk) begin
    if (accept && write_index == head_index_next) begin
      head_select <= 24'd1 << new_bank;
    end else begin
      head_select <= select[head_index_next];
    end
  end

  // Name the word that the head will hold in the next cycle
  // Each lane registers this next to its held tags and drops the tags of
  // the word while the word waits at the head, so the compare starts from
  // its own flip-flops.
  wire [4:0] next_bank = (accept && write_index == head_index_next) ? new_bank : bank[head_index_next];
  wire [7:0] next_addr = (accept && write_index == head_index_next) ? new_addr : addr[head_index_next];

  assign next_valid    = (count_next != 2'd0);
  assign next_rows     = next_bank[4] ? {1'b1, next_bank[0]} : {1'b0, next_bank[1]};
  assign next_word_key = next_bank[4] ? {1'b0, next_addr[7:5], next_bank[2:1], next_addr[4:0]}
                                      : {next_addr[7:4], next_bank[3:2], next_addr[3:0], next_bank[0]};

  // Flag the cycle in which a granted word is written
  reg written;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= grant;
    end
  end

  assign busy = head_valid | written;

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
  // The marks are worked out for the next cycle and registered, so that the
  // residency checks of the lanes start from flip-flops. A word counts from
  // the cycle after it is accepted until it is granted, as before.
  wire       read_index_next  = grant ? ~read_index : read_index;
  wire [1:0] stored           = count_next;
  reg  [31:0] luma_pending_next;
  reg  [15:0] chroma_pending_next;
  reg         entry_plane;
  reg  [4:0]  entry_slot;
  integer     index;

  always @* begin
    luma_pending_next   = 32'd0;
    chroma_pending_next = 16'd0;
    for (index = 0; index < 2; index = index + 1) begin
      if (accept && write_index == index[0]) begin
        entry_plane = fill_plane;
        entry_slot  = fill_slot;
      end else begin
        entry_plane = plane[index];
        entry_slot  = slot[index];
      end
      if (stored == 2'd2 || (stored == 2'd1 && read_index_next == index[0])) begin
        if (entry_plane) begin
          chroma_pending_next[entry_slot[3:0]] = 1'b1;
        end else begin
          luma_pending_next[entry_slot] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      luma_pending   <= 32'd0;
      chroma_pending <= 16'd0;
    end else begin
      luma_pending   <= luma_pending_next;
      chroma_pending <= chroma_pending_next;
    end
  end

endmodule
