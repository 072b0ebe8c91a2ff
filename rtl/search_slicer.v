// Nearest symbols of one survivor

module search_slicer (
  input  [16:0] residual,
  input  [11:0] main_tap,
  input  [13:0] main_triple,
  output reg [1:0] near_symbol,
  output reg [1:0] next_symbol,
  output [8:0]  near_distance,
  output [8:0]  next_distance
);

  // Test whether x lies towards the larger symbols, strictly, so that a tie
  // takes the lower symbol. A negative main cursor mirrors the axis.
  function beyond;
    input [16:0] x;
    input        negative;
    begin
      beyond = negative ? x[16] : (~x[16] & (x != 17'd0));
    end
  endfunction

  // Truncate and clamp a distance to 0..256
  function [8:0] scaled_distance;
    input [16:0] error;
    reg   [11:0] folded;
    reg          round_up;
    reg   [8:0]  low;
    begin
      folded = error[15:4] ^ {12{error[16]}};
      round_up = error[16] & (error[3:0] == 4'd0);
      low = {1'b0, folded[7:0]} + {8'd0, round_up};
      scaled_distance = ((folded[11:8] != 4'd0) | low[8]) ? 9'd256 : low;
    end
  endfunction

  // Form the errors against -1 and +1 and the two outer bounds
  wire [16:0] single = {{5{main_tap[11]}}, main_tap};
  wire [16:0] double = {{4{main_tap[11]}}, main_tap, 1'b0};
  wire [16:0] triple = {{3{main_triple[13]}}, main_triple};

  wire [16:0] error_minus1 = residual + single;
  wire [16:0] error_plus1 = residual - single;
  wire [16:0] bound_low = residual + double;
  wire [16:0] bound_high = residual - double;

  // Place the residual against the bounds
  wire tap_negative = main_tap[11];
  wire tap_zero = main_tap == 12'd0;
  wire above_low = beyond(bound_low, tap_negative);
  wire above_zero = beyond(residual, tap_negative);
  wire above_high = beyond(bound_high, tap_negative);
  wire above_minus1 = beyond(error_minus1, tap_negative);
  wire above_plus1 = beyond(error_plus1, tap_negative);

  // Form the error against the outer symbol on the residual's side. The two
  // children are neighbours, so at most one of them is an outer symbol.
  wire [16:0] error_outer = residual + (triple ^ {17{above_zero}}) + {16'd0, above_zero};

  // Pick the nearest symbol, a zero cursor giving -3 and -1
  always @(*) begin
    if (tap_zero | ~above_low) begin
      near_symbol = 2'd0;
    end
    else if (~above_zero) begin
      near_symbol = 2'd1;
    end
    else if (~above_high) begin
      near_symbol = 2'd2;
    end
    else begin
      near_symbol = 2'd3;
    end
  end

  // Pick the neighbour on the residual's side
  always @(*) begin
    case (near_symbol)
      2'd0: next_symbol = 2'd1;
      2'd1: next_symbol = (above_minus1 & ~tap_zero) ? 2'd2 : 2'd0;
      2'd2: next_symbol = above_plus1 ? 2'd3 : 2'd1;
      default: next_symbol = 2'd2;
    endcase
  end

  // Select the two errors
  reg [16:0] near_error;
  reg [16:0] next_error;

  always @(*) begin
    case (near_symbol)
      2'd1: near_error = error_minus1;
      2'd2: near_error = error_plus1;
      default: near_error = error_outer;
    endcase
  end

  always @(*) begin
    case (next_symbol)
      2'd1: next_error = error_minus1;
      2'd2: next_error = error_plus1;
      default: next_error = error_outer;
    endcase
  end

  assign near_distance = scaled_distance(near_error);
  assign next_distance = scaled_distance(next_error);

endmodule
