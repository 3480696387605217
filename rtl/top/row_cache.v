// Row-strip cache and crossbar of one eye
module row_cache #(
  parameter PIXELS    = 1,
  parameter TEX_QUEUE = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [3:0]             req_valid,
  input  wire [4*PIXELS*11-1:0] req_luma_x,
  input  wire [4*PIXELS*12-1:0] req_luma_y,
  input  wire [4*PIXELS*10-1:0] req_chroma_x,
  input  wire [4*PIXELS*11-1:0] req_chroma_y,
  output wire [3:0]             req_credit,

  output wire [3:0]             quad_valid,
  output wire [4*PIXELS*32-1:0] quad_luma,
  output wire [4*PIXELS*32-1:0] quad_cb,
  output wire [4*PIXELS*32-1:0] quad_cr,

  input  wire                   fill_valid,
  output wire                   fill_ready,
  input  wire                   fill_plane,
  input  wire [4:0]             fill_slot,
  input  wire [6:0]             fill_word,
  input  wire [127:0]           fill_data,

  input  wire [32*12-1:0]       ring_luma_row,
  input  wire [31:0]            ring_luma_ok,
  input  wire [16*12-1:0]       ring_chroma_row,
  input  wire [15:0]            ring_chroma_ok,
  input  wire [11:0]            src_width,
  input  wire [11:0]            src_height,

  output wire [5:0]             repeat_count_inc
);

  localparam NEEDS = PIXELS * 8;

  integer slot;

  wire       gclk;
  wire [3:0] lane_clk;
  wire [3:0] region_clk;
  wire       active;

  // Copy the ring state next to the planners
  // The ok bits follow the fetcher on the free clock, so that no gate waits
  // for a compare with them. A slot's row changes only when its ok bit falls,
  // and the row's fill words open the shared gate before the bit rises
  // again, so the row copy is taken with the fill buffer's clock.
  reg  [31:0]     luma_ok;
  reg  [15:0]     chroma_ok;
  reg  [32*7-1:0] luma_high;
  reg  [16*7-1:0] chroma_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      luma_ok   <= 32'd0;
      chroma_ok <= 16'd0;
    end else begin
      luma_ok   <= ring_luma_ok;
      chroma_ok <= ring_chroma_ok;
    end
  end

  always @(posedge gclk) begin
    for (slot = 0; slot < 32; slot = slot + 1) begin
      luma_high[slot*7 +: 7] <= ring_luma_row[slot*12 + 5 +: 7];
    end
    for (slot = 0; slot < 16; slot = slot + 1) begin
      chroma_high[slot*7 +: 7] <= ring_chroma_row[slot*12 + 4 +: 7];
    end
  end

  // Buffer the fill words
  wire         fill_head_valid;
  wire [4:0]   fill_head_bank;
  wire [23:0]  fill_head_select;
  wire [7:0]   fill_head_addr;
  wire [127:0] fill_head_data;
  wire         fill_urgent;
  wire         fill_grant;
  wire [31:0]  luma_pending;
  wire [15:0]  chroma_pending;
  wire         fill_busy;
  wire         fill_next_valid;
  wire [1:0]   fill_next_rows;
  wire [10:0]  fill_next_key;

  row_cache_fill u_fill (
    .clk            (gclk),
    .free_clk       (clk),
    .rst_n          (rst_n),
    .active         (active),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_plane     (fill_plane),
    .fill_slot      (fill_slot),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .head_valid     (fill_head_valid),
    .head_bank      (fill_head_bank),
    .head_select    (fill_head_select),
    .head_addr      (fill_head_addr),
    .head_data      (fill_head_data),
    .urgent         (fill_urgent),
    .grant          (fill_grant),
    .next_valid     (fill_next_valid),
    .next_rows      (fill_next_rows),
    .next_word_key  (fill_next_key),
    .luma_pending   (luma_pending),
    .chroma_pending (chroma_pending),
    .busy           (fill_busy)
  );

  // Treat a slot with a word still to write as incomplete
  wire [31:0] luma_complete   = luma_ok & ~luma_pending;
  wire [15:0] chroma_complete = chroma_ok & ~chroma_pending;

  // Lane request sides
  wire [3:0]             eligible;
  wire [3:0]             busy;
  wire [3:0]             waiting;
  wire [3:0]             last;
  wire [4*24-1:0]        want;
  wire [4*24-1:0]        want_odd;
  wire [4*80-1:0]        role_addr;
  wire [4*NEEDS-1:0]     capture;
  wire [4*PIXELS*13-1:0] pixel_info;
  wire [3:0]             grant;
  wire [3:0]             subst_request;
  wire [4*PIXELS*12-1:0] head_luma_y;
  wire [4*PIXELS*11-1:0] head_chroma_y;
  wire [3:0]             subst_write;
  wire [PIXELS*5-1:0]    subst_luma_top;
  wire [PIXELS*5-1:0]    subst_luma_bottom;
  wire [PIXELS*4-1:0]    subst_chroma_top;
  wire [PIXELS*4-1:0]    subst_chroma_bottom;
  wire [PIXELS*4-1:0]    subst_zero;
  wire [PIXELS+1:0]      subst_count;
  wire                   subst_moved;
  wire [4*(PIXELS+2)-1:0] reuse_count;
  wire                   subst_busy;
  wire [3:0]             return_busy;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      row_cache_lane #(
        .PIXELS    (PIXELS),
        .TEX_QUEUE (TEX_QUEUE)
      ) u_lane (
        .clk                 (lane_clk[lane]),
        .fill_clk            (gclk),
        .rst_n               (rst_n),
        .req_valid           (req_valid[lane]),
        .req_luma_x          (req_luma_x[lane*PIXELS*11 +: PIXELS*11]),
        .req_luma_y          (req_luma_y[lane*PIXELS*12 +: PIXELS*12]),
        .req_chroma_x        (req_chroma_x[lane*PIXELS*10 +: PIXELS*10]),
        .req_chroma_y        (req_chroma_y[lane*PIXELS*11 +: PIXELS*11]),
        .req_credit          (req_credit[lane]),
        .luma_complete       (luma_complete),
        .chroma_complete     (chroma_complete),
        .luma_high           (luma_high),
        .chroma_high         (chroma_high),
        .grant               (grant[lane]),
        .fill_next_valid     (fill_next_valid),
        .fill_next_rows      (fill_next_rows),
        .fill_next_key       (fill_next_key),
        .eligible            (eligible[lane]),
        .busy                (busy[lane]),
        .waiting             (waiting[lane]),
        .last                (last[lane]),
        .want                (want[lane*24 +: 24]),
        .want_odd            (want_odd[lane*24 +: 24]),
        .role_addr           (role_addr[lane*80 +: 80]),
        .capture             (capture[lane*NEEDS +: NEEDS]),
        .pixel_info          (pixel_info[lane*PIXELS*13 +: PIXELS*13]),
        .subst_request       (subst_request[lane]),
        .head_luma_y         (head_luma_y[lane*PIXELS*12 +: PIXELS*12]),
        .head_chroma_y       (head_chroma_y[lane*PIXELS*11 +: PIXELS*11]),
        .subst_write         (subst_write[lane]),
        .subst_luma_top      (subst_luma_top),
        .subst_luma_bottom   (subst_luma_bottom),
        .subst_chroma_top    (subst_chroma_top),
        .subst_chroma_bottom (subst_chroma_bottom),
        .subst_zero          (subst_zero),
        .subst_count         (subst_count),
        .subst_moved         (subst_moved),
        .reuse_count         (reuse_count[lane*(PIXELS+2) +: PIXELS+2])
      );
    end
  endgenerate

  // Substitute missing rows for every lane
  row_cache_subst #(
    .PIXELS (PIXELS)
  ) u_subst (
    .clk             (gclk),
    .rst_n           (rst_n),
    .request         (subst_request),
    .lane_luma_y     (head_luma_y),
    .lane_chroma_y   (head_chroma_y),
    .lane_count      (reuse_count),
    .luma_complete   (luma_complete),
    .chroma_complete (chroma_complete),
    .luma_high       (luma_high),
    .chroma_high     (chroma_high),
    .src_height      (src_height),
    .write           (subst_write),
    .luma_slot_top      (subst_luma_top),
    .luma_slot_bottom   (subst_luma_bottom),
    .chroma_slot_top    (subst_chroma_top),
    .chroma_slot_bottom (subst_chroma_bottom),
    .zero            (subst_zero),
    .count           (subst_count),
    .moved           (subst_moved),
    .repeat_rows     (repeat_count_inc),
    .busy            (subst_busy)
  );

  // Arbitrate the banks
  wire [1:0] head;

  // The arbiter's only register is its head, which steps in every active
  // cycle, so it runs on the free clock.
  xbar_grant u_grant (
    .clk         (clk),
    .rst_n       (rst_n),
    .eligible    (eligible),
    .want        (want),
    .busy        (busy),
    .last        (last),
    .fill_valid  (fill_head_valid),
    .fill_select (fill_head_select),
    .fill_urgent (fill_urgent),
    .active      (active),
    .grant       (grant),
    .fill_grant  (fill_grant),
    .head        (head)
  );

  // Register the fill data next to each region's six banks
  // The register follows the head word of its region, whether or not it is
  // granted, so that the grant does not steer 512 bits. A granted word is
  // held here in the cycle that writes the bank.
  wire [1:0] fill_region = fill_head_bank[4] ? fill_head_bank[2:1] : fill_head_bank[3:2];

  wire [4*128-1:0] write_data;

  genvar region;

  generate
    for (region = 0; region < 4; region = region + 1) begin : g_write
      reg [127:0] data;

      always @(posedge region_clk[region]) begin
        if (fill_head_valid && fill_region == region) begin
          data <= fill_head_data;
        end
      end

      assign write_data[region*128 +: 128] = data;
    end
  endgenerate

  // Keep the address of the granted fill word for the cycle after its grant
  reg [7:0] fill_addr;

  always @(posedge gclk) begin
    fill_addr <= fill_head_addr;
  end

  // Bank ports
  wire [24*32-1:0] read_data;
  wire [24*4-1:0]  bank_granted;
  wire [23:0]      bank_odd;

  genvar bank;

  generate
    for (bank = 0; bank < 24; bank = bank + 1) begin : g_bank
      localparam REGION = (bank < 16) ? bank / 4 : (bank - 16) / 2;
      localparam EVEN   = (bank < 16) ? 2 * ((bank / 2) % 2) : 4 + 2 * (bank % 2);

      wire [3:0]      lane_grant;
      wire [3:0]      lane_odd;
      wire [4*10-1:0] lane_even_addr;
      wire [4*10-1:0] lane_odd_addr;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_port
        assign lane_grant[lane]              = grant[lane] & want[lane*24 + bank];
        assign lane_odd[lane]                = want_odd[lane*24 + bank];
        assign lane_even_addr[lane*10 +: 10] = role_addr[lane*80 + EVEN*10 +: 10];
        assign lane_odd_addr[lane*10 +: 10]  = role_addr[lane*80 + (EVEN + 1)*10 +: 10];
      end

      row_cache_bank u_bank (
        .clk            (region_clk[REGION]),
        .rst_n          (rst_n),
        .lane_grant     (lane_grant),
        .lane_odd       (lane_odd),
        .lane_even_addr (lane_even_addr),
        .lane_odd_addr  (lane_odd_addr),
        .fill_grant     (fill_grant & fill_head_select[bank]),
        .fill_addr      (fill_addr),
        .write_data     (write_data[REGION*128 +: 128]),
        .read_data      (read_data[bank*32 +: 32]),
        .granted        (bank_granted[bank*4 +: 4]),
        .granted_odd    (bank_odd[bank])
      );
    end
  endgenerate

  // Return the quads
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_return
      wire [23:0] from_bank;

      for (bank = 0; bank < 24; bank = bank + 1) begin : g_from
        assign from_bank[bank] = bank_granted[bank*4 + lane];
      end

      xbar_return #(
        .PIXELS (PIXELS)
      ) u_return (
        .clk         (lane_clk[lane]),
        .rst_n       (rst_n),
        .grant       (grant[lane]),
        .last        (last[lane]),
        .capture     (capture[lane*NEEDS +: NEEDS]),
        .pixel_info  (pixel_info[lane*PIXELS*13 +: PIXELS*13]),
        .read_data   (read_data),
        .bank_grant  (from_bank),
        .bank_odd    (bank_odd),
        .quad_valid  (quad_valid[lane]),
        .quad_luma   (quad_luma[lane*PIXELS*32 +: PIXELS*32]),
        .quad_cb     (quad_cb[lane*PIXELS*32 +: PIXELS*32]),
        .quad_cr     (quad_cr[lane*PIXELS*32 +: PIXELS*32]),
        .busy        (return_busy[lane])
      );
    end
  endgenerate

  // Collect the work of the cache
  // A bank that is granted or reads shows in its lane's return pipeline, and
  // one that is written in the fill buffer's flag. A change of a slot's ok
  // bit counts as well, as it moves the arbiter head.
  wire ring_change = (ring_luma_ok != luma_ok) | (ring_chroma_ok != chroma_ok);
  wire work        = (|busy) | (|waiting) | (|return_busy) | (|req_credit) | fill_busy | subst_busy;
  assign active    = work | (|req_valid) | fill_valid | ring_change;

  // Register the activity once for each gate
  // Every gate opens on its own copy and on the inputs that can load its
  // registers in the same cycle, so no gate enable waits for the OR of the
  // whole array. Without those inputs, idle logic stays idle, so work in one
  // cycle was always preceded by activity in the cycle before. Each copy
  // stands next to its gate.
  // The copies also hold the reset of the cycle before, which keeps the gates
  // open from the second cycle of a reset to the first cycle after it. That
  // last edge finds every register behind them idle.
  reg       active_shared;
  reg [3:0] active_lane;
  reg [3:0] active_region;

  always @(posedge clk) begin
    active_shared <= active | ~rst_n;
    active_lane   <= {4{active | ~rst_n}};
    active_region <= {4{active | ~rst_n}};
  end

  wire       shared_enable = active_shared | fill_valid;
  wire [3:0] lane_enable   = active_lane | req_valid;
  wire [3:0] region_enable = active_region;

  // Gate each lane's request and return side, each region's banks and the
  // shared units apart
  // The gates are placed among their own registers, so that no gated tree
  // spans the whole array, and each is reached at the same time.
  lsr_clock_gate u_gate (
    .clk         (clk),
    .enable      (shared_enable),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_gate
      lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable[lane]),
        .test_enable (1'b0),
        .gclk        (lane_clk[lane])
      );
    end
    for (region = 0; region < 4; region = region + 1) begin : g_region_gate
      lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (region_enable[region]),
        .test_enable (1'b0),
        .gclk        (region_clk[region])
      );
    end
  endgenerate

endmodule
