// Survivor selection

module search_select (
  input  [31:0]  select,
  input  [127:0] metrics,
  input  [15:0]  symbols,
  input  [39:0]  histories,
  input  [15:0]  radius,
  output [3:1]   valid,
  output [15:0]  metric_1,
  output [15:0]  metric_2,
  output [15:0]  metric_3,
  output [47:0]  new_histories,
  output [15:0]  field,
  output         outside
);

  wire [63:0] chosen_metric;
  wire [3:1]  chosen;

  // Take the candidate of each rank
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_survivor
      wire [7:0] pick = select[8*r +: 8];
      wire [3:0] parent_pick = {pick[7] | pick[6], pick[5] | pick[4], pick[3] | pick[2], pick[1] | pick[0]};
      wire [1:0] parent = {parent_pick[3] | parent_pick[2], parent_pick[3] | parent_pick[1]};

      reg [15:0] metric;
      reg [1:0]  symbol;
      reg [9:0]  history;
      integer    k;

      always @(*) begin
        metric = 16'd0;
        symbol = 2'd0;
        history = 10'd0;
        for (k = 0; k < 8; k = k + 1) begin
          metric = metric | ({16{pick[k]}} & metrics[16*k +: 16]);
          symbol = symbol | ({2{pick[k]}} & symbols[2*k +: 2]);
        end
        for (k = 0; k < 4; k = k + 1) begin
          history = history | ({10{parent_pick[k]}} & histories[10*k +: 10]);
        end
      end

      assign chosen_metric[16*r +: 16] = metric;
      if (r > 0) begin : g_chosen
        assign chosen[r] = |pick;
      end

      assign new_histories[12*r +: 12] = {history, symbol};
      assign field[4*r +: 4] = {parent, symbol};
    end
  endgenerate

  // Prune by radius, survivor 0 always kept
  wire [15:0] best = chosen_metric[15:0];

  assign outside = best > radius;
  assign valid[1] = chosen[1] & (chosen_metric[31:16] <= radius);
  assign valid[2] = chosen[2] & (chosen_metric[47:32] <= radius);
  assign valid[3] = chosen[3] & (chosen_metric[63:48] <= radius);

  // Renormalize to survivor 0
  assign metric_1 = chosen_metric[31:16] - best;
  assign metric_2 = chosen_metric[47:32] - best;
  assign metric_3 = chosen_metric[63:48] - best;

endmodule
