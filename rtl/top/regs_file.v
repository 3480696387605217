// Control register file

module regs_file #(
    parameter PIXELS = 1
) (
    input  wire         clk,
    input  wire         hclk_rst_hclk_n,
    input  wire         core_rst_hclk_n,
    input  wire         write_en,
    input  wire [9:0]   write_addr,
    input  wire [31:0]  write_data,
    input  wire [9:0]   read_addr,
    output reg  [31:0]  read_value,
    output wire         ctrl_busy,
    input  wire         cfg_req,
    output reg          cfg_ack,
    output reg          enable,
    output reg          commit,
    output reg  [11:0]  hold_src_width,
    output reg  [11:0]  hold_src_height,
    output reg  [11:0]  hold_out_rows,
    output reg  [15:0]  hold_row_stride,
    output reg  [19:0]  hold_vblank,
    output reg  [39:0]  hold_luma_base0,
    output reg  [39:0]  hold_chroma_base0,
    output reg  [39:0]  hold_luma_base1,
    output reg  [39:0]  hold_chroma_base1,
    output reg  [31:0]  hold_eye_offset,
    output reg  [5:0]   hold_reserve,
    output reg  [3:0]   hold_spec_ahead,
    input  wire [143:0] status_busy,
    input  wire [31:0]  status_repeats,
    input  wire [31:0]  status_frames,
    input  wire         status_running,
    input  wire         event_frame_done,
    input  wire         event_repeat,
    output reg          irq
);

    localparam ADDR_CTRL = 10'h000;
    localparam ADDR_STATUS = 10'h001;
    localparam ADDR_IRQ_STATUS = 10'h002;
    localparam ADDR_IRQ_ENABLE = 10'h003;
    localparam ADDR_SRC_SIZE = 10'h004;
    localparam ADDR_OUT_ROWS = 10'h005;
    localparam ADDR_ROW_STRIDE = 10'h006;
    localparam ADDR_VBLANK = 10'h007;
    localparam ADDR_LUMA_BASE0_LOW = 10'h008;
    localparam ADDR_LUMA_BASE0_HIGH = 10'h009;
    localparam ADDR_CHROMA_BASE0_LOW = 10'h00A;
    localparam ADDR_CHROMA_BASE0_HIGH = 10'h00B;
    localparam ADDR_LUMA_BASE1_LOW = 10'h00C;
    localparam ADDR_LUMA_BASE1_HIGH = 10'h00D;
    localparam ADDR_CHROMA_BASE1_LOW = 10'h00E;
    localparam ADDR_CHROMA_BASE1_HIGH = 10'h00F;
    localparam ADDR_EYE_OFFSET = 10'h010;
    localparam ADDR_FETCH = 10'h011;
    localparam ADDR_LANE_BUSY0 = 10'h020;
    localparam ADDR_LANE_BUSY7 = 10'h027;
    localparam ADDR_REPEATS = 10'h028;
    localparam ADDR_FRAMES = 10'h029;
    localparam ADDR_CONFIG = 10'h02A;

    wire        cross_rst_n;
    wire        req_sync;
    wire        ack_next;
    wire        take_end;
    wire        ctrl_write;
    wire        commit_write;
    wire        enable_next;
    wire        commit_next;
    wire [1:0]  irq_status_next;
    wire [1:0]  irq_enable_next;
    wire [11:0] src_width_next;
    wire [11:0] src_height_next;
    wire [11:0] out_rows_next;
    wire [15:0] row_stride_next;
    wire [19:0] vblank_next;
    wire [39:0] luma_base0_next;
    wire [39:0] chroma_base0_next;
    wire [39:0] luma_base1_next;
    wire [39:0] chroma_base1_next;
    wire [31:0] eye_offset_next;
    wire [5:0]  reserve_next;
    wire [3:0]  spec_ahead_next;
    wire [2:0]  busy_index;

    reg  [1:0]  irq_status;
    reg  [1:0]  irq_enable;
    reg  [11:0] src_width;
    reg  [11:0] src_height;
    reg  [11:0] out_rows;
    reg  [15:0] row_stride;
    reg  [19:0] vblank;
    reg  [39:0] luma_base0;
    reg  [39:0] chroma_base0;
    reg  [39:0] luma_base1;
    reg  [39:0] chroma_base1;
    reg  [31:0] eye_offset;
    reg  [5:0]  reserve;
    reg  [3:0]  spec_ahead;

    assign cross_rst_n = hclk_rst_hclk_n & core_rst_hclk_n;

    // Decode writes
    assign ctrl_write = write_en & (write_addr == ADDR_CTRL);
    assign commit_write = ctrl_write & write_data[1];

    // Compute next register values
    // Reads return the value after this cycle's write, so a read right
    // behind a write to the same register sees the new value.
    assign enable_next = ctrl_write ? write_data[0] : enable;
    assign commit_next = commit_write | (commit & ~take_end);

    assign irq_enable_next = (write_en & (write_addr == ADDR_IRQ_ENABLE)) ? write_data[1:0] : irq_enable;
    assign irq_status_next = (irq_status & ~((write_en & (write_addr == ADDR_IRQ_STATUS)) ? write_data[1:0] : 2'b00))
                           | {event_repeat, event_frame_done};

    assign src_width_next = (write_en & (write_addr == ADDR_SRC_SIZE)) ? write_data[11:0] : src_width;
    assign src_height_next = (write_en & (write_addr == ADDR_SRC_SIZE)) ? write_data[27:16] : src_height;
    assign out_rows_next = (write_en & (write_addr == ADDR_OUT_ROWS)) ? write_data[11:0] : out_rows;
    assign row_stride_next = (write_en & (write_addr == ADDR_ROW_STRIDE)) ? write_data[15:0] : row_stride;
    assign vblank_next = (write_en & (write_addr == ADDR_VBLANK)) ? write_data[19:0] : vblank;
    assign luma_base0_next[31:0] = (write_en & (write_addr == ADDR_LUMA_BASE0_LOW)) ? write_data : luma_base0[31:0];
    assign luma_base0_next[39:32] = (write_en & (write_addr == ADDR_LUMA_BASE0_HIGH)) ? write_data[7:0] : luma_base0[39:32];
    assign chroma_base0_next[31:0] = (write_en & (write_addr == ADDR_CHROMA_BASE0_LOW)) ? write_data : chroma_base0[31:0];
    assign chroma_base0_next[39:32] = (write_en & (write_addr == ADDR_CHROMA_BASE0_HIGH)) ? write_data[7:0] : chroma_base0[39:32];
    assign luma_base1_next[31:0] = (write_en & (write_addr == ADDR_LUMA_BASE1_LOW)) ? write_data : luma_base1[31:0];
    assign luma_base1_next[39:32] = (write_en & (write_addr == ADDR_LUMA_BASE1_HIGH)) ? write_data[7:0] : luma_base1[39:32];
    assign chroma_base1_next[31:0] = (write_en & (write_addr == ADDR_CHROMA_BASE1_LOW)) ? write_data : chroma_base1[31:0];
    assign chroma_base1_next[39:32] = (write_en & (write_addr == ADDR_CHROMA_BASE1_HIGH)) ? write_data[7:0] : chroma_base1[39:32];
    assign eye_offset_next = (write_en & (write_addr == ADDR_EYE_OFFSET)) ? write_data : eye_offset;
    assign reserve_next = (write_en & (write_addr == ADDR_FETCH)) ? write_data[5:0] : reserve;
    assign spec_ahead_next = (write_en & (write_addr == ADDR_FETCH)) ? write_data[11:8] : spec_ahead;

    // Update control and interrupt registers
    always @(posedge clk) begin
        if (!hclk_rst_hclk_n) begin
            enable <= 1'b0;
            commit <= 1'b0;
            irq_status <= 2'b00;
            irq_enable <= 2'b00;
            irq <= 1'b0;
        end else begin
            enable <= enable_next;
            commit <= commit_next;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq <= |(irq_status & irq_enable);
        end
    end

    // Gate the shadow and held sets between writes
    // Synthesis gates no register whose reset comes ahead of its load, so
    // the two sets, which change only on a write, have a gate of their own.
    // A commit is a CTRL write, so it opens the gate too.
    wire write_clk;

    lsr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_en | ~hclk_rst_hclk_n),
        .test_enable (1'b0),
        .gclk        (write_clk)
    );

    // Update shadow registers
    always @(posedge write_clk) begin
        if (!hclk_rst_hclk_n) begin
            src_width <= 12'd0;
            src_height <= 12'd0;
            out_rows <= 12'd0;
            row_stride <= 16'd0;
            vblank <= 20'd0;
            luma_base0 <= 40'd0;
            chroma_base0 <= 40'd0;
            luma_base1 <= 40'd0;
            chroma_base1 <= 40'd0;
            eye_offset <= 32'd0;
            reserve <= 6'd0;
            spec_ahead <= 4'd0;
        end else begin
            src_width <= src_width_next;
            src_height <= src_height_next;
            out_rows <= out_rows_next;
            row_stride <= row_stride_next;
            vblank <= vblank_next;
            luma_base0 <= luma_base0_next;
            chroma_base0 <= chroma_base0_next;
            luma_base1 <= luma_base1_next;
            chroma_base1 <= chroma_base1_next;
            eye_offset <= eye_offset_next;
            reserve <= reserve_next;
            spec_ahead <= spec_ahead_next;
        end
    end

    // Copy shadow set on commit
    // The reset clears the held set only once no take is open, so that the
    // core never samples it while it changes.
    always @(posedge write_clk) begin
        if (!hclk_rst_hclk_n && !ctrl_busy) begin
            hold_src_width <= 12'd0;
            hold_src_height <= 12'd0;
            hold_out_rows <= 12'd0;
            hold_row_stride <= 16'd0;
            hold_vblank <= 20'd0;
            hold_luma_base0 <= 40'd0;
            hold_chroma_base0 <= 40'd0;
            hold_luma_base1 <= 40'd0;
            hold_chroma_base1 <= 40'd0;
            hold_eye_offset <= 32'd0;
            hold_reserve <= 6'd0;
            hold_spec_ahead <= 4'd0;
        end else if (commit_write) begin
            hold_src_width <= src_width;
            hold_src_height <= src_height;
            hold_out_rows <= out_rows;
            hold_row_stride <= row_stride;
            hold_vblank <= vblank;
            hold_luma_base0 <= luma_base0;
            hold_chroma_base0 <= chroma_base0;
            hold_luma_base1 <= luma_base1;
            hold_chroma_base1 <= chroma_base1;
            hold_eye_offset <= eye_offset;
            hold_reserve <= reserve;
            hold_spec_ahead <= spec_ahead;
        end
    end

    // Answer take requests
    // The acknowledge never rises in the cycle in which a CTRL write
    // completes, and CTRL writes wait while a take is open, so the held
    // set is stable for as long as the core may sample it. COMMIT clears
    // when the core drops its request, which it does after the capture.
    lsr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (cfg_req),
        .q     (req_sync)
    );

    assign ack_next = req_sync & (cfg_ack | ~ctrl_write);
    assign take_end = cfg_ack & ~req_sync;
    assign ctrl_busy = req_sync | cfg_ack;

    always @(posedge clk) begin
        if (!cross_rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= ack_next;
        end
    end

    // Select read data
    assign busy_index = read_addr[2:0];

    always @* begin
        read_value = 32'd0;
        case (read_addr)
            ADDR_CTRL: read_value = {30'd0, commit_next, enable_next};
            ADDR_STATUS: read_value = {30'd0, commit_next, status_running};
            ADDR_IRQ_STATUS: read_value = {30'd0, irq_status_next};
            ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
            ADDR_SRC_SIZE: read_value = {4'd0, src_height_next, 4'd0, src_width_next};
            ADDR_OUT_ROWS: read_value = {20'd0, out_rows_next};
            ADDR_ROW_STRIDE: read_value = {16'd0, row_stride_next};
            ADDR_VBLANK: read_value = {12'd0, vblank_next};
            ADDR_LUMA_BASE0_LOW: read_value = luma_base0_next[31:0];
            ADDR_LUMA_BASE0_HIGH: read_value = {24'd0, luma_base0_next[39:32]};
            ADDR_CHROMA_BASE0_LOW: read_value = chroma_base0_next[31:0];
            ADDR_CHROMA_BASE0_HIGH: read_value = {24'd0, chroma_base0_next[39:32]};
            ADDR_LUMA_BASE1_LOW: read_value = luma_base1_next[31:0];
            ADDR_LUMA_BASE1_HIGH: read_value = {24'd0, luma_base1_next[39:32]};
            ADDR_CHROMA_BASE1_LOW: read_value = chroma_base1_next[31:0];
            ADDR_CHROMA_BASE1_HIGH: read_value = {24'd0, chroma_base1_next[39:32]};
            ADDR_EYE_OFFSET: read_value = eye_offset_next;
            ADDR_FETCH: read_value = {20'd0, spec_ahead_next, 2'd0, reserve_next};
            ADDR_REPEATS: read_value = status_repeats;
            ADDR_FRAMES: read_value = status_frames;
            ADDR_CONFIG: read_value = PIXELS;
            default: begin
                if ((read_addr >= ADDR_LANE_BUSY0) & (read_addr <= ADDR_LANE_BUSY7)) begin
                    read_value = {14'd0, status_busy[busy_index*18 +: 18]};
                end
            end
        endcase
    end

endmodule
