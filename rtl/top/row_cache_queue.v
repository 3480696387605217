// Lane request queue
module row_cache_queue #(
  parameter WIDTH = 88,
  parameter DEPTH = 6
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         push,
  input  wire [WIDTH-1:0]             push_data,
  input  wire                         pop,
  output reg  [$clog2(DEPTH+1)-1:0]   count,
  output wire [WIDTH-1:0]             head,
  output wire [WIDTH-1:0]             next
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  wire [WIDTH-1:0] entry [0:DEPTH];

  // Keep the count
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {COUNT_BITS{1'b0}};
    end else begin
      count <= count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  // Shift the entries toward the head on a pop
  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg [WIDTH-1:0] data;

      wire load_push  = push & (pop ? (index + 1 == count) : (index == count));
      wire load_shift = pop & (index + 1 < count);

      always @(posedge clk) begin
        if (load_push) begin
          data <= push_data;
        end else if (load_shift) begin
          data <= entry[index + 1];
        end
      end

      assign entry[index] = data;
    end
  endgenerate

  assign entry[DEPTH] = {WIDTH{1'b0}};
  assign head         = entry[0];
  assign next         = entry[1];

endmodule
