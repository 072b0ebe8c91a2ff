// Detector lane

module detector_lane #(
  // names the instance only
  /* verilator lint_off UNUSEDPARAM */
  parameter LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input          clk,
  input          rst,
  input          scan_en,

  // window buffer writes from the distributor
  input          wr_valid,
  input  [3:0]   wr_slot,
  // even positions only
  /* verilator lint_off UNUSEDSIGNAL */
  input  [4:0]   wr_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [15:0]  wr_data,
  input          win_open,
  input  [11:0]  win_number,
  input          win_rail,
  input          win_first,
  input          win_side,
  input  [5:0]   side_profile,
  input  [9:0]   side_gain,
  input          win_done,
  output         slot_release,

  // tap fetch from the profile table
  output         tap_req,
  output [5:0]   tap_index,
  input          tap_valid,
  input  [255:0] tap_data,
  output [63:0]  pending_mask,

  // finished beats to the packer
  output         beat_valid,
  output [63:0]  beat_data,
  input          beat_ready,

  output         radius_event
);

  // Window queue
  wire        take;
  wire        take_clock;
  wire        fetched;
  wire        head_known;
  wire        head_done;
  wire [3:0]  head_slot;
  wire [11:0] head_number;
  wire        head_rail;
  wire        head_first;
  wire [5:0]  head_profile;
  wire [9:0]  head_gain;

  lane_window_queue u_queue (
    .clk          (clk),
    .take_clock   (take_clock),
    .rst          (rst),
    .scan_en      (scan_en),
    .win_open     (win_open),
    .win_number   (win_number),
    .win_rail     (win_rail),
    .win_first    (win_first),
    .win_side     (win_side),
    .side_profile (side_profile),
    .side_gain    (side_gain),
    .win_done     (win_done),
    .take         (take),
    .fetched      (fetched),
    .head_known   (head_known),
    .head_done    (head_done),
    .head_slot    (head_slot),
    .head_number  (head_number),
    .head_rail    (head_rail),
    .head_first   (head_first),
    .head_profile (head_profile),
    .head_gain    (head_gain),
    .pending_mask (pending_mask)
  );

  // Next-window register
  wire        next_ready;
  wire [83:0] next_taps;
  wire [97:0] next_triples;
  wire [15:0] next_radius;
  wire [7:0]  next_scale;

  lane_next_window u_next (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_known   (head_known),
    .head_profile (head_profile),
    .head_gain    (head_gain),
    .head_rail    (head_rail),
    .take         (take),
    .tap_req      (tap_req),
    .tap_index    (tap_index),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .fetched      (fetched),
    .ready        (next_ready),
    .taps         (next_taps),
    .triples      (next_triples),
    .radius       (next_radius),
    .scale        (next_scale)
  );

  // Enter the head window into the slot in stage 7 when its samples, its
  // taps and a final-state register are all there
  wire       slot_free;
  wire       release_valid;
  reg  [3:0] pool_used;
  reg  [3:0] pool_next;

  assign take = slot_free & head_done & next_ready & (pool_used != 4'd9);

  wire pool_clock;

  clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (rst | take | release_valid),
    .test_enable (scan_en),
    .gated_clk   (pool_clock)
  );

  always @(posedge pool_clock) begin
    if (rst) begin
      pool_used <= 4'd0;
    end
    else begin
      pool_used <= pool_used + {3'd0, take} - {3'd0, release_valid};
    end
  end

  // Share the take gate with the queue's head pointer
  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (take_clock)
  );

  always @(posedge take_clock) begin
    if (rst) begin
      pool_next <= 4'd0;
    end
    else begin
      pool_next <= (pool_next == 4'd8) ? 4'd0 : pool_next + 4'd1;
    end
  end

  // Tap slot registers
  wire [71:0] post_taps;
  wire [83:0] post_triples;
  wire [11:0] main_tap;
  wire [13:0] main_triple;
  wire [15:0] slot_radius;

  lane_tap_slots u_slots (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (take),
    .taps         (next_taps),
    .triples      (next_triples),
    .radius       (next_radius),
    .post_taps    (post_taps),
    .post_triples (post_triples),
    .main_tap     (main_tap),
    .main_triple  (main_triple),
    .slot_radius  (slot_radius)
  );

  // Window buffer, two samples a write
  wire [63:0] sample_word;
  wire        buffer_read_enable;
  wire [5:0]  buffer_read_address;

  ram_2p_64x64 u_window_buffer (
    .clk           (clk),
    .write_enable  (wr_valid),
    .write_address ({wr_slot, wr_pos[4:3]}),
    .write_data    ({4{wr_data}}),
    .write_mask    ({48'd0, 16'hFFFF} << {wr_pos[2:1], 4'd0}),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (sample_word)
  );

  // Search loop
  wire        finish_valid;
  wire [3:0]  finish_pool;
  wire [3:1]  finish_survivors;
  wire [15:0] finish_metric_1;
  wire [15:0] finish_metric_2;
  wire [15:0] finish_metric_3;
  wire        survivor_write_enable;
  wire [6:0]  survivor_write_address;
  wire [63:0] survivor_write_data;
  wire [63:0] survivor_write_mask;

  search_loop u_loop (
    .clk                    (clk),
    .rst                    (rst),
    .post_taps              (post_taps),
    .post_triples           (post_triples),
    .main_tap               (main_tap),
    .main_triple            (main_triple),
    .radius                 (slot_radius),
    .sample_word            (sample_word),
    .buffer_read_enable     (buffer_read_enable),
    .buffer_read_address    (buffer_read_address),
    .buffer_release         (slot_release),
    .slot_free              (slot_free),
    .enter                  (take),
    .enter_first            (head_first),
    .enter_pool             (pool_next),
    .enter_buffer           (head_slot),
    .finish_valid           (finish_valid),
    .finish_pool            (finish_pool),
    .finish_survivors       (finish_survivors),
    .finish_metric_1        (finish_metric_1),
    .finish_metric_2        (finish_metric_2),
    .finish_metric_3        (finish_metric_3),
    .survivor_write_enable  (survivor_write_enable),
    .survivor_write_address (survivor_write_address),
    .survivor_write_data    (survivor_write_data),
    .survivor_write_mask    (survivor_write_mask),
    .radius_event           (radius_event)
  );

  // Survivor memory. A window's region is the index of its final-state
  // register, so regions 9 to 15 are never used.
  wire        trace_read_enable;
  wire [6:0]  trace_read_address;
  wire [63:0] trace_read_data;

  ram_2p_128x64 u_survivor_memory (
    .clk           (clk),
    .write_enable  (survivor_write_enable),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .write_mask    (survivor_write_mask),
    .read_enable   (trace_read_enable),
    .read_address  (trace_read_address),
    .read_data     (trace_read_data)
  );

  // List and LLR stage
  llr_stage u_llr (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .open_valid       (take),
    .open_index       (pool_next),
    .open_tag         ({head_number, head_rail}),
    .open_scale       (next_scale),
    .finish_valid     (finish_valid),
    .finish_index     (finish_pool),
    .finish_survivors (finish_survivors),
    .finish_metric_1  (finish_metric_1),
    .finish_metric_2  (finish_metric_2),
    .finish_metric_3  (finish_metric_3),
    .read_enable      (trace_read_enable),
    .read_address     (trace_read_address),
    .read_data        (trace_read_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .release_valid    (release_valid)
  );

endmodule
