// AHB-Lite slave port

module regs_ahb_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ahb_hsel,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [11:0] ahb_haddr,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg  [31:0] ahb_hrdata,
    input  wire        ctrl_busy,
    output wire        write_en,
    output wire [9:0]  write_addr,
    output wire [9:0]  read_addr,
    input  wire [31:0] read_value
);

    wire       next_valid;
    wire       next_write;
    wire [9:0] next_addr;
    wire       next_ctrl_write;
    wire       hold;
    reg        data_valid;
    reg        data_write;
    reg  [9:0] data_addr;

    // Follow the address phase
    // These flip-flops take no reset, because a transfer that arrives while
    // the registers are still in reset, such as one in the first cycle after
    // hrst_n rises, must wait and then be performed.
    always @(posedge clk) begin
        if (ahb_hready) begin
            data_valid <= ahb_hsel & ahb_htrans[1];
            data_write <= ahb_hwrite;
            data_addr <= ahb_haddr[11:2];
        end
    end

    assign next_valid = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : data_valid;
    assign next_write = ahb_hready ? ahb_hwrite : data_write;
    assign next_addr = ahb_hready ? ahb_haddr[11:2] : data_addr;
    assign next_ctrl_write = next_valid & next_write & (next_addr == 10'd0);

    // Insert wait states
    // A data phase waits while the registers are in reset, and a CTRL write
    // waits while the core takes the committed set.
    assign hold = next_valid & (~rst_n | (next_ctrl_write & ctrl_busy));

    always @(posedge clk) begin
        ahb_hreadyout <= ~hold;
    end

    assign write_en = data_valid & data_write & ahb_hreadyout & rst_n;
    assign write_addr = data_addr;

    // Register read data
    assign read_addr = next_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (next_valid & ~next_write) begin
            ahb_hrdata <= read_value;
        end
    end

endmodule
