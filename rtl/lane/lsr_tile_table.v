// Tile table ring

module lsr_tile_table #(
  parameter TILES = 30,
  parameter WIDTH = 186,
  parameter LOOKAHEAD = 2
) (
  input  wire             clk,
  input  wire             shift,
  input  wire [WIDTH-1:0] tail,
  input  wire             write,
  input  wire [1:0]       write_slot,
  input  wire [WIDTH-1:0] write_entry,
  output wire [WIDTH-1:0] head
);

  reg [TILES*WIDTH-1:0] ring;
  integer slot;

  // Odd slots hold their entry inverted. Every shift then inverts, so each
  // flip-flop's inverted output drives the next slot without an inverter.
  always @(posedge clk) begin
    if (shift)
      ring <= ~{tail, ring[TILES*WIDTH-1:WIDTH]};
    for (slot = 1; slot <= LOOKAHEAD; slot = slot + 1)
      if (write && write_slot == slot[1:0])
        ring[slot*WIDTH +: WIDTH] <= slot[0] ? ~write_entry : write_entry;
  end

  assign head = ring[WIDTH-1:0];

endmodule
