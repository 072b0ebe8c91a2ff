// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  localparam WORDS = 64;

  reg [255:0] memory [0:WORDS-1];

  integer word;

  // Read or write one word, hold the output when idle or writing
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= {256{1'bx}};
      end
      else if (we_in !== 1'b0) begin
        for (word = 0; word < WORDS; word = word + 1) begin
          memory[word] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
