// Decoder, tokens and AXI4 read memory
`timescale 1ns/1ps
module lsr_tb_memory (
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         tok_ready,
  output logic         tok_valid,
  output logic [31:0]  tok_data,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  import lsr_tb_pkg::*;

  // Two memory layouts, each with its planes of both eyes
  logic [39:0] luma_base [0:1][0:1];
  logic [39:0] chroma_base [0:1][0:1];
  int row_stride [0:1] = '{4096, 4096};
  int src_height [0:1] = '{1088, 1088};
  int src_width [0:1] = '{2048, 2048};

  // Rows as the decoder has written them
  logic [7:0] pixel_tag [0:32767];
  logic [7:0] header_tag [0:32767];

  // Interconnect behaviour
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int latency_min = 20;
  int latency_spread = 1;
  bit hold_arready_low = 0;
  bit lenient = 0;
  int stray_reads = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Statistics and faults
  int errors = 0;
  int bursts_accepted = 0;
  int header_reads = 0;
  int beats_sent = 0;
  int tokens_sent = 0;
  int stalled_ar_cycles = 0;
  int bursts_after_mark = 0;
  int highest_row [0:1][0:1] = '{'{-1, -1}, '{-1, -1}};

  // Highest luma row that each eye may read, while the bench sets it
  bit window_check = 0;
  int window_limit [0:1] = '{1 << 20, 1 << 20};
  int window_highest [0:1] = '{-1, -1};
  longint cycle = 0;

  // Rows that the decoder completes as soon as their header is read
  bit race_row [0:32767];
  logic [7:0] race_tag = '0;
  int races = 0;

  // Read bursts in flight, each header as it stood at the address handshake
  localparam int QUEUE = 256;
  localparam int OUTSTANDING = 16;
  logic [39:0] burst_address [0:QUEUE-1];
  logic [127:0] burst_header [0:QUEUE-1];
  int burst_length [0:QUEUE-1];
  longint burst_due [0:QUEUE-1];
  int burst_head = 0;
  int burst_tail = 0;
  int beat = 0;

  // Tokens waiting
  localparam int TOKENS = 16384;
  logic [31:0] token_queue [0:TOKENS-1];
  int token_head = 0;
  int token_tail = 0;

  // Address phase held by the master
  bit ar_waiting = 0;
  logic [39:0] ar_held_address = '0;
  logic [7:0] ar_held_length = '0;

  initial begin
    for (int k = 0; k < 32768; k++) begin
      pixel_tag[k] = 8'hFF;
      header_tag[k] = 8'hFF;
      race_row[k] = 0;
    end
    for (int layout = 0; layout < 2; layout++) begin
      for (int eye = 0; eye < 2; eye++) begin
        luma_base[layout][eye] = 40'h10_0000_0000 * (4 * layout + 2 * eye + 1);
        chroma_base[layout][eye] = 40'h10_0000_0000 * (4 * layout + 2 * eye + 2);
      end
    end
    tok_valid = 1'b0;
    tok_data = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic int row_index(input int layout, input logic eye, input logic plane,
                                   input int row);
    return {layout[0], eye, plane, row[11:0]};
  endfunction

  function automatic logic [31:0] random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // Write a row as the decoder does, pixels first
  task automatic write_row(input int layout, input logic eye, input logic plane, input int row,
                           input logic [7:0] tag);
    pixel_tag[row_index(layout, eye, plane, row)] = tag;
    header_tag[row_index(layout, eye, plane, row)] = tag;
  endtask

  // Write a row whose header names another frame
  task automatic write_bad_row(input int layout, input logic eye, input logic plane, input int row,
                               input logic [7:0] tag);
    pixel_tag[row_index(layout, eye, plane, row)] = tag;
    header_tag[row_index(layout, eye, plane, row)] = tag ^ 8'h80;
  endtask

  // Complete a stale row, with its token, once its header is read
  task automatic race(input int layout, input logic eye, input logic plane, input int row,
                      input logic [7:0] tag);
    race_row[row_index(layout, eye, plane, row)] = 1;
    race_tag = tag;
  endtask

  task automatic send_token(input logic eye, input logic plane, input int row, input logic [7:0] tag);
    token_queue[token_tail % TOKENS] = {2'b00, eye, plane, tag, 8'd0, row[11:0]};
    token_tail++;
  endtask

  function automatic int tokens_waiting();
    return token_tail - token_head;
  endfunction

  function automatic int bursts_waiting();
    return burst_tail - burst_head;
  endfunction

  // Forget what the interconnect holds
  task automatic flush();
    burst_head = burst_tail;
    beat = 0;
  endtask

  // Drop every token not yet taken
  task automatic drop_tokens();
    token_head = token_tail;
  endtask

  // Return to the interconnect and decoder of a new run, every row unwritten
  // Counts and faults are kept for the summary of the whole simulation.
  task automatic clear();
    for (int k = 0; k < 32768; k++) begin
      pixel_tag[k] = 8'hFF;
      header_tag[k] = 8'hFF;
      race_row[k] = 0;
    end
    ar_ready_percent = 100;
    r_valid_percent = 100;
    latency_min = 20;
    latency_spread = 1;
    hold_arready_low = 0;
    lenient = 0;
    window_check = 0;
    window_limit = '{1 << 20, 1 << 20};
    window_highest = '{-1, -1};
    highest_row = '{'{-1, -1}, '{-1, -1}};
    races = 0;
    drop_tokens();
  endtask

  // Find the row behind an address
  function automatic bit locate(input logic [39:0] address, output int layout, output logic eye,
                                output logic plane, output int row, output int offset);
    longint distance;
    longint stride;
    int rows;
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < 2; e++) begin
        for (int p = 0; p < 2; p++) begin
          distance = longint'(address) - longint'(p == 0 ? luma_base[l][e] : chroma_base[l][e]);
          stride = row_stride[l];
          rows = p == 0 ? src_height[l] : src_height[l] / 2;
          if (distance >= 0 && distance < rows * stride) begin
            layout = l;
            eye = e[0];
            plane = p[0];
            row = int'(distance / stride);
            offset = int'(distance % stride);
            return 1;
          end
        end
      end
    end
    layout = 0;
    eye = 0;
    plane = 0;
    row = 0;
    offset = 0;
    return 0;
  endfunction

  // Contents of one 16-byte word
  function automatic logic [127:0] word_at(input logic [39:0] address);
    int layout;
    logic eye;
    logic plane;
    int row;
    int offset;
    logic [127:0] word;
    word = '0;
    if (!locate(address, layout, eye, plane, row, offset)) begin
      if (lenient) begin
        stray_reads++;
        return word;
      end
      errors++;
      $display("ERROR: %0t memory: read of %h outside every plane", $realtime, address);
      return word;
    end
    if (offset < 16) begin
      word[7:0] = header_tag[row_index(layout, eye, plane, row)];
      word[19:8] = row[11:0];
      return word;
    end
    for (int b = 0; b < 16; b++)
      word[8*b +: 8] = source_byte(pixel_tag[row_index(layout, eye, plane, row)], eye, plane,
                                   row[11:0], 12'(offset - 16 + b));
    return word;
  endfunction

  // Take a read address at the next rising edge
  // Every handshake is decided on the falling edge, where both sides are
  // stable: the inputs of the design change there and its outputs are read
  // there, so no simulator can race them against the rising edge.
  task automatic take_address();
    int layout;
    logic eye;
    logic plane;
    int row;
    int offset;
    int words;
    if (axi_arlen > 8'd15) begin
      errors++;
      $display("ERROR: %0t memory: burst length %0d", $realtime, axi_arlen + 1);
    end
    if (locate(axi_araddr, layout, eye, plane, row, offset)) begin
      words = (src_width[layout] + 15) / 16;
      if (offset < 16 && axi_arlen != 8'd0) begin
        errors++;
        $display("ERROR: %0t memory: header read at %h of %0d beats", $realtime, axi_araddr,
                 axi_arlen + 1);
      end
      if (offset >= 16 && offset + 16 * (axi_arlen + 1) > 16 * (words + 1)) begin
        errors++;
        $display("ERROR: %0t memory: burst at %h of %0d beats runs past the row end", $realtime,
                 axi_araddr, axi_arlen + 1);
      end
      if (offset < 16) header_reads++;
      else if (row > highest_row[eye][plane]) highest_row[eye][plane] = row;
      if (window_check && offset >= 16 && plane == 1'b0) begin
        if (row > window_highest[eye]) window_highest[eye] = row;
        if (row > window_limit[eye]) begin
          errors++;
          $display("ERROR: %0t memory: eye %0d luma row %0d read above the window top %0d", $realtime,
                   eye, row, window_limit[eye]);
        end
      end
    end
    if (axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
      errors++;
      $display("ERROR: %0t memory: burst size %0d type %0d", $realtime, axi_arsize, axi_arburst);
    end
    if (axi_araddr[3:0] != 4'd0) begin
      errors++;
      $display("ERROR: %0t memory: burst at %h not aligned to 16 bytes", $realtime, axi_araddr);
    end
    if (((axi_araddr + 40'(16 * axi_arlen)) >> 12) != (axi_araddr >> 12)) begin
      errors++;
      $display("ERROR: %0t memory: burst at %h crosses a 4 KB boundary", $realtime, axi_araddr);
    end
    if (bursts_waiting() >= OUTSTANDING) begin
      errors++;
      $display("ERROR: %0t memory: more than %0d bursts outstanding", $realtime, OUTSTANDING);
    end
    burst_address[burst_tail % QUEUE] = axi_araddr;
    burst_header[burst_tail % QUEUE] = word_at(axi_araddr);
    if (locate(axi_araddr, layout, eye, plane, row, offset) && offset < 16
        && race_row[row_index(layout, eye, plane, row)]) begin
      race_row[row_index(layout, eye, plane, row)] = 0;
      write_row(layout, eye, plane, row, race_tag);
      send_token(eye, plane, row, race_tag);
      races++;
    end
    burst_length[burst_tail % QUEUE] = axi_arlen + 1;
    burst_due[burst_tail % QUEUE] = cycle + latency_min + (random() % latency_spread);
    burst_tail++;
    bursts_accepted++;
    bursts_after_mark++;
  endtask

  // Note when the first noc reset has acted
  // The synchronized reset asserts with the pin, so ARVALID must be low from
  // the first noc_clk edge in reset on, also when the pin is already low at
  // power-up. Before a run's first reset the channel is neither served nor
  // judged, because the noc side still holds its power-up state.
  int reset_run = 0;
  bit reset_acted = 0;
  int arvalid_in_reset = 0;

  always @(posedge noc_clk) begin
    reset_run = noc_rst_n ? 0 : reset_run + 1;
    if (reset_run >= 1) reset_acted = 1;
  end

  // Accept read addresses
  always @(negedge noc_clk) begin
    logic ready;
    cycle++;
    if (!noc_rst_n || !reset_acted) begin
      ar_waiting = 0;
      axi_arready = 1'b0;
      if (reset_run >= 1 && axi_arvalid !== 1'b0) begin
        errors++;
        arvalid_in_reset++;
        if (arvalid_in_reset <= 5)
          $display("ERROR: %0t memory: axi_arvalid %b after %0d noc_clk edges of noc reset", $realtime,
                   axi_arvalid, reset_run);
      end
    end else begin
      ready = !hold_arready_low && (random() % 100) < ar_ready_percent;
      axi_arready = ready;
      if (axi_arvalid === 1'b1) begin
        if (ar_waiting && (axi_araddr !== ar_held_address || axi_arlen !== ar_held_length)) begin
          errors++;
          $display("ERROR: %0t memory: read address changed from %h to %h before ARREADY",
                   $realtime, ar_held_address, axi_araddr);
        end
        if (ready) begin
          take_address();
          ar_waiting = 0;
        end else begin
          ar_waiting = 1;
          ar_held_address = axi_araddr;
          ar_held_length = axi_arlen;
          stalled_ar_cycles++;
        end
      end else if (ar_waiting) begin
        errors++;
        $display("ERROR: %0t memory: ARVALID withdrawn before ARREADY at %h", $realtime,
                 ar_held_address);
        ar_waiting = 0;
      end
    end
  end

  // Return read data in order
  bit r_holding = 0;

  always @(negedge noc_clk) begin
    if (!noc_rst_n) begin
      flush();
      r_holding = 0;
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
    end else begin
      if (!r_holding) begin
        if (bursts_waiting() > 0 && burst_due[burst_head % QUEUE] <= cycle
            && (random() % 100) < r_valid_percent) begin
          axi_rvalid = 1'b1;
          axi_rdata = beat == 0 ? burst_header[burst_head % QUEUE]
                                : word_at(burst_address[burst_head % QUEUE] + 40'(16 * beat));
          axi_rlast = beat == burst_length[burst_head % QUEUE] - 1;
          axi_rresp = 2'b00;
        end else begin
          axi_rvalid = 1'b0;
          axi_rlast = 1'b0;
        end
      end
      r_holding = axi_rvalid && axi_rready !== 1'b1;
      if (axi_rvalid && axi_rready === 1'b1) begin
        beats_sent++;
        beat++;
        if (beat == burst_length[burst_head % QUEUE]) begin
          beat = 0;
          burst_head++;
        end
      end
    end
  end

  // Offer tokens
  // The port may still take a token at the first edge of a reset, because it
  // closes through a register of its own clock.
  int reset_edges = 0;

  always @(negedge noc_clk) begin
    reset_edges = noc_rst_n ? 0 : reset_edges + 1;
    if (tokens_waiting() > 0) begin
      tok_valid = 1'b1;
      tok_data = token_queue[token_head % TOKENS];
      if (tok_ready === 1'b1) begin
        if (reset_edges >= 2) begin
          errors++;
          $display("ERROR: %0t memory: token taken while noc_rst_n is low", $realtime);
        end
        token_head++;
        tokens_sent++;
      end
    end else begin
      tok_valid = 1'b0;
    end
  end

endmodule
