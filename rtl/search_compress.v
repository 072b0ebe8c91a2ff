// Carry-save compressor

module search_compress #(
  parameter WIDTH = 17
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  // Drop the carry out of the top bit, since every sum is taken modulo 2^WIDTH
  wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  assign sum = a ^ b ^ c;
  assign carry = {majority, 1'b0};

endmodule
