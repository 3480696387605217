// Status receive in hclk

module regs_status_hclk (
    input  wire         clk,
    input  wire         hclk_rst_hclk_n,
    input  wire         core_rst_hclk_n,
    input  wire         xfer_req,
    output reg          xfer_ack,
    input  wire [143:0] xfer_busy,
    input  wire [31:0]  xfer_repeats,
    input  wire [31:0]  xfer_frames,
    input  wire         xfer_running,
    input  wire         xfer_frame_done,
    input  wire         xfer_repeat,
    output reg  [143:0] status_busy,
    output reg  [31:0]  status_repeats,
    output reg  [31:0]  status_frames,
    output reg          status_running,
    output wire         event_frame_done,
    output wire         event_repeat
);

    wire cross_rst_n;
    wire req_sync;
    wire take;

    assign cross_rst_n = hclk_rst_hclk_n & core_rst_hclk_n;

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

    // Take only on flip-flop terms, so that a reset never tears IRQ_STATUS
    assign take = req_sync ^ xfer_ack;

    // Acknowledge by toggle
    always @(posedge clk) begin
        if (!cross_rst_n) begin
            xfer_ack <= 1'b0;
        end else begin
            xfer_ack <= req_sync;
        end
    end

    // Gate the status copy between takes
    // Synthesis gates no register whose reset comes ahead of its load.
    wire copy_clk;

    lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (take | ~cross_rst_n),
        .test_enable (1'b0),
        .gclk        (copy_clk)
    );

    // Copy status
    always @(posedge copy_clk) begin
        if (!cross_rst_n) begin
            status_busy <= 144'd0;
            status_repeats <= 32'd0;
            status_frames <= 32'd0;
            status_running <= 1'b0;
        end else if (take) begin
            status_busy <= xfer_busy;
            status_repeats <= xfer_repeats;
            status_frames <= xfer_frames;
            status_running <= xfer_running;
        end
    end

    assign event_frame_done = take & xfer_frame_done;
    assign event_repeat = take & xfer_repeat;

endmodule
