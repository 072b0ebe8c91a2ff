// Candidate metric

module search_branch (
  input  [8:0]  distance,
  input  [15:0] parent_metric,
  output [15:0] metric
);

  // Fold the square into one row per bit, each row holding its own square
  // and twice its products with the higher bits
  wire [16:0] row [0:7];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_row
      wire [16:0] products = ({9'd0, distance[7:0]} >> (i + 1)) << (2 * i + 2);
      wire [16:0] own = 17'd1 << (2 * i);

      assign row[i] = distance[i] ? (products | own) : 17'd0;
    end
  endgenerate

  // Compress the rows and the parent metric to two
  wire [16:0] sum_a;
  wire [16:0] carry_a;
  wire [16:0] sum_b;
  wire [16:0] carry_b;
  wire [16:0] sum_c;
  wire [16:0] carry_c;
  wire [16:0] sum_d;
  wire [16:0] carry_d;
  wire [16:0] sum_e;
  wire [16:0] carry_e;
  wire [16:0] sum_f;
  wire [16:0] carry_f;
  wire [16:0] sum_g;
  wire [16:0] carry_g;

  search_compress u_compress_a (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[2]),
    .sum   (sum_a),
    .carry (carry_a)
  );

  search_compress u_compress_b (
    .a     (row[3]),
    .b     (row[4]),
    .c     (row[5]),
    .sum   (sum_b),
    .carry (carry_b)
  );

  search_compress u_compress_c (
    .a     (row[6]),
    .b     (row[7]),
    .c     ({1'b0, parent_metric}),
    .sum   (sum_c),
    .carry (carry_c)
  );

  search_compress u_compress_d (
    .a     (sum_a),
    .b     (carry_a),
    .c     (sum_b),
    .sum   (sum_d),
    .carry (carry_d)
  );

  search_compress u_compress_e (
    .a     (carry_b),
    .b     (sum_c),
    .c     (carry_c),
    .sum   (sum_e),
    .carry (carry_e)
  );

  search_compress u_compress_f (
    .a     (sum_d),
    .b     (carry_d),
    .c     (sum_e),
    .sum   (sum_f),
    .carry (carry_f)
  );

  search_compress u_compress_g (
    .a     (sum_f),
    .b     (carry_f),
    .c     (carry_e),
    .sum   (sum_g),
    .carry (carry_g)
  );

  // Add and saturate, a clamped distance saturating alone
  wire [16:0] total = sum_g + carry_g;

  assign metric = (distance[8] | total[16]) ? 16'hFFFF : total[15:0];

endmodule
