// Lane request side of the crossbar
module row_cache_lane #(
  parameter PIXELS    = 2,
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
  input  wire [4:0]             fill_bank,
  output wire                   eligible,
  output wire                   busy,
  output wire                   last,
  output wire [23:0]            want,
  output wire [47:0]            role_addr,

  output wire [PIXELS*8-1:0]    capture,
  output wire [PIXELS*8-1:0]    from_prev,
  output wire [11:0]            role_region,
  output reg  [PIXELS*18-1:0]   pixel_info,

  output wire                   subst_request,
  output wire [PIXELS*12-1:0]   head_luma_y,
  output wire [PIXELS*11-1:0]   head_chroma_y,
  input  wire                   subst_write,
  input  wire                   subst_pixel,
  input  wire [11:0]            subst_luma_top,
  input  wire [11:0]            subst_luma_bottom,
  input  wire [10:0]            subst_chroma_top,
  input  wire [10:0]            subst_chroma_bottom,
  input  wire [3:0]             subst_zero,
  input  wire                   subst_done
);

  localparam NEEDS      = PIXELS * 8;
  localparam PLANE      = PIXELS * 4;
  localparam PAIRS      = PLANE * (PLANE - 1) / 2;
  localparam WIDTH      = PIXELS * 44;
  localparam COUNT_BITS = $clog2(TEX_QUEUE + 1);

  localparam [1:0] READY   = 2'd0;
  localparam [1:0] SUBST   = 2'd1;
  localparam [1:0] REFRESH = 2'd2;

  integer pixel;
  integer n;
  integer m;
  integer bank;
  integer plane;
  integer first;
  integer second;

  // Queue the raw requests
  wire [WIDTH-1:0]      push_data = {req_chroma_y, req_chroma_x, req_luma_y, req_luma_x};
  wire [WIDTH-1:0]      head_raw;
  wire [WIDTH-1:0]      next_raw;
  wire [COUNT_BITS-1:0] count;
  wire                  pop;

  row_cache_queue #(
    .WIDTH (WIDTH),
    .DEPTH (TEX_QUEUE)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_valid),
    .push_data (push_data),
    .pop       (pop),
    .count     (count),
    .head      (head_raw),
    .next      (next_raw)
  );

  // Head state
  reg [1:0]             mode;
  reg                   stale;
  reg [PIXELS*12-1:0]   row_luma_top;
  reg [PIXELS*12-1:0]   row_luma_bottom;
  reg [PIXELS*11-1:0]   row_chroma_top;
  reg [PIXELS*11-1:0]   row_chroma_bottom;
  reg [PIXELS*4-1:0]    row_zero;
  reg [NEEDS-1:0]       need_exist;
  reg [NEEDS-1:0]       need_zero;
  reg [NEEDS*3-1:0]     need_role;
  reg [NEEDS*2-1:0]     need_region;
  reg [NEEDS*8-1:0]     need_addr;
  reg [NEEDS-1:0]       need_hit;
  reg [NEEDS-1:0]       served;
  reg [2*PAIRS*3-1:0]   pair_flags;

  // Current part
  reg [11:0]            part_region;
  reg [47:0]            part_addr;
  reg [23:0]            part_want;
  reg [NEEDS-1:0]       part_fetch;
  reg [NEEDS-1:0]       part_capture;
  reg [NEEDS-1:0]       part_prev;

  // Held word tags, valid in bit 8
  reg [24*9-1:0]        tag;
  reg [8*9-1:0]         prev_tag;

  wire has_head    = (count != {COUNT_BITS{1'b0}});
  wire part_active = has_head & (mode == READY);
  wire part_last   = &(~need_exist | served | part_capture);

  assign eligible  = part_active & ~stale;
  assign busy      = has_head;
  assign last      = part_last;
  assign want      = part_active ? part_want : 24'd0;
  assign role_addr = part_addr;

  assign capture     = part_capture;
  assign from_prev   = part_prev;
  assign role_region = part_region;

  assign pop = grant & part_last;
  wire advance = grant & ~part_last;

  // Pick the request that the planner sees
  // The choice is registered a cycle ahead because it fans out to the whole
  // planner input.
  reg source_head;
  reg source_next;

  wire [WIDTH-1:0] source_raw = source_head ? head_raw : (source_next ? next_raw : push_data);

  wire [PIXELS*11-1:0] source_luma_x   = source_raw[0 +: PIXELS*11];
  wire [PIXELS*12-1:0] source_luma_y   = source_raw[PIXELS*11 +: PIXELS*12];
  wire [PIXELS*10-1:0] source_chroma_x = source_raw[PIXELS*23 +: PIXELS*10];
  wire [PIXELS*11-1:0] source_chroma_y = source_raw[PIXELS*33 +: PIXELS*11];

  reg [PIXELS*12-1:0] nominal_luma_bottom;
  reg [PIXELS*11-1:0] nominal_chroma_bottom;

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      nominal_luma_bottom[pixel*12 +: 12]   = source_luma_y[pixel*12 +: 12] + 12'd1;
      nominal_chroma_bottom[pixel*11 +: 11] = source_chroma_y[pixel*11 +: 11] + 11'd1;
    end
  end

  wire [PIXELS*12-1:0] plan_luma_top      = source_head ? row_luma_top : source_luma_y;
  wire [PIXELS*12-1:0] plan_luma_bottom   = source_head ? row_luma_bottom : nominal_luma_bottom;
  wire [PIXELS*11-1:0] plan_chroma_top    = source_head ? row_chroma_top : source_chroma_y;
  wire [PIXELS*11-1:0] plan_chroma_bottom = source_head ? row_chroma_bottom : nominal_chroma_bottom;
  wire [PIXELS*4-1:0]  plan_zero          = source_head ? row_zero : {PIXELS*4{1'b0}};
  wire [NEEDS-1:0]     plan_served        = source_head ? served : {NEEDS{1'b0}};

  // Show the planner the tags left by the current part
  reg [24*9-1:0] tag_after;
  reg [8*9-1:0]  prev_after;

  always @* begin
    for (bank = 0; bank < 24; bank = bank + 1) begin
      if (part_active && part_want[bank]) begin
        tag_after[bank*9 +: 9] = {1'b1, part_addr[((bank < 16) ? bank % 4 : 4 + bank % 2)*8 +: 8]};
      end else begin
        tag_after[bank*9 +: 9] = tag[bank*9 +: 9];
      end
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (part_active && part_want[16 + bank]) begin
        prev_after[bank*9 +: 9] = tag[(16 + bank)*9 +: 9];
      end else begin
        prev_after[bank*9 +: 9] = prev_tag[bank*9 +: 9];
      end
    end
  end

  // Plan the next request
  wire [NEEDS-1:0]       plan_exist;
  wire [NEEDS-1:0]       plan_need_zero;
  wire [NEEDS*3-1:0]     plan_role;
  wire [NEEDS*2-1:0]     plan_region;
  wire [NEEDS*8-1:0]     plan_addr;
  wire [NEEDS-1:0]       plan_hit;
  wire [NEEDS*NEEDS-1:0] plan_same_role;
  wire [NEEDS*NEEDS-1:0] plan_same_bank;
  wire [NEEDS*NEEDS-1:0] plan_same_word;
  wire                   plan_resident;
  wire [11:0]            plan_part_region;
  wire [47:0]            plan_part_addr;
  wire [23:0]            plan_want;
  wire [NEEDS-1:0]       plan_fetch;
  wire [NEEDS-1:0]       plan_capture;
  wire [NEEDS-1:0]       plan_prev;

  row_cache_plan #(
    .PIXELS (PIXELS)
  ) u_plan (
    .luma_x            (source_luma_x),
    .chroma_x          (source_chroma_x),
    .row_luma_top      (plan_luma_top),
    .row_luma_bottom   (plan_luma_bottom),
    .row_chroma_top    (plan_chroma_top),
    .row_chroma_bottom (plan_chroma_bottom),
    .row_zero          (plan_zero),
    .served            (plan_served),
    .tag               (tag_after),
    .prev_tag          (prev_after),
    .luma_complete     (luma_complete),
    .chroma_complete   (chroma_complete),
    .luma_high         (luma_high),
    .chroma_high       (chroma_high),
    .need_exist        (plan_exist),
    .need_zero         (plan_need_zero),
    .need_role         (plan_role),
    .need_region       (plan_region),
    .need_addr         (plan_addr),
    .need_hit          (plan_hit),
    .same_role         (plan_same_role),
    .same_bank         (plan_same_bank),
    .same_word         (plan_same_word),
    .resident          (plan_resident),
    .part_region       (plan_part_region),
    .part_addr         (plan_part_addr),
    .part_want         (plan_want),
    .part_fetch        (plan_fetch),
    .part_capture      (plan_capture),
    .part_prev         (plan_prev)
  );

  // Unfold the stored pair flags
  wire [NEEDS*NEEDS-1:0] same_role;
  wire [NEEDS*NEEDS-1:0] same_bank;
  wire [NEEDS*NEEDS-1:0] same_word;

  genvar row_need;
  genvar column_need;

  generate
    for (row_need = 0; row_need < NEEDS; row_need = row_need + 1) begin : g_pair_row
      for (column_need = 0; column_need < NEEDS; column_need = column_need + 1) begin : g_pair_column
        localparam ROW_PLANE    = (row_need % 8) / 4;
        localparam COLUMN_PLANE = (column_need % 8) / 4;
        localparam ROW_INDEX    = (row_need / 8) * 4 + row_need % 4;
        localparam COLUMN_INDEX = (column_need / 8) * 4 + column_need % 4;
        localparam LOW          = (ROW_INDEX < COLUMN_INDEX) ? ROW_INDEX : COLUMN_INDEX;
        localparam HIGH         = (ROW_INDEX < COLUMN_INDEX) ? COLUMN_INDEX : ROW_INDEX;
        localparam SLOT         = ROW_PLANE * PAIRS + HIGH * (HIGH - 1) / 2 + LOW;

        if (row_need == column_need) begin : g_self
          assign same_role[row_need*NEEDS + column_need] = 1'b1;
          assign same_bank[row_need*NEEDS + column_need] = 1'b1;
          assign same_word[row_need*NEEDS + column_need] = 1'b1;
        end else if (ROW_PLANE != COLUMN_PLANE) begin : g_apart
          assign same_role[row_need*NEEDS + column_need] = 1'b0;
          assign same_bank[row_need*NEEDS + column_need] = 1'b0;
          assign same_word[row_need*NEEDS + column_need] = 1'b0;
        end else begin : g_stored
          assign same_role[row_need*NEEDS + column_need] = pair_flags[SLOT*3 + 0];
          assign same_bank[row_need*NEEDS + column_need] = pair_flags[SLOT*3 + 1];
          assign same_word[row_need*NEEDS + column_need] = pair_flags[SLOT*3 + 2];
        end
      end
    end
  endgenerate

  // Fold the planner's pair flags for storage
  reg [2*PAIRS*3-1:0] plan_pair_flags;

  always @* begin
    plan_pair_flags = {2*PAIRS*3{1'b0}};
    for (plane = 0; plane < 2; plane = plane + 1) begin
      for (first = 0; first < PLANE; first = first + 1) begin
        for (second = first + 1; second < PLANE; second = second + 1) begin
          n = (first / 4) * 8 + plane * 4 + first % 4;
          m = (second / 4) * 8 + plane * 4 + second % 4;
          plan_pair_flags[(plane*PAIRS + second*(second-1)/2 + first)*3 + 0] = plan_same_role[n*NEEDS + m];
          plan_pair_flags[(plane*PAIRS + second*(second-1)/2 + first)*3 + 1] = plan_same_bank[n*NEEDS + m];
          plan_pair_flags[(plane*PAIRS + second*(second-1)/2 + first)*3 + 2] = plan_same_word[n*NEEDS + m];
        end
      end
    end
  end

  // Step a split request
  wire [NEEDS-1:0] step_served;
  wire [NEEDS-1:0] step_hit;
  wire [11:0]      step_region;
  wire [47:0]      step_addr;
  wire [23:0]      step_want;
  wire [NEEDS-1:0] step_fetch;
  wire [NEEDS-1:0] step_capture;

  row_cache_step #(
    .PIXELS (PIXELS)
  ) u_step (
    .need_exist   (need_exist),
    .need_zero    (need_zero),
    .need_role    (need_role),
    .need_region  (need_region),
    .need_addr    (need_addr),
    .need_hit     (need_hit),
    .same_role    (same_role),
    .same_bank    (same_bank),
    .same_word    (same_word),
    .served       (served),
    .fetch        (part_fetch),
    .capture      (part_capture),
    .next_served  (step_served),
    .next_hit     (step_hit),
    .part_region  (step_region),
    .part_addr    (step_addr),
    .part_want    (step_want),
    .part_fetch   (step_fetch),
    .part_capture (step_capture)
  );

  // Check the head rows against the ring
  reg stale_now;

  always @* begin
    stale_now = 1'b0;
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      stale_now = stale_now | (~row_zero[pixel*4 + 0] & ~luma_complete[row_luma_top[pixel*12 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 1] & ~luma_complete[row_luma_bottom[pixel*12 +: 5]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 2] & ~chroma_complete[row_chroma_top[pixel*11 +: 4]]);
      stale_now = stale_now | (~row_zero[pixel*4 + 3] & ~chroma_complete[row_chroma_bottom[pixel*11 +: 4]]);
    end
  end

  wire load_new     = req_valid & ~has_head | pop & (count > 1 | req_valid);
  wire load_refresh = source_head;
  wire load_plan    = load_new | load_refresh;

  // Load a new head or its refreshed plan
  always @(posedge clk) begin
    if (load_plan) begin
      need_exist  <= plan_exist;
      need_zero   <= plan_need_zero;
      need_role   <= plan_role;
      need_region <= plan_region;
      need_addr   <= plan_addr;
      need_hit    <= plan_hit;
      pair_flags  <= plan_pair_flags;
    end else if (advance) begin
      need_hit    <= step_hit;
    end
  end

  always @(posedge clk) begin
    if (load_new) begin
      row_luma_top      <= source_luma_y;
      row_luma_bottom   <= nominal_luma_bottom;
      row_chroma_top    <= source_chroma_y;
      row_chroma_bottom <= nominal_chroma_bottom;
      row_zero          <= {PIXELS*4{1'b0}};
    end else if (subst_write && mode == SUBST) begin
      row_luma_top[subst_pixel*12 +: 12]      <= subst_luma_top;
      row_luma_bottom[subst_pixel*12 +: 12]   <= subst_luma_bottom;
      row_chroma_top[subst_pixel*11 +: 11]    <= subst_chroma_top;
      row_chroma_bottom[subst_pixel*11 +: 11] <= subst_chroma_bottom;
      row_zero[subst_pixel*4 +: 4]            <= subst_zero;
    end
  end

  // Keep the head mode and served needs
  reg  [1:0]            mode_next;
  wire [COUNT_BITS-1:0] count_next = count + {{(COUNT_BITS-1){1'b0}}, req_valid} - {{(COUNT_BITS-1){1'b0}}, pop};

  always @* begin
    mode_next = mode;
    if (load_new) begin
      mode_next = plan_resident ? READY : SUBST;
    end else if (load_refresh) begin
      mode_next = READY;
    end else if (part_active && stale) begin
      mode_next = SUBST;
    end else if (has_head && mode == SUBST && subst_done) begin
      mode_next = REFRESH;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mode        <= READY;
      source_head <= 1'b0;
      source_next <= 1'b0;
      stale       <= 1'b0;
      served      <= {NEEDS{1'b0}};
    end else begin
      mode        <= mode_next;
      source_head <= (mode_next == REFRESH) & (count_next != {COUNT_BITS{1'b0}});
      source_next <= (mode_next != REFRESH) & (count_next > 1);
      stale       <= ~load_new & stale_now;
      if (load_new) begin
        served <= {NEEDS{1'b0}};
      end else if (advance) begin
        served <= step_served;
      end
    end
  end

  // Load the next part
  // A refreshed plan starts with an empty part so that the step logic, which
  // handles any row pairing, forms every part of a substituted request.
  always @(posedge clk) begin
    if (!rst_n) begin
      part_want    <= 24'd0;
      part_capture <= {NEEDS{1'b0}};
    end else if (load_new) begin
      part_region  <= plan_part_region;
      part_addr    <= plan_part_addr;
      part_want    <= plan_want;
      part_fetch   <= plan_fetch;
      part_capture <= plan_capture;
      part_prev    <= plan_prev;
    end else if (load_refresh) begin
      part_want    <= 24'd0;
      part_fetch   <= {NEEDS{1'b0}};
      part_capture <= {NEEDS{1'b0}};
      part_prev    <= {NEEDS{1'b0}};
    end else if (advance) begin
      part_region  <= step_region;
      part_addr    <= step_addr;
      part_want    <= step_want;
      part_fetch   <= step_fetch;
      part_capture <= step_capture;
      part_prev    <= {NEEDS{1'b0}};
    end
  end

  // Track the held words
  always @(posedge clk) begin
    if (!rst_n) begin
      tag      <= {24*9{1'b0}};
      prev_tag <= {8*9{1'b0}};
    end else begin
      if (grant) begin
        for (bank = 0; bank < 24; bank = bank + 1) begin
          if (part_want[bank]) begin
            tag[bank*9 +: 9] <= {1'b1, part_addr[((bank < 16) ? bank % 4 : 4 + bank % 2)*8 +: 8]};
          end
        end
        for (bank = 0; bank < 8; bank = bank + 1) begin
          if (part_want[16 + bank]) begin
            prev_tag[bank*9 +: 9] <= tag[(16 + bank)*9 +: 9];
          end
        end
      end
      if (fill_grant) begin
        tag[fill_bank*9 + 8] <= 1'b0;
        if (fill_bank[4]) begin
          prev_tag[fill_bank[2:0]*9 + 8] <= 1'b0;
        end
      end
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
  wire [PIXELS*11-1:0] head_luma_x   = head_raw[0 +: PIXELS*11];
  wire [PIXELS*10-1:0] head_chroma_x = head_raw[PIXELS*23 +: PIXELS*10];

  assign head_luma_y   = head_raw[PIXELS*11 +: PIXELS*12];
  assign head_chroma_y = head_raw[PIXELS*33 +: PIXELS*11];
  assign subst_request = has_head & (mode == SUBST);

  always @* begin
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
      pixel_info[pixel*18 + 0 +: 4]  = head_luma_x[pixel*11 +: 4];
      pixel_info[pixel*18 + 4]       = head_luma_x[pixel*11 + 4];
      pixel_info[pixel*18 + 5]       = &head_luma_x[pixel*11 +: 4];
      pixel_info[pixel*18 + 6]       = row_luma_top[pixel*12];
      pixel_info[pixel*18 + 7]       = row_luma_bottom[pixel*12];
      pixel_info[pixel*18 + 8]       = row_zero[pixel*4 + 0];
      pixel_info[pixel*18 + 9]       = row_zero[pixel*4 + 1];
      pixel_info[pixel*18 + 10 +: 3] = head_chroma_x[pixel*10 +: 3];
      pixel_info[pixel*18 + 13]      = &head_chroma_x[pixel*10 +: 3];
      pixel_info[pixel*18 + 14]      = row_chroma_top[pixel*11];
      pixel_info[pixel*18 + 15]      = row_chroma_bottom[pixel*11];
      pixel_info[pixel*18 + 16]      = row_zero[pixel*4 + 2];
      pixel_info[pixel*18 + 17]      = row_zero[pixel*4 + 3];
    end
  end

endmodule
