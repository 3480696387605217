// Row fetch read master
module row_fetch_noc #(
  parameter TOKEN_LOG2 = 2,
  parameter DATA_LOG2  = 3
) (
  input  wire                 clk,
  input  wire                 free_clk,
  input  wire                 rst_n,
  input  wire                 core_rst_n,
  output reg                  gate_enable,

  // tokens in
  input  wire                 tok_valid,
  output reg                  tok_ready,
  input  wire [31:0]          tok_data,
  output wire                 token_push,
  output wire [21:0]          token_data,
  input  wire [TOKEN_LOG2:0]  token_level,

  // read requests from the core
  input  wire                 request_empty,
  input  wire [55:0]          request_data,
  output wire                 request_pop,

  // AXI4 read master
  output wire                 axi_arvalid,
  input  wire                 axi_arready,
  output wire [39:0]          axi_araddr,
  output wire [7:0]           axi_arlen,
  output wire [2:0]           axi_arsize,
  output wire [1:0]           axi_arburst,
  input  wire                 axi_rvalid,
  output reg                  axi_rready,
  input  wire [127:0]         axi_rdata,
  input  wire [1:0]           axi_rresp,
  input  wire                 axi_rlast,

  // read data to the core
  output wire                 data_push,
  output wire [145:0]         data_out,
  input  wire [DATA_LOG2:0]   data_level
);

  localparam TOKEN_DEPTH = 1 << TOKEN_LOG2;
  localparam DATA_DEPTH  = 1 << DATA_LOG2;

  // Both sides of the crossings are cleared by either reset
  wire link_rst_n = rst_n & core_rst_n;

  // Retime the core reset before it qualifies a load
  // Its synchronizer asserts it at any time, and the address register, the
  // discard count and the ready, which it does not clear, must not load on
  // an edge that it straddles.
  wire core_reset;

  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset (
    .clk   (free_clk),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_reset)
  );

  // Token port
  assign token_push = tok_valid & tok_ready;
  assign token_data = {tok_data[29:20], tok_data[11:0]};

  // Address register, which only the noc reset clears: a request that the
  // interconnect may have seen is completed even when the core resets
  reg         ar_valid;
  reg  [35:0] ar_addr;
  reg  [3:0]  ar_len;
  reg  [15:0] ar_desc;
  reg         ar_drop;
  reg  [4:0]  outstanding;
  reg  [4:0]  drop;

  wire ar_handshake = ar_valid & axi_arready;

  // Read data input register
  reg         r_valid;
  reg [127:0] r_data;
  reg         r_last;
  reg         r_error;

  wire complete = r_valid & r_last;

  // Next request, staged so that the FIFO pop does not wait for ARREADY
  reg         next_valid;
  reg  [55:0] next_data;

  // Load only an empty address register, so that ARREADY drives few flip-flops;
  // one request in two cycles is ample for bursts of up to 16 beats
  wire [4:0] settled = outstanding - {4'd0, complete};
  wire       load    = next_valid & ~core_reset & ~ar_valid & (settled <= 5'd15);

  // Pop only in a cycle whose gate is open, so that the noc side does the
  // same whether its clock runs or not
  assign request_pop = ~request_empty & ~next_valid & ~core_reset & gate_enable;

  always @(posedge clk) begin
    if (!link_rst_n) begin
      next_valid <= 1'b0;
    end else if (request_pop) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (request_pop) begin
      next_data <= request_data;
    end
  end

  // Keep the valid on the free clock, so that the noc reset clears it at the
  // first edge even when the gate enable starts at 0 at power-up
  always @(posedge free_clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_handshake) begin
      ar_valid <= 1'b0;
    end else if (load) begin
      ar_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      ar_addr <= next_data[55:20];
      ar_len  <= next_data[19:16];
      ar_desc <= next_data[15:0];
    end
  end

  // Mark the waiting request while the core is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_drop <= 1'b0;
    end else if (load) begin
      ar_drop <= 1'b0;
    end else if (core_reset) begin
      ar_drop <= ar_valid & ~ar_handshake;
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr  = {ar_addr, 4'd0};
  assign axi_arlen   = {4'd0, ar_len};
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // Bursts outstanding, counted from the handshake to the last beat
  wire [4:0] outstanding_next = outstanding + {4'd0, ar_handshake} - {4'd0, complete};

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Discard count: every burst issued or waiting when the core reset
  wire dropping = (drop != 5'd0) | core_reset;

  always @(posedge clk) begin
    if (!rst_n) begin
      drop <= 5'd0;
    end else if (core_reset) begin
      drop <= outstanding_next + {4'd0, ar_valid & ~ar_handshake};
    end else if (complete & (drop != 5'd0)) begin
      drop <= drop - 5'd1;
    end
  end

  // Descriptors of the bursts whose beats go to the core
  reg [15:0] desc_store [0:15];
  reg [4:0]  desc_wr;
  reg [4:0]  desc_rd;

  wire desc_push = ar_handshake & ~ar_drop & ~core_reset;
  wire desc_pop  = complete & ~dropping;

  always @(posedge clk) begin
    if (!link_rst_n) begin
      desc_wr <= 5'd0;
      desc_rd <= 5'd0;
    end else begin
      desc_wr <= desc_wr + {4'd0, desc_push};
      desc_rd <= desc_rd + {4'd0, desc_pop};
    end
  end

  always @(posedge clk) begin
    if (desc_push) begin
      desc_store[desc_wr[3:0]] <= ar_desc;
    end
  end

  wire [15:0] head = desc_store[desc_rd[3:0]];
  wire        head_valid = (desc_wr != desc_rd);

  // Register the read data channel
  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid & axi_rready;
    end
  end

  always @(posedge clk) begin
    if (axi_rvalid & axi_rready) begin
      r_data  <= axi_rdata;
      r_last  <= axi_rlast;
      r_error <= axi_rresp[1];
    end
  end

  // Beat number within the burst
  reg [3:0] beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
    end else if (r_valid) begin
      beat <= r_last ? 4'd0 : beat + 4'd1;
    end
  end

  // Beat to the core: data, header flag, stream, slot, word, row end, burst end, error
  wire [6:0] word = head[7:1] + {3'd0, beat};

  assign data_push = r_valid & ~dropping & head_valid;
  assign data_out  = {r_data, head[15], head[14:13], head[12:8], word, head[0] & r_last, r_last, r_error};

  // Keep room for the beat in the register and one more
  wire [DATA_LOG2:0] data_free = DATA_DEPTH - data_level;

  always @(posedge free_clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else if (core_reset) begin
      axi_rready <= 1'b1;
    end else begin
      axi_rready <= (data_free > {{DATA_LOG2{1'b0}}, r_valid} + {{DATA_LOG2{1'b0}}, axi_rready});
    end
  end

  // Gate enable, from a register on the free clock
  // A beat in the input register or a discard count above 0 always belongs
  // to an outstanding burst or the waiting address, so neither is listed.
  wire pending = tok_valid | ~request_empty | next_valid | ar_valid | (outstanding != 5'd0);
  wire open_next = ~rst_n | core_reset | pending;

  always @(posedge free_clk) begin
    gate_enable <= open_next;
  end

  // Open the token port only in a cycle whose gate is open
  // Assume a push in this cycle, so that the registered ready never overfills.
  always @(posedge free_clk) begin
    if (!link_rst_n) begin
      tok_ready <= 1'b0;
    end else begin
      tok_ready <= (token_level < TOKEN_DEPTH - 1) & pending;
    end
  end

endmodule
