// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real CTL_PERIOD = 5.0;
  localparam real CTL_PHASE = 1.9;
  localparam SETTLE = 4;
  localparam ENTRIES = 64;
  localparam BURST_PAIRS = 4;
  localparam MORE_PAIRS = 3;
  localparam BEATS = 12 * (BURST_PAIRS + MORE_PAIRS) + 1;
  localparam ACK_PATIENCE = 32;
  localparam PHASES = 7;
  localparam SIGNALS = 5;
  localparam CHECKS = PHASES * SIGNALS;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CTRL = 16'h0004;
  localparam [15:0] ADDR_STATUS = 16'h0008;
  localparam [15:0] ADDR_EVENTS = 16'h000C;
  localparam [15:0] ADDR_PROFILE_CMD = 16'h0010;
  localparam [15:0] ADDR_PROFILE_DATA = 16'h0020;

  localparam POWER_UP = 0;
  localparam PROFILE_LOAD = 1;
  localparam TRAFFIC = 2;
  localparam CORE_RESET = 3;
  localparam AFTER_CORE_RESET = 4;
  localparam CONTROL_RESET = 5;
  localparam AFTER_CONTROL_RESET = 6;

  // Clocks, asynchronous to each other
  reg clk = 1'b0;
  reg ctl_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CTL_PHASE);
    forever #(CTL_PERIOD / 2.0) ctl_clk = ~ctl_clk;
  end

  // Ports, every input known from the start
  reg         rst_n = 1'b0;
  reg         ctl_rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [47:0] in_data = 48'd0;
  wire        in_ready;
  wire        out_valid;
  wire [63:0] out_data;
  reg         out_ready = 1'b0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [15:0] reg_addr = 16'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0]  scan_out;

  sassuolo_sd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // Case files
  reg [47:0]  beat_file [0:BEATS];
  reg [255:0] profile_file [0:ENTRIES-1];
  reg [ENTRIES-1:0] entry_used;
  reg [8*64-1:0] case_dir;
  integer beat_count;

  // Bench state
  integer phase = POWER_UP;
  integer core_cycle = 0;
  integer ctl_cycle = 0;
  integer samples [0:CHECKS-1];
  integer unknown [0:CHECKS-1];
  real    first_unknown [0:CHECKS-1];
  integer passed = 0;
  integer failed = 0;
  integer acks = 0;
  integer timeouts = 0;
  integer accepted = 0;
  integer delivered = 0;
  integer next_beat = 0;
  integer beat_limit = 0;
  reg     stream_on = 1'b0;
  integer ready_mode = 0;
  integer index;
  integer entries;
  integer file;

  function [8*24-1:0] phase_name(input integer number);
    case (number)
      POWER_UP:            phase_name = "power-up reset";
      PROFILE_LOAD:        phase_name = "profile load";
      TRAFFIC:             phase_name = "traffic";
      CORE_RESET:          phase_name = "core reset";
      AFTER_CORE_RESET:    phase_name = "after core reset";
      CONTROL_RESET:       phase_name = "control reset";
      default:             phase_name = "after control reset";
    endcase
  endfunction

  function [8*16-1:0] signal_name(input integer number);
    case (number)
      0:       signal_name = "in_ready";
      1:       signal_name = "out_valid";
      2:       signal_name = "out_data tag";
      3:       signal_name = "reg_ack";
      default: signal_name = "reg_rdata";
    endcase
  endfunction

  // Count one sample of an output
  task sample(input integer signal, input is_unknown);
    integer slot;
    begin
      slot = phase * SIGNALS + signal;
      samples[slot] = samples[slot] + 1;
      if (is_unknown) begin
        if (unknown[slot] == 0) first_unknown[slot] = $realtime;
        unknown[slot] = unknown[slot] + 1;
      end
    end
  endtask

  // Check the core outputs
  // Outputs are sampled at the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > SETTLE) begin
      sample(0, ^in_ready === 1'bx);
      sample(1, ^out_valid === 1'bx);
      if (out_valid === 1'b1) sample(2, ^out_data[63:48] === 1'bx);
    end
  end

  // Check the control outputs
  always @(negedge ctl_clk) begin
    ctl_cycle = ctl_cycle + 1;
    if (ctl_cycle > SETTLE) begin
      sample(3, ^reg_ack === 1'bx);
      if (reg_ack === 1'b0) sample(4, ^reg_rdata === 1'bx);
    end
  end

  // Offer beats and count transfers
  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      accepted = accepted + 1;
      next_beat = next_beat + 1;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) delivered = delivered + 1;
  end

  always @(negedge clk) begin
    in_valid = stream_on && next_beat < beat_limit;
    in_data = in_valid ? beat_file[next_beat + 1] : 48'd0;
    case (ready_mode)
      0:       out_ready = 1'b0;
      1:       out_ready = core_cycle % 4 != 0;
      default: out_ready = 1'b1;
    endcase
  end

  // Register access on the control clock
  task register_access(input write, input [15:0] address, input [31:0] data, output [31:0] value);
    integer waited;
    begin
      @(negedge ctl_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      @(negedge ctl_clk);
      while (reg_ack !== 1'b1 && waited < ACK_PATIENCE) begin
        @(negedge ctl_clk);
        waited = waited + 1;
      end
      value = reg_rdata;
      if (reg_ack === 1'b1) acks = acks + 1;
      else timeouts = timeouts + 1;
      @(negedge ctl_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 16'd0;
      reg_wdata = 32'd0;
    end
  endtask

  task register_write(input [15:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      register_access(1'b1, address, data, ignored);
    end
  endtask

  task wait_profile_idle;
    reg [31:0] status;
    integer poll;
    begin
      status = 32'd2;
      for (poll = 0; poll < 64 && status[1] !== 1'b0; poll = poll + 1) begin
        register_access(1'b0, ADDR_STATUS, 32'd0, status);
      end
    end
  endtask

  task wait_core_running;
    reg [31:0] status;
    integer poll;
    begin
      status = 32'd1;
      for (poll = 0; poll < 16 && status[0] !== 1'b0; poll = poll + 1) begin
        register_access(1'b0, ADDR_STATUS, 32'd0, status);
      end
    end
  endtask

  // Write one profile entry through the staging words
  task load_profile(input integer entry);
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1) begin
        register_write(ADDR_PROFILE_DATA + 4 * word, profile_file[entry][32 * word +: 32]);
      end
      register_write(ADDR_PROFILE_CMD, 32'h100 | entry);
      wait_profile_idle;
    end
  endtask

  // Read a few registers while traffic runs
  task poll_registers(input integer count);
    reg [31:0] value;
    integer round;
    begin
      for (round = 0; round < count; round = round + 1) begin
        register_access(1'b0, ADDR_STATUS, 32'd0, value);
        register_access(1'b0, ADDR_EVENTS, 32'd0, value);
        register_access(1'b0, ADDR_ID, 32'd0, value);
      end
    end
  endtask

  task wait_core_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task wait_for(input integer limit, input integer needed, input integer delivered_needed);
    integer waited;
    begin
      waited = 0;
      while ((accepted < needed || delivered < delivered_needed) && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
    end
  endtask

  // Report whether a phase of the run did what it was meant to
  task judge(input condition, input [8*64-1:0] what);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("%0s: pass", what);
      end
      else begin
        failed = failed + 1;
        $display("%0s: FAIL", what);
      end
    end
  endtask

  integer accepted_before;
  integer delivered_before;
  reg     stalled_at_reset;
  reg [31:0] value;

  initial begin
    for (index = 0; index < CHECKS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // Read the workload case
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    file = $fopen({case_dir, "/beats.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %0s/beats.hex", case_dir);
    for (index = 0; index <= BEATS; index = index + 1) begin
      if ($fscanf(file, "%h", beat_file[index]) != 1) beat_file[index] = 48'd0;
    end
    $fclose(file);
    $readmemh({case_dir, "/profiles.hex"}, profile_file);
    beat_count = beat_file[0];
    beat_limit = 12 * BURST_PAIRS + 1;
    if (beat_count < BEATS) $fatal(1, "the case holds only %0d beats", beat_count);
    entry_used = {ENTRIES{1'b0}};
    for (index = 0; index <= BURST_PAIRS + MORE_PAIRS; index = index + 1) begin
      entry_used[beat_file[1 + 12 * index][37:32]] = 1'b1;
    end
    entries = 0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      entries = entries + entry_used[index];
    end
    $display("case %0s: %0d beats, bursts of %0d beats naming %0d profiles", case_dir, beat_count, beat_limit, entries);

    // Hold both resets from power-up, with the output stalled
    $display("%0.1f ns: both resets applied, design starts unknown", $realtime);
    repeat (16) @(negedge ctl_clk);
    #0.37 ctl_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    #0.21 rst_n = 1'b1;
    $display("%0.1f ns: both resets released", $realtime);
    wait_core_running;
    register_access(1'b0, ADDR_ID, 32'd0, value);
    $display("%0.1f ns: ID reads %h", $realtime, value);

    // Load the profiles that the burst names
    phase = PROFILE_LOAD;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (entry_used[index]) load_profile(index);
    end
    $display("%0.1f ns: profiles loaded, %0d register accesses acknowledged", $realtime, acks);

    // Run a burst with the output partly stalled
    phase = TRAFFIC;
    register_write(ADDR_CTRL, 32'd1);
    stream_on = 1'b1;
    ready_mode = 1;
    fork
      poll_registers(4);
      wait_for(4000, beat_limit, 6);
    join
    $display("%0.1f ns: %0d beats taken, %0d beats delivered", $realtime, accepted, delivered);
    judge(accepted == beat_limit && delivered >= 6, "burst before the core reset moves beats both ways");

    // Reset the core alone, stalled in mid-traffic
    ready_mode = 0;
    wait_core_cycles(40);
    stalled_at_reset = out_valid === 1'b1;
    phase = CORE_RESET;
    rst_n = 1'b0;
    $display("%0.1f ns: core reset applied, out_valid %b, %0d beats taken", $realtime, out_valid, accepted);
    judge(stalled_at_reset, "core reset meets a stalled beat");

    // Offer the stream again from its first beat while the reset is held
    wait_core_cycles(SETTLE);
    accepted_before = accepted;
    delivered_before = delivered;
    next_beat = 0;
    fork
      wait_core_cycles(44);
      poll_registers(2);
    join
    #0.29 rst_n = 1'b1;
    $display("%0.1f ns: core reset released, %0d beats taken during it", $realtime, accepted - accepted_before);
    judge(accepted == accepted_before, "no beat is taken during the core reset");

    // Run the burst again, with an access in the first cycle after the reset
    phase = AFTER_CORE_RESET;
    ready_mode = 1;
    fork
      poll_registers(4);
      wait_for(4000, accepted_before + beat_limit, delivered_before + 6);
    join
    $display("%0.1f ns: %0d beats taken, %0d beats delivered since the core reset", $realtime,
             accepted - accepted_before, delivered - delivered_before);
    judge(accepted - accepted_before == beat_limit && delivered - delivered_before >= 6, "burst after the core reset moves beats both ways");

    // Reset the control domain alone in mid-traffic
    beat_limit = BEATS;
    wait_core_cycles(24);
    phase = CONTROL_RESET;
    @(negedge ctl_clk);
    #0.43 ctl_rst_n = 1'b0;
    $display("%0.1f ns: control reset applied, %0d beats taken", $realtime, accepted);
    repeat (8) @(negedge ctl_clk);
    #0.37 ctl_rst_n = 1'b1;
    $display("%0.1f ns: control reset released", $realtime);

    // Access in the first cycle after it, then set RUN again and drain
    phase = AFTER_CONTROL_RESET;
    accepted_before = accepted;
    delivered_before = delivered;
    register_access(1'b0, ADDR_ID, 32'd0, value);
    register_write(ADDR_CTRL, 32'd1);
    ready_mode = 2;
    fork
      poll_registers(4);
      wait_for(4000, accepted_before + 1, delivered_before + 12);
    join
    wait_core_cycles(200);
    $display("%0.1f ns: %0d beats taken, %0d beats delivered since the control reset", $realtime,
             accepted - accepted_before, delivered - delivered_before);
    judge(delivered - delivered_before >= 12, "traffic after the control reset delivers beats");
    judge(timeouts == 0 && acks > 0, "every register access is acknowledged");
    $display("%0d register accesses acknowledged, %0d without an acknowledge", acks, timeouts);

    // Report every output of every phase
    for (index = 0; index < CHECKS; index = index + 1) begin
      if (samples[index] == 0) begin
        $display("%0s, %0s: not sampled", phase_name(index / SIGNALS), signal_name(index % SIGNALS));
      end
      else if (unknown[index] == 0) begin
        passed = passed + 1;
        $display("%0s, %0s: known in %0d samples: pass", phase_name(index / SIGNALS), signal_name(index % SIGNALS), samples[index]);
      end
      else begin
        failed = failed + 1;
        $display("%0s, %0s: unknown in %0d of %0d samples, first at %0.2f ns: FAIL", phase_name(index / SIGNALS),
                 signal_name(index % SIGNALS), unknown[index], samples[index], first_unknown[index]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("watchdog: the run passed 200 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
