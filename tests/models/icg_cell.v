// Simulation model of ICGx1_ASAP7_75t_L

/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
