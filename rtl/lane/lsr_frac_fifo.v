// Texel fraction FIFO
module lsr_frac_fifo #(
  parameter WIDTH = 35,
  parameter DEPTH = 10
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output reg              ready,
  input  wire             pop,
  output reg  [WIDTH-1:0] head,
  output wire             empty
);

  localparam POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT   = $clog2(DEPTH + 1);

  reg [WIDTH-1:0]   entry [0:DEPTH-1];
  reg [POINTER-1:0] write_pointer;
  reg [POINTER-1:0] read_pointer;
  reg [COUNT-1:0]   count;

  wire [POINTER-1:0] write_after = (write_pointer == DEPTH - 1) ? {POINTER{1'b0}} : write_pointer + 1'b1;
  wire [POINTER-1:0] read_after  = (read_pointer == DEPTH - 1) ? {POINTER{1'b0}} : read_pointer + 1'b1;
  wire [POINTER-1:0] read_next   = pop ? read_after : read_pointer;
  wire [COUNT-1:0]   count_next  = count + {{(COUNT-1){1'b0}}, push} - {{(COUNT-1){1'b0}}, pop};

  assign empty = (count == {COUNT{1'b0}});

  // Store pushed fractions
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER{1'b0}};
      read_pointer  <= {POINTER{1'b0}};
      count         <= {COUNT{1'b0}};
      ready         <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_after;
      end
      if (pop) begin
        read_pointer <= read_after;
      end
      count <= count_next;
      ready <= (count_next < DEPTH);
    end
  end

  // Keep the next head in a register, bypassing a push into its slot
  always @(posedge clk) begin
    if (push && write_pointer == read_next) begin
      head <= push_data;
    end else begin
      head <= entry[read_next];
    end
  end

endmodule
