// Oldest gate reset miter

module oldest_gate_miter #(
  parameter LANES = 3,
  parameter RESET_EDGES = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              run,
  input              in_valid,
  input  [47:0]      in_data,
  input  [LANES-1:0] slot_release,
  input              delivered_valid,
  input  [4:0]       delivered_number,
  input              delivered_rail
);

  // Synchronize the reset as the core does
  wire reset_n;
  wire rst = ~reset_n;

  sync_cell u_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  // Count the edges at which rst_n was sampled low
  // The count starts full and both synchronizer stages start at 0, so the
  // first edges after power-up are reset edges.
  reg [2:0] low_edges = RESET_EDGES;

  always @(posedge clk) begin
    if (rst_n) begin
      low_edges <= 3'd0;
    end
    else if (low_edges < RESET_EDGES) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // Hold rst_n low for the shortest reset and keep scan off
  always @* begin
    if (low_edges != 3'd0 && low_edges < RESET_EDGES) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Original and mutant
  wire                in_ready [0:1];
  wire [LANES-1:0]    wr_valid [0:1];
  wire [4*LANES-1:0]  wr_slot [0:1];
  wire [5*LANES-1:0]  wr_pos [0:1];
  wire [16*LANES-1:0] wr_data [0:1];
  wire [LANES-1:0]    win_open [0:1];
  wire [11:0]         win_number [0:1];
  wire [LANES-1:0]    win_rail [0:1];
  wire                win_first [0:1];
  wire [LANES-1:0]    win_side [0:1];
  wire [5:0]          side_profile [0:1];
  wire [9:0]          side_gain [0:1];
  wire [LANES-1:0]    win_done [0:1];
  wire [1:0]          held_valid [0:1];
  wire [11:0]         held_profile [0:1];

  window_distributor #(
    .LANES (LANES)
  ) u_original (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready[0]),
    .wr_valid         (wr_valid[0]),
    .wr_slot          (wr_slot[0]),
    .wr_pos           (wr_pos[0]),
    .wr_data          (wr_data[0]),
    .win_open         (win_open[0]),
    .win_number       (win_number[0]),
    .win_rail         (win_rail[0]),
    .win_first        (win_first[0]),
    .win_side         (win_side[0]),
    .side_profile     (side_profile[0]),
    .side_gain        (side_gain[0]),
    .win_done         (win_done[0]),
    .slot_release     (slot_release),
    .held_valid       (held_valid[0]),
    .held_profile     (held_profile[0]),
    .delivered_valid  (delivered_valid),
    .delivered_number (delivered_number),
    .delivered_rail   (delivered_rail)
  );

  window_distributor_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready[1]),
    .wr_valid         (wr_valid[1]),
    .wr_slot          (wr_slot[1]),
    .wr_pos           (wr_pos[1]),
    .wr_data          (wr_data[1]),
    .win_open         (win_open[1]),
    .win_number       (win_number[1]),
    .win_rail         (win_rail[1]),
    .win_first        (win_first[1]),
    .win_side         (win_side[1]),
    .side_profile     (side_profile[1]),
    .side_gain        (side_gain[1]),
    .win_done         (win_done[1]),
    .slot_release     (slot_release),
    .held_valid       (held_valid[1]),
    .held_profile     (held_profile[1]),
    .delivered_valid  (delivered_valid),
    .delivered_number (delivered_number),
    .delivered_rail   (delivered_rail)
  );

  // Compare every output at every step
  always @* begin
    assert (in_ready[0] == in_ready[1]);
    assert (wr_valid[0] == wr_valid[1]);
    assert (wr_slot[0] == wr_slot[1]);
    assert (wr_pos[0] == wr_pos[1]);
    assert (wr_data[0] == wr_data[1]);
    assert (win_open[0] == win_open[1]);
    assert (win_number[0] == win_number[1]);
    assert (win_rail[0] == win_rail[1]);
    assert (win_first[0] == win_first[1]);
    assert (win_side[0] == win_side[1]);
    assert (side_profile[0] == side_profile[1]);
    assert (side_gain[0] == side_gain[1]);
    assert (win_done[0] == win_done[1]);
    assert (held_valid[0] == held_valid[1]);
    assert (held_profile[0] == held_profile[1]);
  end

endmodule
