// Detector lane testbench

`timescale 1ns / 1ps

module detector_lane_tb;

  localparam MAX_WINDOWS = 4096;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  // Lane ports
  reg          rst;
  reg          wr_valid;
  reg  [3:0]   wr_slot;
  reg  [4:0]   wr_pos;
  reg  [15:0]  wr_data;
  reg          win_open;
  reg  [11:0]  win_number;
  reg          win_rail;
  reg          win_first;
  reg          win_side;
  reg  [5:0]   side_profile;
  reg  [9:0]   side_gain;
  reg          win_done;
  wire         slot_release;
  wire         tap_req;
  wire [5:0]   tap_index;
  reg          tap_valid;
  reg  [255:0] tap_data;
  wire [63:0]  pending_mask;
  wire         beat_valid;
  wire [63:0]  beat_data;
  reg          beat_ready;
  wire         radius_event;

  detector_lane #(
    .LANE (0)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_pos       (wr_pos),
    .wr_data      (wr_data),
    .win_open     (win_open),
    .win_number   (win_number),
    .win_rail     (win_rail),
    .win_first    (win_first),
    .win_side     (win_side),
    .side_profile (side_profile),
    .side_gain    (side_gain),
    .win_done     (win_done),
    .slot_release (slot_release),
    .tap_req      (tap_req),
    .tap_index    (tap_index),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .pending_mask (pending_mask),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .radius_event (radius_event)
  );

  // Windows: events, first, rail, number, profile index and gain, then the
  // profile word and the 32 samples
  reg [575:0] windows [0:MAX_WINDOWS-1];
  reg [63:0]  expected [0:6*MAX_WINDOWS-1];

  function [63:0] meta_of(input integer index);
    meta_of = windows[index][575:512];
  endfunction

  // Settings
  integer window_count;
  integer split;
  integer reset_beats;
  integer ready_mode;
  integer gap_permille;
  integer tap_delay;
  integer seed;
  integer timeout;
  integer measure;

  // Segment of windows since the last reset
  integer segment_first;
  integer segment_last;
  integer in_reset;
  integer errors;
  integer cycle;

  // Stream state
  integer opened;
  integer written;
  integer done_sent;
  integer side_sent;
  integer fetch_count;
  integer side_seen;
  integer fetch_seen;
  integer released;
  integer received;
  integer events;
  integer next_slot;
  integer position;
  integer writing;
  integer tap_wait;
  integer tap_serving;
  integer stall_left;
  integer ready_left;

  reg [63:0] meta;
  reg [63:0] head_meta;
  reg [255:0] samples;

  task clear_stream;
    begin
      opened = 0;
      written = 0;
      done_sent = 0;
      side_sent = 0;
      fetch_count = 0;
      side_seen = 0;
      fetch_seen = 0;
      released = 0;
      received = 0;
      events = 0;
      next_slot = 0;
      writing = 0;
      tap_wait = 0;
      tap_serving = 0;
    end
  endtask

  function integer chance(input integer permille);
    chance = (($random(seed) & 32'h7fffffff) % 1000) < permille;
  endfunction

  function integer draw(input integer low, input integer high);
    draw = low + (($random(seed) & 32'h7fffffff) % (high - low + 1));
  endfunction

  // Expected pending mask: windows whose sideband went out and whose taps have not come back
  function [63:0] pending_expected;
    input integer dummy;
    integer k;
    begin
      pending_expected = 64'd0;
      for (k = segment_first + fetch_seen; k < segment_first + side_seen; k = k + 1) begin
        pending_expected = pending_expected | (64'd1 << windows[k][527:522]);
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("cases=%d", window_count)) window_count = 0;
    if (!$value$plusargs("split=%d", split)) split = 0;
    if (!$value$plusargs("reset_beats=%d", reset_beats)) reset_beats = 0;
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("gap=%d", gap_permille)) gap_permille = 0;
    if (!$value$plusargs("tap_delay=%d", tap_delay)) tap_delay = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("measure=%d", measure)) measure = 0;
    timeout = 400 * window_count + 20000;
    $readmemh("windows.hex", windows);
    $readmemh("beats.hex", expected);
    $display("lane bench: %0d windows, split %0d, ready mode %0d, gap %0d, tap delay %0d, seed %0d",
             window_count, split, ready_mode, gap_permille, tap_delay, seed);
    errors = 0;
    cycle = 0;
    segment_first = 0;
    segment_last = split > 0 ? split : window_count;
    clear_stream;
    stall_left = 0;
    ready_left = 0;
    in_reset = 8;
    rst = 1'b1;
    wr_valid = 1'b0;
    win_open = 1'b0;
    win_side = 1'b0;
    win_done = 1'b0;
    tap_valid = 1'b0;
    beat_ready = 1'b0;
  end

  // Drive the distributor and the profile table
  always @(posedge clk) begin
    cycle <= cycle + 1;
    side_seen = side_sent;
    fetch_seen = fetch_count;
    wr_valid <= 1'b0;
    win_open <= 1'b0;
    win_side <= 1'b0;
    win_done <= 1'b0;
    tap_valid <= 1'b0;

    if (in_reset > 0) begin
      rst <= 1'b1;
      in_reset = in_reset - 1;
      clear_stream;
    end
    else begin
      rst <= 1'b0;

      // Open the next window while a buffer slot is free, and write it
      if (!writing && segment_first + opened < segment_last && opened - released < 16 && !chance(gap_permille)) begin
        meta = meta_of(segment_first + opened);
        win_open <= 1'b1;
        win_number <= meta[27:16];
        win_rail <= meta[30];
        win_first <= meta[31];
        writing = 1;
        position = meta[31] ? 6 : 0;
        opened = opened + 1;
      end
      if (writing && !chance(gap_permille)) begin
        samples = windows[segment_first + opened - 1][255:0];
        wr_valid <= 1'b1;
        wr_slot <= next_slot[3:0];
        wr_pos <= position[4:0];
        wr_data <= samples[8*position +: 16];
        position = position + 2;
        if (position == 32) begin
          writing = 0;
          written = written + 1;
          next_slot = next_slot + 1;
        end
      end

      // Send the sideband in order, possibly with the window's open
      if (side_sent < opened && !chance(gap_permille)) begin
        meta = meta_of(segment_first + side_sent);
        win_side <= 1'b1;
        side_profile <= meta[15:10];
        side_gain <= meta[9:0];
        side_sent = side_sent + 1;
      end

      // Mark windows complete, possibly with their last write
      if (done_sent < written && !chance(gap_permille)) begin
        win_done <= 1'b1;
        done_sent = done_sent + 1;
      end

      // Serve tap requests after a random delay
      if (tap_serving) begin
        if (!tap_req) begin
          $display("ERROR cycle %0d: tap_req fell before tap_valid", cycle);
          errors = errors + 1;
        end
        if (tap_index !== head_meta[15:10]) begin
          $display("ERROR cycle %0d: tap_index %0d, window %0d names %0d", cycle, tap_index, segment_first + fetch_count, head_meta[15:10]);
          errors = errors + 1;
        end
        if (tap_wait == 0) begin
          tap_valid <= 1'b1;
          tap_data <= windows[segment_first + fetch_count][511:256];
          fetch_count = fetch_count + 1;
          tap_serving = 0;
        end
        else begin
          tap_wait = tap_wait - 1;
        end
      end
      else if (tap_req && !tap_valid) begin
        head_meta = meta_of(segment_first + fetch_count);
        tap_serving = 1;
        tap_wait = draw(0, tap_delay - 1);
      end

      // Count releases and events
      if (slot_release) begin
        released = released + 1;
      end
      if (radius_event) begin
        events = events + 1;
      end

    end
  end

  // Reset in mid-traffic, between clock edges, then run the sequence after the split
  always @(negedge clk) begin
    if (split > 0 && segment_first == 0 && received >= reset_beats && !rst) begin
      $display("cycle %0d: core reset after %0d beats, %0d windows opened", cycle, received, opened);
      rst = 1'b1;
      in_reset = draw(1, 20);
      segment_first = split;
      segment_last = window_count;
    end
  end

  // Take beats, with stalls by mode, and compare them in order
  always @(posedge clk) begin
    if (!rst && beat_valid && beat_ready) begin
      if (beat_data !== expected[6*segment_first + received]) begin
        $display("ERROR cycle %0d: beat %0d is %016x, expected %016x", cycle, 6*segment_first + received, beat_data, expected[6*segment_first + received]);
        errors = errors + 1;
      end
      received = received + 1;
      if (received % 600 == 0) begin
        $display("cycle %0d: %0d beats checked", cycle, received);
      end
    end
    case (ready_mode)
      0: beat_ready <= 1'b1;
      1: beat_ready <= chance(500);
      default: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          beat_ready <= 1'b0;
        end
        else if (ready_left > 0) begin
          ready_left = ready_left - 1;
          beat_ready <= 1'b1;
        end
        else begin
          stall_left = draw(100, 700);
          ready_left = draw(20, 400);
          beat_ready <= 1'b0;
        end
      end
    endcase
  end

  // Check the pending mask and that no output is unknown
  always @(negedge clk) begin
    if (!rst) begin
      if (^{slot_release, tap_req, pending_mask, beat_valid, radius_event} === 1'bx || (tap_req && ^tap_index === 1'bx)) begin
        $display("ERROR cycle %0d: unknown lane output", cycle);
        errors = errors + 1;
      end
      if (pending_mask !== pending_expected(0)) begin
        $display("ERROR cycle %0d: pending_mask %016x, expected %016x", cycle, pending_mask, pending_expected(0));
        errors = errors + 1;
      end
      if (beat_valid && ^beat_data === 1'bx) begin
        $display("ERROR cycle %0d: unknown beat data", cycle);
        errors = errors + 1;
      end
    end
  end

  // Measure the delivered rate in steady state, from the last beat of window
  // 24 over a whole number of loop rotations (eight windows each)
  integer finished_windows;
  integer measure_cycle;

  always @(posedge clk) begin
    if (rst) begin
      finished_windows = 0;
    end
    else if (beat_valid && beat_ready && beat_data[50:48] == 3'd0) begin
      finished_windows = finished_windows + 1;
      if (measure > 0 && finished_windows == 24) begin
        measure_cycle = cycle;
      end
      if (measure > 0 && finished_windows == 24 + 8 * measure) begin
        $display("measured %0d windows in %0d cycles", 8 * measure, cycle - measure_cycle);
        $display("FIGURE symbols_per_kcycle_lane %0d", (24000 * 8 * measure) / (cycle - measure_cycle));
      end
    end
  end

  // Finish when every expected beat has come, and check that nothing else does
  integer settle;
  integer expected_events;
  integer k;

  initial begin
    wait (cycle > 10);
    while (!((split == 0 || segment_first > 0) && in_reset == 0 && received >= 6 * (segment_last - segment_first)) && cycle < timeout && errors < 20) begin
      @(posedge clk);
    end
    for (settle = 0; settle < 600; settle = settle + 1) begin
      @(posedge clk);
    end
    if (cycle >= timeout) begin
      $display("ERROR timeout: %0d of %0d beats after cycle %0d", received, 6 * (segment_last - segment_first), cycle);
      errors = errors + 1;
    end
    if (received != 6 * (segment_last - segment_first)) begin
      $display("ERROR %0d beats received, %0d expected", received, 6 * (segment_last - segment_first));
      errors = errors + 1;
    end
    if (released != segment_last - segment_first) begin
      $display("ERROR %0d buffer slots released, %0d windows", released, segment_last - segment_first);
      errors = errors + 1;
    end
    expected_events = 0;
    for (k = segment_first; k < segment_last; k = k + 1) begin
      expected_events = expected_events + windows[k][549:544];
    end
    if (events != expected_events) begin
      $display("ERROR %0d radius events, %0d expected", events, expected_events);
      errors = errors + 1;
    end
    if (tap_req || beat_valid || pending_mask != 64'd0) begin
      $display("ERROR lane not idle at the end");
      errors = errors + 1;
    end
    $display("%0d windows, %0d beats and %0d radius events checked in %0d cycles", segment_last - segment_first, received, events, cycle);
    if (errors == 0) begin
      $display("LANE PASS");
    end
    else begin
      $display("LANE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
