// Oldest gate induction

module oldest_gate_induction #(
  parameter LANES = 3,
  parameter RESET_EDGES = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              run,
  input              in_valid,
  input  [47:0]      in_data,
  input  [LANES-1:0] slot_release,
  input              delivered_valid,
  input  [4:0]       delivered_number,
  input              delivered_rail
);

  oldest_gate_miter #(
    .LANES       (LANES),
    .RESET_EDGES (RESET_EDGES)
  ) u_miter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .slot_release     (slot_release),
    .delivered_valid  (delivered_valid),
    .delivered_number (delivered_number),
    .delivered_rail   (delivered_rail)
  );

  // Compare the registers of the two copies
  // The model script drives this wire, pairing every flop of the original
  // except oldest with the mutant's flop of the same name.
  (* keep *) wire registers_equal;

  // Probe the reset path
  wire       rst = u_miter.rst;
  wire       first_stage = u_miter.u_reset.first_stage;
  wire       second_stage = u_miter.u_reset.second_stage;
  wire [2:0] low_edges = u_miter.low_edges;

  reg last_reset = 1'b0;

  always @(posedge clk) begin
    last_reset <= rst;
  end

  // Probe the state that the oldest register reads
  wire [5:0]  oldest_original = u_miter.u_original.oldest;
  wire [5:0]  oldest_mutant = u_miter.u_mutant.oldest;
  wire [11:0] open_number_original = u_miter.u_original.open_number;
  wire [11:0] open_number_mutant = u_miter.u_mutant.open_number;

  wire [31:0] outstanding_clear_original;
  wire [31:0] outstanding_clear_mutant;

  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_outstanding
      assign outstanding_clear_original[entry] = u_miter.u_original.outstanding[entry] == 2'b00;
      assign outstanding_clear_mutant[entry] = u_miter.u_mutant.outstanding[entry] == 2'b00;
    end
  endgenerate

  wire cleared = oldest_original == 6'd0 && open_number_original == 12'd0 && open_number_mutant == 12'd0 && &outstanding_clear_original && &outstanding_clear_mutant;

  // Strengthen the miter
  always @* begin
    assert (registers_equal);
    assert (oldest_original == oldest_mutant || (last_reset && rst && cleared));
    assert (!last_reset || cleared);
  end

  // Restate the reset-length assumption on the synchronizer state
  // A difference in oldest appears at the first edge of a reset, and these
  // lines let induction see that the next edge resets as well. The last one
  // holds only for resets of two edges or more.
  always @* begin
    assert ((low_edges == 3'd0) == first_stage);
    assert (!(second_stage && !first_stage) || low_edges == 3'd1);
    if (RESET_EDGES >= 2) begin
      assert (!(!last_reset && rst) || !first_stage);
    end
  end

endmodule
