// Window distributor

module window_distributor #(
  parameter LANES = 3
) (
  input                   clk,
  input                   rst,
  input                   scan_en,
  input                   run,

  // sample port
  input                   in_valid,
  input  [47:0]           in_data,
  output reg              in_ready,

  // window buffer writes
  output reg [LANES-1:0]  wr_valid,
  output [4*LANES-1:0]    wr_slot,
  output [5*LANES-1:0]    wr_pos,
  output [16*LANES-1:0]   wr_data,

  // window control
  output reg [LANES-1:0]  win_open,
  output reg [11:0]       win_number,
  output reg [LANES-1:0]  win_rail,
  output reg              win_first,
  output reg [LANES-1:0]  win_side,
  output reg [5:0]        side_profile,
  output reg [9:0]        side_gain,
  output reg [LANES-1:0]  win_done,
  input  [LANES-1:0]      slot_release,

  // sidebands accepted but not yet in a lane
  output [1:0]            held_valid,
  output [11:0]           held_profile,

  // windows whose beat 0 has left the block
  input                   delivered_valid,
  input  [4:0]            delivered_number,
  input                   delivered_rail
);

  localparam       THREE_LANES = LANES == 3;
  localparam [2:0] LANE_COUNT = LANES[2:0];

  // Add modulo the lane count
  function [1:0] lane_add;
    input [1:0] lane;
    input [1:0] step;
    reg   [2:0] sum;
    begin
      sum = {1'b0, lane} + {1'b0, step};
      if (sum >= LANE_COUNT) begin
        sum = sum - LANE_COUNT;
      end
      lane_add = sum[1:0];
    end
  endfunction

  // Stream position of the next beat
  // phase counts the beats of a window period (0 to 11), and parity is the
  // low bit of the number of the window whose delivered samples the beat holds.
  wire accept = in_valid & in_ready;

  reg        first;
  reg [3:0]  phase;
  reg        parity;
  reg [11:0] open_number;
  reg [1:0]  open_lane;

  wire       opening = first | (phase == 4'd9);
  wire [1:0] open_lane_q = lane_add(open_lane, 2'd1);
  wire       open_accept = accept & opening;

  wire position_clock;
  wire number_clock;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always @(posedge position_clock) begin
    if (rst) begin
      first <= 1'b1;
      phase <= 4'd0;
      parity <= 1'b0;
    end
    else begin
      first <= 1'b0;
      if (phase == 4'd11) begin
        phase <= 4'd0;
        parity <= ~parity;
      end
      else begin
        phase <= phase + 4'd1;
      end
    end
  end

  clock_gate u_number_gate (
    .clk         (clk),
    .enable      (rst | open_accept),
    .test_enable (scan_en),
    .gated_clk   (number_clock)
  );

  always @(posedge number_clock) begin
    if (rst) begin
      open_number <= 12'd0;
      open_lane <= 2'd0;
    end
    else begin
      open_number <= open_number + 12'd1;
      open_lane <= lane_add(open_lane, 2'd2);
    end
  end

  // Count free buffer slots of each lane
  wire [LANES-1:0]   slot_free;
  wire [4*LANES-1:0] next_slot;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_slots
      localparam [1:0] LANE_ID = lane;

      wire opened = open_accept && (open_lane == LANE_ID || open_lane_q == LANE_ID);

      reg [4:0] free_count;
      reg [3:0] slot;
      wire      count_clock;
      wire      slot_clock;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | opened | slot_release[lane]),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
      );

      always @(posedge count_clock) begin
        if (rst) begin
          free_count <= 5'd16;
        end
        else begin
          free_count <= free_count - {4'd0, opened} + {4'd0, slot_release[lane]};
        end
      end

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (rst | opened),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        if (rst) begin
          slot <= 4'd0;
        end
        else begin
          slot <= slot + 4'd1;
        end
      end

      assign slot_free[lane] = free_count != 5'd0;
      assign next_slot[4*lane +: 4] = slot;
    end
  endgenerate

  wire [3:0] open_slot_i = next_slot[4*open_lane +: 4];
  wire [3:0] open_slot_q = next_slot[4*open_lane_q +: 4];

  // Keep lane and slot of the open windows, {I lane, I slot, Q lane, Q slot}
  // by window parity
  wire [11:0] held_even;
  wire [11:0] held_odd;

  genvar window;
  generate
    for (window = 0; window < 2; window = window + 1) begin : g_held
      localparam PARITY = window;

      reg [11:0] held;
      wire       held_clock;

      clock_gate u_held_gate (
        .clk         (clk),
        .enable      (open_accept && open_number[0] == PARITY[0]),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
      );

      always @(posedge held_clock) begin
        held <= {open_lane, open_slot_i, open_lane_q, open_slot_q};
      end

      if (PARITY == 0) begin : g_even
        assign held_even = held;
      end
      else begin : g_odd
        assign held_odd = held;
      end
    end
  endgenerate

  // Find the windows that the beat writes
  // Every beat carries samples of its current window. Beats in phases 9 to
  // 11 also carry the head of the next window, and a beat in phase 0 the tail
  // of the previous one, except for the first beat after a reset.
  wire [11:0] held_current = parity ? held_odd : held_even;
  wire [11:0] held_adjacent = parity ? held_even : held_odd;

  wire [1:0] current_lane_i = first ? open_lane : held_current[11:10];
  wire [3:0] current_slot_i = first ? open_slot_i : held_current[9:6];
  wire [1:0] current_lane_q = first ? open_lane_q : held_current[5:4];
  wire [3:0] current_slot_q = first ? open_slot_q : held_current[3:0];
  wire [1:0] adjacent_lane_i = opening ? open_lane : held_adjacent[11:10];
  wire [3:0] adjacent_slot_i = opening ? open_slot_i : held_adjacent[9:6];
  wire [1:0] adjacent_lane_q = opening ? open_lane_q : held_adjacent[5:4];
  wire [3:0] adjacent_slot_q = opening ? open_slot_q : held_adjacent[3:0];

  // A beat that writes two windows of one lane takes two cycles
  wire adjacent_valid = phase >= 4'd9 || (phase == 4'd0 && !first);
  wire two_cycles = THREE_LANES && adjacent_valid && (current_lane_q == adjacent_lane_i || adjacent_lane_q == current_lane_i);

  // Track the oldest window with an undelivered beat
  // The next window is never more than 32 numbers ahead of the oldest, so
  // six bits of the numbers are enough for the distance.
  reg [1:0] outstanding [0:31];
  reg [5:0] oldest;

  wire       oldest_clear = outstanding[oldest[4:0]] == 2'b00 && oldest != open_number[5:0];
  wire [5:0] distance = open_number[5:0] - oldest;
  wire       bound_ok = distance <= 6'd31;

  integer entry;
  wire    oldest_clock;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (rst | oldest_clear),
    .test_enable (scan_en),
    .gated_clk   (oldest_clock)
  );

  always @(posedge oldest_clock) begin
    if (rst) begin
      oldest <= 6'd0;
    end
    else begin
      oldest <= oldest + 6'd1;
    end
  end

  // Mark the windows with undelivered beats
  always @(posedge clk) begin
    if (rst) begin
      for (entry = 0; entry < 32; entry = entry + 1) begin
        outstanding[entry] <= 2'b00;
      end
    end
    else begin
      if (open_accept) begin
        outstanding[open_number[4:0]] <= 2'b11;
      end
      if (delivered_valid) begin
        outstanding[delivered_number][delivered_rail] <= 1'b0;
      end
    end
  end

  // Decide whether the beat after this edge can be taken
  // in_ready leaves a register, so it is computed for the beat that will be
  // next: the one after this beat when it is taken now, else this one.
  wire next_opening = accept ? phase == 4'd8 : opening;
  wire next_allowed = ~next_opening | (slot_free[open_lane] & slot_free[open_lane_q] & bound_ok);

  always @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= run & next_allowed & ~(accept & two_cycles);
    end
  end

  // Hold the accepted beat and its targets
  reg        stage_valid;
  reg        stage_late;
  reg [15:0] stage_data_i;
  reg [15:0] stage_data_q;
  reg [5:0]  stage_profile;
  reg [9:0]  stage_gain;
  reg        stage_first;
  reg [3:0]  stage_phase;
  reg [11:0] stage_number;
  reg [1:0]  stage_current_lane_i;
  reg [3:0]  stage_current_slot_i;
  reg [1:0]  stage_current_lane_q;
  reg [3:0]  stage_current_slot_q;
  reg [1:0]  stage_adjacent_lane_i;
  reg [3:0]  stage_adjacent_slot_i;
  reg [1:0]  stage_adjacent_lane_q;
  reg [3:0]  stage_adjacent_slot_q;

  wire stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_data_i <= {in_data[31:24], in_data[15:8]};
    stage_data_q <= {in_data[23:16], in_data[7:0]};
    stage_profile <= in_data[37:32];
    stage_gain <= in_data[47:38];
    stage_first <= first;
    stage_phase <= phase;
    stage_number <= open_number;
    stage_current_lane_i <= current_lane_i;
    stage_current_slot_i <= current_slot_i;
    stage_current_lane_q <= current_lane_q;
    stage_current_slot_q <= current_slot_q;
    stage_adjacent_lane_i <= adjacent_lane_i;
    stage_adjacent_slot_i <= adjacent_slot_i;
    stage_adjacent_lane_q <= adjacent_lane_q;
    stage_adjacent_slot_q <= adjacent_slot_q;
  end

  // Decode the stage
  wire       stage_open = stage_first | (stage_phase == 4'd9);
  wire       stage_side = stage_phase == 4'd0;
  wire       stage_done = stage_side & ~stage_first;
  wire       stage_adjacent = stage_phase >= 4'd9 || stage_done;
  wire [4:0] current_pos = {stage_phase, 1'b0} + 5'd6;
  wire [4:0] adjacent_pos = stage_side ? 5'd30 : {stage_phase - 4'd9, 1'b0};

  // Send a Q write one cycle late when it shares its lane with an I write
  wire late_current_q = THREE_LANES && stage_adjacent && stage_current_lane_q == stage_adjacent_lane_i;
  wire late_adjacent_q = THREE_LANES && stage_adjacent && stage_adjacent_lane_q == stage_current_lane_i;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_late <= 1'b0;
    end
    else begin
      stage_valid <= accept;
      stage_late <= stage_valid & (late_current_q | late_adjacent_q);
    end
  end

  wire send_current_i = stage_valid;
  wire send_adjacent_i = stage_valid & stage_adjacent;
  wire send_current_q = late_current_q ? stage_late : stage_valid;
  wire send_adjacent_q = stage_adjacent & (late_adjacent_q ? stage_late : stage_valid);

  // Lanes of the windows that open with this beat
  wire [1:0] open_target_i = stage_first ? stage_current_lane_i : stage_adjacent_lane_i;
  wire [1:0] open_target_q = stage_first ? stage_current_lane_q : stage_adjacent_lane_q;

  // Drive each lane's writes and window strobes
  genvar target;
  generate
    for (target = 0; target < LANES; target = target + 1) begin : g_lane
      localparam [1:0] LANE_ID = target;

      wire hit_current_i = send_current_i && stage_current_lane_i == LANE_ID;
      wire hit_adjacent_i = send_adjacent_i && stage_adjacent_lane_i == LANE_ID;
      wire hit_current_q = send_current_q && stage_current_lane_q == LANE_ID;
      wire hit_adjacent_q = send_adjacent_q && stage_adjacent_lane_q == LANE_ID;
      wire hit_i = hit_current_i | hit_adjacent_i;
      wire hit_q = hit_current_q | hit_adjacent_q;
      wire hit_current = hit_current_i | hit_current_q;
      wire hit_adjacent = hit_adjacent_i | hit_adjacent_q;

      always @(posedge clk) begin
        if (rst) begin
          wr_valid[target] <= 1'b0;
          win_open[target] <= 1'b0;
          win_rail[target] <= 1'b0;
          win_side[target] <= 1'b0;
          win_done[target] <= 1'b0;
        end
        else begin
          wr_valid[target] <= hit_i | hit_q;
          win_open[target] <= stage_valid && stage_open && (open_target_i == LANE_ID || open_target_q == LANE_ID);
          win_rail[target] <= stage_valid && stage_open && open_target_q == LANE_ID;
          win_side[target] <= stage_valid && stage_side && (stage_current_lane_i == LANE_ID || stage_current_lane_q == LANE_ID);
          win_done[target] <= stage_valid && stage_done && (stage_adjacent_lane_i == LANE_ID || stage_adjacent_lane_q == LANE_ID);
        end
      end

      reg [3:0]  slot;
      reg [4:0]  pos;
      reg [15:0] data;
      wire       write_clock;

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (hit_i | hit_q),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
      );

      always @(posedge write_clock) begin
        slot <= ({4{hit_current_i}} & stage_current_slot_i) | ({4{hit_adjacent_i}} & stage_adjacent_slot_i) | ({4{hit_current_q}} & stage_current_slot_q) | ({4{hit_adjacent_q}} & stage_adjacent_slot_q);
        pos <= ({5{hit_current}} & current_pos) | ({5{hit_adjacent}} & adjacent_pos);
        data <= ({16{hit_i}} & stage_data_i) | ({16{hit_q}} & stage_data_q);
      end

      assign wr_slot[4*target +: 4] = slot;
      assign wr_pos[5*target +: 5] = pos;
      assign wr_data[16*target +: 16] = data;
    end
  endgenerate

  // Share the window number and sideband among the lanes
  wire open_clock;
  wire side_clock;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (stage_valid & stage_open),
    .test_enable (scan_en),
    .gated_clk   (open_clock)
  );

  always @(posedge open_clock) begin
    win_number <= stage_number;
    win_first <= stage_first;
  end

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (stage_valid & stage_side),
    .test_enable (scan_en),
    .gated_clk   (side_clock)
  );

  always @(posedge side_clock) begin
    side_profile <= stage_profile;
    side_gain <= stage_gain;
  end

  // Report sidebands that no lane holds yet
  // A profile write must wait for these as well as for the lanes' pending
  // masks, or a window accepted just before the write could miss the hold.
  assign held_valid = {|win_side, stage_valid & stage_side};
  assign held_profile = {side_profile, stage_profile};

endmodule
