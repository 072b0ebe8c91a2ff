// Profile table

module profile_table #(
  parameter LANES = 3
) (
  input                   clk,
  input                   rst,
  input                   profile_rst,
  input                   scan_en,

  // lane tap fetches
  input  [LANES-1:0]      tap_req,
  input  [6*LANES-1:0]    tap_index,
  output reg [LANES-1:0]  tap_valid,
  output reg [255:0]      tap_data,
  input  [64*LANES-1:0]   pending_mask,

  // sidebands accepted by the distributor but not yet in a lane
  input  [1:0]            held_valid,
  input  [11:0]           held_profile,

  // profile command, core side of the handshake
  input                   command_req,
  input  [5:0]            command_index,
  input                   command_write,
  input  [255:0]          command_data,
  output reg              command_ack,
  output reg [255:0]      command_read_data
);

  localparam integer LAST = LANES - 1;
  localparam [1:0]   LAST_LANE = LAST[1:0];

  // Mask a lane from its grant until the cycle after its tap_valid
  reg [LANES-1:0] lane_reading;
  reg [LANES-1:0] lane_delivered;

  wire [LANES-1:0] eligible = tap_req & ~(lane_reading | tap_valid | lane_delivered) & {LANES{~rst}};

  // Pick the next eligible lane after the last one served
  reg [1:0]       last_served;
  reg [LANES-1:0] grant;
  reg [1:0]       grant_lane;
  reg             granted;
  integer         offset;
  integer         candidate;

  always @(*) begin
    grant = {LANES{1'b0}};
    grant_lane = 2'd0;
    granted = 1'b0;
    for (offset = 1; offset <= LANES; offset = offset + 1) begin
      candidate = {30'd0, last_served} + offset;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      if (!granted && eligible[candidate]) begin
        granted = 1'b1;
        grant_lane = candidate[1:0];
        grant[candidate] = 1'b1;
      end
    end
  end

  // Start with lane 0 after a reset
  always @(posedge clk) begin
    if (rst) begin
      last_served <= LAST_LANE;
      lane_reading <= {LANES{1'b0}};
      tap_valid <= {LANES{1'b0}};
      lane_delivered <= {LANES{1'b0}};
    end
    else begin
      if (granted) begin
        last_served <= grant_lane;
      end
      lane_reading <= grant;
      tap_valid <= lane_reading;
      lane_delivered <= tap_valid;
    end
  end

  // Hold a write while a window that names its entry has no taps yet
  wire [63:0] index_select = 64'd1 << command_index;

  reg [63:0] pending_any;
  integer    lane;

  always @(*) begin
    pending_any = 64'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      pending_any = pending_any | pending_mask[64*lane +: 64];
    end
  end

  wire pending_hit = |(pending_any & index_select);
  wire held_hit = (held_valid[0] & (held_profile[5:0] == command_index)) | (held_valid[1] & (held_profile[11:6] == command_index));
  wire write_held = command_write & (pending_hit | held_hit);

  // Serve the command once per request, when no lane is served
  // The index, the flag and the staging words come from the control clock
  // and stay still while the request is up, so they are used directly. The
  // hold is evaluated in the cycle before the write edge, so a beat accepted
  // at that same edge already sees the new word.
  reg command_access;

  wire command_go = command_req & ~command_ack & ~command_access & ~rst & ~granted & ~write_held;

  always @(posedge clk) begin
    if (profile_rst) begin
      command_access <= 1'b0;
      command_ack <= 1'b0;
    end
    else begin
      command_access <= command_go;
      command_ack <= command_access | (command_ack & command_req);
    end
  end

  // Address the granted lane's entry, else the command's
  reg [5:0] access_index;

  always @(*) begin
    access_index = command_index;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (grant[lane]) begin
        access_index = tap_index[6*lane +: 6];
      end
    end
  end

  wire [255:0] read_data;

  ram_1p_64x256 u_ram (
    .clk          (clk),
    .enable       (granted | command_go),
    .write_enable (command_go & command_write),
    .address      (access_index),
    .write_data   (command_data),
    .read_data    (read_data)
  );

  // Broadcast the word to the lanes
  wire tap_clock;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (|lane_reading),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always @(posedge tap_clock) begin
    tap_data <= read_data;
  end

  // Keep the command's read word for the control side
  wire command_read_clock;

  clock_gate u_command_read_gate (
    .clk         (clk),
    .enable      (command_access & ~command_write),
    .test_enable (scan_en),
    .gated_clk   (command_read_clock)
  );

  always @(posedge command_read_clock) begin
    command_read_data <= read_data;
  end

endmodule
