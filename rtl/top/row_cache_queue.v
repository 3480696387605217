// Lane request queue
module row_cache_queue #(
  parameter WIDTH = 88,
  parameter DEPTH = 5
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         write,
  input  wire [WIDTH-1:0]             write_data,
  input  wire                         take,
  output reg  [$clog2(DEPTH+1)-1:0]   count,
  output reg                          empty,
  output reg  [WIDTH-1:0]             next
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);
  localparam COPIES     = (WIDTH + 15) / 16;

  integer index;
  integer copy;

  wire [COUNT_BITS-1:0] count_next = count + {{(COUNT_BITS-1){1'b0}}, write} - {{(COUNT_BITS-1){1'b0}}, take};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {COUNT_BITS{1'b0}};
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= (count_next == {COUNT_BITS{1'b0}});
    end
  end

  // Keep the write and read positions one-hot
  // Every request is written at the tail, also one that goes straight on to
  // the lane's head registers; taking it then moves the read position past
  // it, so the write never waits for the grant. The read position and the
  // empty flag are kept in copies that each steer 16 bits, to keep their
  // loads small.
  // Step a one-hot position
  function [DEPTH-1:0] turn;
    input [DEPTH-1:0] position;
    integer k;
    begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        turn[k] = position[(k + DEPTH - 1) % DEPTH];
      end
    end
  endfunction

  reg [DEPTH-1:0]  tail;
  reg [DEPTH-1:0]  front [0:COPIES-1];
  reg [COPIES-1:0] bypass;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (write) begin
      tail <= turn(tail);
    end
  end

  always @(posedge clk) begin
    for (copy = 0; copy < COPIES; copy = copy + 1) begin
      if (!rst_n) begin
        front[copy]  <= {{(DEPTH-1){1'b0}}, 1'b1};
        bypass[copy] <= 1'b1;
      end else begin
        if (take) begin
          front[copy] <= turn(front[copy]);
        end
        bypass[copy] <= (count_next == {COUNT_BITS{1'b0}});
      end
    end
  end

  // Store the entries
  reg [WIDTH-1:0] entry [0:DEPTH-1];

  always @(posedge clk) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (write && tail[index]) begin
        entry[index] <= write_data;
      end
    end
  end

  // Present the oldest entry, or the new request when none waits
  wire [COPIES*16-1:0] bypass_mask;
  wire [COPIES*16-1:0] front_mask [0:DEPTH-1];

  genvar chunk;
  genvar place;

  generate
    for (chunk = 0; chunk < COPIES; chunk = chunk + 1) begin : g_chunk
      assign bypass_mask[chunk*16 +: 16] = {16{bypass[chunk]}};
      for (place = 0; place < DEPTH; place = place + 1) begin : g_place
        assign front_mask[place][chunk*16 +: 16] = {16{front[chunk][place]}};
      end
    end
  endgenerate

  always @* begin
    next = bypass_mask[WIDTH-1:0] & write_data;
    for (index = 0; index < DEPTH; index = index + 1) begin
      next = next | (~bypass_mask[WIDTH-1:0] & front_mask[index][WIDTH-1:0] & entry[index]);
    end
  end

endmodule
