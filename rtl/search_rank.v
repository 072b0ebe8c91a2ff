// Candidate ranking

module search_rank (
  input  [127:0] metrics,
  input  [3:0]   parents,
  output [31:0]  select
);

  wire [7:0] valid = {{2{parents[3]}}, {2{parents[2]}}, {2{parents[1]}}, {2{parents[0]}}};

  // Compare every pair once, ties to the lower index. Bit 8d+c of ahead
  // is set when candidate c is ahead of candidate d, and child 0 of a
  // parent is always ahead of its child 1.
  wire [63:0] ahead;

  genvar c;
  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_self
      assign ahead[9*d] = 1'b0;
    end

    for (c = 0; c < 8; c = c + 1) begin : g_first
      for (d = c + 1; d < 8; d = d + 1) begin : g_second
        if (c / 2 == d / 2) begin : g_sibling
          assign ahead[8*d+c] = valid[c];
          assign ahead[8*c+d] = 1'b0;
        end
        else begin : g_compare
          wire lower = metrics[16*c +: 16] <= metrics[16*d +: 16];

          assign ahead[8*d+c] = valid[c] & (~valid[d] | lower);
          assign ahead[8*c+d] = valid[d] & (~valid[c] | ~lower);
        end
      end
    end
  endgenerate

  // Count the candidates ahead and mark ranks 0 to 3
  function [2:0] count;
    input [7:0] bits;
    integer     k;
    begin
      count = 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        count = count + {2'd0, bits[k]};
      end
    end
  endfunction

  generate
    for (d = 0; d < 8; d = d + 1) begin : g_rank
      wire [2:0] rank = count(ahead[8*d +: 8]);

      assign select[d] = valid[d] & (rank == 3'd0);
      assign select[8+d] = valid[d] & (rank == 3'd1);
      assign select[16+d] = valid[d] & (rank == 3'd2);
      assign select[24+d] = valid[d] & (rank == 3'd3);
    end
  endgenerate

endmodule
