// Next-window register

module lane_next_window (
  input              clk,
  input              rst,
  input              scan_en,

  // head window of the queue
  input              head_known,
  input  [5:0]       head_profile,
  input  [9:0]       head_gain,
  input              head_rail,
  input              take,

  // profile table
  output reg         tap_req,
  output reg [5:0]   tap_index,
  input              tap_valid,
  // upper 64 bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  [255:0]     tap_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output             fetched,
  output             ready,
  output reg [83:0]  taps,
  output [97:0]      triples,
  output reg [15:0]  radius,
  output reg [7:0]   scale
);

  localparam [1:0] EMPTY = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] COMPUTE = 2'd2;
  localparam [1:0] LOADED = 2'd3;

  reg [1:0] state;
  reg [2:0] step;

  wire capture = tap_valid & (state == REQUEST);
  wire computing = state == COMPUTE;

  assign fetched = capture;
  assign ready = state == LOADED;

  // Fetch the head window's profile, then spend six cycles on 3h and the radius
  always @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      tap_req <= 1'b0;
      step <= 3'd0;
    end
    else begin
      case (state)
        EMPTY: begin
          if (head_known) begin
            state <= REQUEST;
            tap_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (tap_valid) begin
            state <= COMPUTE;
            tap_req <= 1'b0;
          end
        end
        COMPUTE: begin
          if (step == 3'd5) begin
            state <= LOADED;
          end
        end
        default: begin
          if (take) begin
            state <= EMPTY;
          end
        end
      endcase
      step <= computing ? step + 3'd1 : 3'd0;
    end
  end

  // Follow the head's profile index, which holds still while it is requested
  always @(posedge clk) begin
    tap_index <= head_profile;
  end

  // Capture the taps of the window's rail
  wire       capture_clock;
  reg [15:0] base_radius;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always @(posedge capture_clock) begin
    taps <= head_rail ? tap_data[167:84] : tap_data[83:0];
    base_radius <= tap_data[183:168];
    scale <= tap_data[191:184];
  end

  // Form 3h of two taps a cycle
  reg [11:0] even_tap;
  reg [11:0] odd_tap;

  always @(*) begin
    case (step[1:0])
      2'd0: even_tap = taps[11:0];
      2'd1: even_tap = taps[35:24];
      2'd2: even_tap = taps[59:48];
      default: even_tap = taps[83:72];
    endcase
    case (step[1:0])
      2'd0: odd_tap = taps[23:12];
      2'd1: odd_tap = taps[47:36];
      default: odd_tap = taps[71:60];
    endcase
  end

  wire [13:0] even_triple = {{2{even_tap[11]}}, even_tap} + {even_tap[11], even_tap, 1'b0};
  wire [13:0] odd_triple = {{2{odd_tap[11]}}, odd_tap} + {odd_tap[11], odd_tap, 1'b0};

  genvar j;
  generate
    for (j = 0; j < 7; j = j + 1) begin : g_triple
      localparam [2:0] STEP = j / 2;

      wire       triple_clock;
      reg [13:0] triple;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (computing & (step == STEP)),
        .test_enable (scan_en),
        .gated_clk   (triple_clock)
      );

      always @(posedge triple_clock) begin
        triple <= (j % 2 == 0) ? even_triple : odd_triple;
      end

      assign triples[14*j +: 14] = triple;
    end
  endgenerate

  // Multiply base radius by gain, two gain bits a cycle from the bottom
  wire       product_clock;
  reg [15:0] product_high;
  reg [9:0]  product_low;

  wire [17:0] partial = {2'b00, product_high} + (product_low[0] ? {2'b00, base_radius} : 18'd0) + (product_low[1] ? {1'b0, base_radius, 1'b0} : 18'd0);

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (capture | (computing & (step < 3'd5))),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge product_clock) begin
    if (capture) begin
      product_high <= 16'd0;
      product_low <= head_gain;
    end
    else begin
      product_high <= partial[17:2];
      product_low <= {partial[1:0], product_low[9:2]};
    end
  end

  // Shift the product right by 8 and saturate
  wire radius_clock;

  clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (computing & (step == 3'd5)),
    .test_enable (scan_en),
    .gated_clk   (radius_clock)
  );

  always @(posedge radius_clock) begin
    radius <= (product_high[15:14] != 2'b00) ? 16'hFFFF : {product_high[13:0], product_low[9:8]};
  end

endmodule
