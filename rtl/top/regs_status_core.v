// Status send in core_clk

module regs_status_core (
    input  wire         clk,
    input  wire         core_rst_core_n,
    input  wire         hclk_rst_core_n,
    input  wire [7:0]   lane_slice_done,
    input  wire [143:0] lane_slice_busy,
    input  wire [11:0]  repeat_inc,
    input  wire [31:0]  frames,
    input  wire         frame_done,
    input  wire         running,
    output reg          xfer_req,
    input  wire         xfer_ack,
    output reg  [143:0] xfer_busy,
    output reg  [31:0]  xfer_repeats,
    output reg  [31:0]  xfer_frames,
    output reg          xfer_running,
    output reg          xfer_frame_done,
    output reg          xfer_repeat
);

    wire cross_rst_n;
    wire hclk_reset;
    wire ack_sync;
    wire busy;
    wire start;
    wire change;
    wire new_repeat;
    reg  [31:0] repeats;
    reg  slice_seen;
    reg  running_seen;
    reg  dirty;
    reg  pending_frame_done;
    reg  pending_repeat;

    assign cross_rst_n = core_rst_core_n & hclk_rst_core_n;

    // Retime the control reset before it holds a start
    // Its synchronizer asserts it at any time, and the transfer words are
    // not cleared by it.
    lsr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_hclk_reset (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (~hclk_rst_core_n),
        .q     (hclk_reset)
    );

    assign new_repeat = |repeat_inc;

    // Count row repeats
    always @(posedge clk) begin
        if (!core_rst_core_n) begin
            repeats <= 32'd0;
        end else begin
            repeats <= repeats + {26'd0, repeat_inc[5:0]} + {26'd0, repeat_inc[11:6]};
        end
    end

    // Note status changes
    // Each lane's slice pulse is registered on its own and then merged, so
    // that no pin of a far lane meets the OR of all eight in one cycle. The
    // snapshot of the busy counts is taken at least two cycles after a lane
    // reports a slice.
    reg [7:0] slice_done;

    always @(posedge clk) begin
        if (!core_rst_core_n) begin
            slice_done <= 8'd0;
            slice_seen <= 1'b0;
            running_seen <= 1'b0;
        end else begin
            slice_done <= lane_slice_done;
            slice_seen <= |slice_done;
            running_seen <= running;
        end
    end

    assign change = slice_seen | frame_done | new_repeat | (running ^ running_seen);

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

    // Start only while the hclk side can take the words
    // The core reset still holds the start at once, because the hclk side
    // keeps IRQ_STATUS across it and may take the words at its first edge.
    assign busy = xfer_req ^ ack_sync;
    assign start = dirty & ~busy & core_rst_core_n & ~hclk_reset;

    // Collect events and changes
    // A crossing reset marks the status dirty, so the hclk side gets the
    // current counts again as soon as both sides are out of reset.
    always @(posedge clk) begin
        if (!cross_rst_n) begin
            dirty <= 1'b1;
            pending_frame_done <= 1'b0;
            pending_repeat <= 1'b0;
        end else begin
            dirty <= change | (dirty & ~start);
            pending_frame_done <= frame_done | (pending_frame_done & ~start);
            pending_repeat <= new_repeat | (pending_repeat & ~start);
        end
    end

    // Start transfer
    always @(posedge clk) begin
        if (start) begin
            xfer_busy <= lane_slice_busy;
            xfer_repeats <= repeats;
            xfer_frames <= frames;
            xfer_running <= running;
            xfer_frame_done <= pending_frame_done | frame_done;
            xfer_repeat <= pending_repeat | new_repeat;
        end
    end

    always @(posedge clk) begin
        if (!cross_rst_n) begin
            xfer_req <= 1'b0;
        end else if (start) begin
            xfer_req <= ~xfer_req;
        end
    end

endmodule
