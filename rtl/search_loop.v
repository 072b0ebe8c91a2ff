// Search loop

module search_loop (
  input             clk,
  input             rst,

  // taps of the slots in stages 8, 1 and 4
  input  [71:0]     post_taps,
  input  [83:0]     post_triples,
  input  [11:0]     main_tap,
  input  [13:0]     main_triple,
  input  [15:0]     radius,

  // window buffer
  input  [63:0]     sample_word,
  output            buffer_read_enable,
  output [5:0]      buffer_read_address,
  output reg        buffer_release,

  // window entry into the slot in stage 7
  output            slot_free,
  input             enter,
  input             enter_first,
  input  [3:0]      enter_pool,
  input  [3:0]      enter_buffer,

  // final survivors after level 31
  output            finish_valid,
  output [3:0]      finish_pool,
  output [3:1]      finish_survivors,
  output [15:0]     finish_metric_1,
  output [15:0]     finish_metric_2,
  output [15:0]     finish_metric_3,

  // survivor memory
  output            survivor_write_enable,
  output [6:0]      survivor_write_address,
  output [63:0]     survivor_write_data,
  output [63:0]     survivor_write_mask,

  output            radius_event
);

  // Loop registers. Each stage carries the window state: level, history
  // depth, final-state register (pool), buffer slot, and for survivors 1 to
  // 3 a valid bit and a metric renormalized to survivor 0. Stage 8 holds
  // the residuals of the next level in carry-save form, so stages 8 to 4
  // drop the oldest history symbol.
  reg        loop_s1_active;
  reg [4:0]  loop_s1_level;
  reg [2:0]  loop_s1_depth;
  reg [3:0]  loop_s1_pool;
  reg [3:0]  loop_s1_buffer;
  reg [3:1]  loop_s1_valid;
  reg [15:0] loop_s1_metric_1;
  reg [15:0] loop_s1_metric_2;
  reg [15:0] loop_s1_metric_3;
  reg [9:0]  loop_s1_history_0;
  reg [9:0]  loop_s1_history_1;
  reg [9:0]  loop_s1_history_2;
  reg [9:0]  loop_s1_history_3;
  reg [16:0] loop_s1_residual_0;
  reg [16:0] loop_s1_residual_1;
  reg [16:0] loop_s1_residual_2;
  reg [16:0] loop_s1_residual_3;
  reg [11:0] loop_s1_main_tap;
  reg [13:0] loop_s1_main_triple;

  reg        loop_s2_active;
  reg [4:0]  loop_s2_level;
  reg [2:0]  loop_s2_depth;
  reg [3:0]  loop_s2_pool;
  reg [3:0]  loop_s2_buffer;
  reg [3:1]  loop_s2_valid;
  reg [15:0] loop_s2_metric_1;
  reg [15:0] loop_s2_metric_2;
  reg [15:0] loop_s2_metric_3;
  reg [9:0]  loop_s2_history_0;
  reg [9:0]  loop_s2_history_1;
  reg [9:0]  loop_s2_history_2;
  reg [9:0]  loop_s2_history_3;
  reg [8:0]  loop_s2_distance_0;
  reg [8:0]  loop_s2_distance_1;
  reg [8:0]  loop_s2_distance_2;
  reg [8:0]  loop_s2_distance_3;
  reg [8:0]  loop_s2_distance_4;
  reg [8:0]  loop_s2_distance_5;
  reg [8:0]  loop_s2_distance_6;
  reg [8:0]  loop_s2_distance_7;
  reg [15:0] loop_s2_symbol;

  reg        loop_s3_active;
  reg [4:0]  loop_s3_level;
  reg [2:0]  loop_s3_depth;
  reg [3:0]  loop_s3_pool;
  reg [3:0]  loop_s3_buffer;
  reg [3:1]  loop_s3_valid;
  reg [9:0]  loop_s3_history_0;
  reg [9:0]  loop_s3_history_1;
  reg [9:0]  loop_s3_history_2;
  reg [9:0]  loop_s3_history_3;
  reg [15:0] loop_s3_candidate_0;
  reg [15:0] loop_s3_candidate_1;
  reg [15:0] loop_s3_candidate_2;
  reg [15:0] loop_s3_candidate_3;
  reg [15:0] loop_s3_candidate_4;
  reg [15:0] loop_s3_candidate_5;
  reg [15:0] loop_s3_candidate_6;
  reg [15:0] loop_s3_candidate_7;
  reg [15:0] loop_s3_symbol;

  reg        loop_s4_active;
  reg [4:0]  loop_s4_level;
  reg [2:0]  loop_s4_depth;
  reg [3:0]  loop_s4_pool;
  reg [3:0]  loop_s4_buffer;
  reg [9:0]  loop_s4_history_0;
  reg [9:0]  loop_s4_history_1;
  reg [9:0]  loop_s4_history_2;
  reg [9:0]  loop_s4_history_3;
  reg [15:0] loop_s4_candidate_0;
  reg [15:0] loop_s4_candidate_1;
  reg [15:0] loop_s4_candidate_2;
  reg [15:0] loop_s4_candidate_3;
  reg [15:0] loop_s4_candidate_4;
  reg [15:0] loop_s4_candidate_5;
  reg [15:0] loop_s4_candidate_6;
  reg [15:0] loop_s4_candidate_7;
  reg [15:0] loop_s4_symbol;
  reg [7:0]  loop_s4_select_0;
  reg [7:0]  loop_s4_select_1;
  reg [7:0]  loop_s4_select_2;
  reg [7:0]  loop_s4_select_3;
  reg [15:0] loop_s4_radius;

  reg        loop_s5_active;
  reg [4:0]  loop_s5_level;
  reg [2:0]  loop_s5_depth;
  reg [3:0]  loop_s5_pool;
  reg [3:0]  loop_s5_buffer;
  reg [3:1]  loop_s5_valid;
  reg [15:0] loop_s5_metric_1;
  reg [15:0] loop_s5_metric_2;
  reg [15:0] loop_s5_metric_3;
  reg [11:0] loop_s5_history_0;
  reg [11:0] loop_s5_history_1;
  reg [11:0] loop_s5_history_2;
  reg [11:0] loop_s5_history_3;
  reg [15:0] loop_s5_field;
  reg        loop_s5_outside;

  reg        loop_s6_active;
  reg [4:0]  loop_s6_level;
  reg [2:0]  loop_s6_depth;
  reg [3:0]  loop_s6_pool;
  reg [3:0]  loop_s6_buffer;
  reg [3:1]  loop_s6_valid;
  reg [15:0] loop_s6_metric_1;
  reg [15:0] loop_s6_metric_2;
  reg [15:0] loop_s6_metric_3;
  reg [11:0] loop_s6_history_0;
  reg [11:0] loop_s6_history_1;
  reg [11:0] loop_s6_history_2;
  reg [11:0] loop_s6_history_3;

  reg        loop_s7_active;
  reg [4:0]  loop_s7_level;
  reg [2:0]  loop_s7_depth;
  reg [3:0]  loop_s7_pool;
  reg [3:0]  loop_s7_buffer;
  reg [3:1]  loop_s7_valid;
  reg [15:0] loop_s7_metric_1;
  reg [15:0] loop_s7_metric_2;
  reg [15:0] loop_s7_metric_3;
  reg [11:0] loop_s7_history_0;
  reg [11:0] loop_s7_history_1;
  reg [11:0] loop_s7_history_2;
  reg [11:0] loop_s7_history_3;
  reg        loop_s7_fresh;

  reg        loop_s8_active;
  reg [4:0]  loop_s8_level;
  reg [2:0]  loop_s8_depth;
  reg [3:0]  loop_s8_pool;
  reg [3:0]  loop_s8_buffer;
  reg [3:1]  loop_s8_valid;
  reg [15:0] loop_s8_metric_1;
  reg [15:0] loop_s8_metric_2;
  reg [15:0] loop_s8_metric_3;
  reg [9:0]  loop_s8_history_0;
  reg [9:0]  loop_s8_history_1;
  reg [9:0]  loop_s8_history_2;
  reg [9:0]  loop_s8_history_3;
  reg [16:0] loop_s8_sum_0;
  reg [16:0] loop_s8_sum_1;
  reg [16:0] loop_s8_sum_2;
  reg [16:0] loop_s8_sum_3;
  reg [16:0] loop_s8_carry_0;
  reg [16:0] loop_s8_carry_1;
  reg [16:0] loop_s8_carry_2;
  reg [16:0] loop_s8_carry_3;

  // Only the active bits are reset, every other field follows them
  always @(posedge clk) begin
    if (rst) begin
      loop_s1_active <= 1'b0;
      loop_s2_active <= 1'b0;
      loop_s3_active <= 1'b0;
      loop_s4_active <= 1'b0;
      loop_s5_active <= 1'b0;
      loop_s6_active <= 1'b0;
      loop_s8_active <= 1'b0;
    end
    else begin
      loop_s1_active <= loop_s8_active;
      loop_s2_active <= loop_s1_active;
      loop_s3_active <= loop_s2_active;
      loop_s4_active <= loop_s3_active;
      loop_s5_active <= loop_s4_active;
      loop_s6_active <= loop_s5_active;
      loop_s8_active <= loop_s7_active;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 1: residuals, and the main cursor for stage 2
  // ---------------------------------------------------------------------

  wire [16:0] residual_0 = loop_s8_sum_0 + loop_s8_carry_0;
  wire [16:0] residual_1 = loop_s8_sum_1 + loop_s8_carry_1;
  wire [16:0] residual_2 = loop_s8_sum_2 + loop_s8_carry_2;
  wire [16:0] residual_3 = loop_s8_sum_3 + loop_s8_carry_3;

  always @(posedge clk) begin
    loop_s1_level <= loop_s8_level;
    loop_s1_depth <= loop_s8_depth;
    loop_s1_pool <= loop_s8_pool;
    loop_s1_buffer <= loop_s8_buffer;
    loop_s1_valid <= loop_s8_valid;
    loop_s1_metric_1 <= loop_s8_metric_1;
    loop_s1_metric_2 <= loop_s8_metric_2;
    loop_s1_metric_3 <= loop_s8_metric_3;
    loop_s1_history_0 <= loop_s8_history_0;
    loop_s1_history_1 <= loop_s8_history_1;
    loop_s1_history_2 <= loop_s8_history_2;
    loop_s1_history_3 <= loop_s8_history_3;
    loop_s1_residual_0 <= residual_0;
    loop_s1_residual_1 <= residual_1;
    loop_s1_residual_2 <= residual_2;
    loop_s1_residual_3 <= residual_3;
    loop_s1_main_tap <= main_tap;
    loop_s1_main_triple <= main_triple;
  end

  // ---------------------------------------------------------------------
  // Stage 2: children and their clamped distances
  // ---------------------------------------------------------------------

  wire [15:0] symbol;
  wire [8:0]  distance_0;
  wire [8:0]  distance_1;
  wire [8:0]  distance_2;
  wire [8:0]  distance_3;
  wire [8:0]  distance_4;
  wire [8:0]  distance_5;
  wire [8:0]  distance_6;
  wire [8:0]  distance_7;

  search_slicer u_slicer_0 (
    .residual      (loop_s1_residual_0),
    .main_tap      (loop_s1_main_tap),
    .main_triple   (loop_s1_main_triple),
    .near_symbol   (symbol[1:0]),
    .next_symbol   (symbol[3:2]),
    .near_distance (distance_0),
    .next_distance (distance_1)
  );

  search_slicer u_slicer_1 (
    .residual      (loop_s1_residual_1),
    .main_tap      (loop_s1_main_tap),
    .main_triple   (loop_s1_main_triple),
    .near_symbol   (symbol[5:4]),
    .next_symbol   (symbol[7:6]),
    .near_distance (distance_2),
    .next_distance (distance_3)
  );

  search_slicer u_slicer_2 (
    .residual      (loop_s1_residual_2),
    .main_tap      (loop_s1_main_tap),
    .main_triple   (loop_s1_main_triple),
    .near_symbol   (symbol[9:8]),
    .next_symbol   (symbol[11:10]),
    .near_distance (distance_4),
    .next_distance (distance_5)
  );

  search_slicer u_slicer_3 (
    .residual      (loop_s1_residual_3),
    .main_tap      (loop_s1_main_tap),
    .main_triple   (loop_s1_main_triple),
    .near_symbol   (symbol[13:12]),
    .next_symbol   (symbol[15:14]),
    .near_distance (distance_6),
    .next_distance (distance_7)
  );

  always @(posedge clk) begin
    loop_s2_level <= loop_s1_level;
    loop_s2_depth <= loop_s1_depth;
    loop_s2_pool <= loop_s1_pool;
    loop_s2_buffer <= loop_s1_buffer;
    loop_s2_valid <= loop_s1_valid;
    loop_s2_metric_1 <= loop_s1_metric_1;
    loop_s2_metric_2 <= loop_s1_metric_2;
    loop_s2_metric_3 <= loop_s1_metric_3;
    loop_s2_history_0 <= loop_s1_history_0;
    loop_s2_history_1 <= loop_s1_history_1;
    loop_s2_history_2 <= loop_s1_history_2;
    loop_s2_history_3 <= loop_s1_history_3;
    loop_s2_distance_0 <= distance_0;
    loop_s2_distance_1 <= distance_1;
    loop_s2_distance_2 <= distance_2;
    loop_s2_distance_3 <= distance_3;
    loop_s2_distance_4 <= distance_4;
    loop_s2_distance_5 <= distance_5;
    loop_s2_distance_6 <= distance_6;
    loop_s2_distance_7 <= distance_7;
    loop_s2_symbol <= symbol;
  end

  // ---------------------------------------------------------------------
  // Stage 3: candidate metrics
  // ---------------------------------------------------------------------

  wire [15:0] candidate_0;
  wire [15:0] candidate_1;
  wire [15:0] candidate_2;
  wire [15:0] candidate_3;
  wire [15:0] candidate_4;
  wire [15:0] candidate_5;
  wire [15:0] candidate_6;
  wire [15:0] candidate_7;

  // Survivor 0 has metric zero after renormalization
  search_branch u_branch_0 (
    .distance      (loop_s2_distance_0),
    .parent_metric (16'd0),
    .metric        (candidate_0)
  );

  search_branch u_branch_1 (
    .distance      (loop_s2_distance_1),
    .parent_metric (16'd0),
    .metric        (candidate_1)
  );

  search_branch u_branch_2 (
    .distance      (loop_s2_distance_2),
    .parent_metric (loop_s2_metric_1),
    .metric        (candidate_2)
  );

  search_branch u_branch_3 (
    .distance      (loop_s2_distance_3),
    .parent_metric (loop_s2_metric_1),
    .metric        (candidate_3)
  );

  search_branch u_branch_4 (
    .distance      (loop_s2_distance_4),
    .parent_metric (loop_s2_metric_2),
    .metric        (candidate_4)
  );

  search_branch u_branch_5 (
    .distance      (loop_s2_distance_5),
    .parent_metric (loop_s2_metric_2),
    .metric        (candidate_5)
  );

  search_branch u_branch_6 (
    .distance      (loop_s2_distance_6),
    .parent_metric (loop_s2_metric_3),
    .metric        (candidate_6)
  );

  search_branch u_branch_7 (
    .distance      (loop_s2_distance_7),
    .parent_metric (loop_s2_metric_3),
    .metric        (candidate_7)
  );

  always @(posedge clk) begin
    loop_s3_level <= loop_s2_level;
    loop_s3_depth <= loop_s2_depth;
    loop_s3_pool <= loop_s2_pool;
    loop_s3_buffer <= loop_s2_buffer;
    loop_s3_valid <= loop_s2_valid;
    loop_s3_history_0 <= loop_s2_history_0;
    loop_s3_history_1 <= loop_s2_history_1;
    loop_s3_history_2 <= loop_s2_history_2;
    loop_s3_history_3 <= loop_s2_history_3;
    loop_s3_candidate_0 <= candidate_0;
    loop_s3_candidate_1 <= candidate_1;
    loop_s3_candidate_2 <= candidate_2;
    loop_s3_candidate_3 <= candidate_3;
    loop_s3_candidate_4 <= candidate_4;
    loop_s3_candidate_5 <= candidate_5;
    loop_s3_candidate_6 <= candidate_6;
    loop_s3_candidate_7 <= candidate_7;
    loop_s3_symbol <= loop_s2_symbol;
  end

  // ---------------------------------------------------------------------
  // Stage 4: ranks, and the radius for stage 5
  // ---------------------------------------------------------------------

  wire [31:0] select;

  search_rank u_rank (
    .metrics ({loop_s3_candidate_7, loop_s3_candidate_6, loop_s3_candidate_5, loop_s3_candidate_4, loop_s3_candidate_3, loop_s3_candidate_2, loop_s3_candidate_1, loop_s3_candidate_0}),
    .parents ({loop_s3_valid, 1'b1}),
    .select  (select)
  );

  always @(posedge clk) begin
    loop_s4_level <= loop_s3_level;
    loop_s4_depth <= loop_s3_depth;
    loop_s4_pool <= loop_s3_pool;
    loop_s4_buffer <= loop_s3_buffer;
    loop_s4_history_0 <= loop_s3_history_0;
    loop_s4_history_1 <= loop_s3_history_1;
    loop_s4_history_2 <= loop_s3_history_2;
    loop_s4_history_3 <= loop_s3_history_3;
    loop_s4_candidate_0 <= loop_s3_candidate_0;
    loop_s4_candidate_1 <= loop_s3_candidate_1;
    loop_s4_candidate_2 <= loop_s3_candidate_2;
    loop_s4_candidate_3 <= loop_s3_candidate_3;
    loop_s4_candidate_4 <= loop_s3_candidate_4;
    loop_s4_candidate_5 <= loop_s3_candidate_5;
    loop_s4_candidate_6 <= loop_s3_candidate_6;
    loop_s4_candidate_7 <= loop_s3_candidate_7;
    loop_s4_symbol <= loop_s3_symbol;
    loop_s4_select_0 <= select[7:0];
    loop_s4_select_1 <= select[15:8];
    loop_s4_select_2 <= select[23:16];
    loop_s4_select_3 <= select[31:24];
    loop_s4_radius <= radius;
  end

  // ---------------------------------------------------------------------
  // Stage 5: new survivors, pruned and renormalized
  // ---------------------------------------------------------------------

  wire [3:1]   new_valid;
  wire [15:0]  new_metric_1;
  wire [15:0]  new_metric_2;
  wire [15:0]  new_metric_3;
  wire [47:0]  new_histories;
  wire [15:0]  field;
  wire         outside;

  search_select u_select (
    .select        ({loop_s4_select_3, loop_s4_select_2, loop_s4_select_1, loop_s4_select_0}),
    .metrics       ({loop_s4_candidate_7, loop_s4_candidate_6, loop_s4_candidate_5, loop_s4_candidate_4, loop_s4_candidate_3, loop_s4_candidate_2, loop_s4_candidate_1, loop_s4_candidate_0}),
    .symbols       (loop_s4_symbol),
    .histories     ({loop_s4_history_3, loop_s4_history_2, loop_s4_history_1, loop_s4_history_0}),
    .radius        (loop_s4_radius),
    .valid         (new_valid),
    .metric_1      (new_metric_1),
    .metric_2      (new_metric_2),
    .metric_3      (new_metric_3),
    .new_histories (new_histories),
    .field         (field),
    .outside       (outside)
  );

  always @(posedge clk) begin
    loop_s5_level <= loop_s4_level;
    loop_s5_depth <= loop_s4_depth;
    loop_s5_pool <= loop_s4_pool;
    loop_s5_buffer <= loop_s4_buffer;
    loop_s5_valid <= new_valid;
    loop_s5_metric_1 <= new_metric_1;
    loop_s5_metric_2 <= new_metric_2;
    loop_s5_metric_3 <= new_metric_3;
    loop_s5_history_0 <= new_histories[11:0];
    loop_s5_history_1 <= new_histories[23:12];
    loop_s5_history_2 <= new_histories[35:24];
    loop_s5_history_3 <= new_histories[47:36];
    loop_s5_field <= field;
  end

  always @(posedge clk) begin
    if (rst) begin
      loop_s5_outside <= 1'b0;
    end
    else begin
      loop_s5_outside <= loop_s4_active & outside;
    end
  end

  assign radius_event = loop_s5_outside;

  // Write the level's back-pointers and symbols
  assign survivor_write_enable = loop_s5_active;
  assign survivor_write_address = {loop_s5_pool, loop_s5_level[4:2]};
  assign survivor_write_data = {4{loop_s5_field}};
  assign survivor_write_mask = {48'd0, 16'hFFFF} << {loop_s5_level[1:0], 4'd0};

  // ---------------------------------------------------------------------
  // Stage 6: carry the state
  // ---------------------------------------------------------------------

  always @(posedge clk) begin
    loop_s6_level <= loop_s5_level;
    loop_s6_depth <= loop_s5_depth;
    loop_s6_pool <= loop_s5_pool;
    loop_s6_buffer <= loop_s5_buffer;
    loop_s6_valid <= loop_s5_valid;
    loop_s6_metric_1 <= loop_s5_metric_1;
    loop_s6_metric_2 <= loop_s5_metric_2;
    loop_s6_metric_3 <= loop_s5_metric_3;
    loop_s6_history_0 <= loop_s5_history_0;
    loop_s6_history_1 <= loop_s5_history_1;
    loop_s6_history_2 <= loop_s5_history_2;
    loop_s6_history_3 <= loop_s5_history_3;
  end

  // ---------------------------------------------------------------------
  // Stage 7: keep the window, or end it and take a new one
  // ---------------------------------------------------------------------

  wire       finishing = loop_s6_active & (loop_s6_level == 5'd31);
  wire       continuing = loop_s6_active & ~finishing;
  wire [1:0] read_word = (loop_s6_level[2:0] == 3'd7) ? loop_s6_level[4:3] + 2'd1 : loop_s6_level[4:3];

  assign slot_free = ~continuing;

  // Read the sample word of the next level, which stage 8 adds in
  assign buffer_read_enable = continuing | enter;
  assign buffer_read_address = enter ? {enter_buffer, 2'b00} : {loop_s6_buffer, read_word};

  always @(posedge clk) begin
    if (rst) begin
      loop_s7_active <= 1'b0;
      buffer_release <= 1'b0;
    end
    else begin
      loop_s7_active <= continuing | enter;
      buffer_release <= continuing & (loop_s6_level == 5'd30);
    end
  end

  // A new window holds survivor 0 alone and the level before its first,
  // level 5 for window 0 and level 31 for the others
  wire [4:0] level_before = enter_first ? 5'd5 : 5'd31;

  always @(posedge clk) begin
    loop_s7_fresh <= enter;
    loop_s7_level <= enter ? level_before : loop_s6_level;
    loop_s7_depth <= loop_s6_depth;
    loop_s7_pool <= enter ? enter_pool : loop_s6_pool;
    loop_s7_buffer <= enter ? enter_buffer : loop_s6_buffer;
    loop_s7_valid <= enter ? 3'b000 : loop_s6_valid;
    loop_s7_metric_1 <= loop_s6_metric_1;
    loop_s7_metric_2 <= loop_s6_metric_2;
    loop_s7_metric_3 <= loop_s6_metric_3;
    loop_s7_history_0 <= loop_s6_history_0;
    loop_s7_history_1 <= loop_s6_history_1;
    loop_s7_history_2 <= loop_s6_history_2;
    loop_s7_history_3 <= loop_s6_history_3;
  end

  // ---------------------------------------------------------------------
  // Stage 8: next level, its interference and its sample
  // ---------------------------------------------------------------------

  wire [4:0]  next_level = loop_s7_level + 5'd1;
  wire [2:0]  next_depth = loop_s7_fresh ? 3'd0 : (loop_s7_depth == 3'd6) ? 3'd6 : loop_s7_depth + 3'd1;
  wire [7:0]  sample = sample_word[8*next_level[2:0] +: 8];
  wire [16:0] sum_0;
  wire [16:0] sum_1;
  wire [16:0] sum_2;
  wire [16:0] sum_3;
  wire [16:0] carry_0;
  wire [16:0] carry_1;
  wire [16:0] carry_2;
  wire [16:0] carry_3;

  search_residual u_residual_0 (
    .taps    (post_taps),
    .triples (post_triples),
    .history (loop_s7_history_0),
    .depth   (next_depth),
    .sample  (sample),
    .sum     (sum_0),
    .carry   (carry_0)
  );

  search_residual u_residual_1 (
    .taps    (post_taps),
    .triples (post_triples),
    .history (loop_s7_history_1),
    .depth   (next_depth),
    .sample  (sample),
    .sum     (sum_1),
    .carry   (carry_1)
  );

  search_residual u_residual_2 (
    .taps    (post_taps),
    .triples (post_triples),
    .history (loop_s7_history_2),
    .depth   (next_depth),
    .sample  (sample),
    .sum     (sum_2),
    .carry   (carry_2)
  );

  search_residual u_residual_3 (
    .taps    (post_taps),
    .triples (post_triples),
    .history (loop_s7_history_3),
    .depth   (next_depth),
    .sample  (sample),
    .sum     (sum_3),
    .carry   (carry_3)
  );

  always @(posedge clk) begin
    loop_s8_level <= next_level;
    loop_s8_depth <= next_depth;
    loop_s8_pool <= loop_s7_pool;
    loop_s8_buffer <= loop_s7_buffer;
    loop_s8_valid <= loop_s7_valid;
    loop_s8_metric_1 <= loop_s7_metric_1;
    loop_s8_metric_2 <= loop_s7_metric_2;
    loop_s8_metric_3 <= loop_s7_metric_3;
    loop_s8_history_0 <= loop_s7_history_0[9:0];
    loop_s8_history_1 <= loop_s7_history_1[9:0];
    loop_s8_history_2 <= loop_s7_history_2[9:0];
    loop_s8_history_3 <= loop_s7_history_3[9:0];
    loop_s8_sum_0 <= sum_0;
    loop_s8_sum_1 <= sum_1;
    loop_s8_sum_2 <= sum_2;
    loop_s8_sum_3 <= sum_3;
    loop_s8_carry_0 <= carry_0;
    loop_s8_carry_1 <= carry_1;
    loop_s8_carry_2 <= carry_2;
    loop_s8_carry_3 <= carry_3;
  end

  // Hand the final survivors to the LLR stage
  assign finish_valid = finishing;
  assign finish_pool = loop_s6_pool;
  assign finish_survivors = loop_s6_valid;
  assign finish_metric_1 = loop_s6_metric_1;
  assign finish_metric_2 = loop_s6_metric_2;
  assign finish_metric_3 = loop_s6_metric_3;

endmodule
