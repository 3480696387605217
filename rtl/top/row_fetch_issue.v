// Row fetch request issue
module row_fetch_issue #(
  parameter JOBS         = 8,
  parameter REQUEST_LOG2 = 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  clear,

  input  wire                  job_push,
  input  wire [1:0]            job_kind,
  input  wire [1:0]            job_stream,
  input  wire [4:0]            job_slot,
  input  wire [11:0]           job_row,
  output wire                  job_pop,

  input  wire [39:0]           luma_base0,
  input  wire [39:0]           luma_base1,
  input  wire [39:0]           chroma_base0,
  input  wire [39:0]           chroma_base1,
  input  wire [15:0]           row_stride,
  input  wire [11:0]           src_width,

  input  wire [REQUEST_LOG2:0] request_level,
  output wire                  request_push,
  output wire [55:0]           request_data,
  output wire                  active
);

  localparam JOB_HDR  = 2'd0;
  localparam JOB_PIX  = 2'd2;

  localparam IDLE     = 3'd0;
  localparam MULTIPLY = 3'd1;
  localparam PARTS    = 3'd2;
  localparam SUM      = 3'd3;
  localparam ADDRESS  = 3'd4;
  localparam HEADER   = 3'd5;
  localparam MEASURE  = 3'd6;
  localparam BURST    = 3'd7;

  // Job queue
  reg [20:0] job_store [0:JOBS-1];
  reg [3:0]  job_wr;
  reg [3:0]  job_rd;

  wire job_ready = (job_wr != job_rd);

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      job_wr <= 4'd0;
      job_rd <= 4'd0;
    end else begin
      job_wr <= job_wr + {3'd0, job_push};
      job_rd <= job_rd + {3'd0, job_pop};
    end
  end

  always @(posedge clk) begin
    if (job_push) begin
      job_store[job_wr[2:0]] <= {job_kind, job_stream, job_slot, job_row};
    end
  end

  wire [20:0] job_head = job_store[job_rd[2:0]];

  reg [2:0]  state;
  reg [1:0]  kind;
  reg [1:0]  stream;
  reg [4:0]  slot;
  reg [11:0] row;

  assign job_pop = (state == IDLE) & job_ready & ~clear;
  assign active  = job_ready | (state != IDLE);

  // Row address in words: products of two row bits, their sums, then the base
  reg [13:0] pair [0:5];
  reg [15:0] part_low;
  reg [15:0] part_mid;
  reg [15:0] part_high;
  reg [23:0] offset;
  reg [35:0] word_addr;
  reg [6:0]  word;
  reg [4:0]  length;
  reg [7:0]  words;

  // Base of the job's plane, taken while the multiply runs
  reg [35:0] base;

  always @(posedge clk) begin
    case (stream)
      2'd0: base <= luma_base0[39:4];
      2'd1: base <= chroma_base0[39:4];
      2'd2: base <= luma_base1[39:4];
      default: base <= chroma_base1[39:4];
    endcase
  end

  always @(posedge clk) begin
    words <= src_width[11:4] + {7'd0, src_width[3:0] != 4'd0};
  end

  // Burst length: to the end of the row, to the next 4 KB boundary, or 16
  wire [7:0] left     = words - {1'b0, word};
  wire [8:0] boundary = 9'd256 - {1'b0, word_addr[7:0]};
  wire [8:0] fit      = ({1'b0, left} < boundary) ? {1'b0, left} : boundary;
  wire [4:0] measured = (fit < 9'd16) ? fit[4:0] : 5'd16;

  wire room = (request_level < (1 << REQUEST_LOG2));

  wire header_out = (state == HEADER) & room;
  wire burst_out  = (state == BURST) & room;
  wire last       = ({1'b0, word} + {2'd0, length}) == words;

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_pop) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          state <= PARTS;
        end
        PARTS: begin
          state <= SUM;
        end
        SUM: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          state <= (kind == JOB_PIX) ? MEASURE : HEADER;
        end
        HEADER: begin
          if (header_out) begin
            state <= (kind == JOB_HDR) ? IDLE : MEASURE;
          end
        end
        MEASURE: begin
          state <= BURST;
        end
        default: begin
          if (burst_out) begin
            state <= last ? IDLE : MEASURE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (job_pop) begin
      kind   <= job_head[20:19];
      stream <= job_head[18:17];
      slot   <= job_head[16:12];
      row    <= job_head[11:0];
    end
  end

  always @(posedge clk) begin
    pair[0]   <= row[1:0] * row_stride[15:4];
    pair[1]   <= row[3:2] * row_stride[15:4];
    pair[2]   <= row[5:4] * row_stride[15:4];
    pair[3]   <= row[7:6] * row_stride[15:4];
    pair[4]   <= row[9:8] * row_stride[15:4];
    pair[5]   <= row[11:10] * row_stride[15:4];
    part_low  <= {2'd0, pair[0]} + {pair[1], 2'd0};
    part_mid  <= {2'd0, pair[2]} + {pair[3], 2'd0};
    part_high <= {2'd0, pair[4]} + {pair[5], 2'd0};
    offset    <= {8'd0, part_low} + {4'd0, part_mid, 4'd0} + {part_high, 8'd0};
  end

  // Word address of the header, then of each burst
  always @(posedge clk) begin
    case (state)
      ADDRESS: begin
        word_addr <= base + {12'd0, offset} + {35'd0, kind == JOB_PIX};
        word      <= 7'd0;
      end
      HEADER: begin
        if (header_out) begin
          word_addr <= word_addr + 36'd1;
        end
      end
      MEASURE: begin
        length <= measured;
      end
      BURST: begin
        if (burst_out) begin
          word_addr <= word_addr + {31'd0, length};
          word      <= word + {2'd0, length};
        end
      end
      default: begin
      end
    endcase
  end

  // Request: word address, beats less one, header, stream, slot, first word, row end
  wire        header = (state == HEADER);
  wire [3:0]  beats  = header ? 4'd0 : length[3:0] - 4'd1;

  assign request_push = header_out | burst_out;
  assign request_data = {word_addr, beats, header, stream, slot, header ? 7'd0 : word, ~header & last};

endmodule
