// Display link receiver
`timescale 1ns/1ps
module lsr_tb_link #(
  parameter int LANE = 0,
  parameter int DEPTH = 1 << 17
) (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic [14:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_afull,
  input  bit          armed,
  input  int          afull_mode,
  input  int          hold_at,
  input  int          steps,
  output int          frame,
  output int          position,
  output int          errors,
  output int          pixels,
  output int          gaps,
  output int          afull_worst,
  output realtime     received_at,
  output realtime     marked_at
);
  import lsr_tb_pkg::*;

  // Expected stream, each frame its row signatures and then its first rows
  logic [31:0] expected [0:DEPTH-1];
  int frame_count = 0;
  int frame_rows [0:7] = '{default: 0};
  int frame_pixels [0:7] = '{default: 0};
  int frame_stored [0:7] = '{default: 0};
  int frame_offset [0:7] = '{default: 0};
  logic [31:0] signature = '0;

  // Receiver state
  bit resync = 0;
  bit ignore = 0;
  bit ignore_after = 0;
  int restart_frame = 0;
  int checked = 0;
  int marks = 0;
  int since_mark = 0;
  logic [14:0] high_half = '0;
  logic high_valid = 1'b0;

  // Almost-full driver state
  int afull_high_ns = 40;
  int afull_low_ns = 200;
  int afull_rises = 0;
  int afull_pixels = 0;
  bit holding = 0;
  bit stepping = 0;
  logic [31:0] random_state = 32'h1234_5678 ^ (LANE * 32'h0101_0101 + 32'h77);

  initial begin
    tx_afull = 1'b0;
    frame = -1;
    position = 0;
    errors = 0;
    pixels = 0;
    gaps = 0;
    afull_worst = 0;
    received_at = -1.0;
    marked_at = -1.0;
  end

  // Load one lane's expected pixels
  task automatic load(input string file, input int frames, input int rows [0:7],
                      input int stored_rows [0:7]);
    int offset;
    $readmemh(file, expected);
    offset = 0;
    frame_count = frames;
    for (int f = 0; f < 8; f++) begin
      frame_rows[f] = rows[f];
      frame_pixels[f] = LANE_WIDTH * rows[f];
      frame_stored[f] = LANE_WIDTH * stored_rows[f];
      frame_offset[f] = offset;
      if (f < frames) offset += rows[f] + frame_stored[f];
    end
    frame = -1;
    position = 0;
  endtask

  // Accept a new frame mark anywhere, as after a core reset
  // A frame that starts on an empty ring is not checked: set check to 0.
  task automatic expect_restart(input int next_frame, input bit check);
    resync = 1;
    restart_frame = next_frame;
    ignore_after = !check;
  endtask

  // Forget the stream of an earlier run in the same simulation
  task automatic clear();
    resync = 0;
    ignore = 0;
    ignore_after = 0;
    restart_frame = 0;
    holding = 0;
    frame = -1;
    position = 0;
    since_mark = 0;
  endtask

  function automatic int rows_received(input int in_frame);
    if (frame > in_frame) return 1 << 20;
    if (frame < in_frame) return 0;
    return position / LANE_WIDTH;
  endfunction

  // Check one received pixel
  task automatic receive(input logic [29:0] pixel, input logic mark);
    pixels++;
    received_at = $realtime;
    since_mark = mark ? 1 : since_mark + 1;
    if (mark) begin
      marks++;
      marked_at = $realtime;
      if (resync) begin
        frame = restart_frame;
        resync = 0;
        ignore = ignore_after;
      end else if (ignore) begin
        position = 0;
        return;
      end else if (frame < 0 || position == frame_pixels[frame]) begin
        frame++;
      end else begin
        errors++;
        $display("ERROR: %0t lane %0d: frame mark at frame %0d pixel %0d", $realtime, LANE, frame, position);
        frame++;
      end
      position = 0;
      if (ignore) return;
    end else if (ignore || resync) begin
      return;
    end else if (frame < 0) begin
      errors++;
      if (errors < 10) $display("ERROR: %0t lane %0d: pixel %h before the first frame mark", $realtime, LANE, pixel);
      return;
    end else if (frame < frame_count && position >= frame_pixels[frame]) begin
      errors++;
      if (errors < 10) $display("ERROR: %0t lane %0d: frame %0d longer than %0d pixels", $realtime, LANE, frame, frame_pixels[frame]);
    end
    if (frame < frame_count && position < frame_stored[frame]) begin
      if (pixel !== expected[frame_offset[frame] + frame_rows[frame] + position]) begin
        errors++;
        if (errors < 10)
          $display("ERROR: %0t lane %0d: frame %0d row %0d column %0d: got %h, expected %h",
                   $realtime, LANE, frame, position / LANE_WIDTH, position % LANE_WIDTH, pixel,
                   expected[frame_offset[frame] + frame_rows[frame] + position]);
      end
      checked++;
    end

    // Fold the pixel into its row signature
    if (position % LANE_WIDTH == 0) signature = 32'h811C_9DC5;
    signature = mix32(signature ^ {2'b00, pixel});
    if (frame < frame_count && position < frame_pixels[frame] && position % LANE_WIDTH == LANE_WIDTH - 1
        && signature !== expected[frame_offset[frame] + position / LANE_WIDTH]) begin
      errors++;
      if (errors < 10)
        $display("ERROR: %0t lane %0d: frame %0d row %0d: signature %h, expected %h", $realtime,
                 LANE, frame, position / LANE_WIDTH, signature,
                 expected[frame_offset[frame] + position / LANE_WIDTH]);
    end
    position++;

    // Hold the link at a set count of pixels in the frame
    if (hold_at > 0 && position == hold_at) begin
      holding = 1;
      tx_afull = 1'b1;
    end
  endtask

  // Sample both halves of a pixel
  always @(posedge tx_clk) begin
    high_half <= tx_data;
    high_valid <= tx_valid;
    if (armed && $isunknown(tx_valid)) begin
      errors++;
      $display("ERROR: %0t lane %0d: tx_valid unknown", $realtime, LANE);
    end
    if (armed && tx_valid === 1'b1 && tx_afull) begin
      afull_pixels++;
      if (afull_pixels > afull_worst) afull_worst = afull_pixels;
      if (afull_pixels > 2) begin
        errors++;
        $display("ERROR: %0t lane %0d: pixel %0d started after tx_afull rose", $realtime, LANE, afull_pixels);
      end
    end
    if (armed && tx_valid === 1'b0 && frame >= 0 && position > 0 && position < frame_pixels[frame]
        && !tx_afull)
      gaps++;
  end

  always @(negedge tx_clk) begin
    if (armed && high_valid === 1'b1) receive({high_half, tx_data}, tx_valid);
  end

  // Check the link update phase at every pin event
  // The data and valid pins may move only at the core edge that follows a
  // tx_clk edge by exactly one core period. Events are timed, not sampled,
  // so a pin moved by an asynchronous reset between edges is caught too.
  realtime core_edge_time = -1.0;
  realtime core_period_seen = 0.0;
  realtime clock_edge_time = -1.0;
  int phase_errors = 0;

  always @(posedge core_clk) begin
    if (core_edge_time >= 0.0) core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge tx_clk or negedge tx_clk) clock_edge_time = $realtime;

  always @(tx_data or tx_valid) begin
    realtime since_clock;
    since_clock = $realtime - clock_edge_time;
    if (armed && core_period_seen > 0.0) begin
      link_update_phase: assert ($realtime == core_edge_time && clock_edge_time >= 0.0
                                 && since_clock > 0.5 * core_period_seen
                                 && since_clock < 1.5 * core_period_seen)
        else begin
          phase_errors++;
          errors++;
          if (phase_errors <= 5)
            $display("ERROR: %0t lane %0d: tx_data or tx_valid changed %0.3f ns after a tx_clk edge%0s", $realtime, LANE,
                   since_clock, $realtime == core_edge_time ? "" : ", between core edges");
        end
    end
  end

  // Check the forwarded clock shape
  logic last_clock = 1'b0;
  int clock_run = 0;

  always @(negedge core_clk) begin
    logic moved;
    moved = (tx_clk !== last_clock);
    if (armed) begin
      link_clock_known: assert (!$isunknown(tx_clk))
        else begin
          errors++;
          $display("ERROR: %0t lane %0d: tx_clk unknown", $realtime, LANE);
        end
      link_clock_phase: assert (!moved || clock_run >= 2)
        else begin
          errors++;
          $display("ERROR: %0t lane %0d: tx_clk phase of %0d core cycles", $realtime, LANE, clock_run);
        end
      link_clock_stop: assert (!(tx_clk === 1'b1 && clock_run >= 2 && !moved))
        else begin
          errors++;
          $display("ERROR: %0t lane %0d: tx_clk held high", $realtime, LANE);
        end
    end
    clock_run = moved ? 1 : clock_run + 1;
    last_clock = tx_clk;
  end

  // Drive tx_afull asynchronously
  // Mode 0 holds it low unless the link is held at a pixel count, mode 1
  // toggles it at random and mode 2 holds it high.
  always @(negedge tx_afull) afull_pixels = 0;

  always @(hold_at) begin
    if (hold_at <= 0 && holding) begin
      holding = 0;
      if (afull_mode == 0) tx_afull = 1'b0;
    end
  end

  // Let one pixel out of a held link for each step
  // The flag is low for exactly one pop decision, which falls on the
  // falling tx_clk edge. It falls just after one such edge and rises just
  // after the next, and the synchronizer brings each change to the
  // decision within three core edges.
  always @(steps) begin
    if (holding) begin
      stepping = 1;
      @(negedge tx_clk);
      #0.1;
      tx_afull = 1'b0;
      @(negedge tx_clk);
      #0.1;
      tx_afull = 1'b1;
      stepping = 0;
    end
  end

  initial begin
    forever begin
      if (afull_mode == 0) begin
        if (!stepping) tx_afull = holding;
        #50;
      end else if (afull_mode == 2) begin
        tx_afull = 1'b1;
        #50;
      end else begin
        random_state = xorshift(random_state);
        #(real'(random_state % (afull_low_ns * 1000)) / 1000.0 + 0.137);
        tx_afull = 1'b1;
        afull_rises++;
        random_state = xorshift(random_state);
        #(real'(random_state % (afull_high_ns * 1000)) / 1000.0 + 0.211);
        tx_afull = 1'b0;
      end
    end
  end

endmodule
