// Span stepper

module lsr_span_step #(
  parameter CREDITS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [11:0] lane_x0,
  input  wire [6:0]  last_slice,

  output reg         tile_req_valid,
  output wire [11:0] tile_req_x,
  output wire [11:0] tile_req_y,
  input  wire        tile_rsp_valid,
  input  wire [31:0] tile_rsp_x,
  input  wire [31:0] tile_rsp_y,
  input  wire [31:0] tile_rsp_w,
  input  wire [95:0] tile_rsp_coef,

  output reg         endpoint_valid,
  input  wire        endpoint_ready,
  output reg  [29:0] endpoint_x,
  output reg  [29:0] endpoint_y,
  output reg  [29:0] endpoint_w,
  input  wire        endpoint_pop
);

  localparam TILES = 30;
  localparam LOOKAHEAD = 2;
  localparam ENTRY = 186;

  // Tile-rows from tile 29 of one slice's first row to tile 0 of the next
  localparam [9:0] SLICE_GAP = 10'd931;

  reg  [4:0] request_tile;
  reg  [6:0] request_slice;
  reg        request_done;
  reg  [9:0] distance;

  reg        running;
  reg        skip;
  reg  [1:0] point;
  reg  [4:0] tile;
  reg  [4:0] row;
  reg  [6:0] slice;
  reg  [2:0] outstanding;

  wire [ENTRY-1:0] head;

  // Split the head entry
  wire [29:0] head_x = head[29:0];
  wire [29:0] head_y = head[59:30];
  wire [29:0] head_w = head[89:60];
  wire [15:0] head_h0 = head[105:90];
  wire [15:0] head_h1 = head[121:106];
  wire [15:0] head_h3 = head[137:122];
  wire [15:0] head_h4 = head[153:138];
  wire [15:0] head_h6 = head[169:154];
  wire [15:0] head_h7 = head[185:170];

  // Hold the ring while a shift would bring the awaited setup to slot 0
  wire hold_shift = tile_req_valid && distance == 10'd1;

  // Issue one endpoint
  wire issue = running && !skip && outstanding != CREDITS && (!endpoint_valid || endpoint_ready) && !(point == 2'd2 && hold_shift);
  wire row_done = issue && point == 2'd2;

  // Step past the empty slot that a frame starts on
  wire skip_shift = skip && !hold_shift;
  wire shift = row_done || skip_shift;
  wire last_row = tile == TILES - 1 && row == 5'd31 && slice == last_slice;

  // Offset the endpoint by 0, 16 or 32 pixel steps
  wire [29:0] pixel_x = {{14{head_h0[15]}}, head_h0};
  wire [29:0] pixel_y = {{14{head_h3[15]}}, head_h3};
  wire [29:0] pixel_w = {{14{head_h6[15]}}, head_h6};
  wire [29:0] point_x = point[1] ? pixel_x << 5 : point[0] ? pixel_x << 4 : 30'd0;
  wire [29:0] point_y = point[1] ? pixel_y << 5 : point[0] ? pixel_y << 4 : 30'd0;
  wire [29:0] point_w = point[1] ? pixel_w << 5 : point[0] ? pixel_w << 4 : 30'd0;

  // Step the row start for the next tile row
  wire [29:0] next_x = head_x + {{14{head_h1[15]}}, head_h1};
  wire [29:0] next_y = head_y + {{14{head_h4[15]}}, head_h4};
  wire [29:0] next_w = head_w + {{14{head_h7[15]}}, head_h7};
  wire [ENTRY-1:0] tail = {head[ENTRY-1:90], next_w, next_y, next_x};

  // Place a setup at its distance from the head, slot 1 or 2
  wire response = tile_req_valid && tile_rsp_valid;
  wire [ENTRY-1:0] setup = {tile_rsp_coef, tile_rsp_w[31:2], tile_rsp_y[31:2], tile_rsp_x[31:2]};
  wire [1:0] setup_slot = distance[1:0] - {1'b0, shift};

  lsr_tile_table #(
    .TILES(TILES),
    .WIDTH(ENTRY),
    .LOOKAHEAD(LOOKAHEAD)
  ) u_table (
    .clk(clk),
    .shift(shift),
    .tail(tail),
    .write(response),
    .write_slot(setup_slot),
    .write_entry(setup),
    .head(head)
  );

  // Request ahead of the head
  wire request = !tile_req_valid && !request_done && distance <= LOOKAHEAD;
  wire [9:0] distance_gain = request_tile == TILES - 1 ? SLICE_GAP : 10'd1;
  wire [9:0] distance_added = response ? distance_gain : 10'd0;

  assign tile_req_x = lane_x0 + {2'b00, request_tile, 5'b00000};
  assign tile_req_y = {request_slice, 5'b00000};

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_req_valid <= 1'b0;
      request_done <= 1'b1;
      request_tile <= 5'd0;
      request_slice <= 7'd0;
      distance <= 10'd0;
    end else if (start) begin
      tile_req_valid <= 1'b1;
      request_done <= 1'b0;
      request_tile <= 5'd0;
      request_slice <= 7'd0;
      distance <= 10'd1;
    end else begin
      if (response)
        tile_req_valid <= 1'b0;
      else if (request)
        tile_req_valid <= 1'b1;

      if (response && request_tile == TILES - 1) begin
        request_tile <= 5'd0;
        request_slice <= request_slice + 7'd1;
        request_done <= request_slice == last_slice;
      end else if (response) begin
        request_tile <= request_tile + 5'd1;
      end

      distance <= distance - {9'd0, shift} + distance_added;
    end
  end

  // Walk slices, rows, tiles and endpoints
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      skip <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      skip <= 1'b1;
    end else begin
      if (row_done && last_row)
        running <= 1'b0;
      if (skip_shift)
        skip <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      point <= 2'd0;
      tile <= 5'd0;
      row <= 5'd0;
      slice <= 7'd0;
    end else if (row_done) begin
      point <= 2'd0;
      tile <= tile == TILES - 1 ? 5'd0 : tile + 5'd1;
      if (tile == TILES - 1)
        row <= row + 5'd1;
      if (tile == TILES - 1 && row == 5'd31)
        slice <= slice + 7'd1;
    end else if (issue) begin
      point <= point + 2'd1;
    end
  end

  // Count endpoints not yet taken from the FIFO
  always @(posedge clk) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding + {2'd0, issue} - {2'd0, endpoint_pop};
  end

  // Hold the endpoint for the divide
  always @(posedge clk) begin
    if (!rst_n)
      endpoint_valid <= 1'b0;
    else if (issue)
      endpoint_valid <= 1'b1;
    else if (endpoint_ready)
      endpoint_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (issue) begin
      endpoint_x <= head_x + point_x;
      endpoint_y <= head_y + point_y;
      endpoint_w <= head_w + point_w;
    end
  end

endmodule
