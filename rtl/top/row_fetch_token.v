// Row fetch token state
module row_fetch_token (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        abandon,

  input  wire        token_empty,
  input  wire [21:0] token_data,
  output wire        token_pop,

  input  wire        frame_go,
  output reg  [1:0]  running,
  output wire [15:0] frame_tag,
  output wire [47:0] tok_count,
  output wire        active
);

  // Take one token per cycle, then count its rows
  // The token path is cleared by the retimed noc reset alone, so that a
  // token taken at the port before a core reset is still counted.
  reg        r_valid;
  reg [21:0] r_token;
  reg        t_valid;
  reg        t_eye;
  reg        t_plane;
  reg [7:0]  t_tag;
  reg [11:0] t_count;

  assign token_pop = ~token_empty;
  assign active    = r_valid | t_valid;

  always @(posedge clk) begin
    if (abandon) begin
      r_valid <= 1'b0;
      t_valid <= 1'b0;
    end else begin
      r_valid <= token_pop;
      t_valid <= r_valid;
    end
  end

  always @(posedge clk) begin
    if (token_pop) begin
      r_token <= token_data;
    end
  end

  always @(posedge clk) begin
    if (r_valid) begin
      t_eye   <= r_token[21];
      t_plane <= r_token[20];
      t_tag   <= r_token[19:12];
      t_count <= r_token[11:0] + 12'd1;
    end
  end

  // Forget the newest tokens only when both resets are asserted
  // The decoder sends no token again after a reset of either domain alone.
  // The core reset asserts at any time, so the clear is retimed before it
  // reaches registers that neither reset clears alone.
  wire forget;

  lsr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_forget (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~rst_n & abandon),
    .q     (forget)
  );

  // Newest tag seen per eye and its row counts; current frame per eye
  reg [1:0]  seen_valid;
  reg [7:0]  seen_tag    [0:1];
  reg [11:0] seen_count  [0:3];
  reg [7:0]  shown_tag   [0:1];
  reg [11:0] shown_count [0:3];

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_eye
      wire       mine      = t_valid & (t_eye == e);
      wire [7:0] ahead     = t_tag - seen_tag[e];
      wire       newer     = ~seen_valid[e] | (~ahead[7] & (ahead != 8'd0));
      wire       same      = seen_valid[e] & (t_tag == seen_tag[e]);
      wire       current   = running[e] & (t_tag == shown_tag[e]);

      wire [11:0] seen_next  [0:1];
      wire [11:0] shown_next [0:1];
      wire        valid_next = seen_valid[e] | mine;
      wire [7:0]  tag_next   = (mine & newer) ? t_tag : seen_tag[e];

      genvar p;
      for (p = 0; p < 2; p = p + 1) begin : g_plane
        wire here = mine & (t_plane == p);
        wire [11:0] seen_old  = seen_count[2*e+p];
        wire [11:0] shown_old = shown_count[2*e+p];

        // A newer tag restarts both planes of the eye
        assign seen_next[p] = (mine & newer) ? (here ? t_count : 12'd0)
                            : (here & same & (t_count > seen_old)) ? t_count
                            : seen_old;
        assign shown_next[p] = (here & current & (t_count > shown_old)) ? t_count : shown_old;

        always @(posedge clk) begin
          if (forget) begin
            seen_count[2*e+p] <= 12'd0;
          end else begin
            seen_count[2*e+p] <= seen_next[p];
          end
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            shown_count[2*e+p] <= 12'd0;
          end else begin
            shown_count[2*e+p] <= frame_go ? seen_next[p] : shown_next[p];
          end
        end

        assign tok_count[24*e+12*p +: 12] = shown_count[2*e+p];
      end

      always @(posedge clk) begin
        if (forget) begin
          seen_valid[e] <= 1'b0;
          seen_tag[e]   <= 8'd0;
        end else begin
          seen_valid[e] <= valid_next;
          seen_tag[e]   <= tag_next;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          running[e]   <= 1'b0;
          shown_tag[e] <= 8'd0;
        end else begin
          if (frame_go) begin
            running[e]   <= valid_next;
            shown_tag[e] <= tag_next;
          end
        end
      end

      assign frame_tag[8*e +: 8] = shown_tag[e];
    end
  endgenerate

endmodule
