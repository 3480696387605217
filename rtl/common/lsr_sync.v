// Flip-flop synchronizer
module lsr_sync #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  wire [WIDTH-1:0] chain [0:STAGES];

  assign chain[0] = d;

  genvar i;
  generate
    for (i = 0; i < STAGES; i = i + 1) begin : g_stage
      reg [WIDTH-1:0] value;

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= {WIDTH{1'b0}};
        end else begin
          value <= chain[i];
        end
      end

      assign chain[i+1] = value;
    end
  endgenerate

  assign q = chain[STAGES];

endmodule
