// Control registers

module lsr_regs #(
    parameter PIXELS = 1
) (
    input  wire         hclk,
    input  wire         hclk_rst_hclk_n,
    input  wire         core_rst_hclk_n,
    input  wire         core_clk,
    input  wire         core_rst_core_n,
    input  wire         hclk_rst_core_n,
    input  wire         ahb_hsel,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [11:0]  ahb_haddr,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         irq,
    input  wire         take,
    output wire         taken,
    output wire         take_needed,
    output wire         enable,
    output wire [11:0]  cfg_src_width,
    output wire [11:0]  cfg_src_height,
    output wire [11:0]  cfg_out_rows,
    output wire [15:0]  cfg_row_stride,
    output wire [19:0]  cfg_vblank,
    output wire [39:0]  cfg_luma_base0,
    output wire [39:0]  cfg_chroma_base0,
    output wire [39:0]  cfg_luma_base1,
    output wire [39:0]  cfg_chroma_base1,
    output wire [31:0]  cfg_eye_offset,
    output wire [5:0]   cfg_reserve,
    output wire [3:0]   cfg_spec_ahead,
    input  wire [7:0]   lane_slice_done,
    input  wire [143:0] lane_slice_busy,
    input  wire [11:0]  repeat_inc,
    input  wire [31:0]  frames,
    input  wire         frame_done,
    input  wire         running
);

    wire         ctrl_busy;
    wire         write_en;
    wire [9:0]   write_addr;
    wire [9:0]   read_addr;
    wire [31:0]  read_value;
    wire         cfg_req;
    wire         cfg_ack;
    wire         hclk_enable;
    wire         hclk_commit;
    wire [11:0]  hold_src_width;
    wire [11:0]  hold_src_height;
    wire [11:0]  hold_out_rows;
    wire [15:0]  hold_row_stride;
    wire [19:0]  hold_vblank;
    wire [39:0]  hold_luma_base0;
    wire [39:0]  hold_chroma_base0;
    wire [39:0]  hold_luma_base1;
    wire [39:0]  hold_chroma_base1;
    wire [31:0]  hold_eye_offset;
    wire [5:0]   hold_reserve;
    wire [3:0]   hold_spec_ahead;
    wire         status_req;
    wire         status_ack;
    wire [143:0] xfer_busy;
    wire [31:0]  xfer_repeats;
    wire [31:0]  xfer_frames;
    wire         xfer_running;
    wire         xfer_frame_done;
    wire         xfer_repeat;
    wire [143:0] status_busy;
    wire [31:0]  status_repeats;
    wire [31:0]  status_frames;
    wire         status_running;
    wire         event_frame_done;
    wire         event_repeat;

    // Bus port
    regs_ahb_port u_port (
        .clk           (hclk),
        .rst_n         (hclk_rst_hclk_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_haddr     (ahb_haddr),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ctrl_busy     (ctrl_busy),
        .write_en      (write_en),
        .write_addr    (write_addr),
        .read_addr     (read_addr),
        .read_value    (read_value)
    );

    // Register file in hclk
    regs_file #(
        .PIXELS (PIXELS)
    ) u_file (
        .clk               (hclk),
        .hclk_rst_hclk_n   (hclk_rst_hclk_n),
        .core_rst_hclk_n   (core_rst_hclk_n),
        .write_en          (write_en),
        .write_addr        (write_addr),
        .write_data        (ahb_hwdata),
        .read_addr         (read_addr),
        .read_value        (read_value),
        .ctrl_busy         (ctrl_busy),
        .cfg_req           (cfg_req),
        .cfg_ack           (cfg_ack),
        .enable            (hclk_enable),
        .commit            (hclk_commit),
        .hold_src_width    (hold_src_width),
        .hold_src_height   (hold_src_height),
        .hold_out_rows     (hold_out_rows),
        .hold_row_stride   (hold_row_stride),
        .hold_vblank       (hold_vblank),
        .hold_luma_base0   (hold_luma_base0),
        .hold_chroma_base0 (hold_chroma_base0),
        .hold_luma_base1   (hold_luma_base1),
        .hold_chroma_base1 (hold_chroma_base1),
        .hold_eye_offset   (hold_eye_offset),
        .hold_reserve      (hold_reserve),
        .hold_spec_ahead   (hold_spec_ahead),
        .status_busy       (status_busy),
        .status_repeats    (status_repeats),
        .status_frames     (status_frames),
        .status_running    (status_running),
        .event_frame_done  (event_frame_done),
        .event_repeat      (event_repeat),
        .irq               (irq)
    );

    // Committed set in core_clk
    regs_config_core u_config (
        .clk               (core_clk),
        .core_rst_core_n   (core_rst_core_n),
        .hclk_rst_core_n   (hclk_rst_core_n),
        .enable_in         (hclk_enable),
        .commit_in         (hclk_commit),
        .cfg_req           (cfg_req),
        .cfg_ack           (cfg_ack),
        .hold_src_width    (hold_src_width),
        .hold_src_height   (hold_src_height),
        .hold_out_rows     (hold_out_rows),
        .hold_row_stride   (hold_row_stride),
        .hold_vblank       (hold_vblank),
        .hold_luma_base0   (hold_luma_base0),
        .hold_chroma_base0 (hold_chroma_base0),
        .hold_luma_base1   (hold_luma_base1),
        .hold_chroma_base1 (hold_chroma_base1),
        .hold_eye_offset   (hold_eye_offset),
        .hold_reserve      (hold_reserve),
        .hold_spec_ahead   (hold_spec_ahead),
        .take              (take),
        .taken             (taken),
        .take_needed       (take_needed),
        .enable            (enable),
        .cfg_src_width     (cfg_src_width),
        .cfg_src_height    (cfg_src_height),
        .cfg_out_rows      (cfg_out_rows),
        .cfg_row_stride    (cfg_row_stride),
        .cfg_vblank        (cfg_vblank),
        .cfg_luma_base0    (cfg_luma_base0),
        .cfg_chroma_base0  (cfg_chroma_base0),
        .cfg_luma_base1    (cfg_luma_base1),
        .cfg_chroma_base1  (cfg_chroma_base1),
        .cfg_eye_offset    (cfg_eye_offset),
        .cfg_reserve       (cfg_reserve),
        .cfg_spec_ahead    (cfg_spec_ahead)
    );

    // Status from core_clk
    regs_status_core u_status_core (
        .clk             (core_clk),
        .core_rst_core_n (core_rst_core_n),
        .hclk_rst_core_n (hclk_rst_core_n),
        .lane_slice_done (lane_slice_done),
        .lane_slice_busy (lane_slice_busy),
        .repeat_inc      (repeat_inc),
        .frames          (frames),
        .frame_done      (frame_done),
        .running         (running),
        .xfer_req        (status_req),
        .xfer_ack        (status_ack),
        .xfer_busy       (xfer_busy),
        .xfer_repeats    (xfer_repeats),
        .xfer_frames     (xfer_frames),
        .xfer_running    (xfer_running),
        .xfer_frame_done (xfer_frame_done),
        .xfer_repeat     (xfer_repeat)
    );

    regs_status_hclk u_status_hclk (
        .clk              (hclk),
        .hclk_rst_hclk_n  (hclk_rst_hclk_n),
        .core_rst_hclk_n  (core_rst_hclk_n),
        .xfer_req         (status_req),
        .xfer_ack         (status_ack),
        .xfer_busy        (xfer_busy),
        .xfer_repeats     (xfer_repeats),
        .xfer_frames      (xfer_frames),
        .xfer_running     (xfer_running),
        .xfer_frame_done  (xfer_frame_done),
        .xfer_repeat      (xfer_repeat),
        .status_busy      (status_busy),
        .status_repeats   (status_repeats),
        .status_frames    (status_frames),
        .status_running   (status_running),
        .event_frame_done (event_frame_done),
        .event_repeat     (event_repeat)
    );

endmodule
