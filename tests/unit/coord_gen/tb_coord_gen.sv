// Coordinate generator unit testbench

module tb_coord_gen;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic wide_finished;
  logic narrow_finished;
  int   wide_passed;
  int   wide_failed;
  int   narrow_passed;
  int   narrow_failed;

  // Run two pixels per beat first, then one
  coord_gen_bench #(.PIXELS(2), .LONG_RUN(1'b1)) u_wide (
    .clk(clk),
    .run(1'b1),
    .finished(wide_finished),
    .passed(wide_passed),
    .failed(wide_failed)
  );

  coord_gen_bench #(.PIXELS(1), .LONG_RUN(1'b0)) u_narrow (
    .clk(clk),
    .run(wide_finished),
    .finished(narrow_finished),
    .passed(narrow_passed),
    .failed(narrow_failed)
  );

  initial begin
    wait (narrow_finished);
    $display("%0d passed, %0d failed", wide_passed + narrow_passed, wide_failed + narrow_failed);
    if (wide_failed + narrow_failed != 0)
      $fatal(1, "coord_gen testbench failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #40000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", wide_passed + narrow_passed, wide_failed + narrow_failed + 1);
    $fatal(1, "coord_gen testbench timed out");
  end

endmodule
