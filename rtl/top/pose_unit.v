// Pose unit

module pose_unit (
    input  wire         hclk,
    input  wire         hclk_rst_hclk_n,
    input  wire         core_rst_hclk_n,
    input  wire         core_clk,
    input  wire         core_rst_core_n,
    input  wire         hclk_rst_core_n,
    input  wire         test_enable,
    input  wire         pose_valid,
    input  wire [127:0] pose_data,
    input  wire [31:0]  eye_offset,
    input  wire [7:0]   tile_req_valid,
    input  wire [95:0]  tile_req_x,
    input  wire [95:0]  tile_req_y,
    output wire [7:0]   tile_rsp_valid,
    output wire [31:0]  tile_rsp_x,
    output wire [31:0]  tile_rsp_y,
    output wire [31:0]  tile_rsp_w,
    output wire [95:0]  tile_rsp_coef,
    output wire [127:0] pose_sample
);

    wire [127:0] xfer_data;
    wire         xfer_req;
    wire         xfer_ack;
    wire [127:0] pose;

    // Capture samples in hclk
    pose_capture u_capture (
        .clk             (hclk),
        .hclk_rst_hclk_n (hclk_rst_hclk_n),
        .core_rst_hclk_n (core_rst_hclk_n),
        .pose_valid      (pose_valid),
        .pose_data       (pose_data),
        .xfer_data       (xfer_data),
        .xfer_req        (xfer_req),
        .xfer_ack        (xfer_ack)
    );

    // Receive samples in core_clk
    pose_receive u_receive (
        .clk             (core_clk),
        .core_rst_core_n (core_rst_core_n),
        .hclk_rst_core_n (hclk_rst_core_n),
        .xfer_data       (xfer_data),
        .xfer_req        (xfer_req),
        .xfer_ack        (xfer_ack),
        .pose            (pose)
    );

    assign pose_sample = pose;

    // Serve tile setups
    pose_setup u_setup (
        .clk         (core_clk),
        .rst_n       (core_rst_core_n),
        .test_enable (test_enable),
        .pose        (pose),
        .eye_offset  (eye_offset),
        .req_valid   (tile_req_valid),
        .req_x       (tile_req_x),
        .req_y       (tile_req_y),
        .rsp_valid   (tile_rsp_valid),
        .rsp_x       (tile_rsp_x),
        .rsp_y       (tile_rsp_y),
        .rsp_w       (tile_rsp_w),
        .rsp_coef    (tile_rsp_coef)
    );

endmodule
