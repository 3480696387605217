// Row fetch slot table
module row_fetch_table #(
  parameter JOBS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         abandon,
  input  wire         frame_go,
  input  wire         flush,

  input  wire [1:0]   running,
  input  wire [15:0]  frame_tag,
  input  wire [47:0]  tok_count,
  input  wire [23:0]  bound,
  input  wire         hold,
  input  wire [11:0]  src_height,
  input  wire [3:0]   spec_ahead,

  // events from the read data
  input  wire         hdr_valid,
  input  wire [1:0]   hdr_stream,
  input  wire [4:0]   hdr_slot,
  input  wire [7:0]   hdr_tag,
  input  wire [11:0]  hdr_row,
  input  wire         hdr_error,
  output wire         hdr_take,
  input  wire         done_valid,
  input  wire [1:0]   done_stream,
  input  wire [4:0]   done_slot,
  input  wire         done_error,

  // jobs to the issue engine
  output reg          job_push,
  output reg  [1:0]   job_kind,
  output reg  [1:0]   job_stream,
  output reg  [4:0]   job_slot,
  output reg  [11:0]  job_row,
  input  wire         job_pop,

  // ring state for the caches
  output wire [383:0] ring_luma_row0,
  output wire [383:0] ring_luma_row1,
  output wire [31:0]  ring_luma_ok0,
  output wire [31:0]  ring_luma_ok1,
  output wire [191:0] ring_chroma_row0,
  output wire [191:0] ring_chroma_row1,
  output wire [15:0]  ring_chroma_ok0,
  output wire [15:0]  ring_chroma_ok1,
  output wire         active
);

  // Slot states
  localparam FREE = 3'd0;
  localparam HEAD = 3'd1;
  localparam WAIT = 3'd2;
  localparam FULL = 3'd3;
  localparam PIXL = 3'd4;
  localparam SKIP = 3'd5;
  localparam DONE = 3'd6;
  localparam FAIL = 3'd7;

  // Operations
  localparam OP_ALLOC   = 2'd0;
  localparam OP_CONFIRM = 2'd1;
  localparam OP_HDR     = 2'd2;
  localparam OP_DONE    = 2'd3;

  // Jobs
  localparam JOB_HDR  = 2'd0;
  localparam JOB_FULL = 2'd1;
  localparam JOB_PIX  = 2'd2;

  localparam CREDIT_W = 4;

  function busy;
    input [2:0] state;
    begin
      busy = (state == HEAD) | (state == FULL) | (state == PIXL) | (state == SKIP);
    end
  endfunction

  // Table index: eye 0 luma 0-31, eye 0 CbCr 32-47, eye 1 CbCr 48-63,
  // eye 1 luma 64-95, so that no index needs an adder
  function [6:0] index;
    input [1:0] stream;
    input [4:0] slot;
    begin
      case (stream)
        2'd0: index = {2'b00, slot};
        2'd1: index = {3'b010, slot[3:0]};
        2'd2: index = {2'b10, slot};
        default: index = {3'b011, slot[3:0]};
      endcase
    end
  endfunction

  reg [11:0] row_mem   [0:95];
  reg [2:0]  state_mem [0:95];
  reg [95:0] ok_mem;

  reg [11:0] fill_ptr    [0:3];
  reg [11:0] confirm_ptr [0:3];
  reg [12:0] window_top  [0:3];
  reg [12:0] tok_limit   [0:3];
  reg [CREDIT_W-1:0] credits;
  reg [3:0]  turn;

  // Stage registers
  reg        s1_valid;
  reg [1:0]  s1_kind;
  reg [1:0]  s1_stream;
  reg [4:0]  s1_slot;
  reg [11:0] s1_row;
  reg [7:0]  s1_tag;
  reg        s1_good;

  reg        s2_valid;
  reg [1:0]  s2_kind;
  reg [1:0]  s2_stream;
  reg [4:0]  s2_slot;
  reg [6:0]  s2_index;
  reg [11:0] s2_row;
  reg [11:0] s2_next_row;
  reg [11:0] s2_hdr_row;
  reg        s2_good;
  reg [11:0] s2_entry_row;
  reg [2:0]  s2_entry_state;

  // Stage 0: candidates of each stream
  // Each stream's candidate row and its checks are formed one cycle ahead
  // and registered, so that the pick starts from flip-flops. A stream's
  // candidate is dropped while an operation of it is in stage 1 or 2, which
  // covers every cycle in which the registered pointer can be old, and the
  // credits, the stage 1 lock and the run state are checked as they are.
  wire        kill = frame_go | abandon;

  reg  [3:0]  can_confirm;
  reg  [3:0]  can_alloc;
  reg  [11:0] confirm_row [0:3];
  reg  [11:0] alloc_row   [0:3];
  wire [3:0]  fresh;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_stream
      wire        plane  = i[0];
      wire        eye    = i[1];
      wire [11:0] base   = plane ? {1'b0, bound[12*eye+1 +: 11]} : bound[12*eye +: 12];
      wire [11:0] height = plane ? {1'b0, src_height[11:1]} : src_height;
      wire [11:0] tokens = tok_count[12*i +: 12];
      wire [11:0] fill   = fill_ptr[i];
      wire [11:0] check  = confirm_ptr[i];

      wire locked = (s1_valid & ~s1_kind[1] & (s1_stream == i))
                  | (s2_valid & ~s2_kind[1] & (s2_stream == i));

      // Compare both the pointer and the bound, then pick, to keep one level of compare
      wire fill_low  = fill < base;
      wire check_low = check < base;
      wire in_height = fill_low ? (base < height) : (fill < height);
      wire in_window = fill_low | ({1'b0, fill} <= window_top[i]);
      wire in_tokens = fill_low ? ({1'b0, base} < tok_limit[i]) : ({1'b0, fill} < tok_limit[i]);
      wire behind    = check_low ? (base < fill) : (check < fill);
      wire confirmed = check_low ? (base < tokens) : (check < tokens);

      always @(posedge clk) begin
        if (!rst_n | kill) begin
          can_confirm[i] <= 1'b0;
          can_alloc[i]   <= 1'b0;
        end else begin
          can_confirm[i] <= ~locked & ~hold & behind & confirmed;
          can_alloc[i]   <= ~locked & ~hold & in_height & in_window & in_tokens;
        end
      end

      always @(posedge clk) begin
        alloc_row[i]   <= fill_low ? base : fill;
        confirm_row[i] <= check_low ? base : check;
      end

      assign fresh[i] = running[eye] & ~(s1_valid & ~s1_kind[1] & (s1_stream == i));

      // Limits one cycle late, which only delays an allocation
      always @(posedge clk) begin
        if (!rst_n) begin
          window_top[i] <= 13'd0;
          tok_limit[i]  <= 13'd0;
        end else begin
          window_top[i] <= {1'b0, base} + (plane ? 13'd15 : 13'd31);
          tok_limit[i]  <= {1'b0, tokens} + {9'd0, spec_ahead};
        end
      end
    end
  endgenerate

  // Stage 0: select, row ends first, then headers, then streams in turn
  // The streams after the last one picked are kept as a mask, and the first
  // wanting stream among them is taken, or else the first of all.
  wire [3:0] want = (can_confirm | can_alloc) & fresh & {4{~flush & ~abandon & (credits >= 2)}};
  wire [3:0] later = want & turn;
  wire [3:0] from  = (later != 4'd0) ? later : want;
  wire [3:0] below = {|from[2:0], |from[1:0], from[0], 1'b0};
  wire [3:0] chosen_one = from & ~below;
  wire [1:0] chosen = {chosen_one[3] | chosen_one[2], chosen_one[3] | chosen_one[1]};
  wire       stream_pick = (want != 4'd0) & ~done_valid & ~hdr_valid;

  assign hdr_take = hdr_valid & ~done_valid & ~abandon;

  wire        pick_confirm = |(chosen_one & can_confirm);
  wire [11:0] pick_alloc   = ({12{chosen_one[0]}} & alloc_row[0]) | ({12{chosen_one[1]}} & alloc_row[1])
                           | ({12{chosen_one[2]}} & alloc_row[2]) | ({12{chosen_one[3]}} & alloc_row[3]);
  wire [11:0] pick_check   = ({12{chosen_one[0]}} & confirm_row[0]) | ({12{chosen_one[1]}} & confirm_row[1])
                           | ({12{chosen_one[2]}} & confirm_row[2]) | ({12{chosen_one[3]}} & confirm_row[3]);
  wire [11:0] pick_row     = pick_confirm ? pick_check : pick_alloc;
  // Every stream operation takes two credits, so that the count does not wait
  // for the choice; stage 2 returns what its job does not use
  wire [1:0]  pick_taken   = stream_pick ? 2'd2 : 2'd0;
  wire        chosen_plane = chosen[0];

  always @(posedge clk) begin
    if (!rst_n | kill) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= done_valid | hdr_take | stream_pick;
    end
  end

  always @(posedge clk) begin
    if (done_valid) begin
      s1_kind   <= OP_DONE;
      s1_stream <= done_stream;
      s1_slot   <= done_slot;
      s1_good   <= ~done_error;
    end else if (hdr_valid) begin
      s1_kind   <= OP_HDR;
      s1_stream <= hdr_stream;
      s1_slot   <= hdr_slot;
      s1_row    <= hdr_row;
      s1_tag    <= hdr_tag;
      s1_good   <= ~hdr_error;
    end else begin
      s1_kind   <= pick_confirm ? OP_CONFIRM : OP_ALLOC;
      s1_stream <= chosen;
      s1_slot   <= chosen_plane ? {1'b0, pick_row[3:0]} : pick_row[4:0];
      s1_row    <= pick_row;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'hF;
    end else if (stream_pick) begin
      turn <= {below[2:0] | chosen_one[2:0], 1'b0};
    end
  end

  // Stage 2: next state of the entry
  wire [11:0] s2_tokens   = tok_count[12*s2_stream +: 12];
  wire        entry_match = (s2_entry_row == s2_row);
  wire        header_good = s2_good & (s2_hdr_row == s2_entry_row);
  wire        announced   = (s2_entry_row < s2_tokens);
  wire        row_tokened = (s2_row < s2_tokens);

  reg         write;
  reg  [11:0] new_row;
  reg  [2:0]  new_state;
  reg         push;
  reg  [1:0]  push_kind;
  reg  [1:0]  give;
  reg         move_fill;
  reg         move_confirm;

  always @(*) begin
    write        = 1'b0;
    new_row      = s2_entry_row;
    new_state    = s2_entry_state;
    push         = 1'b0;
    push_kind    = JOB_HDR;
    give         = 2'd0;
    move_fill    = 1'b0;
    move_confirm = 1'b0;
    if (s2_valid) begin
      case (s2_kind)
        OP_ALLOC: begin
          if ((s2_entry_state == DONE) & entry_match) begin
            move_fill = 1'b1;
            give      = 2'd2;
          end else if (busy(s2_entry_state)) begin
            give = 2'd2;
          end else begin
            write     = 1'b1;
            new_row   = s2_row;
            move_fill = 1'b1;
            push      = 1'b1;
            if (row_tokened) begin
              new_state = FULL;
              push_kind = JOB_FULL;
              give      = 2'd1;
            end else begin
              new_state = HEAD;
              push_kind = JOB_HDR;
            end
          end
        end
        OP_CONFIRM: begin
          move_confirm = 1'b1;
          if ((s2_entry_state == WAIT) & entry_match) begin
            write     = 1'b1;
            new_state = FULL;
            push      = 1'b1;
            push_kind = JOB_FULL;
            give      = 2'd1;
          end else begin
            give = 2'd2;
          end
        end
        OP_HDR: begin
          if (s2_entry_state == HEAD) begin
            write = 1'b1;
            if (header_good) begin
              new_state = PIXL;
              push      = 1'b1;
              push_kind = JOB_PIX;
            end else if (announced) begin
              new_state = FULL;
              push      = 1'b1;
              push_kind = JOB_FULL;
            end else begin
              new_state = WAIT;
              give      = 2'd1;
            end
          end else if (s2_entry_state == FULL) begin
            write     = 1'b1;
            new_state = header_good ? PIXL : SKIP;
          end
        end
        default: begin
          if ((s2_entry_state == PIXL) | (s2_entry_state == SKIP)) begin
            write     = 1'b1;
            new_state = ((s2_entry_state == PIXL) & s2_good) ? DONE : FAIL;
          end
        end
      endcase
    end
  end

  // Stage 1: read the entry, taking stage 2's result for the same slot
  wire [6:0] s1_index = index(s1_stream, s1_slot);
  wire       bypass   = write & (s2_index == s1_index);
  wire [7:0] s1_frame = frame_tag[8*s1_stream[1] +: 8];

  always @(posedge clk) begin
    if (!rst_n | kill) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge clk) begin
    s2_kind        <= s1_kind;
    s2_stream      <= s1_stream;
    s2_slot        <= s1_slot;
    s2_index       <= s1_index;
    s2_row         <= s1_row;
    s2_next_row    <= s1_row + 12'd1;
    s2_hdr_row     <= s1_row;
    s2_good        <= s1_good & ((s1_kind != OP_HDR) | (s1_tag == s1_frame));
    s2_entry_row   <= bypass ? new_row : row_mem[s1_index];
    s2_entry_state <= bypass ? new_state : state_mem[s1_index];
  end

  // Table write, frame start and abandoned reads
  genvar g;
  generate
    for (g = 0; g < 96; g = g + 1) begin : g_entry
      // Rows stay congruent to their slot, which the caches rely on
      localparam [11:0] HOME = (g < 32) ? g : (g < 48) ? g - 32 : (g < 64) ? g - 48 : g - 64;

      wire here = write & (s2_index == g);

      always @(posedge clk) begin
        if (!rst_n | frame_go) begin
          state_mem[g] <= FREE;
          ok_mem[g]    <= 1'b0;
        end else if (abandon) begin
          if (busy(state_mem[g])) begin
            state_mem[g] <= FREE;
          end
        end else if (here) begin
          state_mem[g] <= new_state;
          ok_mem[g]    <= (new_state == DONE);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          row_mem[g] <= HOME;
        end else if (here & ~kill) begin
          row_mem[g] <= new_row;
        end
      end
    end
  endgenerate

  // Pointers
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pointer
      wire [11:0] base = p[0] ? {1'b0, bound[12*p[1]+1 +: 11]} : bound[12*p[1] +: 12];

      always @(posedge clk) begin
        if (!rst_n | frame_go) begin
          fill_ptr[p]    <= 12'd0;
          confirm_ptr[p] <= 12'd0;
        end else if (abandon) begin
          fill_ptr[p]    <= base;
          confirm_ptr[p] <= base;
        end else begin
          if (move_fill & (s2_stream == p)) begin
            fill_ptr[p] <= s2_next_row;
          end
          if (move_confirm & (s2_stream == p)) begin
            confirm_ptr[p] <= s2_next_row;
          end
        end
      end
    end
  endgenerate

  // Credits cover the job queue and every speculative header in flight. A
  // job's credit comes back one cycle after it leaves the queue, to keep the
  // queue's pop off the count.
  reg returned;

  always @(posedge clk) begin
    if (!rst_n | kill) begin
      returned <= 1'b0;
    end else begin
      returned <= job_pop;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | kill) begin
      credits <= JOBS;
    end else begin
      credits <= credits - {2'd0, pick_taken} + {2'd0, give} + {3'd0, returned};
    end
  end

  always @(posedge clk) begin
    if (!rst_n | kill) begin
      job_push <= 1'b0;
    end else begin
      job_push <= push;
    end
  end

  always @(posedge clk) begin
    job_kind   <= push_kind;
    job_stream <= s2_stream;
    job_slot   <= s2_slot;
    job_row    <= new_row;
  end

  // Ring outputs
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_luma
      assign ring_luma_row0[12*i +: 12] = row_mem[i];
      assign ring_luma_row1[12*i +: 12] = row_mem[64 + i];
    end
    for (i = 0; i < 16; i = i + 1) begin : g_chroma
      assign ring_chroma_row0[12*i +: 12] = row_mem[32 + i];
      assign ring_chroma_row1[12*i +: 12] = row_mem[48 + i];
    end
  endgenerate

  // Report an operation in the stages or a stream that can take one
  assign active = s1_valid | s2_valid | job_push | returned | (want != 4'd0);

  assign ring_luma_ok0   = ok_mem[31:0];
  assign ring_chroma_ok0 = ok_mem[47:32];
  assign ring_chroma_ok1 = ok_mem[63:48];
  assign ring_luma_ok1   = ok_mem[95:64];

endmodule
