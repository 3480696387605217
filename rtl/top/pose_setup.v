// Tile setup pipeline

module pose_setup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [127:0] pose,
    input  wire [31:0]  eye_offset,
    input  wire [7:0]   req_valid,
    input  wire [95:0]  req_x,
    input  wire [95:0]  req_y,
    output reg  [7:0]   rsp_valid,
    output reg  [31:0]  rsp_x,
    output reg  [31:0]  rsp_y,
    output reg  [31:0]  rsp_w,
    output reg  [95:0]  rsp_coef
);

    localparam KIND_NONE = 2'd0;
    localparam KIND_OFFSET = 2'd1;
    localparam KIND_W = 2'd2;

    integer k;
    integer i;

    wire               gclk;
    wire               gate_enable;
    wire [7:0]         eligible;
    wire               can_pick;
    wire               pick;
    wire signed [15:0] h0;
    wire signed [15:0] h1;
    wire signed [15:0] h2;
    wire signed [15:0] h3;
    wire signed [15:0] h4;
    wire signed [15:0] h5;
    wire signed [15:0] h6;
    wire signed [15:0] h7;
    wire signed [15:0] eye;
    wire signed [19:0] low_product;
    wire signed [19:0] middle_product;
    wire signed [19:0] high_product;
    wire signed [16:0] offset;
    wire signed [27:0] low_term;
    wire signed [27:0] middle_term;
    wire signed [27:0] high_term;
    wire signed [27:0] sum_next;
    wire [31:0]        term;
    wire [31:0]        addend;
    wire [31:0]        result;

    reg  [7:0]         waiting;
    reg  [95:0]        origin_x;
    reg  [95:0]        origin_y;
    reg  [7:0]         answered;
    reg  [7:0]         above;
    reg                pick_found;
    reg  [2:0]         pick_lane;
    reg  [7:0]         pick_one;
    reg  [7:0]         from;
    reg  [7:0]         below;
    reg  [11:0]        pick_x;
    reg  [11:0]        pick_y;

    reg                active;
    reg  [2:0]         lane;
    reg  [2:0]         pass;
    reg  [127:0]       sample;
    reg  [11:0]        tile_x;
    reg  [11:0]        tile_y;

    reg signed [15:0]  next_coef;
    reg signed [15:0]  next_base;
    reg signed [15:0]  next_eye;
    reg  [1:0]         next_kind;

    reg                op_valid;
    reg  [2:0]         op_pass;
    reg  [2:0]         op_lane;
    reg signed [15:0]  op_coef;
    reg  [11:0]        op_coord;
    reg signed [15:0]  op_base;
    reg signed [15:0]  op_eye;
    reg  [1:0]         op_kind;

    reg                mul_valid;
    reg  [2:0]         mul_pass;
    reg  [2:0]         mul_lane;
    reg signed [19:0]  mul_low;
    reg signed [19:0]  mul_middle;
    reg signed [19:0]  mul_high;
    reg signed [16:0]  mul_offset;
    reg  [1:0]         mul_kind;

    reg                sum_valid;
    reg  [2:0]         sum_pass;
    reg  [2:0]         sum_lane;
    reg signed [27:0]  sum;
    reg signed [16:0]  sum_offset;
    reg  [1:0]         sum_kind;
    reg  [31:0]        partial;

    // Register lane requests
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 8'd0;
        end else begin
            waiting <= req_valid;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (req_valid[k]) begin
                origin_x[k*12 +: 12] <= req_x[k*12 +: 12];
                origin_y[k*12 +: 12] <= req_y[k*12 +: 12];
            end
        end
    end

    // Pick next lane in rotation
    // A lane stays answered until its request is seen low, so one request
    // is never served twice. The lanes after the last one served are kept as
    // a mask, and the first waiting lane among them is taken, or else the
    // first waiting lane of all.
    assign eligible = waiting & ~answered;

    always @* begin
        from = ((eligible & above) != 8'd0) ? (eligible & above) : eligible;
        below[0] = 1'b0;
        for (i = 1; i < 8; i = i + 1) begin
            below[i] = below[i-1] | from[i-1];
        end
        pick_one = from & ~below;
        pick_found = (eligible != 8'd0);
        pick_lane = 3'd0;
        pick_x = 12'd0;
        pick_y = 12'd0;
        for (i = 0; i < 8; i = i + 1) begin
            pick_lane = pick_lane | ({3{pick_one[i]}} & i[2:0]);
            pick_x = pick_x | ({12{pick_one[i]}} & origin_x[i*12 +: 12]);
            pick_y = pick_y | ({12{pick_one[i]}} & origin_y[i*12 +: 12]);
        end
    end

    assign can_pick = ~active | (pass == 3'd5);
    assign pick = can_pick & pick_found;

    always @(posedge clk) begin
        if (!rst_n) begin
            answered <= 8'd0;
        end else if (pick) begin
            answered <= (answered & waiting) | (8'd1 << pick_lane);
        end else begin
            answered <= answered & waiting;
        end
    end

    // Step six passes per setup
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            lane <= 3'd0;
            pass <= 3'd0;
            above <= 8'hFF;
        end else if (pick) begin
            active <= 1'b1;
            lane <= pick_lane;
            pass <= 3'd0;
            above <= {below[6:0] | pick_one[6:0], 1'b0};
        end else if (active) begin
            if (pass == 3'd5) begin
                active <= 1'b0;
            end else begin
                pass <= pass + 3'd1;
            end
        end
    end

    // Gate datapath clock
    assign gate_enable = ~rst_n | pick | active | op_valid | mul_valid | sum_valid;

    lsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // Latch sample and origin
    always @(posedge gclk) begin
        if (pick) begin
            sample <= pose;
            tile_x <= pick_x;
            tile_y <= pick_y;
        end
    end

    assign h0 = sample[15:0];
    assign h1 = sample[31:16];
    assign h2 = sample[47:32];
    assign h3 = sample[63:48];
    assign h4 = sample[79:64];
    assign h5 = sample[95:80];
    assign h6 = sample[111:96];
    assign h7 = sample[127:112];
    assign eye = lane[2] ? eye_offset[31:16] : eye_offset[15:0];

    // Select pass operands
    always @* begin
        case (pass)
            3'd0: next_coef = h0;
            3'd1: next_coef = h1;
            3'd2: next_coef = h3;
            3'd3: next_coef = h4;
            3'd4: next_coef = h6;
            default: next_coef = h7;
        endcase
    end

    always @* begin
        case (pass)
            3'd0: begin
                next_base = h2;
                next_eye = eye;
                next_kind = KIND_OFFSET;
            end
            3'd2: begin
                next_base = h5;
                next_eye = 16'sd0;
                next_kind = KIND_OFFSET;
            end
            3'd4: begin
                next_base = 16'sd0;
                next_eye = 16'sd0;
                next_kind = KIND_W;
            end
            default: begin
                next_base = 16'sd0;
                next_eye = 16'sd0;
                next_kind = KIND_NONE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            mul_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            op_valid <= active;
            mul_valid <= op_valid;
            sum_valid <= mul_valid;
        end
    end

    always @(posedge gclk) begin
        if (active) begin
            op_pass <= pass;
            op_lane <= lane;
            op_coef <= next_coef;
            op_coord <= pass[0] ? tile_y : tile_x;
            op_base <= next_base;
            op_eye <= next_eye;
            op_kind <= next_kind;
        end
    end

    // Multiply by coordinate digits
    // The eye offset is added here, beside the products, to keep the
    // operand select short.
    assign low_product = op_coef * $signed({1'b0, op_coord[3:0]});
    assign middle_product = op_coef * $signed({1'b0, op_coord[7:4]});
    assign high_product = op_coef * $signed({1'b0, op_coord[11:8]});
    assign offset = {op_base[15], op_base} + {op_eye[15], op_eye};

    always @(posedge gclk) begin
        if (op_valid) begin
            mul_pass <= op_pass;
            mul_lane <= op_lane;
            mul_low <= low_product;
            mul_middle <= middle_product;
            mul_high <= high_product;
            mul_offset <= offset;
            mul_kind <= op_kind;
        end
    end

    // Add the digit products
    assign low_term = {{8{mul_low[19]}}, mul_low};
    assign middle_term = {{4{mul_middle[19]}}, mul_middle, 4'd0};
    assign high_term = {mul_high, 8'd0};
    assign sum_next = low_term + middle_term + high_term;

    always @(posedge gclk) begin
        if (mul_valid) begin
            sum_pass <= mul_pass;
            sum_lane <= mul_lane;
            sum <= sum_next;
            sum_offset <= mul_offset;
            sum_kind <= mul_kind;
        end
    end

    // Accumulate pass pairs
    // The first pass of a pair adds its constant in place of the partial sum.
    assign term = {{2{sum[27]}}, sum, 2'b00};
    assign addend = (sum_kind == KIND_OFFSET) ? {{3{sum_offset[16]}}, sum_offset, 12'd0}
                  : (sum_kind == KIND_W) ? 32'h4000_0000
                  : partial;
    assign result = addend + term;

    always @(posedge gclk) begin
        if (sum_valid) begin
            if (!sum_pass[0]) begin
                partial <= result;
            end else if (sum_pass == 3'd1) begin
                rsp_x <= result;
            end else if (sum_pass == 3'd3) begin
                rsp_y <= result;
            end else begin
                rsp_w <= result;
            end
        end
    end

    always @(posedge gclk) begin
        if (active & (pass == 3'd5)) begin
            rsp_coef <= {h7, h6, h4, h3, h1, h0};
        end
    end

    // Answer the lane
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 8'd0;
        end else if (sum_valid & (sum_pass == 3'd5)) begin
            rsp_valid <= 8'd1 << sum_lane;
        end else begin
            rsp_valid <= 8'd0;
        end
    end

endmodule
