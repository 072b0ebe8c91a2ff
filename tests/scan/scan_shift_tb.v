// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam MAX_CYCLES = 1 << 16;
  localparam MATCH_MIN = 64;
  localparam real PERIOD = 10.0;

  // Both clocks run at the shift period, in phase
  reg clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input still and scan_en high
  scan_netlist dut (
    .clk       (clk),
    .ctl_clk   (clk),
    .rst_n     (1'b1),
    .ctl_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_data   (48'd0),
    .in_ready  (),
    .out_valid (),
    .out_data  (),
    .out_ready (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [CHAINS-1:0] driven [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  reg [31:0]       state [0:CHAINS-1];

  integer cycles;
  integer expected_length [0:CHAINS-1];
  integer expected_inverting [0:CHAINS-1];
  integer passed;
  integer failed;
  integer chain;
  integer cycle;
  integer delay;
  integer arrival;
  integer polarity;
  integer found_polarity;
  integer position;
  integer setting;
  reg     matching;
  reg [8*16-1:0] label;

  // Step a chain's pattern generator
  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  initial begin
    passed = 0;
    failed = 0;

    // Read the traced chains
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(label, "length%0d=%%d", chain);
      if (!$value$plusargs(label, setting)) setting = -1;
      expected_length[chain] = setting;
      $sformat(label, "inverting%0d=%%d", chain);
      if (!$value$plusargs(label, setting)) setting = 0;
      expected_inverting[chain] = setting;
      state[chain] = 32'h9E3779B9 * (chain + 1);
    end

    // Shift a pseudo-random stream into every chain
    // scan_out is sampled before scan_in changes at the falling edge, so a
    // bit driven at falling edge n leaves a chain of L flops at falling edge n + L.
    $display("shifting %0d cycles of %0.1f ns with scan_en high", cycles, PERIOD);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = xorshift(state[chain]);
        driven[cycle][chain] = state[chain][0];
      end
      scan_in = driven[cycle];
      if (cycle % 1000 == 999) $display("  %0d cycles shifted", cycle + 1);
    end

    // Find where each chain's stream arrives
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      arrival = -1;
      found_polarity = 0;
      for (delay = 1; delay + MATCH_MIN <= cycles && arrival < 0; delay = delay + 1) begin
        polarity = seen[delay][chain] ^ driven[0][chain];
        matching = 1'b1;
        for (position = delay; position < cycles && matching; position = position + 1) begin
          if (seen[position][chain] !== (driven[position - delay][chain] ^ polarity[0])) matching = 1'b0;
        end
        if (matching) begin
          arrival = delay;
          found_polarity = polarity;
        end
      end

      if (arrival < 0) begin
        $display("shift chain %0d: traced %0d flops, the pattern never arrives (broken): FAIL", chain, expected_length[chain]);
        failed = failed + 1;
      end
      else if (arrival != expected_length[chain] || found_polarity != expected_inverting[chain]) begin
        $display("shift chain %0d: traced %0d flops %0s, measured %0d %0s: FAIL", chain,
                 expected_length[chain], expected_inverting[chain] ? "inverting" : "non-inverting",
                 arrival, found_polarity ? "inverting" : "non-inverting");
        failed = failed + 1;
      end
      else begin
        $display("shift chain %0d: traced %0d flops %0s, measured %0d %0s: pass", chain,
                 expected_length[chain], expected_inverting[chain] ? "inverting" : "non-inverting",
                 arrival, found_polarity ? "inverting" : "non-inverting");
        passed = passed + 1;
      end
    end

    $display("shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
