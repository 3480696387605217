// Domain reset synchronizer
module lsr_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg [1:0] stages;

  // Assert at once, release on the second edge
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Hand the reset to the pin in test mode
  // The select is built from kit cells because synthesis otherwise adds the
  // consensus term (rst_in_n | stages[1]), which lets the raw reset reach the
  // flip-flops even while test_mode is 0.
  wire functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stages[1]),
    .Y  (rst_out_n)
  );

endmodule
