// Sassuolo-SD top level

// Lane count of the configuration, three unless the design description sets it
`ifndef SASSUOLO_SD_LANES
`define SASSUOLO_SD_LANES 3
`endif

module sassuolo_sd #(
  parameter LANES = `SASSUOLO_SD_LANES
) (
  input         clk,
  input         rst_n,
  input         ctl_clk,
  input         ctl_rst_n,

  // samples
  input         in_valid,
  input  [47:0] in_data,
  output        in_ready,

  // LLRs
  output        out_valid,
  output [63:0] out_data,
  input         out_ready,

  // registers
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  // scan, stitched in the layout
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0]  scan_out
);

  // Tie the chain outputs low until scan is stitched
  assign scan_out = 9'd0;

  // Resets and crossings
  wire rst;
  wire ctl_rst;
  wire profile_rst;
  wire run;
  wire run_sync;
  wire profile_req;
  wire profile_req_sync;
  wire profile_ack;
  wire profile_ack_sync;
  wire core_reset_sync;
  wire radius_empty_sync;
  wire stall_event;
  wire out_stall_sync;

  wire [LANES-1:0] radius_event;

  cdc_bridge #(
    .LANES (LANES)
  ) u_cdc (
    .clk               (clk),
    .ctl_clk           (ctl_clk),
    .rst_n             (rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .scan_en           (scan_en),
    .rst               (rst),
    .ctl_rst           (ctl_rst),
    .profile_rst       (profile_rst),
    .run               (run),
    .run_sync          (run_sync),
    .profile_req       (profile_req),
    .profile_req_sync  (profile_req_sync),
    .profile_ack       (profile_ack),
    .profile_ack_sync  (profile_ack_sync),
    .core_reset_sync   (core_reset_sync),
    .radius_event      (radius_event),
    .radius_empty_sync (radius_empty_sync),
    .stall_event       (stall_event),
    .out_stall_sync    (out_stall_sync)
  );

  // Register block
  wire [5:0]   profile_index;
  wire         profile_write;
  wire [255:0] profile_data;
  wire [255:0] profile_read_data;

  reg_block #(
    .LANES (LANES)
  ) u_regs (
    .ctl_clk           (ctl_clk),
    .ctl_rst           (ctl_rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_reset        (core_reset_sync),
    .radius_empty      (radius_empty_sync),
    .out_stall         (out_stall_sync),
    .run               (run),
    .profile_req       (profile_req),
    .profile_ack       (profile_ack_sync),
    .profile_index     (profile_index),
    .profile_write     (profile_write),
    .profile_data      (profile_data),
    .profile_read_data (profile_read_data)
  );

  // Window distributor
  wire [LANES-1:0]    wr_valid;
  wire [4*LANES-1:0]  wr_slot;
  wire [5*LANES-1:0]  wr_pos;
  wire [16*LANES-1:0] wr_data;
  wire [LANES-1:0]    win_open;
  wire [11:0]         win_number;
  wire [LANES-1:0]    win_rail;
  wire                win_first;
  wire [LANES-1:0]    win_side;
  wire [5:0]          side_profile;
  wire [9:0]          side_gain;
  wire [LANES-1:0]    win_done;
  wire [LANES-1:0]    slot_release;
  wire [1:0]          held_valid;
  wire [11:0]         held_profile;
  wire                delivered_valid;
  wire [4:0]          delivered_number;
  wire                delivered_rail;

  window_distributor #(
    .LANES (LANES)
  ) u_dist (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run_sync),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .wr_valid         (wr_valid),
    .wr_slot          (wr_slot),
    .wr_pos           (wr_pos),
    .wr_data          (wr_data),
    .win_open         (win_open),
    .win_number       (win_number),
    .win_rail         (win_rail),
    .win_first        (win_first),
    .win_side         (win_side),
    .side_profile     (side_profile),
    .side_gain        (side_gain),
    .win_done         (win_done),
    .slot_release     (slot_release),
    .held_valid       (held_valid),
    .held_profile     (held_profile),
    .delivered_valid  (delivered_valid),
    .delivered_number (delivered_number),
    .delivered_rail   (delivered_rail)
  );

  // Profile table
  wire [LANES-1:0]    tap_req;
  wire [6*LANES-1:0]  tap_index;
  wire [LANES-1:0]    tap_valid;
  wire [255:0]        tap_data;
  wire [64*LANES-1:0] pending_mask;

  profile_table #(
    .LANES (LANES)
  ) u_profile (
    .clk               (clk),
    .rst               (rst),
    .profile_rst       (profile_rst),
    .scan_en           (scan_en),
    .tap_req           (tap_req),
    .tap_index         (tap_index),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .pending_mask      (pending_mask),
    .held_valid        (held_valid),
    .held_profile      (held_profile),
    .command_req       (profile_req_sync),
    .command_index     (profile_index),
    .command_write     (profile_write),
    .command_data      (profile_data),
    .command_ack       (profile_ack),
    .command_read_data (profile_read_data)
  );

  // Detector lanes
  wire [LANES-1:0]    beat_valid;
  wire [64*LANES-1:0] beat_data;
  wire [LANES-1:0]    beat_ready;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      detector_lane #(
        .LANE (i)
      ) u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .wr_valid     (wr_valid[i]),
        .wr_slot      (wr_slot[4*i +: 4]),
        .wr_pos       (wr_pos[5*i +: 5]),
        .wr_data      (wr_data[16*i +: 16]),
        .win_open     (win_open[i]),
        .win_number   (win_number),
        .win_rail     (win_rail[i]),
        .win_first    (win_first),
        .win_side     (win_side[i]),
        .side_profile (side_profile),
        .side_gain    (side_gain),
        .win_done     (win_done[i]),
        .slot_release (slot_release[i]),
        .tap_req      (tap_req[i]),
        .tap_index    (tap_index[6*i +: 6]),
        .tap_valid    (tap_valid[i]),
        .tap_data     (tap_data),
        .pending_mask (pending_mask[64*i +: 64]),
        .beat_valid   (beat_valid[i]),
        .beat_data    (beat_data[64*i +: 64]),
        .beat_ready   (beat_ready[i]),
        .radius_event (radius_event[i])
      );
    end
  endgenerate

  // Output packer
  output_packer #(
    .LANES (LANES)
  ) u_pack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_ready        (out_ready),
    .delivered_valid  (delivered_valid),
    .delivered_number (delivered_number),
    .delivered_rail   (delivered_rail),
    .stall_event      (stall_event)
  );

endmodule
