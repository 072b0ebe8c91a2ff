// Window queue

module lane_window_queue (
  input         clk,
  input         take_clock,
  input         rst,
  input         scan_en,

  // distributor
  input         win_open,
  input  [11:0] win_number,
  input         win_rail,
  input         win_first,
  input         win_side,
  input  [5:0]  side_profile,
  input  [9:0]  side_gain,
  input         win_done,

  // head window: the oldest that has not entered the loop
  input         take,
  input         fetched,
  output        head_known,
  output        head_done,
  output [3:0]  head_slot,
  output [11:0] head_number,
  output        head_rail,
  output        head_first,
  output [5:0]  head_profile,
  output [9:0]  head_gain,

  output reg [63:0] pending_mask
);

  // Count windows in buffer slot order. The extra bit of the side, done and
  // head pointers tells a full queue from an empty one.
  reg [3:0]  open_pointer;
  reg [4:0]  side_pointer;
  reg [4:0]  done_pointer;
  reg [4:0]  head_pointer;
  reg [15:0] pending;

  wire [15:0] side_set = {15'd0, win_side} << side_pointer[3:0];
  wire [15:0] fetch_clear = {15'd0, fetched} << head_pointer[3:0];

  wire open_clock;
  wire side_pointer_clock;
  wire done_clock;
  wire pending_clock;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (rst | win_open),
    .test_enable (scan_en),
    .gated_clk   (open_clock)
  );

  always @(posedge open_clock) begin
    if (rst) begin
      open_pointer <= 4'd0;
    end
    else begin
      open_pointer <= open_pointer + 4'd1;
    end
  end

  clock_gate u_side_pointer_gate (
    .clk         (clk),
    .enable      (rst | win_side),
    .test_enable (scan_en),
    .gated_clk   (side_pointer_clock)
  );

  always @(posedge side_pointer_clock) begin
    if (rst) begin
      side_pointer <= 5'd0;
    end
    else begin
      side_pointer <= side_pointer + 5'd1;
    end
  end

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (rst | win_done),
    .test_enable (scan_en),
    .gated_clk   (done_clock)
  );

  always @(posedge done_clock) begin
    if (rst) begin
      done_pointer <= 5'd0;
    end
    else begin
      done_pointer <= done_pointer + 5'd1;
    end
  end

  // Step the head pointer on the lane's take gate
  always @(posedge take_clock) begin
    if (rst) begin
      head_pointer <= 5'd0;
    end
    else begin
      head_pointer <= head_pointer + 5'd1;
    end
  end

  // Set and clear the pending bits and the profile mask on one gate
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst | win_side | fetched),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always @(posedge pending_clock) begin
    if (rst) begin
      pending <= 16'd0;
    end
    else begin
      pending <= (pending | side_set) & ~fetch_clear;
    end
  end

  assign head_known = side_pointer != head_pointer;
  assign head_done = done_pointer != head_pointer;
  assign head_slot = head_pointer[3:0];

  // Entries, one for each buffer slot
  wire [16*14-1:0] tags;
  wire [16*16-1:0] sidebands;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      localparam [3:0] SLOT = e;

      wire       tag_clock;
      wire       side_clock;
      reg [11:0] number;
      reg        rail;
      reg        first;
      reg [5:0]  profile;
      reg [9:0]  gain;

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (win_open & (open_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (tag_clock)
      );

      always @(posedge tag_clock) begin
        number <= win_number;
        rail <= win_rail;
        first <= win_first;
      end

      clock_gate u_side_gate (
        .clk         (clk),
        .enable      (win_side & (side_pointer[3:0] == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (side_clock)
      );

      always @(posedge side_clock) begin
        profile <= side_profile;
        gain <= side_gain;
      end

      assign tags[14*e +: 14] = {number, rail, first};
      assign sidebands[16*e +: 16] = {profile, gain};
    end
  endgenerate

  // Read the head entry
  wire [13:0] head_tag = tags[14*head_pointer[3:0] +: 14];
  wire [15:0] head_sideband = sidebands[16*head_pointer[3:0] +: 16];

  assign head_number = head_tag[13:2];
  assign head_rail = head_tag[1];
  assign head_first = head_tag[0];
  assign head_profile = head_sideband[15:10];
  assign head_gain = head_sideband[9:0];

  // Keep the profiles named by windows waiting for their taps. A fetched
  // window clears its bit unless another waiting window names the same
  // profile, and a new sideband sets its bit.
  reg [15:0] same_profile;
  integer    k;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      same_profile[k] = pending[k] & (sidebands[16*k+10 +: 6] == head_sideband[15:10]);
    end
  end

  wire        shared = |(same_profile & ~fetch_clear);
  wire [63:0] profile_set = {63'd0, win_side} << side_profile;
  wire [63:0] profile_clear = {63'd0, fetched & ~shared} << head_sideband[15:10];

  always @(posedge pending_clock) begin
    if (rst) begin
      pending_mask <= 64'd0;
    end
    else begin
      pending_mask <= (pending_mask & ~profile_clear) | profile_set;
    end
  end

endmodule
