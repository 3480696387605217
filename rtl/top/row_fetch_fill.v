// Row fetch read data
module row_fetch_fill (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_rst_n,
  input  wire         frame_go,

  input  wire         data_empty,
  input  wire [145:0] data_in,
  output wire         data_pop,
  input  wire         request_push,
  output reg          flush,

  // header events to the table
  output wire         hdr_valid,
  output wire [1:0]   hdr_stream,
  output wire [4:0]   hdr_slot,
  output wire [7:0]   hdr_tag,
  output wire [11:0]  hdr_row,
  output wire         hdr_error,
  input  wire         hdr_take,

  // row ends to the table
  output reg          done_valid,
  output reg  [1:0]   done_stream,
  output reg  [4:0]   done_slot,
  output reg          done_error,

  // fill port
  output wire [1:0]   fill_valid,
  input  wire [1:0]   fill_ready,
  output wire         fill_plane,
  output wire [4:0]   fill_slot,
  output wire [6:0]   fill_word,
  output wire [127:0] fill_data,
  output wire         active
);

  // Head of the read data
  reg         h_valid;
  reg [127:0] h_data;
  reg         h_header;
  reg [1:0]   h_stream;
  reg [4:0]   h_slot;
  reg [6:0]   h_word;
  reg         h_row_end;
  reg         h_burst_end;
  reg         h_error;

  // Output and skid registers of the fill port
  reg         o_valid;
  reg [127:0] o_data;
  reg [1:0]   o_stream;
  reg [4:0]   o_slot;
  reg [6:0]   o_word;
  reg         o_end;
  reg         o_error;

  reg         k_valid;
  reg [127:0] k_data;
  reg [1:0]   k_stream;
  reg [4:0]   k_slot;
  reg [6:0]   k_word;
  reg         k_end;
  reg         k_error;

  reg         row_error;

  // Consume the head: discard while flushing, headers to the table, pixels to the port
  wire take_pixel = h_valid & ~flush & ~h_header & ~k_valid;
  wire consume    = h_valid & (flush | (h_header & hdr_take) | take_pixel);

  // Pop without a reset term: the FIFO reads empty once its reset has cleared
  // it, and the head's data, which no reset clears, then loads whole words only
  assign data_pop = ~data_empty & (~h_valid | consume);

  always @(posedge clk) begin
    if (!link_rst_n) begin
      h_valid <= 1'b0;
    end else if (data_pop) begin
      h_valid <= 1'b1;
    end else if (consume) begin
      h_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (data_pop) begin
      h_data      <= data_in[145:18];
      h_header    <= data_in[17];
      h_stream    <= data_in[16:15];
      h_slot      <= data_in[14:10];
      h_word      <= data_in[9:3];
      h_row_end   <= data_in[2];
      h_burst_end <= data_in[1];
      h_error     <= data_in[0];
    end
  end

  assign hdr_valid  = h_valid & h_header & ~flush;
  assign hdr_stream = h_stream;
  assign hdr_slot   = h_slot;
  assign hdr_tag    = h_data[7:0];
  assign hdr_row    = h_data[19:8];
  assign hdr_error  = h_error;

  // Reads pushed and not yet taken; a frame start waits for them to drain
  reg  [5:0] reads;
  wire [5:0] reads_next = reads + {5'd0, request_push} - {5'd0, consume & h_burst_end};

  always @(posedge clk) begin
    if (!link_rst_n) begin
      reads <= 6'd0;
      flush <= 1'b0;
    end else begin
      reads <= reads_next;
      flush <= (frame_go | flush) & (reads_next != 6'd0);
    end
  end

  // Errors of a row's beats
  wire pixel_error = (h_word == 7'd0) ? h_error : (row_error | h_error);

  always @(posedge clk) begin
    if (take_pixel) begin
      row_error <= pixel_error;
    end
  end

  // Fill port with a skid register, so that ready reaches only flip-flops
  wire eye       = o_stream[1];
  wire handshake = o_valid & fill_ready[eye];
  wire advance   = ~o_valid | handshake;

  // A row end of an earlier frame or of abandoned reads raises nothing
  wire forget = frame_go | ~link_rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      k_valid <= 1'b0;
    end else begin
      if (advance) begin
        o_valid <= k_valid | take_pixel;
        k_valid <= k_valid & take_pixel;
      end else if (take_pixel) begin
        k_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      if (k_valid) begin
        o_data   <= k_data;
        o_stream <= k_stream;
        o_slot   <= k_slot;
        o_word   <= k_word;
        o_error  <= k_error;
      end else begin
        o_data   <= h_data;
        o_stream <= h_stream;
        o_slot   <= h_slot;
        o_word   <= h_word;
        o_error  <= pixel_error;
      end
    end
    if (take_pixel & (~advance | k_valid)) begin
      k_data   <= h_data;
      k_stream <= h_stream;
      k_slot   <= h_slot;
      k_word   <= h_word;
      k_error  <= pixel_error;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | forget) begin
      o_end <= 1'b0;
      k_end <= 1'b0;
    end else begin
      if (advance) begin
        o_end <= k_valid ? k_end : (take_pixel & h_row_end);
      end
      if (take_pixel & (~advance | k_valid)) begin
        k_end <= h_row_end;
      end
    end
  end

  // Report any word, row end or read still on its way
  assign active = h_valid | o_valid | k_valid | done_valid | flush | (reads != 6'd0);

  assign fill_valid = {o_valid & o_stream[1], o_valid & ~o_stream[1]};
  assign fill_plane = o_stream[0];
  assign fill_slot  = o_slot;
  assign fill_word  = o_word;
  assign fill_data  = o_data;

  // Row end after its last word is accepted
  always @(posedge clk) begin
    if (!rst_n | forget) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= handshake & o_end;
    end
  end

  always @(posedge clk) begin
    done_stream <= o_stream;
    done_slot   <= o_slot;
    done_error  <= o_error;
  end

endmodule
