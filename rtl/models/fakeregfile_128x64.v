// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  localparam WORDS = 128;

  reg [63:0] memory [0:WORDS-1];

  integer word;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (word = 0; word < WORDS; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end
  end

  // Stop on a write edge away from the read edge
  // Both ports are clocked by clk, so the read clock is high whenever the
  // write clock rises. A write on the other edge would show at no port.
  always @(posedge wclk) begin
    if (rclk !== 1'b1) begin
      $display("ERROR %m: write clock rose while the read clock was low at %0t", $time);
      $fatal(1);
    end
  end

  // Read one word a cycle after the address
  // Both clocks are on clk in this design, so the write port inputs seen at
  // a read edge belong to the same cycle and a clash gives an unknown word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in !== 1'b0 && (^waddr_in === 1'bx || waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
