// Pose sample capture

module pose_capture (
    input  wire         clk,
    input  wire         hclk_rst_hclk_n,
    input  wire         core_rst_hclk_n,
    input  wire         pose_valid,
    input  wire [127:0] pose_data,
    output reg  [127:0] xfer_data,
    output reg          xfer_req,
    input  wire         xfer_ack
);

    wire         cross_rst_n;
    wire         core_reset;
    wire         ack_sync;
    wire         busy;
    wire         start;
    reg  [127:0] newest;
    reg          newest_full;
    reg          have_sample;

    assign cross_rst_n = hclk_rst_hclk_n & core_rst_hclk_n;

    // Retime the core reset before it marks the sample or holds a start
    // Its synchronizer asserts it at any time, and neither the waiting flag
    // nor the transfer register is cleared by it.
    lsr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_core_reset (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (~core_rst_hclk_n),
        .q     (core_reset)
    );

    // Synchronize acknowledge
    lsr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    assign busy = xfer_req ^ ack_sync;
    assign start = newest_full & ~busy & ~core_reset;

    // Gate the sample registers between samples and transfers
    // Synthesis leaves an enable ungated where the timing exceptions of the
    // reset ports reach it, so each register has a gate of its own.
    wire sample_clk;
    wire xfer_clk;

    lsr_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (pose_valid & hclk_rst_hclk_n),
        .test_enable (1'b0),
        .gclk        (sample_clk)
    );

    lsr_clock_gate u_xfer_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (1'b0),
        .gclk        (xfer_clk)
    );

    // Keep newest sample
    always @(posedge sample_clk) begin
        newest <= pose_data;
    end

    always @(posedge clk) begin
        if (!hclk_rst_hclk_n) begin
            have_sample <= 1'b0;
        end else if (pose_valid) begin
            have_sample <= 1'b1;
        end
    end

    // Track waiting sample
    // A core reset alone marks the newest sample as waiting again, so the
    // core gets it back without a new sample.
    always @(posedge clk) begin
        if (!hclk_rst_hclk_n) begin
            newest_full <= 1'b0;
        end else if (core_reset) begin
            newest_full <= have_sample | pose_valid;
        end else if (pose_valid) begin
            newest_full <= 1'b1;
        end else if (start) begin
            newest_full <= 1'b0;
        end
    end

    // Start transfer
    always @(posedge xfer_clk) begin
        xfer_data <= newest;
    end

    always @(posedge clk) begin
        if (!cross_rst_n) begin
            xfer_req <= 1'b0;
        end else if (start) begin
            xfer_req <= ~xfer_req;
        end
    end

endmodule
