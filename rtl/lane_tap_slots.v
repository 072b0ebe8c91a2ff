// Tap slot registers

module lane_tap_slots (
  input         clk,
  input         rst,
  input         scan_en,

  // next-window register, copied into the slot in stage 7
  input         load,
  input  [83:0] taps,
  input  [97:0] triples,
  input  [15:0] radius,

  // slot in stage 8
  output reg [71:0] post_taps,
  output reg [83:0] post_triples,

  // slot in stage 1
  output reg [11:0] main_tap,
  output reg [13:0] main_triple,

  // slot in stage 4
  output reg [15:0] slot_radius
);

  // Rotate the marker of the slot in stage 1 with the loop
  reg [7:0] ring;

  always @(posedge clk) begin
    if (rst) begin
      ring <= 8'd1;
    end
    else begin
      ring <= {ring[6:0], ring[7]};
    end
  end

  wire [7:0] in_stage1 = ring;
  wire [7:0] in_stage4 = {ring[2:0], ring[7:3]};
  wire [7:0] in_stage7 = {ring[5:0], ring[7:6]};
  wire [7:0] in_stage8 = {ring[6:0], ring[7]};

  // Slot registers, written once a window
  wire [8*84-1:0] slot_taps;
  wire [8*98-1:0] slot_triples;
  wire [8*16-1:0] slot_radii;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_slot
      wire       slot_clock;
      reg [83:0] stored_taps;
      reg [97:0] stored_triples;
      reg [15:0] stored_radius;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load & in_stage7[j]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        stored_taps <= taps;
        stored_triples <= triples;
        stored_radius <= radius;
      end

      assign slot_taps[84*j +: 84] = stored_taps;
      assign slot_triples[98*j +: 98] = stored_triples;
      assign slot_radii[16*j +: 16] = stored_radius;
    end
  endgenerate

  // Read the slot that each stage holds
  integer k;

  always @(*) begin
    post_taps = 72'd0;
    post_triples = 84'd0;
    main_tap = 12'd0;
    main_triple = 14'd0;
    slot_radius = 16'd0;
    for (k = 0; k < 8; k = k + 1) begin
      post_taps = post_taps | ({72{in_stage8[k]}} & slot_taps[84*k+12 +: 72]);
      post_triples = post_triples | ({84{in_stage8[k]}} & slot_triples[98*k+14 +: 84]);
      main_tap = main_tap | ({12{in_stage1[k]}} & slot_taps[84*k +: 12]);
      main_triple = main_triple | ({14{in_stage1[k]}} & slot_triples[98*k +: 14]);
      slot_radius = slot_radius | ({16{in_stage4[k]}} & slot_radii[16*k +: 16]);
    end
  end

endmodule
