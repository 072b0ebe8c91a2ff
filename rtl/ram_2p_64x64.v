// Window buffer macro wrapper

module ram_2p_64x64 (
  input         clk,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
