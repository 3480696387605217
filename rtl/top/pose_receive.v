// Pose sample receive

module pose_receive (
    input  wire         clk,
    input  wire         core_rst_core_n,
    input  wire         hclk_rst_core_n,
    input  wire [127:0] xfer_data,
    input  wire         xfer_req,
    output reg          xfer_ack,
    output reg  [127:0] pose
);

    wire cross_rst_n;
    wire req_sync;
    wire take;

    assign cross_rst_n = core_rst_core_n & hclk_rst_core_n;

    // Synchronize request
    lsr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (xfer_req),
        .q     (req_sync)
    );

    // Take only on flip-flop terms
    // Both are cleared at the first edge of a crossing reset, so a reset
    // that asserts at any time never tears the sample.
    assign take = req_sync ^ xfer_ack;

    // Acknowledge by toggle
    always @(posedge clk) begin
        if (!cross_rst_n) begin
            xfer_ack <= 1'b0;
        end else begin
            xfer_ack <= req_sync;
        end
    end

    // Gate the sample's clock between takes
    // Synthesis gates no register whose reset comes ahead of its load.
    wire sample_clk;

    lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (take | ~core_rst_core_n),
        .test_enable (1'b0),
        .gclk        (sample_clk)
    );

    // Take the sample
    always @(posedge sample_clk) begin
        if (!core_rst_core_n) begin
            pose <= 128'd0;
        end else if (take) begin
            pose <= xfer_data;
        end
    end

endmodule
