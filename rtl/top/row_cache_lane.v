// Lane request side of the crossbar
module row_cache_lane #(
  parameter PIXELS    = 1,
  parameter TEX_QUEUE = 6
) (
  input  wire                   clk,
  input  wire                   fill_clk,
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
  input  wire                   fill_next_valid,
  input  wire [1:0]             fill_next_rows,
  input  wire [10:0]            fill_next_key,
  output wire                   eligible,
  output wire                   busy,
  output wire                   waiting,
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
  input  wire [PIXELS*5-1:0]    subst_luma_top,
  input  wire [PIXELS*5-1:0]    subst_luma_bottom,
  input  wire [PIXELS*4-1:0]    subst_chroma_top,
  input  wire [PIXELS*4-1:0]    subst_chroma_bottom,
  input  wire [PIXELS*4-1:0]    subst_zero,
  input  wire [PIXELS+1:0]      subst_count,
  input  wire                   subst_moved,
  output reg  [PIXELS+1:0]      reuse_count
);

  localparam NEEDS     = PIXELS * 8;
  localparam WIDTH     = PIXELS * 44;
  localparam WAITING   = TEX_QUEUE - 2;
  localparam WAIT_BITS = $clog2(WAITING + 1);

  localparam [1:0] READY   = 2'd0;
  localparam [1:0] SUBST   = 2'd1;
  localparam [1:0] REFRESH = 2'd2;

  integer pixel;
  integer role;
  integer need;

  genvar n;

  // Head and part state
  reg                has_head;
  reg                has_next;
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
  wire load_new    = head_free & has_next;
  wire next_free   = ~has_next | load_new;

  assign eligible = part_active & ~stale;
  assign busy     = has_head;
  assign waiting  = has_next;
  assign last     = part_last;
  assign capture  = part_capture;

  // Queue the requests behind the next request
  // The head and the next request are held in registers of their own, so the
  // queue needs two entries less than the lane has credits.
  wire [WIDTH-1:0]     push_data = {req_chroma_y, req_chroma_x, req_luma_y, req_luma_x};
  wire [WIDTH-1:0]     queue_out;
  wire [WAIT_BITS-1:0] queue_count;
  wire                 queue_empty;

  wire load_next = next_free & (~queue_empty | req_valid);

  row_cache_queue #(
    .WIDTH (WIDTH),
    .DEPTH (WAITING)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (req_valid),
    .write_data (push_data),
    .take       (load_next),
    .count      (queue_count),
    .empty      (queue_empty),
    .next       (queue_out)
  );

  // Work out the static plan of the oldest waiting request
  // Its first part serves no need yet, so the first need of each role, the
  // role keys and their banks depend on the request alone and are registered
  // with it. The head's cycle then only compares them with the held tags.
  wire [PIXELS*11-1:0] queue_luma_x   = queue_out[0 +: PIXELS*11];
  wire [PIXELS*12-1:0] queue_luma_y   = queue_out[PIXELS*11 +: PIXELS*12];
  wire [PIXELS*10-1:0] queue_chroma_x = queue_out[PIXELS*23 +: PIXELS*10];
  wire [PIXELS*11-1:0] queue_chroma_y = queue_out[PIXELS*33 +: PIXELS*11];

  reg [PIXELS*5-1:0] queue_luma_top;
  reg [PIXELS*5-1:0] queue_luma_bottom;
  reg [PIXELS*4-1:0] queue_chroma_top;
  reg [PIXELS*4-1:0] queue_chroma_bottom;
  reg [PIXELS*7-1:0] queue_luma_bottom_high;
  reg [PIXELS*7-1:0] queue_chroma_bottom_high;
  reg [PIXELS*9-1:0] queue_luma_far;
  reg [PIXELS*9-1:0] queue_chroma_far;
  reg [11:0]         luma_row;
  reg [10:0]         chroma_row;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      luma_row   = queue_luma_y[pixel*12 +: 12];
      chroma_row = queue_chroma_y[pixel*11 +: 11];

      queue_luma_top[pixel*5 +: 5]           = luma_row[4:0];
      queue_luma_bottom[pixel*5 +: 5]        = luma_row[4:0] + 5'd1;
      queue_chroma_top[pixel*4 +: 4]         = chroma_row[3:0];
      queue_chroma_bottom[pixel*4 +: 4]      = chroma_row[3:0] + 4'd1;
      queue_luma_bottom_high[pixel*7 +: 7]   = luma_row[11:5] + {6'd0, &luma_row[4:0]};
      queue_chroma_bottom_high[pixel*7 +: 7] = chroma_row[10:4] + {6'd0, &chroma_row[3:0]};
      queue_luma_far[pixel*9 +: 9]           = queue_luma_x[pixel*11 + 2 +: 9] + 9'd1;
      queue_chroma_far[pixel*9 +: 9]         = queue_chroma_x[pixel*10 + 1 +: 9] + 9'd1;
    end
  end

  wire [NEEDS-1:0]    fresh_exist;
  wire [NEEDS-1:0]    fresh_zero;
  wire [NEEDS*2-1:0]  fresh_role;
  wire [NEEDS*12-1:0] fresh_key;

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan_fresh (
    .luma_x        (queue_luma_x),
    .chroma_x      (queue_chroma_x),
    .luma_far      (queue_luma_far),
    .chroma_far    (queue_chroma_far),
    .luma_top      (queue_luma_top),
    .luma_bottom   (queue_luma_bottom),
    .chroma_top    (queue_chroma_top),
    .chroma_bottom (queue_chroma_bottom),
    .row_zero      ({PIXELS*4{1'b0}}),
    .need_exist    (fresh_exist),
    .need_zero     (fresh_zero),
    .need_role     (fresh_role),
    .need_key      (fresh_key)
  );

  wire [NEEDS-1:0] fresh_first;
  wire [NEEDS-1:0] fresh_on_word;
  wire [7:0]       fresh_role_has;
  wire [8*12-1:0]  fresh_role_key;
  wire [8*8-1:0]   fresh_role_match;

  wire [NEEDS*NEEDS-1:0] fresh_same_role;
  wire [NEEDS*NEEDS-1:0] fresh_same_word;

  row_cache_relate #(
    .PIXELS (PIXELS),
    .FRESH  (1)
  ) u_relate_fresh (
    .need_role (fresh_role),
    .need_key  (fresh_key),
    .same_role (fresh_same_role),
    .same_word (fresh_same_word)
  );

  row_cache_first #(
    .PIXELS (PIXELS)
  ) u_first_fresh (
    .active     (fresh_exist),
    .need_role  (fresh_role),
    .need_key   (fresh_key),
    .same_role  (fresh_same_role),
    .same_word  (fresh_same_word),
    .first      (fresh_first),
    .on_word    (fresh_on_word),
    .role_has   (fresh_role_has),
    .role_key   (fresh_role_key),
    .role_match (fresh_role_match)
  );

  // Next request register
  // The slot of the top rows is kept one-hot for the ring lookup, and the
  // bottom rows' slot is the same select turned by one. CbCr keys have no
  // bit 11, so it is not stored.
  reg [PIXELS*11-1:0] next_luma_x;
  reg [PIXELS*12-1:0] next_luma_y;
  reg [PIXELS*10-1:0] next_chroma_x;
  reg [PIXELS*11-1:0] next_chroma_y;
  reg [PIXELS*32-1:0] next_luma_select;
  reg [PIXELS*16-1:0] next_chroma_select;
  reg [PIXELS*7-1:0]  next_luma_bottom_high;
  reg [PIXELS*7-1:0]  next_chroma_bottom_high;
  reg [PIXELS*9-1:0]  next_luma_far;
  reg [PIXELS*9-1:0]  next_chroma_far;
  reg [7:0]           next_role_has;
  reg [4*12-1:0]      next_luma_key;
  reg [4*11-1:0]      next_chroma_key;

  always @(posedge clk) begin
    if (load_next) begin
      next_luma_x             <= queue_luma_x;
      next_luma_y             <= queue_luma_y;
      next_chroma_x           <= queue_chroma_x;
      next_chroma_y           <= queue_chroma_y;
      next_luma_bottom_high   <= queue_luma_bottom_high;
      next_chroma_bottom_high <= queue_chroma_bottom_high;
      next_luma_far           <= queue_luma_far;
      next_chroma_far         <= queue_chroma_far;
      next_role_has           <= fresh_role_has;
      for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
        next_luma_select[pixel*32 +: 32]   <= 32'd1 << queue_luma_top[pixel*5 +: 5];
        next_chroma_select[pixel*16 +: 16] <= 16'd1 << queue_chroma_top[pixel*4 +: 4];
      end
      for (role = 0; role < 4; role = role + 1) begin
        next_luma_key[role*12 +: 12]   <= fresh_role_key[role*12 +: 12];
        next_chroma_key[role*11 +: 11] <= fresh_role_key[(4 + role)*12 +: 11];
      end
    end
  end

  // Keep whether each need of the second pixel is on its role's word
  // A need that no earlier need of another pixel can share a role with is
  // always first in its role, so only the others are stored.
  wire [NEEDS-1:0] next_on_word;
  wire             next_stuck;

  generate
    for (n = 0; n < NEEDS; n = n + 1) begin : g_on_word
      if (n < 8) begin : g_alone
        assign next_on_word[n] = 1'b1;
      end else begin : g_shared
        reg on_word;

        always @(posedge clk) begin
          if (load_next) begin
            on_word <= fresh_on_word[n];
          end
        end

        assign next_on_word[n] = on_word;
      end
    end

    if (PIXELS > 1) begin : g_stuck
      reg stuck;

      always @(posedge clk) begin
        if (load_next) begin
          stuck <= |(fresh_exist & ~fresh_on_word);
        end
      end

      assign next_stuck = stuck;
    end else begin : g_free
      assign next_stuck = 1'b0;
    end
  endgenerate

  // Look up the rows of the next request in the ring copy
  reg        next_resident;
  reg [31:0] luma_bottom_select;
  reg [15:0] chroma_bottom_select;
  reg [7:0]  luma_top_state;
  reg [7:0]  luma_bottom_state;
  reg [7:0]  chroma_top_state;
  reg [7:0]  chroma_bottom_state;
  integer    slot;

  always @* begin
    next_resident = 1'b1;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      luma_bottom_select   = {next_luma_select[pixel*32 +: 31], next_luma_select[pixel*32 + 31]};
      chroma_bottom_select = {next_chroma_select[pixel*16 +: 15], next_chroma_select[pixel*16 + 15]};
      luma_top_state       = 8'd0;
      luma_bottom_state    = 8'd0;
      chroma_top_state     = 8'd0;
      chroma_bottom_state  = 8'd0;
      for (slot = 0; slot < 32; slot = slot + 1) begin
        luma_top_state    = luma_top_state | ({8{next_luma_select[pixel*32 + slot]}} & {luma_complete[slot], luma_high[slot*7 +: 7]});
        luma_bottom_state = luma_bottom_state | ({8{luma_bottom_select[slot]}} & {luma_complete[slot], luma_high[slot*7 +: 7]});
      end
      for (slot = 0; slot < 16; slot = slot + 1) begin
        chroma_top_state    = chroma_top_state | ({8{next_chroma_select[pixel*16 + slot]}} & {chroma_complete[slot], chroma_high[slot*7 +: 7]});
        chroma_bottom_state = chroma_bottom_state | ({8{chroma_bottom_select[slot]}} & {chroma_complete[slot], chroma_high[slot*7 +: 7]});
      end

      next_resident = next_resident
                    & luma_top_state[7] & (luma_top_state[6:0] == next_luma_y[pixel*12 + 5 +: 7])
                    & luma_bottom_state[7] & (luma_bottom_state[6:0] == next_luma_bottom_high[pixel*7 +: 7])
                    & chroma_top_state[7] & (chroma_top_state[6:0] == next_chroma_y[pixel*11 + 4 +: 7])
                    & chroma_bottom_state[7] & (chroma_bottom_state[6:0] == next_chroma_bottom_high[pixel*7 +: 7]);
    end
  end

  // Name the slots of the next request
  wire [PIXELS*5-1:0] next_luma_top;
  wire [PIXELS*5-1:0] next_luma_bottom;
  wire [PIXELS*4-1:0] next_chroma_top;
  wire [PIXELS*4-1:0] next_chroma_bottom;

  generate
    for (n = 0; n < PIXELS; n = n + 1) begin : g_next_slot
      assign next_luma_top[n*5 +: 5]      = next_luma_y[n*12 +: 5];
      assign next_luma_bottom[n*5 +: 5]   = next_luma_y[n*12 +: 5] + 5'd1;
      assign next_chroma_top[n*4 +: 4]    = next_chroma_y[n*11 +: 4];
      assign next_chroma_bottom[n*4 +: 4] = next_chroma_y[n*11 +: 4] + 4'd1;
    end
  endgenerate

  // Head registers
  reg [PIXELS*11-1:0] head_luma_x;
  reg [PIXELS*10-1:0] head_chroma_x;
  reg [PIXELS*12-1:0] head_luma_row;
  reg [PIXELS*11-1:0] head_chroma_row;
  reg [PIXELS*9-1:0]  head_luma_far;
  reg [PIXELS*9-1:0]  head_chroma_far;
  reg [PIXELS*5-1:0]  slot_luma_top;
  reg [PIXELS*5-1:0]  slot_luma_bottom;
  reg [PIXELS*4-1:0]  slot_chroma_top;
  reg [PIXELS*4-1:0]  slot_chroma_bottom;
  reg [PIXELS*4-1:0]  row_zero;

  // Keep a second copy of the slots for the residency recheck
  // The planner's copy drives the role of every need, and its load kept the
  // recheck from its end of the cycle.
  reg [PIXELS*5-1:0]  check_luma_top;
  reg [PIXELS*5-1:0]  check_luma_bottom;
  reg [PIXELS*4-1:0]  check_chroma_top;
  reg [PIXELS*4-1:0]  check_chroma_bottom;

  // Work out what the head registers take at the next edge
  reg [PIXELS*11-1:0] head_luma_x_d;
  reg [PIXELS*10-1:0] head_chroma_x_d;
  reg [PIXELS*12-1:0] head_luma_row_d;
  reg [PIXELS*11-1:0] head_chroma_row_d;
  reg [PIXELS*9-1:0]  head_luma_far_d;
  reg [PIXELS*9-1:0]  head_chroma_far_d;
  reg [PIXELS*5-1:0]  slot_luma_top_d;
  reg [PIXELS*5-1:0]  slot_luma_bottom_d;
  reg [PIXELS*4-1:0]  slot_chroma_top_d;
  reg [PIXELS*4-1:0]  slot_chroma_bottom_d;
  reg [PIXELS*4-1:0]  row_zero_d;

  // Reuse the last substitution for a head with the same rows
  // The rows of a lane change slowly, so most substituted heads repeat the
  // rows of the one before. The result stands while no slot of the ring
  // has changed since the engine looked it up, and the head then skips the
  // engine's round trip.
  reg                 memo_valid;
  reg                 head_memo;
  reg [PIXELS*12-1:0] memo_luma_y;
  reg [PIXELS*11-1:0] memo_chroma_y;
  reg [PIXELS*5-1:0]  memo_luma_top;
  reg [PIXELS*5-1:0]  memo_luma_bottom;
  reg [PIXELS*4-1:0]  memo_chroma_top;
  reg [PIXELS*4-1:0]  memo_chroma_bottom;
  reg [PIXELS*4-1:0]  memo_zero;
  reg [PIXELS+1:0]    memo_count;

  wire engine_load = subst_write & (mode == SUBST);
  wire reuse       = has_head & (mode == SUBST) & head_memo & memo_valid & ~subst_moved;
  wire subst_load  = engine_load | reuse;
  wire head_update = load_new | subst_load;

  wire [PIXELS*5-1:0] chosen_luma_top      = subst_write ? subst_luma_top : memo_luma_top;
  wire [PIXELS*5-1:0] chosen_luma_bottom   = subst_write ? subst_luma_bottom : memo_luma_bottom;
  wire [PIXELS*4-1:0] chosen_chroma_top    = subst_write ? subst_chroma_top : memo_chroma_top;
  wire [PIXELS*4-1:0] chosen_chroma_bottom = subst_write ? subst_chroma_bottom : memo_chroma_bottom;
  wire [PIXELS*4-1:0] chosen_zero          = subst_write ? subst_zero : memo_zero;

  always @(posedge clk) begin
    if (engine_load) begin
      memo_luma_y        <= head_luma_row;
      memo_chroma_y      <= head_chroma_row;
      memo_luma_top      <= subst_luma_top;
      memo_luma_bottom   <= subst_luma_bottom;
      memo_chroma_top    <= subst_chroma_top;
      memo_chroma_bottom <= subst_chroma_bottom;
      memo_zero          <= subst_zero;
      memo_count         <= subst_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      memo_valid  <= 1'b0;
      head_memo   <= 1'b0;
      reuse_count <= {(PIXELS+2){1'b0}};
    end else begin
      if (engine_load) begin
        memo_valid <= 1'b1;
      end else if (subst_moved) begin
        memo_valid <= 1'b0;
      end
      if (load_new) begin
        head_memo <= (next_luma_y == memo_luma_y) & (next_chroma_y == memo_chroma_y);
      end else if (engine_load) begin
        head_memo <= 1'b1;
      end
      reuse_count <= reuse ? memo_count : {(PIXELS+2){1'b0}};
    end
  end

  always @* begin
    head_luma_x_d        = head_luma_x;
    head_chroma_x_d      = head_chroma_x;
    head_luma_row_d      = head_luma_row;
    head_chroma_row_d    = head_chroma_row;
    head_luma_far_d      = head_luma_far;
    head_chroma_far_d    = head_chroma_far;
    slot_luma_top_d      = slot_luma_top;
    slot_luma_bottom_d   = slot_luma_bottom;
    slot_chroma_top_d    = slot_chroma_top;
    slot_chroma_bottom_d = slot_chroma_bottom;
    row_zero_d           = row_zero;
    if (load_new) begin
      head_luma_x_d        = next_luma_x;
      head_chroma_x_d      = next_chroma_x;
      head_luma_row_d      = next_luma_y;
      head_chroma_row_d    = next_chroma_y;
      head_luma_far_d      = next_luma_far;
      head_chroma_far_d    = next_chroma_far;
      slot_luma_top_d      = next_luma_top;
      slot_luma_bottom_d   = next_luma_bottom;
      slot_chroma_top_d    = next_chroma_top;
      slot_chroma_bottom_d = next_chroma_bottom;
      row_zero_d           = {PIXELS*4{1'b0}};
    end else if (subst_load) begin
      slot_luma_top_d      = chosen_luma_top;
      slot_luma_bottom_d   = chosen_luma_bottom;
      slot_chroma_top_d    = chosen_chroma_top;
      slot_chroma_bottom_d = chosen_chroma_bottom;
      row_zero_d           = chosen_zero;
    end
  end

  always @(posedge clk) begin
    if (head_update) begin
      head_luma_x         <= head_luma_x_d;
      head_chroma_x       <= head_chroma_x_d;
      head_luma_row       <= head_luma_row_d;
      head_chroma_row     <= head_chroma_row_d;
      head_luma_far       <= head_luma_far_d;
      head_chroma_far     <= head_chroma_far_d;
      slot_luma_top       <= slot_luma_top_d;
      slot_luma_bottom    <= slot_luma_bottom_d;
      slot_chroma_top     <= slot_chroma_top_d;
      slot_chroma_bottom  <= slot_chroma_bottom_d;
      check_luma_top      <= slot_luma_top_d;
      check_luma_bottom   <= slot_luma_bottom_d;
      check_chroma_top    <= slot_chroma_top_d;
      check_chroma_bottom <= slot_chroma_bottom_d;
      row_zero            <= row_zero_d;
    end
  end

  // Relate the needs of the head whenever its rows are set
  // The pairs are registered with the rows, so the plan of a later part
  // starts from them. A new head's pairs come from the next request alone,
  // and a substitution's from the head with its new slots, so that the
  // grant steers only the last choice.
  wire [NEEDS-1:0]       relate_next_exist;
  wire [NEEDS-1:0]       relate_next_zero;
  wire [NEEDS*2-1:0]     relate_next_role;
  wire [NEEDS*12-1:0]    relate_next_key;
  wire [NEEDS-1:0]       relate_subst_exist;
  wire [NEEDS-1:0]       relate_subst_zero;
  wire [NEEDS*2-1:0]     relate_subst_role;
  wire [NEEDS*12-1:0]    relate_subst_key;
  wire [NEEDS*NEEDS-1:0] next_same_role;
  wire [NEEDS*NEEDS-1:0] next_same_word;
  wire [NEEDS*NEEDS-1:0] subst_same_role;
  wire [NEEDS*NEEDS-1:0] subst_same_word;

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan_relate_next (
    .luma_x        (next_luma_x),
    .chroma_x      (next_chroma_x),
    .luma_far      (next_luma_far),
    .chroma_far    (next_chroma_far),
    .luma_top      (next_luma_top),
    .luma_bottom   (next_luma_bottom),
    .chroma_top    (next_chroma_top),
    .chroma_bottom (next_chroma_bottom),
    .row_zero      ({PIXELS*4{1'b0}}),
    .need_exist    (relate_next_exist),
    .need_zero     (relate_next_zero),
    .need_role     (relate_next_role),
    .need_key      (relate_next_key)
  );

  row_cache_relate #(
    .PIXELS (PIXELS),
    .FRESH  (0)
  ) u_relate_next (
    .need_role (relate_next_role),
    .need_key  (relate_next_key),
    .same_role (next_same_role),
    .same_word (next_same_word)
  );

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan_relate_subst (
    .luma_x        (head_luma_x),
    .chroma_x      (head_chroma_x),
    .luma_far      (head_luma_far),
    .chroma_far    (head_chroma_far),
    .luma_top      (chosen_luma_top),
    .luma_bottom   (chosen_luma_bottom),
    .chroma_top    (chosen_chroma_top),
    .chroma_bottom (chosen_chroma_bottom),
    .row_zero      ({PIXELS*4{1'b0}}),
    .need_exist    (relate_subst_exist),
    .need_zero     (relate_subst_zero),
    .need_role     (relate_subst_role),
    .need_key      (relate_subst_key)
  );

  row_cache_relate #(
    .PIXELS (PIXELS),
    .FRESH  (0)
  ) u_relate_subst (
    .need_role (relate_subst_role),
    .need_key  (relate_subst_key),
    .same_role (subst_same_role),
    .same_word (subst_same_word)
  );

  wire [NEEDS*NEEDS-1:0] head_same_role;
  wire [NEEDS*NEEDS-1:0] head_same_word;

  genvar m;

  generate
    for (n = 0; n < NEEDS; n = n + 1) begin : g_pair_row
      for (m = 0; m < NEEDS; m = m + 1) begin : g_pair
        localparam SAME_PIXEL = (n / 8) == (m / 8);
        localparam APART      = ((n % 8) / 4 != (m % 8) / 4) || (SAME_PIXEL && n % 2 != m % 2);

        if (n == m) begin : g_self
          assign head_same_role[n*NEEDS + m] = 1'b1;
          assign head_same_word[n*NEEDS + m] = 1'b1;
        end else if (APART) begin : g_apart
          assign head_same_role[n*NEEDS + m] = 1'b0;
          assign head_same_word[n*NEEDS + m] = 1'b0;
        end else if (m < n) begin : g_mirror
          assign head_same_role[n*NEEDS + m] = head_same_role[m*NEEDS + n];
          assign head_same_word[n*NEEDS + m] = head_same_word[m*NEEDS + n];
        end else begin : g_held
          reg same_role;
          reg same_word;

          always @(posedge clk) begin
            if (head_update) begin
              same_role <= load_new ? next_same_role[n*NEEDS + m] : subst_same_role[n*NEEDS + m];
              same_word <= load_new ? next_same_word[n*NEEDS + m] : subst_same_word[n*NEEDS + m];
            end
          end

          assign head_same_role[n*NEEDS + m] = same_role;
          assign head_same_word[n*NEEDS + m] = same_word;
        end
      end
    end
  endgenerate

  assign head_luma_y   = head_luma_row;
  assign head_chroma_y = head_chroma_row;

  // Forward the reads of the current part to the held tags
  // The next part is formed as if the current one is granted, and it is
  // loaded only when it is. The reads and captures to forward are kept in
  // registers of their own that are cleared while no part is active, so
  // that the mode does not steer every tag compare.
  reg [7:0]       forward_read;
  reg [NEEDS-1:0] forward_capture;
  reg [7:0]       tag_valid;
  reg [8*12-1:0]  tag_key;
  reg [7:0]       tag_valid_after;
  reg [8*12-1:0]  tag_key_after;

  always @* begin
    for (role = 0; role < 8; role = role + 1) begin
      tag_valid_after[role] = tag_valid[role] | forward_read[role];
      if (forward_read[role]) begin
        tag_key_after[role*12 +: 12] = part_key[role*12 +: 12];
      end else begin
        tag_key_after[role*12 +: 12] = tag_key[role*12 +: 12];
      end
    end
  end

  // Plan the first part of the next request
  wire [NEEDS-1:0]    next_exist;
  wire [NEEDS-1:0]    next_zero;
  wire [NEEDS*2-1:0]  next_role;
  wire [NEEDS*12-1:0] next_key;
  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan_next (
    .luma_x        (next_luma_x),
    .chroma_x      (next_chroma_x),
    .luma_far      (next_luma_far),
    .chroma_far    (next_chroma_far),
    .luma_top      (next_luma_top),
    .luma_bottom   (next_luma_bottom),
    .chroma_top    (next_chroma_top),
    .chroma_bottom (next_chroma_bottom),
    .row_zero      ({PIXELS*4{1'b0}}),
    .need_exist    (next_exist),
    .need_zero     (next_zero),
    .need_role     (next_role),
    .need_key      (next_key)
  );

  // Compare each role key with the held tag and with the current part's
  // key side by side, and let the forwarded read pick one, so that the
  // forward select does not sit in front of the compare.
  reg [8*12-1:0] new_key;
  reg [8*8-1:0]  new_match;
  reg [7:0]      new_miss;

  always @* begin
    for (role = 0; role < 4; role = role + 1) begin
      new_key[role*12 +: 12]       = next_luma_key[role*12 +: 12];
      new_key[(4 + role)*12 +: 12] = {1'b0, next_chroma_key[role*11 +: 11]};
      new_match[role*8 +: 8]       = 8'd1 << {next_luma_key[role*12 + 6 +: 2], next_luma_key[role*12 + 1]};
      new_match[(4 + role)*8 +: 8] = {4'd0, 4'd1 << next_chroma_key[role*11 + 6 +: 2]};
    end
    for (role = 0; role < 8; role = role + 1) begin
      if (forward_read[role]) begin
        new_miss[role] = next_role_has[role] & (part_key[role*12 +: 12] != new_key[role*12 +: 12]);
      end else begin
        new_miss[role] = next_role_has[role] & ~(tag_valid[role] & (tag_key[role*12 +: 12] == new_key[role*12 +: 12]));
      end
    end
  end

  wire [NEEDS-1:0] new_base      = next_exist & next_on_word;
  wire [NEEDS-1:0] new_deferable;

  generate
    for (n = 0; n < NEEDS; n = n + 1) begin : g_new_defer
      assign new_deferable[n] = new_base[n] & next_role[n*2];
    end
  endgenerate

  wire [NEEDS-1:0] new_capture;
  wire [7:0]       new_read;
  wire             new_last;
  wire [23:0]      new_want;
  wire [23:0]      new_want_odd;

  row_cache_step #(
    .PIXELS (PIXELS)
  ) u_step_new (
    .role_miss  (new_miss),
    .role_match (new_match),
    .base       (new_base),
    .deferable  (new_deferable),
    .need_role  (next_role),
    .stuck      (next_stuck),
    .capture    (new_capture),
    .part_read  (new_read),
    .part_last  (new_last),
    .want       (new_want),
    .want_odd   (new_want_odd)
  );

  // Plan the next part of the head
  // This covers a split request and the plan after substitution, whose rows
  // may share a role, so every pair of needs is related here and each need
  // is compared with the held tag of its own role.
  wire [NEEDS-1:0]    head_exist;
  wire [NEEDS-1:0]    head_zero;
  wire [NEEDS*2-1:0]  head_role;
  wire [NEEDS*12-1:0] head_key;

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan_head (
    .luma_x        (head_luma_x),
    .chroma_x      (head_chroma_x),
    .luma_far      (head_luma_far),
    .chroma_far    (head_chroma_far),
    .luma_top      (slot_luma_top),
    .luma_bottom   (slot_luma_bottom),
    .chroma_top    (slot_chroma_top),
    .chroma_bottom (slot_chroma_bottom),
    .row_zero      (row_zero),
    .need_exist    (head_exist),
    .need_zero     (head_zero),
    .need_role     (head_role),
    .need_key      (head_key)
  );

  wire [NEEDS-1:0] head_served = served | forward_capture;
  wire [NEEDS-1:0] head_active = head_exist & ~head_served & ~head_zero;

  wire [NEEDS-1:0] head_first;
  wire [NEEDS-1:0] head_on_word;
  wire [7:0]       head_role_has;
  wire [8*12-1:0]  head_role_key;
  wire [8*8-1:0]   head_role_match;

  row_cache_first #(
    .PIXELS (PIXELS)
  ) u_first_head (
    .active     (head_active),
    .need_role  (head_role),
    .need_key   (head_key),
    .same_role  (head_same_role),
    .same_word  (head_same_word),
    .first      (head_first),
    .on_word    (head_on_word),
    .role_has   (head_role_has),
    .role_key   (head_role_key),
    .role_match (head_role_match)
  );

  reg [NEEDS-1:0] head_hit;
  reg [7:0]       head_miss;
  integer         tag_role;

  always @* begin
    for (need = 0; need < NEEDS; need = need + 1) begin
      tag_role       = ((need % 8) / 4) * 4 + head_role[need*2 +: 2];
      head_hit[need] = tag_valid_after[tag_role] & (tag_key_after[tag_role*12 +: 12] == head_key[need*12 +: 12]);
    end
    for (role = 0; role < 8; role = role + 1) begin
      head_miss[role] = 1'b0;
      for (need = 0; need < NEEDS; need = need + 1) begin
        if ((need % 8) / 4 == role / 4) begin
          head_miss[role] = head_miss[role] | (head_first[need] & (head_role[need*2 +: 2] == role % 4) & ~head_hit[need]);
        end
      end
    end
  end

  wire [NEEDS-1:0] head_base      = head_exist & ~head_served & (head_zero | head_on_word);
  wire             head_stuck     = |(head_active & ~head_on_word);
  wire [NEEDS-1:0] head_deferable;

  generate
    for (n = 0; n < NEEDS; n = n + 1) begin : g_head_defer
      assign head_deferable[n] = head_active[n] & head_on_word[n] & head_role[n*2];
    end
  endgenerate

  wire [NEEDS-1:0] step_capture;
  wire [7:0]       step_read;
  wire             step_last;
  wire [23:0]      step_want;
  wire [23:0]      step_want_odd;

  row_cache_step #(
    .PIXELS (PIXELS)
  ) u_step_head (
    .role_miss  (head_miss),
    .role_match (head_role_match),
    .base       (head_base),
    .deferable  (head_deferable),
    .need_role  (head_role),
    .stuck      (head_stuck),
    .capture    (step_capture),
    .part_read  (step_read),
    .part_last  (step_last),
    .want       (step_want),
    .want_odd   (step_want_odd)
  );

  // Load the next part
  // The next request's plan is taken when there is no head or the head's
  // current part is its last; both come from registers, so the choice is
  // made at the end of the two plans.
  wire take_new  = ~has_head | (part_active & part_last);
  wire load_part = load_new | advance | (has_head & mode == REFRESH);

  always @(posedge clk) begin
    if (load_part) begin
      if (take_new) begin
        part_read     <= new_read;
        part_key      <= new_key;
        part_capture  <= new_capture;
        part_last     <= new_last;
        part_want     <= new_want;
        part_want_odd <= new_want_odd;
      end else begin
        part_read     <= step_read;
        part_key      <= head_role_key;
        part_capture  <= step_capture;
        part_last     <= step_last;
        part_want     <= step_want;
        part_want_odd <= step_want_odd;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      forward_read    <= 8'd0;
      forward_capture <= {NEEDS{1'b0}};
    end else if (load_part) begin
      forward_read    <= take_new ? new_read : step_read;
      forward_capture <= take_new ? new_capture : step_capture;
    end else if (pop || mode == SUBST) begin
      forward_read    <= 8'd0;
      forward_capture <= {NEEDS{1'b0}};
    end
  end

  // Recheck the head rows every cycle
  reg stale_now;

  always @* begin
    stale_now = 1'b0;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      stale_now = stale_now | (~row_zero[pixel*4 + 0] & ~luma_complete[check_luma_top[pixel*5 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 1] & ~luma_complete[check_luma_bottom[pixel*5 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 2] & ~chroma_complete[check_chroma_top[pixel*4 +: 4]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 3] & ~chroma_complete[check_chroma_bottom[pixel*4 +: 4]]);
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
    end else if (has_head && mode == SUBST && (subst_write || reuse)) begin
      mode_next = REFRESH;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      has_head <= 1'b0;
      has_next <= 1'b0;
      mode     <= READY;
      stale    <= 1'b0;
      served   <= {NEEDS{1'b0}};
    end else begin
      if (head_free) begin
        has_head <= has_next;
      end
      if (next_free) begin
        has_next <= ~queue_empty | req_valid;
      end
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
  // plane and row parity that lies in that word. The tags are dropped in
  // every cycle in which the word waits at the head of the fill buffer, up
  // to the cycle that writes it, so the drop does not wait for the grant.
  // No request reads a slot while a word for it is buffered, so an early
  // drop costs at most a read of the same old word. The head word's copy is
  // clocked with the fill buffer, so a word that arrives at an idle cache
  // reaches it without opening the lane's gate.
  reg        fill_head;
  reg [1:0]  fill_head_rows;
  reg [10:0] fill_head_key;

  always @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_head <= 1'b0;
    end else begin
      fill_head <= fill_next_valid;
    end
  end

  always @(posedge fill_clk) begin
    fill_head_rows <= fill_next_rows;
    fill_head_key  <= fill_next_key;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 8'd0;
    end else begin
      for (role = 0; role < 8; role = role + 1) begin
        if (grant && part_read[role]) begin
          tag_valid[role] <= 1'b1;
        end else if (fill_head && fill_head_rows == role[2:1] && tag_key[role*12 + 1 +: 11] == fill_head_key) begin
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

  assign want     = part_want;
  assign want_odd = part_want_odd;

  // Keep the bank address of each role for the cycle after the grant
  // The banks take the address of a granted part one cycle after its grant,
  // so this copy follows the part register every cycle. The lowest address
  // bit names the quarter parity, which is the role's own.
  reg [8*9-1:0] read_addr;

  always @(posedge clk) begin
    for (role = 0; role < 4; role = role + 1) begin
      read_addr[role*9 +: 9]       <= {part_key[role*12 + 8 +: 4], part_key[role*12 + 2 +: 4], part_key[role*12]};
      read_addr[(4 + role)*9 +: 9] <= {part_key[(4 + role)*12 + 8 +: 3], part_key[(4 + role)*12 + 1 +: 5], part_key[(4 + role)*12]};
    end
  end

  always @* begin
    for (role = 0; role < 8; role = role + 1) begin
      role_addr[role*10 +: 10] = {read_addr[role*9 +: 9], role[0]};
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

  assign subst_request = has_head & (mode == SUBST) & ~reuse;

endmodule
