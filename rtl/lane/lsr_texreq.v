// Texel request stage
module lsr_texreq #(
  parameter PIXELS    = 1,
  parameter TEX_QUEUE = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 closing,
  input  wire                 frame_go,
  input  wire                 frame_run,
  input  wire                 burst,

  input  wire                 coord_valid,
  output wire                 coord_ready,
  input  wire [PIXELS*11-1:0] coord_luma_x,
  input  wire [PIXELS*12-1:0] coord_luma_y,
  input  wire [PIXELS*10-1:0] coord_chroma_x,
  input  wire [PIXELS*11-1:0] coord_chroma_y,
  input  wire [PIXELS*16-1:0] coord_frac,
  input  wire                 coord_frame_start,
  input  wire                 coord_row_end,
  input  wire                 coord_slice_end,
  input  wire                 coord_frame_end,

  output reg                  tex_req_valid,
  output reg  [PIXELS*11-1:0] tex_req_luma_x,
  output reg  [PIXELS*12-1:0] tex_req_luma_y,
  output reg  [PIXELS*10-1:0] tex_req_chroma_x,
  output reg  [PIXELS*11-1:0] tex_req_chroma_y,
  input  wire                 tex_credit,

  input  wire [6:0]           read_count,
  output reg  [6:0]           issue_count,
  output wire                 queue_idle,

  input  wire                 frac_ready,
  output wire                 frac_push,
  output wire [PIXELS*16+2:0] frac_data,

  output reg  [17:0]          sts_slice_busy,
  output reg  [11:0]          sts_row_low,
  output reg                  sts_row_low_valid,
  output wire                 row_busy
);

  localparam                  QUEUE_BITS = $clog2(TEX_QUEUE + 1);
  localparam [6:0]            STEP       = PIXELS;
  localparam [6:0]            USED_MAX   = 64 - PIXELS;
  localparam [6:0]            USED_AFTER = 64 - 2 * PIXELS;
  localparam [QUEUE_BITS-1:0] QUEUE_FULL = TEX_QUEUE;

  reg                  credit_ok;
  reg [QUEUE_BITS-1:0] queue_credits;
  reg                  queue_ok;
  reg [8:0]            busy_low;
  reg [8:0]            busy_high;
  reg                  busy_low_top;
  reg                  busy_full;
  reg                  slice_ended;
  reg                  request_row_end;
  reg                  beat_valid;
  reg                  beat_row_end;
  reg [11:0]           beat_low;
  reg                  row_open;
  reg [11:0]           row_low;

  wire issue = coord_valid & coord_ready;

  assign coord_ready = credit_ok & queue_ok & frac_ready & burst & ~closing;
  assign queue_idle  = (queue_credits == QUEUE_FULL);

  // Push fractions and beat marks
  assign frac_push = issue;
  assign frac_data = {coord_frame_end, coord_slice_end, coord_frame_start, coord_frac};

  // Register the request at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      tex_req_valid   <= 1'b0;
      request_row_end <= 1'b0;
    end else begin
      tex_req_valid   <= issue;
      request_row_end <= issue & coord_row_end;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      tex_req_luma_x   <= coord_luma_x;
      tex_req_luma_y   <= coord_luma_y;
      tex_req_chroma_x <= coord_chroma_x;
      tex_req_chroma_y <= coord_chroma_y;
    end
  end

  // Count output credits in pixels
  wire [6:0] used = issue_count - read_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= 7'd0;
      credit_ok   <= 1'b1;
    end else begin
      issue_count <= issue_count + (issue ? STEP : 7'd0);
      credit_ok   <= issue ? (used <= USED_AFTER) : (used <= USED_MAX);
    end
  end

  // Count queue credits
  wire [QUEUE_BITS-1:0] queue_next = queue_credits - {{(QUEUE_BITS-1){1'b0}}, issue}
                                                   + {{(QUEUE_BITS-1){1'b0}}, tex_credit};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_credits <= QUEUE_FULL;
      queue_ok      <= 1'b1;
    end else begin
      queue_credits <= queue_next;
      queue_ok      <= (queue_next != {QUEUE_BITS{1'b0}});
    end
  end

  // Count busy cycles of the slice, holding at the top of the range. The count is reported one cycle
  // after the slice's last request, so that it already holds that request's own cycle. The counter is
  // two 9-bit halves, and a flag registered a cycle ahead lets the upper half step without a long carry.
  wire        busy_now  = frame_run & burst & credit_ok;
  wire [17:0] busy_count = {busy_high, busy_low};

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_low       <= 9'd0;
      busy_high      <= 9'd0;
      busy_low_top   <= 1'b0;
      busy_full      <= 1'b0;
      slice_ended    <= 1'b0;
      sts_slice_busy <= 18'd0;
    end else begin
      slice_ended <= issue & coord_slice_end;
      if (slice_ended) begin
        sts_slice_busy <= busy_count;
      end
      if (frame_go) begin
        busy_low     <= 9'd0;
        busy_high    <= 9'd0;
        busy_low_top <= 1'b0;
        busy_full    <= 1'b0;
      end else if (slice_ended) begin
        busy_low     <= {8'd0, busy_now};
        busy_high    <= 9'd0;
        busy_low_top <= 1'b0;
        busy_full    <= 1'b0;
      end else if (busy_now && !busy_full) begin
        busy_low     <= busy_low + 9'd1;
        busy_low_top <= (busy_low == 9'h1fe);
        busy_full    <= (busy_count == 18'h3fffe);
        if (busy_low_top) begin
          busy_high <= busy_high + 9'd1;
        end
      end
    end
  end

  // Find the lowest luma row of each beat
  integer pixel;
  reg [11:0] low_of_beat;

  always @* begin
    low_of_beat = tex_req_luma_y[11:0];
    for (pixel = 1; pixel < PIXELS; pixel = pixel + 1) begin
      if (tex_req_luma_y[pixel*12 +: 12] < low_of_beat) begin
        low_of_beat = tex_req_luma_y[pixel*12 +: 12];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_row_end <= 1'b0;
    end else begin
      beat_valid   <= tex_req_valid;
      beat_row_end <= request_row_end;
    end
  end

  always @(posedge clk) begin
    if (tex_req_valid) begin
      beat_low <= low_of_beat;
    end
  end

  // Merge beats into the row and report it at the row end
  wire [11:0] row_merged = (row_open && row_low < beat_low) ? row_low : beat_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_open          <= 1'b0;
      sts_row_low_valid <= 1'b0;
      sts_row_low       <= 12'd0;
    end else begin
      sts_row_low_valid <= beat_valid & beat_row_end & ~closing;
      if (beat_valid) begin
        row_open <= ~beat_row_end;
        row_low  <= row_merged;
      end
      if (beat_valid && beat_row_end) begin
        sts_row_low <= row_merged;
      end
    end
  end

  assign row_busy = beat_valid | sts_row_low_valid | slice_ended;

endmodule
