// Register block

module reg_block #(
  parameter LANES = 3
) (
  input              ctl_clk,
  input              ctl_rst,
  input              scan_en,

  // register port
  input              reg_req,
  input              reg_we,
  input      [15:0]  reg_addr,
  input      [31:0]  reg_wdata,
  output reg         reg_ack,
  output reg [31:0]  reg_rdata,

  // status from the core, synchronized
  input              core_reset,
  input              radius_empty,
  input              out_stall,

  // control
  output reg         run,

  // profile command, control side of the handshake
  output reg         profile_req,
  input              profile_ack,
  output reg [5:0]   profile_index,
  output reg         profile_write,
  output     [255:0] profile_data,
  input      [255:0] profile_read_data
);

  localparam [15:0] ADDR_ID          = 16'h0000;
  localparam [15:0] ADDR_CTRL        = 16'h0004;
  localparam [15:0] ADDR_STATUS      = 16'h0008;
  localparam [15:0] ADDR_EVENTS      = 16'h000C;
  localparam [15:0] ADDR_PROFILE_CMD = 16'h0010;

  localparam [31:0] ID_VALUE = {16'h5A5D, 8'h02, 4'h0, LANES[3:0]};

  // Accept a request, acknowledge it one cycle later
  reg request_pending;
  reg wait_for_release;

  wire request_start = reg_req & ~wait_for_release & ~request_pending;

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request_pending <= 1'b0;
      wait_for_release <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      request_pending <= request_start;
      wait_for_release <= request_start | request_pending | (wait_for_release & reg_req);
      reg_ack <= request_pending;
    end
  end

  // Decode the address
  wire hit_ctrl = reg_addr == ADDR_CTRL;
  wire hit_events = reg_addr == ADDR_EVENTS;
  wire hit_command = reg_addr == ADDR_PROFILE_CMD;
  wire hit_data = reg_addr[15:5] == 11'd1 && reg_addr[1:0] == 2'd0;

  wire write_strobe = request_pending & reg_we;
  // The acknowledge counts as busy too, so that no command starts while a
  // late acknowledge from before a control reset is still seen.
  wire profile_busy = profile_req | profile_ack;
  wire refused = write_strobe & (hit_command | hit_data) & profile_busy;
  wire command_start = write_strobe & hit_command & ~profile_busy;
  wire data_write = write_strobe & hit_data & ~profile_busy;

  // Hold CTRL.RUN
  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      run <= 1'b0;
    end
    else if (write_strobe & hit_ctrl) begin
      run <= reg_wdata[0];
    end
  end

  // Keep the sticky events, set wins over clear
  reg radius_flag;
  reg refused_flag;
  reg stall_flag;

  wire [2:0] events_clear = (write_strobe & hit_events) ? reg_wdata[2:0] : 3'b000;

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      radius_flag <= 1'b0;
      refused_flag <= 1'b0;
      stall_flag <= 1'b0;
    end
    else begin
      radius_flag <= radius_empty | (radius_flag & ~events_clear[0]);
      refused_flag <= refused | (refused_flag & ~events_clear[1]);
      stall_flag <= out_stall | (stall_flag & ~events_clear[2]);
    end
  end

  // Request the command until it is acknowledged
  // The core holds its read word still from before its acknowledge until the
  // request falls, so the word is copied at the edge that lowers the request.
  wire copy_read_data = profile_req & profile_ack & ~profile_write;

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      profile_req <= 1'b0;
    end
    else begin
      profile_req <= command_start | (profile_req & ~profile_ack);
    end
  end

  // Store the command, not reset
  wire command_clock;

  clock_gate u_command_gate (
    .clk         (ctl_clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always @(posedge command_clock) begin
    profile_index <= reg_wdata[5:0];
    profile_write <= reg_wdata[8];
  end

  // Store the staging words, not reset
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_staging
      localparam [2:0] INDEX = word;

      reg [31:0] staging;
      wire       staging_clock;
      wire       register_write = data_write & (reg_addr[4:2] == INDEX);

      clock_gate u_staging_gate (
        .clk         (ctl_clk),
        .enable      (register_write | copy_read_data),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
      );

      always @(posedge staging_clock) begin
        staging <= copy_read_data ? profile_read_data[32*word +: 32] : reg_wdata;
      end

      assign profile_data[32*word +: 32] = staging;
    end
  endgenerate

  // Select the read data, zero outside the acknowledge
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (reg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value[0] = run;
    end
    if (reg_addr == ADDR_STATUS) begin
      read_value[0] = core_reset;
      read_value[1] = profile_busy;
    end
    if (hit_events) begin
      read_value[0] = radius_flag;
      read_value[1] = refused_flag;
      read_value[2] = stall_flag;
    end
    if (hit_command) begin
      read_value[5:0] = profile_index;
      read_value[8] = profile_write;
      read_value[16] = profile_busy;
    end
    if (hit_data) begin
      read_value = profile_data[32*reg_addr[4:2] +: 32];
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst | ~request_pending | reg_we) begin
      reg_rdata <= 32'd0;
    end
    else begin
      reg_rdata <= read_value;
    end
  end

endmodule
