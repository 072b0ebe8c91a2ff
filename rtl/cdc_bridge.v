// Clock-domain crossings

module cdc_bridge #(
  parameter LANES = 3
) (
  input              clk,
  input              ctl_clk,
  input              rst_n,
  input              ctl_rst_n,
  input              scan_en,

  // resets
  output             rst,
  output             ctl_rst,
  output             profile_rst,

  // control to core
  input              run,
  output             run_sync,
  input              profile_req,
  output             profile_req_sync,

  // core to control
  input              profile_ack,
  output             profile_ack_sync,
  output             core_reset_sync,
  input  [LANES-1:0] radius_event,
  output             radius_empty_sync,
  input              stall_event,
  output             out_stall_sync
);

  wire core_reset_n;
  wire control_reset_n;
  wire profile_reset_n;
  wire core_running;

  // Synchronize the resets
  sync_cell u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  sync_cell u_control_reset (
    .clk (ctl_clk),
    .d   (ctl_rst_n),
    .q   (control_reset_n)
  );

  sync_cell u_profile_reset (
    .clk (clk),
    .d   (ctl_rst_n),
    .q   (profile_reset_n)
  );

  assign rst = ~core_reset_n;
  assign ctl_rst = ~control_reset_n;
  assign profile_rst = ~profile_reset_n;

  // Pass RUN and the profile request to the core
  sync_cell u_run (
    .clk (clk),
    .d   (run),
    .q   (run_sync)
  );

  sync_cell u_profile_req (
    .clk (clk),
    .d   (profile_req),
    .q   (profile_req_sync)
  );

  // Pass the acknowledge and the core reset state to the control side
  sync_cell u_profile_ack (
    .clk (ctl_clk),
    .d   (profile_ack),
    .q   (profile_ack_sync)
  );

  // The source is the core reset synchronizer's output flop, not the
  // inverted reset net, so that the crossing starts at a register.
  sync_cell u_core_reset_status (
    .clk (ctl_clk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  assign core_reset_sync = ~core_running;

  // Stretch radius events over 16 core cycles
  // The control reset synchronized to the core clock resets this stretch,
  // not the core reset, so that an event just before a core reset is still
  // passed on in full. The lanes make no event during a core reset.
  reg [3:0] stretch_count;
  reg       stretch_level;
  wire      stretch_clock;

  wire radius_seen = |radius_event;
  wire stretching = stretch_count != 4'd0;

  clock_gate u_stretch_gate (
    .clk         (clk),
    .enable      (profile_rst | radius_seen | stretching),
    .test_enable (scan_en),
    .gated_clk   (stretch_clock)
  );

  always @(posedge stretch_clock) begin
    if (profile_rst) begin
      stretch_count <= 4'd0;
    end
    else if (radius_seen) begin
      stretch_count <= 4'd15;
    end
    else begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (profile_rst) begin
      stretch_level <= 1'b0;
    end
    else if (radius_seen) begin
      stretch_level <= 1'b1;
    end
    else if (!stretching) begin
      stretch_level <= 1'b0;
    end
  end

  sync_cell u_radius_empty (
    .clk (ctl_clk),
    .d   (stretch_level),
    .q   (radius_empty_sync)
  );

  // Stretch output-stall events over 16 core cycles
  // The control reset synchronized to the core clock resets this stretch,
  // not the core reset, so that a stall that reached 64 edges before a core
  // reset is still passed on in full.
  reg [3:0] stall_stretch_count;
  reg       stall_level;
  wire      stall_stretch_clock;

  wire stall_stretching = stall_stretch_count != 4'd0;

  clock_gate u_stall_stretch_gate (
    .clk         (clk),
    .enable      (profile_rst | stall_event | stall_stretching),
    .test_enable (scan_en),
    .gated_clk   (stall_stretch_clock)
  );

  always @(posedge stall_stretch_clock) begin
    if (profile_rst) begin
      stall_stretch_count <= 4'd0;
    end
    else if (stall_event) begin
      stall_stretch_count <= 4'd15;
    end
    else begin
      stall_stretch_count <= stall_stretch_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (profile_rst) begin
      stall_level <= 1'b0;
    end
    else if (stall_event) begin
      stall_level <= 1'b1;
    end
    else if (!stall_stretching) begin
      stall_level <= 1'b0;
    end
  end

  sync_cell u_out_stall (
    .clk (ctl_clk),
    .d   (stall_level),
    .q   (out_stall_sync)
  );

endmodule
