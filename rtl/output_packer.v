// Output packer

module output_packer #(
  parameter LANES = 3
) (
  input                  clk,
  input                  rst,
  input                  scan_en,

  // finished beats from the lanes
  input  [LANES-1:0]     beat_valid,
  input  [64*LANES-1:0]  beat_data,
  output [LANES-1:0]     beat_ready,

  // LLR port
  output reg             out_valid,
  output reg [63:0]      out_data,
  input                  out_ready,

  // windows whose beat 0 has left, low bits of the number
  output reg             delivered_valid,
  output reg [4:0]       delivered_number,
  output reg             delivered_rail,

  // the LLR port has been stalled at 64 consecutive edges or more
  output                 stall_event
);

  localparam integer LAST = LANES - 1;
  localparam [1:0]   LAST_LANE = LAST[1:0];

  // Take a beat only while the skid register is empty, so that the lanes
  // never see out_ready, which arrives late in the cycle.
  reg skid_valid;

  wire [LANES-1:0] eligible = beat_valid & {LANES{~skid_valid & ~rst}};

  // Pick the next lane after the last one served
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

  assign beat_ready = grant;

  // Select the granted lane's beat
  reg [63:0] taken_data;
  integer    lane;

  always @(*) begin
    taken_data = 64'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (grant[lane]) begin
        taken_data = beat_data[64*lane +: 64];
      end
    end
  end

  // Move beats through the skid and output registers
  wire out_load = ~out_valid | out_ready;
  wire skid_load = granted & ~out_load;
  wire out_data_load = out_load & (skid_valid | granted);

  // Start with lane 0 after a reset
  always @(posedge clk) begin
    if (rst) begin
      last_served <= LAST_LANE;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (granted) begin
        last_served <= grant_lane;
      end
      if (out_load) begin
        out_valid <= skid_valid | granted;
      end
      skid_valid <= skid_load | (skid_valid & ~out_load);
    end
  end

  reg [63:0] skid_data;
  wire       skid_clock;
  wire       out_clock;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_data <= taken_data;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : taken_data;
  end

  // Report each window whose beat 0 leaves
  always @(posedge clk) begin
    if (rst) begin
      delivered_valid <= 1'b0;
    end
    else begin
      delivered_valid <= out_valid & out_ready & (out_data[50:48] == 3'd0);
    end
    delivered_number <= out_data[56:52];
    delivered_rail <= out_data[51];
  end

  // Count the consecutive edges at which the LLR port stalls
  // The port register takes the stall at the edge it happens; the count
  // then saturates at 64, and an unstalled edge clears it.
  reg       stalled;
  reg [6:0] stall_count;
  wire      stall_clock;

  always @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b0;
    end
    else begin
      stalled <= out_valid & ~out_ready;
    end
  end

  clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (rst | (stalled ? ~stall_count[6] : stall_count != 7'd0)),
    .test_enable (scan_en),
    .gated_clk   (stall_clock)
  );

  always @(posedge stall_clock) begin
    if (rst | ~stalled) begin
      stall_count <= 7'd0;
    end
    else begin
      stall_count <= stall_count + 7'd1;
    end
  end

  // The count reaches 64 at this edge, or a later edge stalls as well
  assign stall_event = stalled & (stall_count[6] | (&stall_count[5:0]));

endmodule
