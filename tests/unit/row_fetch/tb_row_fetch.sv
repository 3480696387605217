// Row fetch unit testbench
`timescale 1ns/1ps

module tb_row_fetch;

  localparam WIDTH   = 512;
  localparam WORDS   = WIDTH / 16;
  localparam HEIGHT  = 64;
  localparam STRIDE  = 528;
  localparam RESERVE = 2;
  localparam OLD_TAG = 8'hEE;

  // Shortest reset that the specification allows, in ns
  localparam real RESET_MIN = 3.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic noc_clk  = 1'b0;

  always #0.357 core_clk = ~core_clk;
  always #0.5   noc_clk  = ~noc_clk;

  logic core_rst_raw_n = 1'b0;
  logic noc_rst_raw_n  = 1'b0;
  wire  core_rst_core_n;
  wire  noc_rst_noc_n;
  wire  core_rst_noc_n;
  wire  noc_rst_core_n;

  lsr_reset_sync u_core_core (.clk(core_clk), .rst_in_n(core_rst_raw_n), .test_mode(1'b0), .rst_out_n(core_rst_core_n));
  lsr_reset_sync u_noc_noc   (.clk(noc_clk),  .rst_in_n(noc_rst_raw_n),  .test_mode(1'b0), .rst_out_n(noc_rst_noc_n));
  lsr_reset_sync u_core_noc  (.clk(noc_clk),  .rst_in_n(core_rst_raw_n), .test_mode(1'b0), .rst_out_n(core_rst_noc_n));
  lsr_reset_sync u_noc_core  (.clk(core_clk), .rst_in_n(noc_rst_raw_n),  .test_mode(1'b0), .rst_out_n(noc_rst_core_n));

  // Ports
  logic         tok_valid = 1'b0;
  wire          tok_ready;
  logic [31:0]  tok_data = '0;
  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic [39:0]  cfg_base [0:3];
  logic [3:0]   cfg_spec_ahead = 4'd4;
  logic         frame_go = 1'b0;
  logic [7:0]   row_low_valid = '0;
  logic [95:0]  row_low = '0;
  wire  [1:0]   fill_valid;
  logic [1:0]   fill_ready = 2'b00;
  wire          fill_plane;
  wire  [4:0]   fill_slot;
  wire  [6:0]   fill_word;
  wire  [127:0] fill_data;
  wire  [383:0] ring_luma_row0;
  wire  [383:0] ring_luma_row1;
  wire  [31:0]  ring_luma_ok0;
  wire  [31:0]  ring_luma_ok1;
  wire  [191:0] ring_chroma_row0;
  wire  [191:0] ring_chroma_row1;
  wire  [15:0]  ring_chroma_ok0;
  wire  [15:0]  ring_chroma_ok1;

  row_fetch dut (
    .core_clk         (core_clk),
    .noc_clk          (noc_clk),
    .core_rst_n       (core_rst_core_n),
    .noc_rst_n        (noc_rst_noc_n),
    .core_rst_noc_n   (core_rst_noc_n),
    .noc_rst_core_n   (noc_rst_core_n),
    .test_enable      (1'b0),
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
    .cfg_luma_base0   (cfg_base[0]),
    .cfg_chroma_base0 (cfg_base[1]),
    .cfg_luma_base1   (cfg_base[2]),
    .cfg_chroma_base1 (cfg_base[3]),
    .cfg_row_stride   (16'(STRIDE)),
    .cfg_src_width    (12'(WIDTH)),
    .cfg_src_height   (12'(HEIGHT)),
    .cfg_reserve      (6'(RESERVE)),
    .cfg_spec_ahead   (cfg_spec_ahead),
    .frame_go         (frame_go),
    .pose             (128'd0),
    .row_low_valid    (row_low_valid),
    .row_low          (row_low),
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

  // Twin of the fetcher with both clock gates held open
  // Its outputs must equal the gated fetcher's in every cycle, so a gate that
  // closes while a register behind it would still change is caught.
  wire          open_tok_ready;
  wire          open_axi_arvalid;
  wire  [39:0]  open_axi_araddr;
  wire  [7:0]   open_axi_arlen;
  wire  [2:0]   open_axi_arsize;
  wire  [1:0]   open_axi_arburst;
  wire          open_axi_rready;
  wire  [1:0]   open_fill_valid;
  wire          open_fill_plane;
  wire  [4:0]   open_fill_slot;
  wire  [6:0]   open_fill_word;
  wire  [127:0] open_fill_data;
  wire  [383:0] open_ring_luma_row0;
  wire  [383:0] open_ring_luma_row1;
  wire  [31:0]  open_ring_luma_ok0;
  wire  [31:0]  open_ring_luma_ok1;
  wire  [191:0] open_ring_chroma_row0;
  wire  [191:0] open_ring_chroma_row1;
  wire  [15:0]  open_ring_chroma_ok0;
  wire  [15:0]  open_ring_chroma_ok1;

  row_fetch open_fetch (
    .core_clk         (core_clk),
    .noc_clk          (noc_clk),
    .core_rst_n       (core_rst_core_n),
    .noc_rst_n        (noc_rst_noc_n),
    .core_rst_noc_n   (core_rst_noc_n),
    .noc_rst_core_n   (noc_rst_core_n),
    .test_enable      (1'b0),
    .tok_valid        (tok_valid),
    .tok_ready        (open_tok_ready),
    .tok_data         (tok_data),
    .axi_arvalid      (open_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (open_axi_araddr),
    .axi_arlen        (open_axi_arlen),
    .axi_arsize       (open_axi_arsize),
    .axi_arburst      (open_axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (open_axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .cfg_luma_base0   (cfg_base[0]),
    .cfg_chroma_base0 (cfg_base[1]),
    .cfg_luma_base1   (cfg_base[2]),
    .cfg_chroma_base1 (cfg_base[3]),
    .cfg_row_stride   (16'(STRIDE)),
    .cfg_src_width    (12'(WIDTH)),
    .cfg_src_height   (12'(HEIGHT)),
    .cfg_reserve      (6'(RESERVE)),
    .cfg_spec_ahead   (cfg_spec_ahead),
    .frame_go         (frame_go),
    .pose             (128'd0),
    .row_low_valid    (row_low_valid),
    .row_low          (row_low),
    .fill_valid       (open_fill_valid),
    .fill_ready       (fill_ready),
    .fill_plane       (open_fill_plane),
    .fill_slot        (open_fill_slot),
    .fill_word        (open_fill_word),
    .fill_data        (open_fill_data),
    .ring_luma_row0   (open_ring_luma_row0),
    .ring_luma_row1   (open_ring_luma_row1),
    .ring_luma_ok0    (open_ring_luma_ok0),
    .ring_luma_ok1    (open_ring_luma_ok1),
    .ring_chroma_row0 (open_ring_chroma_row0),
    .ring_chroma_row1 (open_ring_chroma_row1),
    .ring_chroma_ok0  (open_ring_chroma_ok0),
    .ring_chroma_ok1  (open_ring_chroma_ok1)
  );

  initial begin
    force open_fetch.u_gate.enable = 1'b1;
    force open_fetch.u_noc_gate.enable = 1'b1;
  end

  // Compare both sides with the twin, and count the lane reports that reach a
  // closed gate
  int twin_errors    = 0;
  int twin_cycles    = 0;
  int closed_reports = 0;

  always @(negedge core_clk) begin
    twin_cycles++;
    if ({fill_valid, fill_plane, fill_slot, fill_word, fill_data} !==
        {open_fill_valid, open_fill_plane, open_fill_slot, open_fill_word, open_fill_data} ||
        {ring_luma_row0, ring_luma_row1, ring_luma_ok0, ring_luma_ok1} !==
        {open_ring_luma_row0, open_ring_luma_row1, open_ring_luma_ok0, open_ring_luma_ok1} ||
        {ring_chroma_row0, ring_chroma_row1, ring_chroma_ok0, ring_chroma_ok1} !==
        {open_ring_chroma_row0, open_ring_chroma_row1, open_ring_chroma_ok0, open_ring_chroma_ok1}) begin
      if (twin_errors < 4) begin
        $display("  [%0t] core outputs differ from the open-gate twin", $time);
      end
      twin_errors++;
    end
  end

  always @(negedge noc_clk) begin
    if ({tok_ready, axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready} !==
        {open_tok_ready, open_axi_arvalid, open_axi_araddr, open_axi_arlen, open_axi_arsize, open_axi_arburst, open_axi_rready}) begin
      if (twin_errors < 4) begin
        $display("  [%0t] noc outputs differ from the open-gate twin", $time);
      end
      twin_errors++;
    end
  end

  always @(posedge core_clk) begin
    if (row_low_valid != 8'd0 && !dut.gate_enable) begin
      closed_reports++;
    end
  end

  // Watch the noc gate: cycles closed, tokens and requests that reach it
  // closed and how long each waits, and every token and request end to end
  int noc_closed      = 0;
  int token_wakes     = 0;
  int token_wait_max  = 0;
  int token_age       = 0;
  bit token_at_closed = 1'b0;
  int request_wakes     = 0;
  int request_wait_max  = 0;
  int request_age       = 0;
  bit request_at_closed = 1'b0;
  int tokens_taken    = 0;
  int tokens_popped   = 0;
  int requests_pushed = 0;
  int requests_issued = 0;

  always @(posedge noc_clk) begin
    if (!dut.noc_enable) noc_closed++;

    // Judge the wake only for a token that finds room in the token FIFO,
    // the condition under which the interface bounds its wait
    if (tok_valid) begin
      if (token_age == 0) token_at_closed = !dut.noc_enable && dut.token_level < 3;
      token_age++;
      if (tok_ready) begin
        tokens_taken++;
        if (token_at_closed) begin
          token_wakes++;
          if (token_age > token_wait_max) token_wait_max = token_age;
        end
        token_age = 0;
      end
    end else begin
      token_age = 0;
    end

    if (!dut.request_empty && !dut.u_noc.next_valid && core_rst_noc_n) begin
      if (request_age == 0) request_at_closed = !dut.noc_enable;
      request_age++;
      if (dut.request_pop) begin
        if (request_at_closed) begin
          request_wakes++;
          if (request_age > request_wait_max) request_wait_max = request_age;
        end
        request_age = 0;
      end
    end else begin
      request_age = 0;
    end

    if (axi_arvalid & axi_arready) requests_issued++;
  end

  always @(posedge core_clk) begin
    if (dut.token_pop) tokens_popped++;
    if (dut.request_push) requests_pushed++;
  end

  // Streams: 0 eye 0 luma, 1 eye 0 CbCr, 2 eye 1 luma, 3 eye 1 CbCr
  function automatic int rows_of(int s);
    return s[0] ? HEIGHT / 2 : HEIGHT;
  endfunction

  function automatic int slots_of(int s);
    return s[0] ? 16 : 32;
  endfunction

  // Memory: two buffers of four planes, each row a header and WORDS words
  logic [7:0] pix_tag [0:1][0:3][0:HEIGHT-1];
  logic [7:0] hdr_tag [0:1][0:3][0:HEIGHT-1];
  int         buffer = 0;

  function automatic logic [39:0] base_of(int b, int s);
    return 40'h01_0000_0000 + 40'(b) * 40'h00_1000_0000 + 40'(s) * 40'h00_0010_0000 + 40'(16 * 7 * (s + 1));
  endfunction

  function automatic logic [127:0] pattern(logic [7:0] tag, int s, int row, int w);
    logic [31:0] mix;
    mix = {tag, 8'(s), 16'(row)} * 32'h9E37_79B9 + 32'(w) * 32'h85EB_CA6B;
    return {tag, 8'(s), 12'(row), 12'(w), mix, ~mix, mix ^ 32'h5A5A_A5A5};
  endfunction

  function automatic logic [127:0] memory_word(logic [39:0] address);
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 4; s++) begin
        logic [39:0] start;
        start = base_of(b, s);
        if (address >= start && address < start + 40'(rows_of(s) * STRIDE)) begin
          int offset;
          int row;
          int at;
          offset = int'(address - start);
          row = offset / STRIDE;
          at = offset % STRIDE;
          if (at == 0) begin
            return {108'd0, 12'(row), hdr_tag[b][s][row]};
          end
          return pattern(pix_tag[b][s][row], s, row, (at - 16) / 16);
        end
      end
    end
    return {4{32'hDEAD_BEEF}};
  endfunction

  // Which row a header read belongs to
  task automatic note_header(logic [39:0] address);
    for (int s = 0; s < 4; s++) begin
      logic [39:0] start;
      start = base_of(buffer, s);
      if (address >= start && address < start + 40'(rows_of(s) * STRIDE)) begin
        header_offered[s][int'(address - start) / STRIDE] = 1'b1;
      end
    end
  endtask

  // Progress and results
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  string test = "";

  task automatic fail(string message);
    errors++;
    if (errors <= 8) begin
      $display("  [%0t] %s: %s", $time, test, message);
    end
  endtask

  // Token source
  logic [31:0] token_queue [$];

  function automatic logic [31:0] token(int s, int row, logic [7:0] tag);
    return {2'b00, 1'(s >> 1), 1'(s & 1), tag, 8'd0, 12'(row)};
  endfunction

  // Hold each token until it is taken
  always @(posedge noc_clk) begin
    if (tok_valid & tok_ready) begin
      void'(token_queue.pop_front());
    end
    tok_valid <= (token_queue.size() > 0);
    if (token_queue.size() > 0) begin
      tok_data <= token_queue[0];
    end
  end

  // Decoder: pixels first, header last, then the token
  task automatic write_row(int b, int s, int row, logic [7:0] tag, bit header, bit send);
    pix_tag[b][s][row] = tag;
    if (header) begin
      @(posedge noc_clk);
      hdr_tag[b][s][row] = tag;
    end
    if (send) begin
      token_queue.push_back(token(s, row, tag));
    end
  endtask

  // AXI slave with random delays
  typedef struct {
    logic [39:0] address;
    int          beats;
  } burst_t;

  burst_t bursts [$];
  int     beat = 0;
  int     ar_stall = 0;
  int     r_stall = 0;
  int     ar_chance = 70;
  int     r_chance = 80;
  int     header_reads = 0;
  bit     header_offered [0:3][0:HEIGHT-1];
  int     issued = 0;
  int     completed = 0;
  logic   ar_wait = 1'b0;
  logic [39:0] ar_addr_seen;
  logic [7:0]  ar_len_seen;

  always @(posedge noc_clk) begin
    if (!noc_rst_noc_n) begin
      bursts.delete();
      beat <= 0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      ar_wait <= 1'b0;
      issued <= 0;
      completed <= 0;
    end else begin
      // Address channel and its rules
      if (ar_wait && (!axi_arvalid || axi_araddr != ar_addr_seen || axi_arlen != ar_len_seen)) begin
        fail("read address withdrawn or changed before its handshake");
      end
      ar_wait <= axi_arvalid & ~axi_arready;
      ar_addr_seen <= axi_araddr;
      ar_len_seen <= axi_arlen;
      if (axi_arvalid & axi_arready) begin
        burst_t b;
        b.address = axi_araddr;
        b.beats = int'(axi_arlen) + 1;
        if (axi_arsize != 3'd4 || axi_arburst != 2'b01 || axi_arlen > 8'd15 || axi_araddr[3:0] != 4'd0) begin
          fail("read burst of the wrong form");
        end
        if (int'(axi_araddr[11:0]) + 16 * b.beats > 4096) begin
          fail("read burst crosses a 4 KB boundary");
        end
        if (issued - completed >= 16) begin
          fail("more than 16 bursts outstanding");
        end
        if (axi_arlen == 8'd0) begin
          header_reads <= header_reads + 1;
        end
        issued <= issued + 1;
        bursts.push_back(b);
      end
      axi_arready <= (ar_stall == 0) && ($urandom_range(99) < ar_chance);

      // Data channel, read when each beat is first offered
      if (axi_rvalid & axi_rready) begin
        if (axi_rlast) begin
          void'(bursts.pop_front());
          completed <= completed + 1;
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        int next;
        next = (axi_rvalid & axi_rready) ? (axi_rlast ? 0 : beat + 1) : beat;
        if (bursts.size() > 0 && r_stall == 0 && $urandom_range(99) < r_chance) begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= memory_word(bursts[0].address + 40'(16 * next));
          if (bursts[0].beats == 1) note_header(bursts[0].address);
          axi_rlast  <= (next == bursts[0].beats - 1);
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // Cache side: random ready, a copy of every slot, and the ring rules
  logic [127:0] shadow [0:3][0:31][0:WORDS-1];
  longint       last_write [0:3][0:31];
  logic [31:0]  ok_before [0:3];
  bit           landed [0:3][0:HEIGHT-1];
  logic [7:0]   shown_tag [0:1];
  int           fill_chance = 80;
  longint       cycle = 0;

  function automatic logic [31:0] ok_of(int s);
    case (s)
      0: return ring_luma_ok0;
      1: return {16'd0, ring_chroma_ok0};
      2: return ring_luma_ok1;
      default: return {16'd0, ring_chroma_ok1};
    endcase
  endfunction

  function automatic int row_of(int s, int slot);
    case (s)
      0: return int'(ring_luma_row0[12*slot +: 12]);
      1: return int'(ring_chroma_row0[12*slot +: 12]);
      2: return int'(ring_luma_row1[12*slot +: 12]);
      default: return int'(ring_chroma_row1[12*slot +: 12]);
    endcase
  endfunction

  function automatic bit resident(int s, int row);
    int slot;
    slot = row % slots_of(s);
    return ok_of(s)[slot] && row_of(s, slot) == row;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    fill_ready <= {$urandom_range(99) < fill_chance, $urandom_range(99) < fill_chance};
    for (int e = 0; e < 2; e++) begin
      if (fill_valid[e]) begin
        int s;
        s = 2 * e + int'(fill_plane);
        if (ok_of(s)[fill_slot] || ok_before[s][fill_slot]) begin
          fail($sformatf("fill word offered for slot %0d of stream %0d while its ok bit is set", fill_slot, s));
        end
        if (fill_ready[e]) begin
          shadow[s][fill_slot][fill_word] <= fill_data;
          last_write[s][fill_slot] <= cycle;
        end
      end
    end
    if (fill_valid == 2'b11) begin
      fail("fill word offered to both caches");
    end
    for (int s = 0; s < 4; s++) begin
      ok_before[s] <= ok_of(s);
      for (int slot = 0; slot < slots_of(s); slot++) begin
        int row;
        row = row_of(s, slot);
        if (core_rst_core_n && row % slots_of(s) != slot) begin
          fail($sformatf("ring row %0d in slot %0d of stream %0d", row, slot, s));
        end
        if (ok_of(s)[slot] && !ok_before[s][slot] && core_rst_core_n) begin
          if (cycle - last_write[s][slot] < 2) begin
            fail("ok bit rose less than two cycles after the last word");
          end
          if (row >= rows_of(s)) begin
            fail($sformatf("row %0d of stream %0d is outside the image", row, s));
          end else begin
            for (int w = 0; w < WORDS; w++) begin
              if (shadow[s][slot][w] !== pattern(shown_tag[s >> 1], s, row, w)) begin
                fail($sformatf("stream %0d row %0d word %0d holds the wrong data", s, row, w));
                break;
              end
            end
            landed[s][row] = 1'b1;
          end
        end
      end
    end
  end

  // Lanes: each eye reports its lowest row; they wait for residency, or pass
  // missing rows at the deadline
  int  lane_low [0:1];
  int  lane_mode = 1;
  int  lane_look = 10;

  function automatic bit window_resident(int e, int low);
    for (int r = low; r < low + lane_look && r < HEIGHT; r++) begin
      if (!resident(2 * e, r)) return 1'b0;
      if (!resident(2 * e + 1, r / 2)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    row_low_valid <= 8'd0;
    if (cycle % 48 == 0 && lane_mode != 0) begin
      for (int e = 0; e < 2; e++) begin
        if (lane_low[e] < HEIGHT - 1 && (lane_mode == 2 || window_resident(e, lane_low[e]))) begin
          lane_low[e] = lane_low[e] + 1;
          for (int k = 0; k < 4; k++) begin
            row_low[12*(4*e+k) +: 12] <= 12'(lane_low[e]);
          end
          row_low_valid[4*e +: 4] <= 4'hF;
        end
      end
    end
  end

  // Background decoder, one row of every plane per step
  bit         dec_on = 1'b0;
  int         dec_buffer;
  logic [7:0] dec_tag;
  int         dec_row;
  int         dec_last;
  int         dec_gap;
  int         dec_wait = 0;

  always @(posedge noc_clk) begin
    if (dec_on) begin
      if (dec_wait > 0) begin
        dec_wait <= dec_wait - 1;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (dec_row < rows_of(s)) begin
            pix_tag[dec_buffer][s][dec_row] = dec_tag;
            hdr_tag[dec_buffer][s][dec_row] = dec_tag;
            token_queue.push_back(token(s, dec_row, dec_tag));
          end
        end
        dec_wait <= dec_gap;
        if (dec_row == dec_last) dec_on <= 1'b0;
        dec_row <= dec_row + 1;
      end
    end
  end

  task automatic start_decoder(int b, logic [7:0] tag, int first, int last, int gap);
    dec_buffer = b;
    dec_tag = tag;
    dec_row = first;
    dec_last = last;
    dec_gap = gap;
    dec_wait = 0;
    dec_on = 1'b1;
  endtask

  // Internal events that the cases must reach
  int seen_late_handshake = 0;
  int seen_drop = 0;
  int seen_no_credit = 0;
  int seen_flush_beat = 0;
  int seen_bypass = 0;
  int seen_token_header = 0;

  always @(posedge noc_clk) begin
    if (dut.u_noc.ar_valid & axi_arready & dut.u_noc.ar_drop & core_rst_noc_n) seen_late_handshake++;
    if (dut.u_noc.r_valid & (dut.u_noc.drop != 0) & core_rst_noc_n) seen_drop++;
  end

  always @(posedge core_clk) begin
    if (dut.u_table.credits == 0) seen_no_credit++;
    if (dut.u_fill.flush & dut.u_fill.h_valid) seen_flush_beat++;
    if (dut.u_table.s1_valid & dut.u_table.bypass) seen_bypass++;
    if (dut.u_table.s2_valid & (dut.u_table.s2_kind == 2'd2) & (dut.u_table.s2_entry_state == 3'd1)
        & ~dut.u_table.header_good & dut.u_table.announced) seen_token_header++;
  end

  task automatic expect_seen(int count, string what);
    if (count == 0) fail({"never reached: ", what});
    else $display("[row_fetch]   reached %s %0d times", what, count);
  endtask

  // Helpers
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic start_frame(logic [7:0] tag0, logic [7:0] tag1);
    @(negedge core_clk);
    frame_go = 1'b1;
    shown_tag[0] = tag0;
    shown_tag[1] = tag1;
    lane_low[0] = 0;
    lane_low[1] = 0;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < HEIGHT; r++) landed[s][r] = 1'b0;
    end
    @(negedge core_clk);
    frame_go = 1'b0;
  endtask

  task automatic use_buffer(int b);
    buffer = b;
    for (int s = 0; s < 4; s++) cfg_base[s] = base_of(b, s);
  endtask

  task automatic clear_memory();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < HEIGHT; r++) begin
          pix_tag[b][s][r] = OLD_TAG;
          hdr_tag[b][s][r] = OLD_TAG;
        end
  endtask

  task automatic full_reset();
    core_rst_raw_n = 1'b0;
    noc_rst_raw_n = 1'b0;
    token_queue.delete();
    tok_valid = 1'b0;
    ar_stall = 0;
    r_stall = 0;
    ar_chance = 70;
    r_chance = 80;
    fill_chance = 80;
    lane_mode = 1;
    cfg_spec_ahead = 4'd4;
    #(RESET_MIN);
    core_rst_raw_n = 1'b1;
    noc_rst_raw_n = 1'b1;
    core_cycles(8);
  endtask

  // Write every row of a buffer in order, one stream after another per row
  task automatic decode_frame(int b, logic [7:0] tag, int first, int last, int gap, bit send);
    for (int r = first; r <= last; r++) begin
      for (int s = 0; s < 4; s++) begin
        if (r < rows_of(s)) begin
          write_row(b, s, r, tag, 1'b1, send);
        end
      end
      repeat (gap) @(posedge noc_clk);
    end
  endtask

  task automatic wait_landed(int s, int first, int last, int limit);
    int waited;
    waited = 0;
    forever begin
      bit all;
      all = 1'b1;
      for (int r = first; r <= last; r++) if (!landed[s][r]) all = 1'b0;
      if (all) return;
      if (waited >= limit) begin
        fail($sformatf("rows %0d to %0d of stream %0d did not all land", first, last, s));
        return;
      end
      core_cycles(16);
      waited += 16;
    end
  endtask

  task automatic wait_frame(int limit);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, rows_of(s) - 1, limit);
  endtask

  task automatic begin_test(string name);
    test = name;
    errors = 0;
    $display("[row_fetch] %s", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("[row_fetch]   pass");
    end else begin
      failed++;
      $display("[row_fetch]   FAIL (%0d errors)", errors);
    end
  endtask

  // Cases
  task automatic case_rows_land();
    begin_test("rows_land: every row lands in its slot with its data, slots reused");
    full_reset();
    clear_memory();
    use_buffer(0);
    token_queue.push_back(token(0, 0, 8'h01));
    decode_frame(0, 8'h01, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h01, 8'h01);
    decode_frame(0, 8'h01, 1, HEIGHT - 1, 20, 1'b1);
    wait_frame(60000);
    end_test();
  endtask

  task automatic case_spec_hit();
    begin_test("spec_hit: rows ahead of the newest token land from a matching header");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h02, 0, HEIGHT - 1, 0, 1'b0);
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, 3, 8'h02));
    lane_mode = 0;
    core_cycles(40);
    start_frame(8'h02, 8'h02);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, 7, 20000);
    core_cycles(2000);
    for (int s = 0; s < 4; s++) begin
      if (landed[s][8]) fail($sformatf("stream %0d read row 8 beyond the speculation window", s));
    end
    lane_mode = 1;
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h02));
    wait_frame(60000);
    end_test();
  endtask

  task automatic case_stale_header();
    int reads_before;
    begin_test("stale_header: a stale header leaves the row to its token");
    full_reset();
    clear_memory();
    use_buffer(0);
    for (int r = 0; r < HEIGHT; r++) begin
      for (int s = 0; s < 4; s++) begin
        if (r < rows_of(s)) write_row(0, s, r, 8'h03, r < 4, 1'b0);
      end
    end
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, 3, 8'h03));
    lane_mode = 0;
    core_cycles(40);
    start_frame(8'h03, 8'h03);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, 3, 20000);
    core_cycles(3000);
    for (int s = 0; s < 4; s++) begin
      for (int r = 4; r < 8; r++) if (landed[s][r]) fail($sformatf("stream %0d row %0d landed from a stale header", s, r));
    end
    reads_before = header_reads;
    core_cycles(3000);
    if (header_reads != reads_before) fail("stale headers are read again without a new token");
    for (int r = 4; r < HEIGHT; r++) begin
      for (int s = 0; s < 4; s++) if (r < rows_of(s)) write_row(0, s, r, 8'h03, 1'b1, 1'b1);
    end
    lane_mode = 1;
    wait_frame(60000);
    end_test();
  endtask

  task automatic case_late_token();
    begin_test("late_token: rows written long after the frame started land after their tokens");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h04, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h04, 8'h04);
    core_cycles(4000);
    decode_frame(0, 8'h04, 1, HEIGHT - 1, 60, 1'b1);
    wait_frame(80000);
    end_test();
  endtask

  task automatic case_missing_row();
    int reads;
    begin_test("missing_row: a row that never arrives is passed and nothing hangs");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h05, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h05, 8'h05);
    for (int r = 1; r < HEIGHT; r++) begin
      for (int s = 0; s < 4; s++) begin
        if (r < rows_of(s) && !(s == 0 && r >= 20)) write_row(0, s, r, 8'h05, 1'b1, 1'b1);
      end
      repeat (10) @(posedge noc_clk);
    end
    for (int s = 1; s < 4; s++) wait_landed(s, 0, (s == 1) ? 9 : rows_of(s) - 1, 60000);
    wait_landed(0, 0, 19, 60000);
    lane_mode = 2;
    core_cycles(6000);
    for (int r = 20; r < HEIGHT; r++) if (landed[0][r]) fail($sformatf("missing row %0d landed", r));
    wait_landed(1, 0, rows_of(1) - 1, 60000);
    reads = header_reads;
    core_cycles(4000);
    if (header_reads != reads) fail("header reads go on for a row that never arrives");
    if (issued != completed) fail("reads still outstanding with nothing to fetch");
    end_test();
  endtask

  task automatic case_core_reset();
    bit seen;
    begin_test("core_reset_ar_held: core reset alone mid-burst with ARREADY low");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h06, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h06, 8'h06);
    start_decoder(0, 8'h06, 1, 24, 4);
    seen = 1'b0;
    while (!seen) begin
      @(posedge noc_clk);
      if (axi_rvalid && bursts.size() >= 2) seen = 1'b1;
    end
    ar_stall = 1;
    seen = 1'b0;
    while (!seen) begin
      @(posedge noc_clk);
      #0.1;
      if (axi_arvalid && !axi_arready && axi_rvalid) seen = 1'b1;
    end
    #0.2;
    core_rst_raw_n = 1'b0;
    @(posedge noc_clk);
    #0.1;
    if (tok_ready) fail("tok_ready still high after the first noc edge in core reset");
    #(RESET_MIN);
    core_rst_raw_n = 1'b1;
    core_cycles(30);
    if (!axi_arvalid) fail("the waiting read address was withdrawn by the core reset");
    ar_stall = 0;
    wait (!dec_on);
    core_cycles(200);
    token_queue.push_back(token(0, 24, 8'h06));
    token_queue.push_back(token(1, 24, 8'h06));
    token_queue.push_back(token(2, 24, 8'h06));
    token_queue.push_back(token(3, 24, 8'h06));
    core_cycles(200);
    start_frame(8'h06, 8'h06);
    decode_frame(0, 8'h06, 25, HEIGHT - 1, 4, 1'b1);
    wait_frame(80000);
    expect_seen(seen_late_handshake, "address handshake after the core reset");
    expect_seen(seen_drop, "beats dropped after the core reset");
    end_test();
  endtask

  task automatic case_noc_reset();
    bit seen;
    begin_test("noc_reset_outstanding: noc reset alone with reads outstanding");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h07, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h07, 8'h07);
    decode_frame(0, 8'h07, 1, 30, 2, 1'b1);
    seen = 1'b0;
    while (!seen) begin
      @(posedge noc_clk);
      if (issued - completed >= 4) seen = 1'b1;
    end
    #0.2;
    noc_rst_raw_n = 1'b0;
    @(posedge noc_clk);
    #0.1;
    if (axi_arvalid || axi_rready || tok_ready) fail("a noc port stays open after the first edge of noc reset");
    #(RESET_MIN);
    noc_rst_raw_n = 1'b1;
    token_queue.delete();
    tok_valid = 1'b0;
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, 30 < rows_of(s) ? 30 : rows_of(s) - 1, 8'h07));
    decode_frame(0, 8'h07, 31, HEIGHT - 1, 2, 1'b1);
    wait_frame(80000);
    end_test();
  endtask

  task automatic case_first_access();
    begin_test("first_access: a token waiting through both resets is taken once they end");
    full_reset();
    clear_memory();
    use_buffer(0);
    core_rst_raw_n = 1'b0;
    noc_rst_raw_n = 1'b0;
    decode_frame(0, 8'h08, 0, HEIGHT - 1, 0, 1'b0);
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h08));
    repeat (4) begin
      @(posedge noc_clk);
      #0.1;
      if (tok_ready) fail("tok_ready high in reset");
    end
    #(RESET_MIN);
    core_rst_raw_n = 1'b1;
    noc_rst_raw_n = 1'b1;
    core_cycles(60);
    start_frame(8'h08, 8'h08);
    wait_frame(60000);
    end_test();
  endtask

  task automatic case_frame_flush();
    bit seen;
    begin_test("frame_flush: a frame start drops the reads of the frame before");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h09, 0, HEIGHT - 1, 0, 1'b1);
    decode_frame(1, 8'h0A, 0, HEIGHT - 1, 0, 1'b0);
    core_cycles(100);
    start_frame(8'h09, 8'h09);
    r_chance = 30;
    seen = 1'b0;
    while (!seen) begin
      @(posedge noc_clk);
      if (issued - completed >= 6) seen = 1'b1;
    end
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h0A));
    core_cycles(60);
    use_buffer(1);
    start_frame(8'h0A, 8'h0A);
    r_chance = 80;
    wait_frame(80000);
    expect_seen(seen_flush_beat, "beats discarded by the frame start");
    end_test();
  endtask

  task automatic case_next_frame_token();
    begin_test("next_frame_token: tokens of the next frame do not confirm rows of this one");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h0B, 0, 7, 0, 1'b1);
    core_cycles(60);
    start_frame(8'h0B, 8'h0B);
    lane_mode = 0;
    decode_frame(1, 8'h0C, 0, HEIGHT - 1, 0, 1'b1);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, 7, 20000);
    core_cycles(3000);
    for (int s = 0; s < 4; s++) if (landed[s][12]) fail("a row landed on a token of another frame");
    use_buffer(1);
    lane_mode = 1;
    start_frame(8'h0C, 8'h0C);
    wait_frame(60000);
    end_test();
  endtask

  task automatic case_header_job();
    begin_test("header_job_credit: speculative headers with a full read path do not deadlock");
    full_reset();
    clear_memory();
    use_buffer(0);
    cfg_spec_ahead = 4'd15;
    decode_frame(0, 8'h0D, 0, HEIGHT - 1, 0, 1'b0);
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, 0, 8'h0D));
    r_chance = 40;
    fill_chance = 20;
    core_cycles(60);
    start_frame(8'h0D, 8'h0D);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, 15, 60000);
    fill_chance = 80;
    r_chance = 80;
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h0D));
    wait_frame(60000);
    expect_seen(seen_no_credit, "all job credits in use");
    end_test();
  endtask

  task automatic case_token_race();
    begin_test("token_race: a token arrives while a stale speculative header is in flight");
    full_reset();
    clear_memory();
    use_buffer(0);
    cfg_spec_ahead = 4'd2;
    // A busy fill port holds headers behind pixel beats while tokens overtake them
    fill_chance = 30;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < HEIGHT; r++) header_offered[s][r] = 1'b0;
    end
    decode_frame(0, 8'h0E, 0, 0, 0, 1'b1);
    core_cycles(40);
    start_frame(8'h0E, 8'h0E);
    for (int r = 1; r < HEIGHT; r++) begin
      for (int s = 0; s < 4; s++) if (r < rows_of(s)) pix_tag[0][s][r] = 8'h0E;
      // Write the header just after its stale copy is on the bus
      for (int s = 0; s < 4; s++) begin
        if (r < rows_of(s)) begin
          int waited;
          waited = 0;
          while (!header_offered[s][r] && waited < 400) begin
            @(posedge noc_clk);
            waited++;
          end
          repeat ($urandom_range(6)) @(posedge noc_clk);
          hdr_tag[0][s][r] = 8'h0E;
          token_queue.push_back(token(s, r, 8'h0E));
        end
      end
    end
    wait_frame(80000);
    expect_seen(seen_token_header, "stale header of a row whose token came");
    end_test();
  endtask

  task automatic case_retire_in_flight();
    int waited;
    begin_test("retire_in_flight: lanes pass rows still in flight, and their slots are reused");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h10, 0, HEIGHT - 1, 0, 1'b1);
    core_cycles(60);
    lane_mode = 2;
    // Three frames, each with slow memory so that slots wait on rows in flight
    repeat (3) begin
      r_chance = 20;
      start_frame(8'h10, 8'h10);
      waited = 0;
      while ((lane_low[0] < HEIGHT - 1 || lane_low[1] < HEIGHT - 1) && waited < 40000) begin
        core_cycles(16);
        waited += 16;
      end
      r_chance = 80;
      waited = 0;
      while (issued != completed && waited < 20000) begin
        core_cycles(16);
        waited += 16;
      end
      core_cycles(400);
      if (issued != completed) fail("reads still outstanding after the lanes passed every row");
      // Rows below the final bound were passed and stay unread
      wait_landed(0, HEIGHT - 1 - RESERVE, HEIGHT - 1, 20000);
      wait_landed(2, HEIGHT - 1 - RESERVE, HEIGHT - 1, 20000);
      wait_landed(1, (HEIGHT - 1 - RESERVE) / 2, HEIGHT / 2 - 1, 20000);
      wait_landed(3, (HEIGHT - 1 - RESERVE) / 2, HEIGHT / 2 - 1, 20000);
    end
    end_test();
  endtask

  task automatic case_reset_together();
    begin_test("reset_together: both resets at their minimum length from traffic");
    full_reset();
    clear_memory();
    use_buffer(0);
    decode_frame(0, 8'h0F, 0, HEIGHT - 1, 0, 1'b0);
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h0F));
    core_cycles(60);
    start_frame(8'h0F, 8'h0F);
    core_cycles(300 + $urandom_range(400));
    #(0.001 + $urandom_range(999) / 1000.0);
    core_rst_raw_n = 1'b0;
    noc_rst_raw_n = 1'b0;
    #(RESET_MIN);
    core_rst_raw_n = 1'b1;
    noc_rst_raw_n = 1'b1;
    token_queue.delete();
    tok_valid = 1'b0;
    for (int s = 0; s < 4; s++) token_queue.push_back(token(s, rows_of(s) - 1, 8'h0F));
    core_cycles(60);
    start_frame(8'h0F, 8'h0F);
    wait_frame(60000);
    end_test();
  endtask

  // Wait until the noc gate has stayed closed for a number of noc_clk cycles
  task automatic wait_noc_closed(int cycles, int limit);
    int closed;
    int waited;
    closed = 0;
    waited = 0;
    while (closed < cycles) begin
      @(posedge noc_clk);
      closed = dut.noc_enable ? 0 : closed + 1;
      waited++;
      if (waited >= limit) begin
        fail($sformatf("noc gate not closed for %0d cycles within %0d", cycles, limit));
        return;
      end
    end
  endtask

  task automatic case_noc_wake();
    int wakes;
    begin_test("noc_wake: requests and tokens reach a closed noc gate, and none is lost or late");
    full_reset();
    clear_memory();
    use_buffer(0);
    tokens_taken = 0;
    tokens_popped = 0;
    requests_pushed = 0;
    requests_issued = 0;
    token_wakes = 0;
    request_wakes = 0;
    lane_mode = 0;

    // Let the tokens of the first rows in, then idle the noc side
    decode_frame(0, 8'h11, 0, 9, 0, 1'b1);
    wait_noc_closed(200, 4000);

    // Start the frame: its first requests meet the closed gate
    wakes = request_wakes;
    start_frame(8'h11, 8'h11);
    for (int s = 0; s < 4; s++) wait_landed(s, 0, 9, 20000);
    if (request_wakes == wakes) fail("no request reached the closed noc gate");

    // Idle again, then send the remaining rows with their tokens
    wait_noc_closed(200, 8000);
    wakes = token_wakes;
    decode_frame(0, 8'h11, 10, HEIGHT - 1, 40, 1'b1);
    if (token_wakes == wakes) fail("no token reached the closed noc gate");
    lane_mode = 1;
    wait_frame(80000);
    wait_noc_closed(200, 8000);

    // Every token taken reached the core, and every request reached the bus
    if (tokens_taken != tokens_popped) fail($sformatf("%0d tokens taken, %0d reached the core", tokens_taken, tokens_popped));
    if (requests_pushed != requests_issued) fail($sformatf("%0d requests queued, %0d issued", requests_pushed, requests_issued));
    $display("[row_fetch]   %0d tokens and %0d requests, of which %0d and %0d found the gate closed",
             tokens_taken, requests_issued, token_wakes, request_wakes);
    end_test();
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("[row_fetch] watchdog expired in %s", test);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[row_fetch] seed %0d", seed);
    clear_memory();
    use_buffer(0);
    case_rows_land();
    case_spec_hit();
    case_stale_header();
    case_late_token();
    case_missing_row();
    case_core_reset();
    case_noc_reset();
    case_first_access();
    case_frame_flush();
    case_next_frame_token();
    case_header_job();
    case_token_race();
    case_retire_in_flight();
    case_reset_together();
    case_noc_wake();
    // The bypass changes no outcome that the cases can see, so it is counted only
    $display("[row_fetch] stage 2 result bypassed to stage 1 %0d times", seen_bypass);
    // A token or request that finds the noc gate closed is taken in its second cycle
    if (twin_errors == 0 && closed_reports > 0 && noc_closed > 0 && token_wait_max <= 2 && request_wait_max <= 2) begin
      $display("[row_fetch]   pass gating: outputs equal to the open-gate twin in %0d core cycles, %0d lane reports reached a closed gate",
               twin_cycles, closed_reports);
      passed++;
    end else begin
      $display("[row_fetch]   FAIL gating: %0d differences from the open-gate twin, %0d lane reports reached a closed gate",
               twin_errors, closed_reports);
      failed++;
    end
    $display("[row_fetch]   noc gate closed in %0d noc cycles; at a closed gate a token waited at most %0d cycles and a request %0d",
             noc_closed, token_wait_max, request_wait_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "row fetch cases failed");
    $finish;
  end

endmodule
