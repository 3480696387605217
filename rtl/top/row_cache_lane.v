// Lane request side of the crossbar
module row_cache_lane #(
  parameter PIXELS    = 1,
  parameter TEX_QUEUE = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   req_valid,
  input  wire [PIXELS*11-1:0]   req_luma_x,
  input  wire [PIXELS*12-1:0]   req_luma_y,
  input  wire [PIXELS*10-1:0]   req_chroma_x,
  input  wire [PIXELS*11-1:0]   req_chroma_y,
  output reg                    req_credit,

  input  wire [31:0]            luma_complete,
  input  wire [15:0]            chroma_complete,
  input  wire [32*7-1:0]        luma_high,
  input  wire [16*7-1:0]        chroma_high,

  input  wire                   grant,
  input  wire                   fill_grant,
  input  wire [1:0]             fill_rows,
  input  wire [10:0]            fill_word_key,
  output wire                   eligible,
  output wire                   busy,
  output wire                   last,
  output wire [23:0]            want,
  output wire [23:0]            want_odd,
  output reg  [79:0]            role_addr,

  output wire [PIXELS*8-1:0]    capture,
  output reg  [PIXELS*13-1:0]   pixel_info,

  output wire                   subst_request,
  output wire [PIXELS*12-1:0]   head_luma_y,
  output wire [PIXELS*11-1:0]   head_chroma_y,
  input  wire                   subst_write,
  input  wire                   subst_pixel,
  input  wire [4:0]             subst_luma_top,
  input  wire [4:0]             subst_luma_bottom,
  input  wire [3:0]             subst_chroma_top,
  input  wire [3:0]             subst_chroma_bottom,
  input  wire [3:0]             subst_zero,
  input  wire                   subst_done
);

  localparam NEEDS      = PIXELS * 8;
  localparam WIDTH      = PIXELS * 44;
  localparam WAITING    = TEX_QUEUE - 1;
  localparam WAIT_BITS  = $clog2(WAITING + 1);

  localparam [1:0] READY   = 2'd0;
  localparam [1:0] SUBST   = 2'd1;
  localparam [1:0] REFRESH = 2'd2;

  integer pixel;
  integer role;
  integer bank;
  integer index;

  // Head and part state
  reg                has_head;
  reg [1:0]          mode;
  reg                stale;
  reg [NEEDS-1:0]    served;
  reg [7:0]          part_read;
  reg [8*12-1:0]     part_key;
  reg [NEEDS-1:0]    part_capture;
  reg                part_last;
  reg [23:0]         part_want;
  reg [23:0]         part_want_odd;

  wire part_active = has_head & (mode == READY);
  wire pop         = grant & part_last;
  wire advance     = grant & ~part_last;
  wire head_free   = ~has_head | pop;

  assign eligible = part_active & ~stale;
  assign busy     = has_head;
  assign last     = part_last;
  assign capture  = part_capture;

  // Queue the requests behind the head
  // The head itself is held in the head registers, so the queue needs one
  // entry less than the lane has credits.
  wire [WIDTH-1:0]     push_data = {req_chroma_y, req_chroma_x, req_luma_y, req_luma_x};
  wire [WIDTH-1:0]     next_raw;
  wire [WAIT_BITS-1:0] queue_count;
  wire                 queue_empty;

  wire load_new = head_free & (~queue_empty | req_valid);

  row_cache_queue #(
    .WIDTH (WIDTH),
    .DEPTH (WAITING)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .write      (req_valid),
    .write_data (push_data),
    .take       (load_new),
    .count      (queue_count),
    .empty      (queue_empty),
    .next       (next_raw)
  );

  // Take the next request from the queue or straight from the lane
  wire [PIXELS*11-1:0] next_luma_x   = next_raw[0 +: PIXELS*11];
  wire [PIXELS*12-1:0] next_luma_y   = next_raw[PIXELS*11 +: PIXELS*12];
  wire [PIXELS*10-1:0] next_chroma_x = next_raw[PIXELS*23 +: PIXELS*10];
  wire [PIXELS*11-1:0] next_chroma_y = next_raw[PIXELS*33 +: PIXELS*11];

  reg [PIXELS*5-1:0]  next_slot_luma_top;
  reg [PIXELS*5-1:0]  next_slot_luma_bottom;
  reg [PIXELS*4-1:0]  next_slot_chroma_top;
  reg [PIXELS*4-1:0]  next_slot_chroma_bottom;
  reg                 next_resident;
  reg [11:0]          luma_row;
  reg [10:0]          chroma_row;
  reg [7:0]           luma_top_state;
  reg [7:0]           luma_bottom_state;
  reg [7:0]           chroma_top_state;
  reg [7:0]           chroma_bottom_state;
  reg [6:0]           luma_bottom_high;
  reg [6:0]           chroma_bottom_high;

  // Lay out the ring state one byte per slot
  // Byte s holds the complete bit and the high row bits of slot s, and the
  // table is repeated once so that the row below wraps without an adder.
  wire [64*8-1:0] luma_table;
  wire [32*8-1:0] chroma_table;

  genvar slot;

  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_luma_table
      assign luma_table[slot*8 +: 8]        = {luma_complete[slot], luma_high[slot*7 +: 7]};
      assign luma_table[(slot + 32)*8 +: 8] = {luma_complete[slot], luma_high[slot*7 +: 7]};
    end
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_chroma_table
      assign chroma_table[slot*8 +: 8]        = {chroma_complete[slot], chroma_high[slot*7 +: 7]};
      assign chroma_table[(slot + 16)*8 +: 8] = {chroma_complete[slot], chroma_high[slot*7 +: 7]};
    end
  endgenerate

  // Check the rows of the next request against the ring
  always @* begin
    next_resident = 1'b1;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      luma_row   = next_luma_y[pixel*12 +: 12];
      chroma_row = next_chroma_y[pixel*11 +: 11];

      next_slot_luma_top[pixel*5 +: 5]      = luma_row[4:0];
      next_slot_luma_bottom[pixel*5 +: 5]   = luma_row[4:0] + 5'd1;
      next_slot_chroma_top[pixel*4 +: 4]    = chroma_row[3:0];
      next_slot_chroma_bottom[pixel*4 +: 4] = chroma_row[3:0] + 4'd1;

      {luma_bottom_state, luma_top_state}     = luma_table[luma_row[4:0]*8 +: 16];
      {chroma_bottom_state, chroma_top_state} = chroma_table[chroma_row[3:0]*8 +: 16];
      luma_bottom_high   = luma_row[11:5] + {6'd0, &luma_row[4:0]};
      chroma_bottom_high = chroma_row[10:4] + {6'd0, &chroma_row[3:0]};

      next_resident = next_resident
                    & luma_top_state[7] & (luma_top_state[6:0] == luma_row[11:5])
                    & luma_bottom_state[7] & (luma_bottom_state[6:0] == luma_bottom_high)
                    & chroma_top_state[7] & (chroma_top_state[6:0] == chroma_row[10:4])
                    & chroma_bottom_state[7] & (chroma_bottom_state[6:0] == chroma_bottom_high);
    end
  end

  // Head registers
  reg [PIXELS*11-1:0] head_luma_x;
  reg [PIXELS*10-1:0] head_chroma_x;
  reg [PIXELS*12-1:0] head_luma_row;
  reg [PIXELS*11-1:0] head_chroma_row;
  reg [PIXELS*5-1:0]  slot_luma_top;
  reg [PIXELS*5-1:0]  slot_luma_bottom;
  reg [PIXELS*4-1:0]  slot_chroma_top;
  reg [PIXELS*4-1:0]  slot_chroma_bottom;
  reg [PIXELS*4-1:0]  row_zero;

  always @(posedge clk) begin
    if (load_new) begin
      head_luma_x        <= next_luma_x;
      head_chroma_x      <= next_chroma_x;
      head_luma_row      <= next_luma_y;
      head_chroma_row    <= next_chroma_y;
      slot_luma_top      <= next_slot_luma_top;
      slot_luma_bottom   <= next_slot_luma_bottom;
      slot_chroma_top    <= next_slot_chroma_top;
      slot_chroma_bottom <= next_slot_chroma_bottom;
      row_zero           <= {PIXELS*4{1'b0}};
    end else if (subst_write && mode == SUBST) begin
      slot_luma_top[subst_pixel*5 +: 5]      <= subst_luma_top;
      slot_luma_bottom[subst_pixel*5 +: 5]   <= subst_luma_bottom;
      slot_chroma_top[subst_pixel*4 +: 4]    <= subst_chroma_top;
      slot_chroma_bottom[subst_pixel*4 +: 4] <= subst_chroma_bottom;
      row_zero[subst_pixel*4 +: 4]           <= subst_zero;
    end
  end

  assign head_luma_y   = head_luma_row;
  assign head_chroma_y = head_chroma_row;

  // Form the next part from the head or from the next request
  // Forwarding the reads of the current part lets the next part be formed as
  // if the current one is granted; it is loaded only when it is. The choice
  // of source (no head, or the head's last part is up) is registered a cycle
  // ahead, in copies that each steer 16 bits of the planner input.
  localparam SOURCE = PIXELS * 43 + NEEDS;
  localparam COPIES = (SOURCE + 15) / 16;

  reg [COPIES-1:0] source_new;

  wire [SOURCE-1:0] source_head = {served | ({NEEDS{part_active}} & part_capture), row_zero,
                                   slot_chroma_bottom, slot_chroma_top, slot_luma_bottom, slot_luma_top,
                                   head_chroma_x, head_luma_x};
  wire [SOURCE-1:0] source_next = {{NEEDS{1'b0}}, {PIXELS*4{1'b0}},
                                   next_slot_chroma_bottom, next_slot_chroma_top, next_slot_luma_bottom, next_slot_luma_top,
                                   next_chroma_x, next_luma_x};
  wire [COPIES*16-1:0] source_mask;

  genvar chunk;

  generate
    for (chunk = 0; chunk < COPIES; chunk = chunk + 1) begin : g_source
      assign source_mask[chunk*16 +: 16] = {16{source_new[chunk]}};
    end
  endgenerate

  wire [SOURCE-1:0] source = (source_mask[SOURCE-1:0] & source_next) | (~source_mask[SOURCE-1:0] & source_head);

  wire [PIXELS*11-1:0] source_luma_x        = source[0 +: PIXELS*11];
  wire [PIXELS*10-1:0] source_chroma_x      = source[PIXELS*11 +: PIXELS*10];
  wire [PIXELS*5-1:0]  source_luma_top      = source[PIXELS*21 +: PIXELS*5];
  wire [PIXELS*5-1:0]  source_luma_bottom   = source[PIXELS*26 +: PIXELS*5];
  wire [PIXELS*4-1:0]  source_chroma_top    = source[PIXELS*31 +: PIXELS*4];
  wire [PIXELS*4-1:0]  source_chroma_bottom = source[PIXELS*35 +: PIXELS*4];
  wire [PIXELS*4-1:0]  source_zero          = source[PIXELS*39 +: PIXELS*4];
  wire [NEEDS-1:0]     source_served        = source[PIXELS*43 +: NEEDS];

  reg [7:0]      tag_valid;
  reg [8*12-1:0] tag_key;
  reg [7:0]      tag_valid_after;
  reg [8*12-1:0] tag_key_after;

  always @* begin
    for (role = 0; role < 8; role = role + 1) begin
      tag_valid_after[role] = tag_valid[role] | (part_active & part_read[role]);
      if (part_active && part_read[role]) begin
        tag_key_after[role*12 +: 12] = part_key[role*12 +: 12];
      end else begin
        tag_key_after[role*12 +: 12] = tag_key[role*12 +: 12];
      end
    end
  end

  wire [NEEDS-1:0]    need_exist;
  wire [NEEDS-1:0]    need_zero;
  wire [NEEDS*2-1:0]  need_role;
  wire [NEEDS*12-1:0] need_key;

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan (
    .luma_x        (source_luma_x),
    .chroma_x      (source_chroma_x),
    .luma_top      (source_luma_top),
    .luma_bottom   (source_luma_bottom),
    .chroma_top    (source_chroma_top),
    .chroma_bottom (source_chroma_bottom),
    .row_zero      (source_zero),
    .need_exist    (need_exist),
    .need_zero     (need_zero),
    .need_role     (need_role),
    .need_key      (need_key)
  );

  wire [NEEDS-1:0] step_capture;
  wire [7:0]       step_read;
  wire [8*12-1:0]  step_key;
  wire             step_last;
  reg  [23:0]      step_want;
  reg  [23:0]      step_want_odd;

  row_cache_step #(
    .PIXELS (PIXELS)
  ) u_step (
    .need_exist (need_exist),
    .need_zero  (need_zero),
    .need_role  (need_role),
    .need_key   (need_key),
    .served     (source_served),
    .tag_valid  (tag_valid_after),
    .tag_key    (tag_key_after),
    .capture    (step_capture),
    .part_read  (step_read),
    .part_key   (step_key),
    .part_last  (step_last)
  );

  // Load the next part
  wire load_part = load_new | advance | (has_head & mode == REFRESH);

  always @(posedge clk) begin
    if (load_part) begin
      part_read    <= step_read;
      part_key     <= step_key;
      part_capture  <= step_capture;
      part_last     <= step_last;
      part_want     <= step_want;
      part_want_odd <= step_want_odd;
    end
  end

  // Recheck the head rows every cycle
  reg stale_now;

  always @* begin
    stale_now = 1'b0;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      stale_now = stale_now | (~row_zero[pixel*4 + 0] & ~luma_complete[slot_luma_top[pixel*5 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 1] & ~luma_complete[slot_luma_bottom[pixel*5 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 2] & ~chroma_complete[slot_chroma_top[pixel*4 +: 4]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 3] & ~chroma_complete[slot_chroma_bottom[pixel*4 +: 4]]);
    end
  end

  // Step the head mode
  reg [1:0] mode_next;

  always @* begin
    mode_next = mode;
    if (load_new) begin
      mode_next = next_resident ? READY : SUBST;
    end else if (mode == REFRESH) begin
      mode_next = READY;
    end else if (part_active && stale) begin
      mode_next = SUBST;
    end else if (has_head && mode == SUBST && subst_done) begin
      mode_next = REFRESH;
    end
  end

  wire has_head_next  = head_free ? load_new : has_head;

  // Take a new head as ready for this choice
  // A head that is not resident goes to substitution, where the planner is
  // not used, so its residency need not reach this register.
  wire source_ready = load_new | (mode_next == READY);
  wire part_last_next = load_part ? step_last : part_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      has_head   <= 1'b0;
      mode       <= READY;
      stale      <= 1'b0;
      served     <= {NEEDS{1'b0}};
      source_new <= {COPIES{1'b1}};
    end else begin
      has_head   <= has_head_next;
      source_new <= {COPIES{~has_head_next | (source_ready & part_last_next)}};
      mode  <= mode_next;
      stale <= ~load_new & stale_now;
      if (load_new) begin
        served <= {NEEDS{1'b0}};
      end else if (advance) begin
        served <= served | part_capture;
      end
    end
  end

  // Track the held quarters
  // A fill write replaces a whole word, so it drops either quarter of its
  // plane and row parity that lies in that word.
  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 8'd0;
    end else begin
      for (role = 0; role < 8; role = role + 1) begin
        if (grant && part_read[role]) begin
          tag_valid[role] <= 1'b1;
        end else if (fill_grant && fill_rows == role[2:1] && tag_key[role*12 + 1 +: 11] == fill_word_key) begin
          tag_valid[role] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (role = 0; role < 8; role = role + 1) begin
      if (grant && part_read[role]) begin
        tag_key[role*12 +: 12] <= part_key[role*12 +: 12];
      end
    end
  end

  // Spread each role read of the next part over the banks
  // A part reads at most one of the two quarter roles of a row parity. The
  // bank requests are registered with the part so that arbitration starts
  // from flip-flops; they count only while the lane is eligible.
  reg [1:0]  bank_region;
  reg        bank_rows;
  reg        bank_parity;
  reg        even_here;
  reg        odd_here;
  integer    even;

  always @* begin
    for (bank = 0; bank < 24; bank = bank + 1) begin
      if (bank < 16) begin
        bank_region = bank[3:2];
        bank_rows   = bank[1];
        bank_parity = bank[0];
        even        = 2 * bank_rows;
        even_here   = step_read[even] & (step_key[even*12 + 6 +: 2] == bank_region) & (step_key[even*12 + 1] == bank_parity);
        odd_here    = step_read[even + 1] & (step_key[(even + 1)*12 + 6 +: 2] == bank_region) & (step_key[(even + 1)*12 + 1] == bank_parity);
      end else begin
        bank_region = bank[2:1];
        bank_rows   = bank[0];
        bank_parity = 1'b0;
        even        = 4 + 2 * bank_rows;
        even_here   = step_read[even] & (step_key[even*12 + 6 +: 2] == bank_region);
        odd_here    = step_read[even + 1] & (step_key[(even + 1)*12 + 6 +: 2] == bank_region);
      end
      step_want_odd[bank] = odd_here;
      step_want[bank]     = even_here | odd_here;
    end
  end

  assign want     = part_want;
  assign want_odd = part_want_odd;

  // Form the bank address of each role
  always @* begin
    for (role = 0; role < 4; role = role + 1) begin
      role_addr[role*10 +: 10]       = {part_key[role*12 + 8 +: 4], part_key[role*12 + 2 +: 4], part_key[role*12], role[0]};
      role_addr[(4 + role)*10 +: 10] = {part_key[(4 + role)*12 + 8 +: 3], part_key[(4 + role)*12 + 1 +: 5], part_key[(4 + role)*12], role[0]};
    end
  end

  // Return a credit when the head leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop;
    end
  end

  // Describe the head for the return path
  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      pixel_info[pixel*13 + 0 +: 3] = head_luma_x[pixel*11 +: 3];
      pixel_info[pixel*13 + 3]      = slot_luma_top[pixel*5];
      pixel_info[pixel*13 + 4]      = slot_luma_bottom[pixel*5];
      pixel_info[pixel*13 + 5 +: 2] = head_chroma_x[pixel*10 +: 2];
      pixel_info[pixel*13 + 7]      = slot_chroma_top[pixel*4];
      pixel_info[pixel*13 + 8]      = slot_chroma_bottom[pixel*4];
      pixel_info[pixel*13 + 9 +: 4] = row_zero[pixel*4 +: 4];
    end
  end

  assign subst_request = has_head & (mode == SUBST);

endmodule
