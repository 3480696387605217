// Frame control

module lsr_frame_ctl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        take_needed,
    output wire        take,
    input  wire        taken,
    input  wire [11:0] cfg_out_rows,
    input  wire [19:0] cfg_vblank,
    input  wire [7:0]  lane_frame_done,
    output reg         fetch_go,
    output reg         frame_go,
    output wire        running,
    output reg         frame_done,
    output reg  [31:0] frames
);

    localparam IDLE = 2'd0;
    localparam TAKE = 2'd1;
    localparam RUN = 2'd2;
    localparam BLANK = 2'd3;

    wire        startable;
    wire [7:0]  done_next;
    reg  [1:0]  state;
    reg  [7:0]  done_mask;
    reg  [19:0] blank_count;

    assign startable = enable & (cfg_out_rows != 12'd0);
    assign done_next = done_mask | lane_frame_done;
    assign take = (state == TAKE);
    assign running = (state == RUN);

    // Sequence frames
    // The fetcher starts when the configuration is taken and fills the ring
    // during the blanking, so the lanes find their first rows resident.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            fetch_go <= 1'b0;
            frame_go <= 1'b0;
            frame_done <= 1'b0;
            done_mask <= 8'd0;
            blank_count <= 20'd0;
        end else begin
            fetch_go <= 1'b0;
            frame_go <= 1'b0;
            frame_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (take_needed | startable) begin
                        state <= TAKE;
                    end
                end
                TAKE: begin
                    if (taken) begin
                        if (startable) begin
                            state <= BLANK;
                            fetch_go <= 1'b1;
                            blank_count <= cfg_vblank;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                BLANK: begin
                    if (blank_count == 20'd0) begin
                        state <= RUN;
                        frame_go <= 1'b1;
                        done_mask <= 8'd0;
                    end else begin
                        blank_count <= blank_count - 20'd1;
                    end
                end
                default: begin
                    done_mask <= done_next;
                    if (&done_next) begin
                        state <= IDLE;
                        frame_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Count frames
    always @(posedge clk) begin
        if (!rst_n) begin
            frames <= 32'd0;
        end else if (state == RUN & (&done_next)) begin
            frames <= frames + 32'd1;
        end
    end

endmodule
