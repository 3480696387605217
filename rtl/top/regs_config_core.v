// Committed set in core_clk

module regs_config_core (
    input  wire        clk,
    input  wire        core_rst_core_n,
    input  wire        hclk_rst_core_n,
    input  wire        enable_in,
    input  wire        commit_in,
    output reg         cfg_req,
    input  wire        cfg_ack,
    input  wire [11:0] hold_src_width,
    input  wire [11:0] hold_src_height,
    input  wire [11:0] hold_out_rows,
    input  wire [15:0] hold_row_stride,
    input  wire [19:0] hold_vblank,
    input  wire [39:0] hold_luma_base0,
    input  wire [39:0] hold_chroma_base0,
    input  wire [39:0] hold_luma_base1,
    input  wire [39:0] hold_chroma_base1,
    input  wire [31:0] hold_eye_offset,
    input  wire [5:0]  hold_reserve,
    input  wire [3:0]  hold_spec_ahead,
    input  wire        take,
    output reg         taken,
    output wire        take_needed,
    output wire        enable,
    output reg  [11:0] cfg_src_width,
    output reg  [11:0] cfg_src_height,
    output reg  [11:0] cfg_out_rows,
    output reg  [15:0] cfg_row_stride,
    output reg  [19:0] cfg_vblank,
    output reg  [39:0] cfg_luma_base0,
    output reg  [39:0] cfg_chroma_base0,
    output reg  [39:0] cfg_luma_base1,
    output reg  [39:0] cfg_chroma_base1,
    output reg  [31:0] cfg_eye_offset,
    output reg  [5:0]  cfg_reserve,
    output reg  [3:0]  cfg_spec_ahead
);

    localparam IDLE = 2'd0;
    localparam REQUEST = 2'd1;
    localparam RELEASE = 2'd2;

    wire       cross_rst_n;
    wire       enable_sync;
    wire       commit_sync;
    wire       ack_sync;
    wire       need;
    wire       capture;
    reg  [1:0] state;
    reg        valid;

    assign cross_rst_n = core_rst_core_n & hclk_rst_core_n;

    // Synchronize control levels
    lsr_sync #(
        .WIDTH  (3),
        .STAGES (2)
    ) u_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     ({cfg_ack, commit_in, enable_in}),
        .q     ({ack_sync, commit_sync, enable_sync})
    );

    assign enable = enable_sync;

    // Decide whether a take needs the handshake
    // After a core reset the set is fetched again even without a commit,
    // so the core gets back the last committed set.
    assign need = commit_sync | ~valid;
    assign take_needed = need & (state == IDLE);

    // Take only on flip-flop terms
    // Both are cleared at the first edge of a crossing reset, so a reset
    // that asserts at any time never tears the set.
    assign capture = (state == REQUEST) & ack_sync;

    // Run the take handshake
    always @(posedge clk) begin
        if (!cross_rst_n) begin
            state <= IDLE;
            cfg_req <= 1'b0;
            taken <= 1'b0;
        end else begin
            taken <= 1'b0;
            case (state)
                IDLE: begin
                    if (take & ~taken) begin
                        if (need) begin
                            state <= REQUEST;
                            cfg_req <= 1'b1;
                        end else begin
                            taken <= 1'b1;
                        end
                    end
                end
                REQUEST: begin
                    if (ack_sync) begin
                        state <= RELEASE;
                        cfg_req <= 1'b0;
                        taken <= 1'b1;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Take the committed set
    always @(posedge clk) begin
        if (!core_rst_core_n) begin
            valid <= 1'b0;
        end else if (capture) begin
            valid <= 1'b1;
        end
    end

    // Gate the set's clock between takes
    // Synthesis gates no register whose reset comes ahead of its load, so
    // the set, which loads once a take, has a gate of its own.
    wire set_clk;

    lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture | ~core_rst_core_n),
        .test_enable (1'b0),
        .gclk        (set_clk)
    );

    always @(posedge set_clk) begin
        if (!core_rst_core_n) begin
            cfg_src_width <= 12'd0;
            cfg_src_height <= 12'd0;
            cfg_out_rows <= 12'd0;
            cfg_row_stride <= 16'd0;
            cfg_vblank <= 20'd0;
            cfg_luma_base0 <= 40'd0;
            cfg_chroma_base0 <= 40'd0;
            cfg_luma_base1 <= 40'd0;
            cfg_chroma_base1 <= 40'd0;
            cfg_eye_offset <= 32'd0;
            cfg_reserve <= 6'd0;
            cfg_spec_ahead <= 4'd0;
        end else if (capture) begin
            cfg_src_width <= hold_src_width;
            cfg_src_height <= hold_src_height;
            cfg_out_rows <= hold_out_rows;
            cfg_row_stride <= hold_row_stride;
            cfg_vblank <= hold_vblank;
            cfg_luma_base0 <= hold_luma_base0;
            cfg_chroma_base0 <= hold_chroma_base0;
            cfg_luma_base1 <= hold_luma_base1;
            cfg_chroma_base1 <= hold_chroma_base1;
            cfg_eye_offset <= hold_eye_offset;
            cfg_reserve <= hold_reserve;
            cfg_spec_ahead <= hold_spec_ahead;
        end
    end

endmodule
