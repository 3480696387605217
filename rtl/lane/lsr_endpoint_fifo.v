// Endpoint FIFO

module lsr_endpoint_fifo #(
  parameter WIDTH = 52
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             valid,
  output wire [WIDTH-1:0] head
);

  // Entries move towards slot 0, so the head comes straight from a register
  reg [WIDTH-1:0] slot0;
  reg [WIDTH-1:0] slot1;
  reg [WIDTH-1:0] slot2;
  reg [WIDTH-1:0] slot3;
  reg [2:0] count;

  wire [2:0] kept = count - {2'd0, pop};

  assign valid = count != 3'd0;
  assign head = slot0;

  // Shift on a pop and write behind the last kept entry
  always @(posedge clk) begin
    if (push && kept == 3'd0)
      slot0 <= push_data;
    else if (pop)
      slot0 <= slot1;
    if (push && kept == 3'd1)
      slot1 <= push_data;
    else if (pop)
      slot1 <= slot2;
    if (push && kept == 3'd2)
      slot2 <= push_data;
    else if (pop)
      slot2 <= slot3;
    if (push && kept == 3'd3)
      slot3 <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n || clear)
      count <= 3'd0;
    else
      count <= kept + {2'd0, push};
  end

endmodule
