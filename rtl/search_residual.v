// Residual of one survivor in carry-save form

module search_residual (
  input  [71:0] taps,
  input  [83:0] triples,
  input  [11:0] history,
  input  [2:0]  depth,
  input  [7:0]  sample,
  output [16:0] sum,
  output [16:0] carry
);

  wire [16:0] term [1:6];
  wire [6:1]  inverted;

  // Select the term of each history position, empty positions giving zero
  genvar j;
  generate
    for (j = 1; j <= 6; j = j + 1) begin : g_term
      localparam [2:0] POSITION = j;

      wire [1:0]  code = history[2*j-1:2*j-2];
      wire        present = depth >= POSITION;
      wire        outer = code[1] == code[0];
      wire [13:0] single = {{2{taps[12*j-1]}}, taps[12*j-1:12*j-12]};
      wire [13:0] magnitude = outer ? triples[14*j-1:14*j-14] : single;
      wire [16:0] extended = {{3{magnitude[13]}}, magnitude};

      // Subtract the term of a positive symbol, as the complement plus one
      assign term[j] = present ? (code[1] ? ~extended : extended) : 17'd0;
      assign inverted[j] = present & code[1];
    end
  endgenerate

  // Put the ones that the complements still owe below the scaled sample
  wire [2:0]  ones = {2'd0, inverted[1]} + {2'd0, inverted[2]} + {2'd0, inverted[3]} + {2'd0, inverted[4]} + {2'd0, inverted[5]} + {2'd0, inverted[6]};
  wire [16:0] scaled_sample = {{5{sample[7]}}, sample, 1'b0, ones};

  // Compress the six terms and the sample to two, the late sample last
  wire [16:0] sum_a;
  wire [16:0] carry_a;
  wire [16:0] sum_b;
  wire [16:0] carry_b;
  wire [16:0] sum_c;
  wire [16:0] carry_c;

  search_compress u_compress_a (
    .a     (term[1]),
    .b     (term[2]),
    .c     (term[3]),
    .sum   (sum_a),
    .carry (carry_a)
  );

  search_compress u_compress_b (
    .a     (term[4]),
    .b     (term[5]),
    .c     (term[6]),
    .sum   (sum_b),
    .carry (carry_b)
  );

  search_compress u_compress_c (
    .a     (sum_a),
    .b     (carry_a),
    .c     (sum_b),
    .sum   (sum_c),
    .carry (carry_c)
  );

  wire [16:0] sum_d;
  wire [16:0] carry_d;

  search_compress u_compress_d (
    .a     (sum_c),
    .b     (carry_c),
    .c     (carry_b),
    .sum   (sum_d),
    .carry (carry_d)
  );

  search_compress u_compress_e (
    .a     (sum_d),
    .b     (carry_d),
    .c     (scaled_sample),
    .sum   (sum),
    .carry (carry)
  );

endmodule
