// Meaford-LSR top level

`ifndef LSR_PIXELS
`define LSR_PIXELS 1
`endif

module meaford_lsr #(
    parameter PIXELS = `LSR_PIXELS
) (
    input  wire         core_clk,
    input  wire         noc_clk,
    input  wire         hclk,
    input  wire         core_rst_n,
    input  wire         noc_rst_n,
    input  wire         hrst_n,
    input  wire         tok_valid,
    output wire         tok_ready,
    input  wire [31:0]  tok_data,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         ahb_hsel,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [11:0]  ahb_haddr,
    input  wire [31:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    input  wire         pose_valid,
    input  wire [127:0] pose_data,
    output wire         irq,
    output wire         tx0_clk,
    output wire [14:0]  tx0_data,
    output wire         tx0_valid,
    input  wire         tx0_afull,
    output wire         tx1_clk,
    output wire [14:0]  tx1_data,
    output wire         tx1_valid,
    input  wire         tx1_afull,
    output wire         tx2_clk,
    output wire [14:0]  tx2_data,
    output wire         tx2_valid,
    input  wire         tx2_afull,
    output wire         tx3_clk,
    output wire [14:0]  tx3_data,
    output wire         tx3_valid,
    input  wire         tx3_afull,
    output wire         tx4_clk,
    output wire [14:0]  tx4_data,
    output wire         tx4_valid,
    input  wire         tx4_afull,
    output wire         tx5_clk,
    output wire [14:0]  tx5_data,
    output wire         tx5_valid,
    input  wire         tx5_afull,
    output wire         tx6_clk,
    output wire [14:0]  tx6_data,
    output wire         tx6_valid,
    input  wire         tx6_afull,
    output wire         tx7_clk,
    output wire [14:0]  tx7_data,
    output wire         tx7_valid,
    input  wire         tx7_afull,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam LUMA_X = PIXELS * 11;
    localparam LUMA_Y = PIXELS * 12;
    localparam CHROMA_X = PIXELS * 10;
    localparam CHROMA_Y = PIXELS * 11;
    localparam QUAD = PIXELS * 32;

    integer k;

    // Synchronized resets
    wire                   core_rst_core_n;
    wire                   noc_rst_noc_n;
    wire                   hclk_rst_hclk_n;
    wire                   core_rst_noc_n;
    wire                   noc_rst_core_n;
    wire                   core_rst_hclk_n;
    wire                   hclk_rst_core_n;

    // Lane outputs
    wire [31:0]            lane_scan_out;
    wire [7:0]             tile_req_valid;
    wire [95:0]            tile_req_x;
    wire [95:0]            tile_req_y;
    wire [7:0]             tex_req_valid;
    wire [8*LUMA_X-1:0]    tex_req_luma_x;
    wire [8*LUMA_Y-1:0]    tex_req_luma_y;
    wire [8*CHROMA_X-1:0]  tex_req_chroma_x;
    wire [8*CHROMA_Y-1:0]  tex_req_chroma_y;
    wire [7:0]             sts_active;
    wire [7:0]             sts_frame_done;
    wire [7:0]             sts_slice_done;
    wire [143:0]           sts_slice_busy;
    wire [95:0]            sts_row_low;
    wire [7:0]             sts_row_low_valid;
    wire [127:0]           pose_sample;

    // Cache outputs to lanes
    wire [7:0]             tex_credit;
    wire [7:0]             tex_quad_valid;
    wire [8*QUAD-1:0]      tex_quad_luma;
    wire [8*QUAD-1:0]      tex_quad_cb;
    wire [8*QUAD-1:0]      tex_quad_cr;
    wire [11:0]            repeat_inc;

    // Fetcher to caches
    wire [1:0]             fill_valid;
    wire [1:0]             fill_ready;
    wire                   fill_plane;
    wire [4:0]             fill_slot;
    wire [6:0]             fill_word;
    wire [127:0]           fill_data;
    wire [383:0]           ring_luma_row0;
    wire [383:0]           ring_luma_row1;
    wire [31:0]            ring_luma_ok0;
    wire [31:0]            ring_luma_ok1;
    wire [191:0]           ring_chroma_row0;
    wire [191:0]           ring_chroma_row1;
    wire [15:0]            ring_chroma_ok0;
    wire [15:0]            ring_chroma_ok1;

    // Committed set and frame control
    wire [11:0]            cfg_src_width;
    wire [11:0]            cfg_src_height;
    wire [11:0]            cfg_out_rows;
    wire [15:0]            cfg_row_stride;
    wire [19:0]            cfg_vblank;
    wire [39:0]            cfg_luma_base0;
    wire [39:0]            cfg_chroma_base0;
    wire [39:0]            cfg_luma_base1;
    wire [39:0]            cfg_chroma_base1;
    wire [31:0]            cfg_eye_offset;
    wire [5:0]             cfg_reserve;
    wire [3:0]             cfg_spec_ahead;
    wire                   take;
    wire                   taken;
    wire                   take_needed;
    wire                   enable;
    wire                   fetch_go;
    wire                   frame_go;
    wire                   frame_running;
    wire                   frame_done;
    wire [31:0]            frames;

    // Pose unit answers
    wire [7:0]             setup_valid;
    wire [31:0]            setup_x;
    wire [31:0]            setup_y;
    wire [31:0]            setup_w;
    wire [95:0]            setup_coef;

    // Lane input registers
    reg  [7:0]             ctl_frame_go;
    reg  [95:0]            ctl_src_width;
    reg  [95:0]            ctl_src_height;
    reg  [95:0]            ctl_out_rows;
    reg  [7:0]             tile_rsp_valid;
    reg  [255:0]           tile_rsp_x;
    reg  [255:0]           tile_rsp_y;
    reg  [255:0]           tile_rsp_w;
    reg  [767:0]           tile_rsp_coef;

    // Core reset in core_clk
    lsr_reset_sync u_core_rst_core (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_core_n)
    );

    // Interconnect reset in noc_clk
    lsr_reset_sync u_noc_rst_noc (
        .clk       (noc_clk),
        .rst_in_n  (noc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (noc_rst_noc_n)
    );

    // Control reset in hclk
    lsr_reset_sync u_hclk_rst_hclk (
        .clk       (hclk),
        .rst_in_n  (hrst_n),
        .test_mode (test_mode),
        .rst_out_n (hclk_rst_hclk_n)
    );

    // Core reset seen in noc_clk
    lsr_reset_sync u_core_rst_noc (
        .clk       (noc_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_noc_n)
    );

    // Interconnect reset seen in core_clk
    lsr_reset_sync u_noc_rst_core (
        .clk       (core_clk),
        .rst_in_n  (noc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (noc_rst_core_n)
    );

    // Core reset seen in hclk
    lsr_reset_sync u_core_rst_hclk (
        .clk       (hclk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_hclk_n)
    );

    // Control reset seen in core_clk
    lsr_reset_sync u_hclk_rst_core (
        .clk       (core_clk),
        .rst_in_n  (hrst_n),
        .test_mode (test_mode),
        .rst_out_n (hclk_rst_core_n)
    );

    // Register lane control inputs
    // The frame geometry is loaded with the frame start, so it stays
    // constant in every lane for the whole frame.
    always @(posedge core_clk) begin
        if (!core_rst_core_n) begin
            ctl_frame_go <= 8'd0;
        end else begin
            ctl_frame_go <= {8{frame_go}};
        end
    end

    // Gate the frame geometry's clock between frame starts
    // Synthesis gates no register whose reset comes ahead of its load.
    wire geometry_clk;

    lsr_clock_gate u_geometry_gate (
        .clk         (core_clk),
        .enable      (frame_go | ~core_rst_core_n),
        .test_enable (1'b0),
        .gclk        (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        if (!core_rst_core_n) begin
            ctl_src_width <= 96'd0;
            ctl_src_height <= 96'd0;
            ctl_out_rows <= 96'd0;
        end else if (frame_go) begin
            ctl_src_width <= {8{cfg_src_width}};
            ctl_src_height <= {8{cfg_src_height}};
            ctl_out_rows <= {8{cfg_out_rows}};
        end
    end

    // Register tile setup answers
    always @(posedge core_clk) begin
        if (!core_rst_core_n) begin
            tile_rsp_valid <= 8'd0;
        end else begin
            tile_rsp_valid <= setup_valid;
        end
    end

    always @(posedge core_clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (setup_valid[k]) begin
                tile_rsp_x[k*32 +: 32] <= setup_x;
                tile_rsp_y[k*32 +: 32] <= setup_y;
                tile_rsp_w[k*32 +: 32] <= setup_w;
                tile_rsp_coef[k*96 +: 96] <= setup_coef;
            end
        end
    end

    // Stop a build whose top and lanes differ in P. A lane is hardened at
    // the P of LSR_PIXELS and takes no parameter from the top, so the top's
    // PIXELS must equal it.
    if (PIXELS != `LSR_PIXELS) begin : g_pixels_check
        $fatal(1, "meaford_lsr: PIXELS is %0d and the lanes are built for %0d", PIXELS, `LSR_PIXELS);
    end

    // Lane 0
    lsr_lane u_lane0 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[2], scan_in[1], lane_scan_out[0], scan_in[0]}),
        .scan_out          (lane_scan_out[3:0]),
        .ctl_lane_x0       (12'd0),
        .ctl_src_width     (ctl_src_width[11:0]),
        .ctl_src_height    (ctl_src_height[11:0]),
        .ctl_out_rows      (ctl_out_rows[11:0]),
        .ctl_frame_go      (ctl_frame_go[0]),
        .tile_req_valid    (tile_req_valid[0]),
        .tile_req_x        (tile_req_x[11:0]),
        .tile_req_y        (tile_req_y[11:0]),
        .tile_rsp_valid    (tile_rsp_valid[0]),
        .tile_rsp_x        (tile_rsp_x[31:0]),
        .tile_rsp_y        (tile_rsp_y[31:0]),
        .tile_rsp_w        (tile_rsp_w[31:0]),
        .tile_rsp_coef     (tile_rsp_coef[95:0]),
        .tex_req_valid     (tex_req_valid[0]),
        .tex_req_luma_x    (tex_req_luma_x[0*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[0*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[0*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[0*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[0]),
        .tex_quad_valid    (tex_quad_valid[0]),
        .tex_quad_luma     (tex_quad_luma[0*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[0*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[0*QUAD +: QUAD]),
        .sts_active        (sts_active[0]),
        .sts_frame_done    (sts_frame_done[0]),
        .sts_slice_done    (sts_slice_done[0]),
        .sts_slice_busy    (sts_slice_busy[17:0]),
        .sts_row_low       (sts_row_low[11:0]),
        .sts_row_low_valid (sts_row_low_valid[0]),
        .tx_clk            (tx0_clk),
        .tx_data           (tx0_data),
        .tx_valid          (tx0_valid),
        .tx_afull          (tx0_afull)
    );

    // Lane 1
    lsr_lane u_lane1 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[6], scan_in[3], lane_scan_out[4], scan_in[2]}),
        .scan_out          (lane_scan_out[7:4]),
        .ctl_lane_x0       (12'd960),
        .ctl_src_width     (ctl_src_width[23:12]),
        .ctl_src_height    (ctl_src_height[23:12]),
        .ctl_out_rows      (ctl_out_rows[23:12]),
        .ctl_frame_go      (ctl_frame_go[1]),
        .tile_req_valid    (tile_req_valid[1]),
        .tile_req_x        (tile_req_x[23:12]),
        .tile_req_y        (tile_req_y[23:12]),
        .tile_rsp_valid    (tile_rsp_valid[1]),
        .tile_rsp_x        (tile_rsp_x[63:32]),
        .tile_rsp_y        (tile_rsp_y[63:32]),
        .tile_rsp_w        (tile_rsp_w[63:32]),
        .tile_rsp_coef     (tile_rsp_coef[191:96]),
        .tex_req_valid     (tex_req_valid[1]),
        .tex_req_luma_x    (tex_req_luma_x[1*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[1*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[1*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[1*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[1]),
        .tex_quad_valid    (tex_quad_valid[1]),
        .tex_quad_luma     (tex_quad_luma[1*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[1*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[1*QUAD +: QUAD]),
        .sts_active        (sts_active[1]),
        .sts_frame_done    (sts_frame_done[1]),
        .sts_slice_done    (sts_slice_done[1]),
        .sts_slice_busy    (sts_slice_busy[35:18]),
        .sts_row_low       (sts_row_low[23:12]),
        .sts_row_low_valid (sts_row_low_valid[1]),
        .tx_clk            (tx1_clk),
        .tx_data           (tx1_data),
        .tx_valid          (tx1_valid),
        .tx_afull          (tx1_afull)
    );

    // Lane 2
    lsr_lane u_lane2 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[10], scan_in[5], lane_scan_out[8], scan_in[4]}),
        .scan_out          (lane_scan_out[11:8]),
        .ctl_lane_x0       (12'd1920),
        .ctl_src_width     (ctl_src_width[35:24]),
        .ctl_src_height    (ctl_src_height[35:24]),
        .ctl_out_rows      (ctl_out_rows[35:24]),
        .ctl_frame_go      (ctl_frame_go[2]),
        .tile_req_valid    (tile_req_valid[2]),
        .tile_req_x        (tile_req_x[35:24]),
        .tile_req_y        (tile_req_y[35:24]),
        .tile_rsp_valid    (tile_rsp_valid[2]),
        .tile_rsp_x        (tile_rsp_x[95:64]),
        .tile_rsp_y        (tile_rsp_y[95:64]),
        .tile_rsp_w        (tile_rsp_w[95:64]),
        .tile_rsp_coef     (tile_rsp_coef[287:192]),
        .tex_req_valid     (tex_req_valid[2]),
        .tex_req_luma_x    (tex_req_luma_x[2*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[2*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[2*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[2*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[2]),
        .tex_quad_valid    (tex_quad_valid[2]),
        .tex_quad_luma     (tex_quad_luma[2*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[2*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[2*QUAD +: QUAD]),
        .sts_active        (sts_active[2]),
        .sts_frame_done    (sts_frame_done[2]),
        .sts_slice_done    (sts_slice_done[2]),
        .sts_slice_busy    (sts_slice_busy[53:36]),
        .sts_row_low       (sts_row_low[35:24]),
        .sts_row_low_valid (sts_row_low_valid[2]),
        .tx_clk            (tx2_clk),
        .tx_data           (tx2_data),
        .tx_valid          (tx2_valid),
        .tx_afull          (tx2_afull)
    );

    // Lane 3
    lsr_lane u_lane3 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[14], scan_in[7], lane_scan_out[12], scan_in[6]}),
        .scan_out          (lane_scan_out[15:12]),
        .ctl_lane_x0       (12'd2880),
        .ctl_src_width     (ctl_src_width[47:36]),
        .ctl_src_height    (ctl_src_height[47:36]),
        .ctl_out_rows      (ctl_out_rows[47:36]),
        .ctl_frame_go      (ctl_frame_go[3]),
        .tile_req_valid    (tile_req_valid[3]),
        .tile_req_x        (tile_req_x[47:36]),
        .tile_req_y        (tile_req_y[47:36]),
        .tile_rsp_valid    (tile_rsp_valid[3]),
        .tile_rsp_x        (tile_rsp_x[127:96]),
        .tile_rsp_y        (tile_rsp_y[127:96]),
        .tile_rsp_w        (tile_rsp_w[127:96]),
        .tile_rsp_coef     (tile_rsp_coef[383:288]),
        .tex_req_valid     (tex_req_valid[3]),
        .tex_req_luma_x    (tex_req_luma_x[3*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[3*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[3*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[3*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[3]),
        .tex_quad_valid    (tex_quad_valid[3]),
        .tex_quad_luma     (tex_quad_luma[3*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[3*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[3*QUAD +: QUAD]),
        .sts_active        (sts_active[3]),
        .sts_frame_done    (sts_frame_done[3]),
        .sts_slice_done    (sts_slice_done[3]),
        .sts_slice_busy    (sts_slice_busy[71:54]),
        .sts_row_low       (sts_row_low[47:36]),
        .sts_row_low_valid (sts_row_low_valid[3]),
        .tx_clk            (tx3_clk),
        .tx_data           (tx3_data),
        .tx_valid          (tx3_valid),
        .tx_afull          (tx3_afull)
    );

    // Lane 4
    lsr_lane u_lane4 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[18], scan_in[9], lane_scan_out[16], scan_in[8]}),
        .scan_out          (lane_scan_out[19:16]),
        .ctl_lane_x0       (12'd0),
        .ctl_src_width     (ctl_src_width[59:48]),
        .ctl_src_height    (ctl_src_height[59:48]),
        .ctl_out_rows      (ctl_out_rows[59:48]),
        .ctl_frame_go      (ctl_frame_go[4]),
        .tile_req_valid    (tile_req_valid[4]),
        .tile_req_x        (tile_req_x[59:48]),
        .tile_req_y        (tile_req_y[59:48]),
        .tile_rsp_valid    (tile_rsp_valid[4]),
        .tile_rsp_x        (tile_rsp_x[159:128]),
        .tile_rsp_y        (tile_rsp_y[159:128]),
        .tile_rsp_w        (tile_rsp_w[159:128]),
        .tile_rsp_coef     (tile_rsp_coef[479:384]),
        .tex_req_valid     (tex_req_valid[4]),
        .tex_req_luma_x    (tex_req_luma_x[4*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[4*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[4*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[4*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[4]),
        .tex_quad_valid    (tex_quad_valid[4]),
        .tex_quad_luma     (tex_quad_luma[4*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[4*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[4*QUAD +: QUAD]),
        .sts_active        (sts_active[4]),
        .sts_frame_done    (sts_frame_done[4]),
        .sts_slice_done    (sts_slice_done[4]),
        .sts_slice_busy    (sts_slice_busy[89:72]),
        .sts_row_low       (sts_row_low[59:48]),
        .sts_row_low_valid (sts_row_low_valid[4]),
        .tx_clk            (tx4_clk),
        .tx_data           (tx4_data),
        .tx_valid          (tx4_valid),
        .tx_afull          (tx4_afull)
    );

    // Lane 5
    lsr_lane u_lane5 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[22], scan_in[11], lane_scan_out[20], scan_in[10]}),
        .scan_out          (lane_scan_out[23:20]),
        .ctl_lane_x0       (12'd960),
        .ctl_src_width     (ctl_src_width[71:60]),
        .ctl_src_height    (ctl_src_height[71:60]),
        .ctl_out_rows      (ctl_out_rows[71:60]),
        .ctl_frame_go      (ctl_frame_go[5]),
        .tile_req_valid    (tile_req_valid[5]),
        .tile_req_x        (tile_req_x[71:60]),
        .tile_req_y        (tile_req_y[71:60]),
        .tile_rsp_valid    (tile_rsp_valid[5]),
        .tile_rsp_x        (tile_rsp_x[191:160]),
        .tile_rsp_y        (tile_rsp_y[191:160]),
        .tile_rsp_w        (tile_rsp_w[191:160]),
        .tile_rsp_coef     (tile_rsp_coef[575:480]),
        .tex_req_valid     (tex_req_valid[5]),
        .tex_req_luma_x    (tex_req_luma_x[5*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[5*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[5*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[5*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[5]),
        .tex_quad_valid    (tex_quad_valid[5]),
        .tex_quad_luma     (tex_quad_luma[5*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[5*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[5*QUAD +: QUAD]),
        .sts_active        (sts_active[5]),
        .sts_frame_done    (sts_frame_done[5]),
        .sts_slice_done    (sts_slice_done[5]),
        .sts_slice_busy    (sts_slice_busy[107:90]),
        .sts_row_low       (sts_row_low[71:60]),
        .sts_row_low_valid (sts_row_low_valid[5]),
        .tx_clk            (tx5_clk),
        .tx_data           (tx5_data),
        .tx_valid          (tx5_valid),
        .tx_afull          (tx5_afull)
    );

    // Lane 6
    lsr_lane u_lane6 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[26], scan_in[13], lane_scan_out[24], scan_in[12]}),
        .scan_out          (lane_scan_out[27:24]),
        .ctl_lane_x0       (12'd1920),
        .ctl_src_width     (ctl_src_width[83:72]),
        .ctl_src_height    (ctl_src_height[83:72]),
        .ctl_out_rows      (ctl_out_rows[83:72]),
        .ctl_frame_go      (ctl_frame_go[6]),
        .tile_req_valid    (tile_req_valid[6]),
        .tile_req_x        (tile_req_x[83:72]),
        .tile_req_y        (tile_req_y[83:72]),
        .tile_rsp_valid    (tile_rsp_valid[6]),
        .tile_rsp_x        (tile_rsp_x[223:192]),
        .tile_rsp_y        (tile_rsp_y[223:192]),
        .tile_rsp_w        (tile_rsp_w[223:192]),
        .tile_rsp_coef     (tile_rsp_coef[671:576]),
        .tex_req_valid     (tex_req_valid[6]),
        .tex_req_luma_x    (tex_req_luma_x[6*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[6*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[6*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[6*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[6]),
        .tex_quad_valid    (tex_quad_valid[6]),
        .tex_quad_luma     (tex_quad_luma[6*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[6*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[6*QUAD +: QUAD]),
        .sts_active        (sts_active[6]),
        .sts_frame_done    (sts_frame_done[6]),
        .sts_slice_done    (sts_slice_done[6]),
        .sts_slice_busy    (sts_slice_busy[125:108]),
        .sts_row_low       (sts_row_low[83:72]),
        .sts_row_low_valid (sts_row_low_valid[6]),
        .tx_clk            (tx6_clk),
        .tx_data           (tx6_data),
        .tx_valid          (tx6_valid),
        .tx_afull          (tx6_afull)
    );

    // Lane 7
    lsr_lane u_lane7 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({lane_scan_out[30], scan_in[15], lane_scan_out[28], scan_in[14]}),
        .scan_out          (lane_scan_out[31:28]),
        .ctl_lane_x0       (12'd2880),
        .ctl_src_width     (ctl_src_width[95:84]),
        .ctl_src_height    (ctl_src_height[95:84]),
        .ctl_out_rows      (ctl_out_rows[95:84]),
        .ctl_frame_go      (ctl_frame_go[7]),
        .tile_req_valid    (tile_req_valid[7]),
        .tile_req_x        (tile_req_x[95:84]),
        .tile_req_y        (tile_req_y[95:84]),
        .tile_rsp_valid    (tile_rsp_valid[7]),
        .tile_rsp_x        (tile_rsp_x[255:224]),
        .tile_rsp_y        (tile_rsp_y[255:224]),
        .tile_rsp_w        (tile_rsp_w[255:224]),
        .tile_rsp_coef     (tile_rsp_coef[767:672]),
        .tex_req_valid     (tex_req_valid[7]),
        .tex_req_luma_x    (tex_req_luma_x[7*LUMA_X +: LUMA_X]),
        .tex_req_luma_y    (tex_req_luma_y[7*LUMA_Y +: LUMA_Y]),
        .tex_req_chroma_x  (tex_req_chroma_x[7*CHROMA_X +: CHROMA_X]),
        .tex_req_chroma_y  (tex_req_chroma_y[7*CHROMA_Y +: CHROMA_Y]),
        .tex_credit        (tex_credit[7]),
        .tex_quad_valid    (tex_quad_valid[7]),
        .tex_quad_luma     (tex_quad_luma[7*QUAD +: QUAD]),
        .tex_quad_cb       (tex_quad_cb[7*QUAD +: QUAD]),
        .tex_quad_cr       (tex_quad_cr[7*QUAD +: QUAD]),
        .sts_active        (sts_active[7]),
        .sts_frame_done    (sts_frame_done[7]),
        .sts_slice_done    (sts_slice_done[7]),
        .sts_slice_busy    (sts_slice_busy[143:126]),
        .sts_row_low       (sts_row_low[95:84]),
        .sts_row_low_valid (sts_row_low_valid[7]),
        .tx_clk            (tx7_clk),
        .tx_data           (tx7_data),
        .tx_valid          (tx7_valid),
        .tx_afull          (tx7_afull)
    );

    // Eye 0 cache, lanes 0 to 3
    row_cache #(
        .PIXELS (PIXELS)
    ) u_cache0 (
        .clk              (core_clk),
        .rst_n            (core_rst_core_n),
        .req_valid        (tex_req_valid[3:0]),
        .req_luma_x       (tex_req_luma_x[0*4*LUMA_X +: 4*LUMA_X]),
        .req_luma_y       (tex_req_luma_y[0*4*LUMA_Y +: 4*LUMA_Y]),
        .req_chroma_x     (tex_req_chroma_x[0*4*CHROMA_X +: 4*CHROMA_X]),
        .req_chroma_y     (tex_req_chroma_y[0*4*CHROMA_Y +: 4*CHROMA_Y]),
        .req_credit       (tex_credit[3:0]),
        .quad_valid       (tex_quad_valid[3:0]),
        .quad_luma        (tex_quad_luma[0*4*QUAD +: 4*QUAD]),
        .quad_cb          (tex_quad_cb[0*4*QUAD +: 4*QUAD]),
        .quad_cr          (tex_quad_cr[0*4*QUAD +: 4*QUAD]),
        .fill_valid       (fill_valid[0]),
        .fill_ready       (fill_ready[0]),
        .fill_plane       (fill_plane),
        .fill_slot        (fill_slot),
        .fill_word        (fill_word),
        .fill_data        (fill_data),
        .ring_luma_row    (ring_luma_row0),
        .ring_luma_ok     (ring_luma_ok0),
        .ring_chroma_row  (ring_chroma_row0),
        .ring_chroma_ok   (ring_chroma_ok0),
        .src_width        (cfg_src_width),
        .src_height       (cfg_src_height),
        .repeat_count_inc (repeat_inc[5:0])
    );

    // Eye 1 cache, lanes 4 to 7
    row_cache #(
        .PIXELS (PIXELS)
    ) u_cache1 (
        .clk              (core_clk),
        .rst_n            (core_rst_core_n),
        .req_valid        (tex_req_valid[7:4]),
        .req_luma_x       (tex_req_luma_x[1*4*LUMA_X +: 4*LUMA_X]),
        .req_luma_y       (tex_req_luma_y[1*4*LUMA_Y +: 4*LUMA_Y]),
        .req_chroma_x     (tex_req_chroma_x[1*4*CHROMA_X +: 4*CHROMA_X]),
        .req_chroma_y     (tex_req_chroma_y[1*4*CHROMA_Y +: 4*CHROMA_Y]),
        .req_credit       (tex_credit[7:4]),
        .quad_valid       (tex_quad_valid[7:4]),
        .quad_luma        (tex_quad_luma[1*4*QUAD +: 4*QUAD]),
        .quad_cb          (tex_quad_cb[1*4*QUAD +: 4*QUAD]),
        .quad_cr          (tex_quad_cr[1*4*QUAD +: 4*QUAD]),
        .fill_valid       (fill_valid[1]),
        .fill_ready       (fill_ready[1]),
        .fill_plane       (fill_plane),
        .fill_slot        (fill_slot),
        .fill_word        (fill_word),
        .fill_data        (fill_data),
        .ring_luma_row    (ring_luma_row1),
        .ring_luma_ok     (ring_luma_ok1),
        .ring_chroma_row  (ring_chroma_row1),
        .ring_chroma_ok   (ring_chroma_ok1),
        .src_width        (cfg_src_width),
        .src_height       (cfg_src_height),
        .repeat_count_inc (repeat_inc[11:6])
    );

    // Row fetcher
    row_fetch u_fetch (
        .core_clk         (core_clk),
        .noc_clk          (noc_clk),
        .core_rst_n       (core_rst_core_n),
        .noc_rst_n        (noc_rst_noc_n),
        .core_rst_noc_n   (core_rst_noc_n),
        .noc_rst_core_n   (noc_rst_core_n),
        .test_enable      (scan_en),
        .tok_valid        (tok_valid),
        .tok_ready        (tok_ready),
        .tok_data         (tok_data),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .cfg_luma_base0   (cfg_luma_base0),
        .cfg_luma_base1   (cfg_luma_base1),
        .cfg_chroma_base0 (cfg_chroma_base0),
        .cfg_chroma_base1 (cfg_chroma_base1),
        .cfg_row_stride   (cfg_row_stride),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_reserve      (cfg_reserve),
        .cfg_spec_ahead   (cfg_spec_ahead),
        .frame_go         (fetch_go),
        .pose             (pose_sample),
        .row_low_valid    (sts_row_low_valid),
        .row_low          (sts_row_low),
        .fill_valid       (fill_valid),
        .fill_ready       (fill_ready),
        .fill_plane       (fill_plane),
        .fill_slot        (fill_slot),
        .fill_word        (fill_word),
        .fill_data        (fill_data),
        .ring_luma_row0   (ring_luma_row0),
        .ring_luma_row1   (ring_luma_row1),
        .ring_luma_ok0    (ring_luma_ok0),
        .ring_luma_ok1    (ring_luma_ok1),
        .ring_chroma_row0 (ring_chroma_row0),
        .ring_chroma_row1 (ring_chroma_row1),
        .ring_chroma_ok0  (ring_chroma_ok0),
        .ring_chroma_ok1  (ring_chroma_ok1)
    );

    // Pose unit
    pose_unit u_pose (
        .hclk            (hclk),
        .hclk_rst_hclk_n (hclk_rst_hclk_n),
        .core_rst_hclk_n (core_rst_hclk_n),
        .core_clk        (core_clk),
        .core_rst_core_n (core_rst_core_n),
        .hclk_rst_core_n (hclk_rst_core_n),
        .test_enable     (scan_en),
        .pose_valid      (pose_valid),
        .pose_data       (pose_data),
        .eye_offset      (cfg_eye_offset),
        .tile_req_valid  (tile_req_valid),
        .tile_req_x      (tile_req_x),
        .tile_req_y      (tile_req_y),
        .tile_rsp_valid  (setup_valid),
        .tile_rsp_x      (setup_x),
        .tile_rsp_y      (setup_y),
        .tile_rsp_w      (setup_w),
        .tile_rsp_coef   (setup_coef),
        .pose_sample     (pose_sample)
    );

    // Control registers
    lsr_regs #(
        .PIXELS (PIXELS)
    ) u_regs (
        .hclk             (hclk),
        .hclk_rst_hclk_n  (hclk_rst_hclk_n),
        .core_rst_hclk_n  (core_rst_hclk_n),
        .core_clk         (core_clk),
        .core_rst_core_n  (core_rst_core_n),
        .hclk_rst_core_n  (hclk_rst_core_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_haddr        (ahb_haddr),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .irq              (irq),
        .take             (take),
        .taken            (taken),
        .take_needed      (take_needed),
        .enable           (enable),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_out_rows     (cfg_out_rows),
        .cfg_row_stride   (cfg_row_stride),
        .cfg_vblank       (cfg_vblank),
        .cfg_luma_base0   (cfg_luma_base0),
        .cfg_chroma_base0 (cfg_chroma_base0),
        .cfg_luma_base1   (cfg_luma_base1),
        .cfg_chroma_base1 (cfg_chroma_base1),
        .cfg_eye_offset   (cfg_eye_offset),
        .cfg_reserve      (cfg_reserve),
        .cfg_spec_ahead   (cfg_spec_ahead),
        .lane_slice_done  (sts_slice_done),
        .lane_slice_busy  (sts_slice_busy),
        .repeat_inc       (repeat_inc),
        .frames           (frames),
        .frame_done       (frame_done),
        .running          (frame_running)
    );

    // Frame control
    lsr_frame_ctl u_frame (
        .clk             (core_clk),
        .rst_n           (core_rst_core_n),
        .enable          (enable),
        .take_needed     (take_needed),
        .take            (take),
        .taken           (taken),
        .cfg_out_rows    (cfg_out_rows),
        .cfg_vblank      (cfg_vblank),
        .lane_frame_done (sts_frame_done),
        .fetch_go        (fetch_go),
        .frame_go        (frame_go),
        .running         (frame_running),
        .frame_done      (frame_done),
        .frames          (frames)
    );

    // Tie unused outputs
    // Every transfer answers OKAY. The scan flow stitches the top's own
    // flip-flops and the lane chains into scan_out after placement.
    assign ahb_hresp = 1'b0;
    assign scan_out = 16'd0;

endmodule
