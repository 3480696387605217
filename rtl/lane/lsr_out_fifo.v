// Output pixel FIFO
module lsr_out_fifo #(
  parameter PIXELS = 1
) (
  input  wire                 write_clk,
  input  wire                 read_clk,
  input  wire                 rst_n,

  input  wire                 write_valid,
  input  wire [PIXELS*30-1:0] write_data,
  input  wire                 write_mark,
  output reg  [6:0]           write_pointer,

  input  wire                 read_pop,
  output wire [29:0]          read_data,
  output wire                 read_mark,
  output wire                 read_empty,
  output reg  [6:0]           read_pointer
);

  localparam        GROUP_BITS = 6 - $clog2(PIXELS);
  localparam [6:0]  STEP       = PIXELS;

  reg [29:0] entry [0:63];
  reg [5:0]  mark_index;
  reg        mark_written;
  reg        mark_read;

  wire [GROUP_BITS-1:0] write_group = write_pointer[5:6-GROUP_BITS];

  // Write one group of PIXELS entries
  integer pixel;

  always @(posedge write_clk) begin
    if (write_valid) begin
      for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
        entry[write_group * PIXELS + pixel] <= write_data[pixel*30 +: 30];
      end
    end
  end

  // Advance the write side and note the frame start
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      mark_written  <= 1'b0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + STEP;
      if (write_mark) begin
        mark_written <= ~mark_written;
      end
    end
  end

  always @(posedge write_clk) begin
    if (write_valid && write_mark) begin
      mark_index <= write_pointer[5:0];
    end
  end

  // Read one entry
  assign read_data  = entry[read_pointer[5:0]];
  assign read_empty = (read_pointer == write_pointer);
  assign read_mark  = (mark_written != mark_read) && (read_pointer[5:0] == mark_index);

  always @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      mark_read    <= 1'b0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 7'd1;
      if (read_mark) begin
        mark_read <= ~mark_read;
      end
    end
  end

endmodule
