// Sassuolo-SD top-level testbench

`timescale 1ns/1ps

module sassuolo_sd_tb;

  // Sizes and limits
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_EXPECTED = 1 << 17;
  localparam int MAX_WINDOWS = MAX_EXPECTED / 6 + 2;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_CYCLES = 1 << 19;
  localparam int CYCLE_LIMIT = MAX_CYCLES - 2;
  localparam int ENTRIES = 64;
  localparam int BOUND = 31;
  localparam int RESET_GRACE = 4;
  localparam int ACK_PATIENCE = 64;
  localparam int IDLE_POLLS = 4000;
  localparam int MESSAGES_PER_KIND = 4;
  localparam int STUCK_CYCLES = 40000;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS = 16'h000C;
  localparam logic [15:0] ADDR_PROFILE_CMD = 16'h0010;
  localparam logic [15:0] ADDR_PROFILE_DATA = 16'h0020;
  localparam logic [15:0] ID_UPPER = 16'h5A5D;
  localparam logic [7:0] ID_REVISION = 8'h01;
  localparam logic [15:0] UNLISTED [0:11] = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h0044, 16'h0080,
                                              16'h0104, 16'h0110, 16'h1020, 16'h400C, 16'h8000, 16'hFFFC};
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_PROFILE_BUSY = 1;
  localparam int CMD_WRITE = 8;
  localparam int CMD_BUSY = 16;

  // Output and input policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DECODER = 2;
  localparam int GAPS_NONE = 0;
  localparam int GAPS_SHORT = 1;
  localparam int GAPS_LONG = 2;

  // Kinds of failure, counted apart
  localparam int KIND_GENERAL = 0;
  localparam int KIND_CORE_RESET = 1;
  localparam int KIND_HOLD = 2;
  localparam int KIND_RUN = 3;
  localparam int KIND_ACK = 4;
  localparam int KIND_RDATA = 5;
  localparam int KIND_BEAT = 6;
  localparam int KIND_MISMATCH = 7;
  localparam int KIND_REGISTER = 8;
  localparam int KIND_PROFILE = 9;
  localparam int KIND_DECODER = 10;
  localparam int KINDS = 11;

  // Ports of the design
  logic clk;
  logic rst_n;
  logic ctl_clk;
  logic ctl_rst_n;
  logic in_valid;
  logic [47:0] in_data;
  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  logic out_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  sassuolo_sd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  real clk_period_ns;
  real ctl_period_ns;
  real ctl_phase_ns;
  int seed;

  // Case contents
  logic [47:0] beat_file [0:MAX_BEATS];
  logic [63:0] expected_file [0:MAX_EXPECTED];
  logic [255:0] write_file [0:3 * MAX_WRITES];
  logic [255:0] profile_file [0:ENTRIES - 1];
  logic [255:0] table_model [0:ENTRIES - 1];
  int beat_count;
  int expected_count;
  int window_count;
  int write_count;

  // Output checker
  int next_beat [0:MAX_WINDOWS - 1];
  int oldest_pair;
  int received;
  int accepted;
  bit compare_data;
  bit beats_forbidden;
  int first_take_cycle;
  int last_accept_cycle;
  int last_progress_cycle;
  int taken_total;
  int taken_at [0:MAX_CYCLES - 1];
  logic [63:0] refused_beat;

  // Bench state
  bit bench_ready = 1'b0;
  int errors;
  int kind_count [0:KINDS - 1];
  bit monitors_on;
  int cycle;
  int core_reset_low;
  int ctl_reset_low;
  int last_activity_cycle;
  bit offer_only;
  int ready_policy;
  int gap_policy;
  bit output_stall;
  bit input_hold;
  bit run_off;
  bit strict_ack;
  bit held_valid;
  logic [63:0] held_data;
  int output_stall_left;
  int input_gap_left;
  int write_next;
  bit writing_profile;
  bit reg_lock;
  bit profile_lock;
  bit reg_pending;
  bit ack_last;
  int lanes;
  int unsigned random_state [0:3];

  // Report a failure
  function automatic void fail_kind(int kind, string message);
    errors++;
    kind_count[kind]++;
    if (kind_count[kind] <= MESSAGES_PER_KIND)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (kind_count[kind] == MESSAGES_PER_KIND + 1)
      $display("ERROR %0.3f ns, cycle %0d: further failures of this kind are counted only", $realtime, cycle);
  endfunction

  function automatic void fail(string message);
    fail_kind(KIND_GENERAL, message);
  endfunction

  // Draw from one of four xorshift streams
  function automatic int unsigned draw(int stream, int unsigned limit);
    int unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return (limit == 0) ? state : state % limit;
  endfunction

  function automatic logic [47:0] junk_beat();
    return {16'(draw(0, 0)), draw(0, 0)};
  endfunction

  function automatic logic [47:0] beat_at(int index);
    return beat_file[index + 1];
  endfunction

  function automatic int complete_pairs(int beats);
    return (beats < 13) ? 0 : (beats - 13) / 12 + 1;
  endfunction

  function automatic string describe(logic [63:0] data);
    return $sformatf("window %0d %s beat %0d", data[63:52], data[51] ? "Q" : "I", data[50:48]);
  endfunction

  function automatic string llr_list(logic [63:0] data);
    string text;
    text = "";
    for (int k = 7; k >= 0; k--)
      text = {text, $sformatf("%0d%s", $signed(data[6 * k +: 6]), (k > 0) ? " " : "")};
    return text;
  endfunction

  // Clocks and settings
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_state();
    bench_ready = 1'b1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    clk_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    ctl_period_ns = 5.0;
    void'($value$plusargs("ctl_period_ns=%f", ctl_period_ns));
    ctl_phase_ns = default_phase(test_name);
    void'($value$plusargs("ctl_phase_ns=%f", ctl_phase_ns));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 4; i++) random_state[i] = 32'h9E3779B9 ^ (seed * (2 * i + 1)) ^ (i << 24) | 1;

    $display("test %s: clk %0.3f ns, ctl_clk %0.3f ns with phase %0.3f ns, seed %0d",
             test_name, clk_period_ns, ctl_period_ns, ctl_phase_ns, seed);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(ctl_phase_ns);
        forever #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "profiles": test_profiles();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "corners": test_corners();
      "wrap": test_wrap();
      "regmap": test_regmap();
      "decoder_depth": test_decoder_depth();
      "unclipped": test_unclipped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Pick the control clock phase of a run
  function automatic real default_phase(string name);
    case (name)
      "workload": return 1.371;
      "stalls": return 0.437;
      "profiles": return 2.913;
      "core_reset": return 4.189;
      "ctl_reset": return 3.557;
      "corners": return 1.823;
      "wrap": return 0.911;
      "regmap": return 2.269;
      "decoder_depth": return 4.703;
      "unclipped": return 2.647;
      default: return 3.331;
    endcase
  endfunction

  task automatic clear_state();
    errors = 0;
    for (int i = 0; i < KINDS; i++) kind_count[i] = 0;
    monitors_on = 1'b0;
    cycle = 0;
    core_reset_low = 0;
    ctl_reset_low = 0;
    last_activity_cycle = 0;
    offer_only = 1'b0;
    ready_policy = READY_ALWAYS;
    gap_policy = GAPS_NONE;
    output_stall = 1'b0;
    input_hold = 1'b0;
    run_off = 1'b0;
    strict_ack = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    output_stall_left = 0;
    input_gap_left = 0;
    write_next = 0;
    writing_profile = 1'b0;
    reg_lock = 1'b0;
    profile_lock = 1'b0;
    reg_pending = 1'b0;
    ack_last = 1'b0;
    lanes = 0;
    beat_count = 0;
    expected_count = 0;
    window_count = 0;
    write_count = 0;
    oldest_pair = 0;
    received = 0;
    accepted = 0;
    compare_data = 1'b1;
    beats_forbidden = 1'b0;
    first_take_cycle = -1;
    last_accept_cycle = 0;
    last_progress_cycle = 0;
    taken_total = 0;
    refused_beat = '0;
    for (int e = 0; e < ENTRIES; e++) table_model[e] = '0;
  endtask

  // Read a case
  function automatic bit case_exists(string name);
    int handle;
    handle = $fopen({case_root, "/", name, "/beats.hex"}, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string folder;
    int handle;
    folder = {case_root, "/", name};
    ok = 1'b0;
    foreach (profile_file[e]) profile_file[e] = '0;
    if (!case_exists(name)) begin
      fail($sformatf("case %s is missing (%s/beats.hex)", name, folder));
      return;
    end
    handle = $fopen({folder, "/expected.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no expected.hex", name));
      return;
    end
    $fclose(handle);
    handle = $fopen({folder, "/profiles.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no profiles.hex", name));
      return;
    end
    $fclose(handle);

    $readmemh({folder, "/beats.hex"}, beat_file);
    $readmemh({folder, "/expected.hex"}, expected_file);
    $readmemh({folder, "/profiles.hex"}, profile_file);
    beat_count = int'(beat_file[0]);
    expected_count = int'(expected_file[0]);
    write_count = 0;
    handle = $fopen({folder, "/writes.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "/writes.hex"}, write_file);
      write_count = int'(write_file[0]);
    end
    if (beat_count <= 0 || beat_count > MAX_BEATS || expected_count < 0 || expected_count > MAX_EXPECTED
        || expected_count % 12 != 0 || write_count < 0 || write_count > MAX_WRITES) begin
      fail($sformatf("case %s has counts that the bench cannot hold: %0d beats, %0d expected, %0d writes",
                     name, beat_count, expected_count, write_count));
      return;
    end
    window_count = expected_count / 6;
    if (window_count / 2 > complete_pairs(beat_count)) begin
      fail($sformatf("case %s expects %0d window pairs from %0d beats", name, window_count / 2, beat_count));
      return;
    end

    // Check the tags of the expected beats
    for (int line = 0; line < expected_count; line++) begin
      int window;
      logic [15:0] tag;
      window = line / 6;
      tag = {12'(window / 2), 1'(window % 2), 3'(5 - line % 6)};
      if (expected_file[line + 1][63:48] !== tag) begin
        fail($sformatf("case %s: expected line %0d has tag %h, not %h", name, line, expected_file[line + 1][63:48], tag));
        return;
      end
    end
    for (int i = 0; i < write_count; i++) begin
      if (write_beat(i) < 0 || write_beat(i) > beat_count || write_file[2 + 3 * i] >= 256'(ENTRIES)
          || (i > 0 && write_beat(i) < write_beat(i - 1))) begin
        fail($sformatf("case %s: write %0d is out of range or order", name, i));
        return;
      end
    end
    case_name = name;
    ok = 1'b1;
    $display("case %s: %0d beats, %0d windows (%0d beats expected), %0d profile writes",
             name, beat_count, window_count, expected_count, write_count);
  endtask

  function automatic int write_beat(int i);
    return int'(write_file[1 + 3 * i]);
  endfunction

  // Start checking against the loaded case
  task automatic expect_case(bit with_data);
    for (int w = 0; w < MAX_WINDOWS; w++) next_beat[w] = (w < window_count) ? 5 : -1;
    oldest_pair = 0;
    received = 0;
    accepted = 0;
    write_next = 0;
    compare_data = with_data;
  endtask

  // Check one beat taken from the output
  function automatic void take_beat(logic [63:0] data);
    int number;
    int rail;
    int index;
    int distance;
    int window;
    logic [63:0] wanted;
    number = int'(data[63:52]);
    rail = int'(data[51]);
    index = int'(data[50:48]);
    if (beats_forbidden) begin
      fail_kind(KIND_BEAT, $sformatf("%s taken while the core is in reset", describe(data)));
      return;
    end
    if (index > 5) begin
      fail_kind(KIND_BEAT, $sformatf("beat %h has beat index %0d", data, index));
      return;
    end
    distance = (number - oldest_pair) & 32'hFFF;
    if (distance > BOUND) begin
      fail_kind(KIND_BEAT, $sformatf("%s is %0d window numbers above window %0d, the oldest with a missing beat (a repeat, or past the bound of %0d)",
                                     describe(data), distance, oldest_pair % 4096, BOUND));
      return;
    end
    window = 2 * (oldest_pair + distance) + rail;
    if (window >= window_count) begin
      fail_kind(KIND_BEAT, $sformatf("%s is not in case %s, which has %0d windows", describe(data), case_name, window_count));
      return;
    end
    if (window >= 2 * complete_pairs(accepted)) begin
      fail_kind(KIND_BEAT, $sformatf("%s left before all samples of its window were taken (%0d beats taken)", describe(data), accepted));
      return;
    end
    if (next_beat[window] < 0) begin
      fail_kind(KIND_BEAT, $sformatf("%s came twice", describe(data)));
      return;
    end
    if (next_beat[window] != index) begin
      fail_kind(KIND_BEAT, $sformatf("%s came where beat %0d of that window was due", describe(data), next_beat[window]));
      return;
    end
    wanted = expected_file[1 + 6 * window + 5 - index];
    if (compare_data && data !== wanted)
      fail_kind(KIND_MISMATCH, $sformatf("%s (sequence %0d) is %h, expected %h; LLRs 7..0 are %s, expected %s",
                                         describe(data), window, data, wanted, llr_list(data), llr_list(wanted)));
    next_beat[window]--;
    received++;
    while (2 * oldest_pair + 1 < window_count && next_beat[2 * oldest_pair] < 0 && next_beat[2 * oldest_pair + 1] < 0)
      oldest_pair++;
    if (received % 3000 == 0) $display("cycle %0d: %0d of %0d beats checked", cycle, received, expected_count);
  endfunction

  // Check the distributor's bound on the beat that starts a window
  function automatic void check_window_start(int index);
    int number;
    if (index < 9 || (index + 3) % 12 != 0) return;
    number = (index + 3) / 12;
    if (number - oldest_pair > BOUND)
      fail_kind(KIND_BEAT, $sformatf("beat %0d, which starts window %0d, was taken while window %0d still misses a beat (bound %0d)",
                                     index, number, oldest_pair, BOUND));
  endfunction

  // Decide whether a beat stays within the decoder's 32 window numbers
  function automatic bit within_bound(logic [63:0] data);
    return ((int'(data[63:52]) - oldest_pair) & 32'hFFF) <= BOUND;
  endfunction

  function automatic bit choose_ready();
    bit ready;
    if (!monitors_on || output_stall) return 1'b0;
    if (ready_policy == READY_ALWAYS) return 1'b1;
    ready = 1'b1;
    if (output_stall_left > 0) begin
      output_stall_left--;
      ready = 1'b0;
    end else if (draw(1, 2000) < 3) begin
      output_stall_left = 150 + draw(1, 450);
      ready = 1'b0;
    end else if (draw(1, 100) < 20) begin
      output_stall_left = draw(1, 8);
      ready = 1'b0;
    end
    if (ready_policy == READY_DECODER && ready && out_valid === 1'b1 && !within_bound(out_data)) begin
      ready = 1'b0;
      if (out_data !== refused_beat)
        fail_kind(KIND_DECODER, $sformatf("the decoder cannot take %s: window %0d still misses a beat and only 32 window numbers are buffered",
                                          describe(out_data), oldest_pair % 4096));
      refused_beat = out_data;
    end
    return ready;
  endfunction

  function automatic bit choose_gap();
    if (gap_policy == GAPS_NONE) return 1'b0;
    if (input_gap_left > 0) begin
      input_gap_left--;
      return 1'b1;
    end
    if (gap_policy == GAPS_LONG && draw(2, 2000) < 3) begin
      input_gap_left = 100 + draw(2, 300);
      return 1'b1;
    end
    if (draw(2, 100) < 15) begin
      input_gap_left = draw(2, 6);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core clock agent: output port, reset and hold checks
  always @(negedge clk) if (bench_ready) begin
    bit ready;
    cycle = cycle + 1;
    core_reset_low = rst_n ? 0 : core_reset_low + 1;

    // Check ports held low by the core reset
    if (monitors_on && core_reset_low > RESET_GRACE) begin
      if (in_ready !== 1'b0) fail_kind(KIND_CORE_RESET, "in_ready is high during the core reset");
      if (out_valid !== 1'b0) fail_kind(KIND_CORE_RESET, "out_valid is high during the core reset");
    end
    if (monitors_on && run_off && in_ready !== 1'b0) fail_kind(KIND_RUN, "in_ready is high while CTRL.RUN is 0");

    // Check that a stalled beat holds
    if (monitors_on && held_valid && rst_n) begin
      if (out_valid !== 1'b1) fail_kind(KIND_HOLD, $sformatf("out_valid fell before %s was taken", describe(held_data)));
      else if (out_data !== held_data) fail_kind(KIND_HOLD, $sformatf("out_data changed from %h to %h while stalled", held_data, out_data));
    end

    // Drive out_ready and take the beat
    ready = choose_ready();
    out_ready = ready;
    if (monitors_on && ready && out_valid === 1'b1) begin
      take_beat(out_data);
      taken_total++;
      last_progress_cycle = cycle;
      last_activity_cycle = cycle;
      if (first_take_cycle < 0) first_take_cycle = cycle;
    end
    held_valid = (out_valid === 1'b1) && !ready;
    held_data = out_data;
    if (cycle < MAX_CYCLES) taken_at[cycle] = taken_total;

    // Stop a run that hangs
    if (cycle - last_activity_cycle > STUCK_CYCLES) begin
      fail($sformatf("watchdog: no beat and no register access for %0d cycles", STUCK_CYCLES));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // Control clock agent: register port checks
  always @(negedge ctl_clk) if (bench_ready) begin
    ctl_reset_low = ctl_rst_n ? 0 : ctl_reset_low + 1;
    if (monitors_on) begin
      if (reg_ack === 1'b1) begin
        if (ctl_reset_low > RESET_GRACE) fail_kind(KIND_ACK, "reg_ack is high during the control reset");
        if (ack_last) fail_kind(KIND_ACK, "reg_ack is high for more than one cycle");
        else if (!reg_pending) fail_kind(KIND_ACK, "reg_ack is high with no request waiting");
        reg_pending = 1'b0;
        last_activity_cycle = cycle;
      end else if (reg_ack !== 1'b0) begin
        fail_kind(KIND_ACK, "reg_ack is unknown");
      end else if (reg_rdata !== 32'h0) begin
        fail_kind(KIND_RDATA, $sformatf("reg_rdata is %h outside reg_ack", reg_rdata));
      end
    end
    ack_last = (reg_ack === 1'b1);
  end

  // Register access, served by one process
  bit reg_go;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_value;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    while (reg_lock) wait (!reg_lock);
    reg_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    reg_go = 1'b1;
    wait (!reg_go);
    value = request_value;
    reg_lock = 1'b0;
  endtask

  initial begin
    reg_go = 1'b0;
    forever begin
      int waited;
      wait (reg_go);
      @(negedge ctl_clk);
      reg_we = request_write;
      reg_addr = request_address;
      reg_wdata = request_write ? request_data : draw(3, 0);
      reg_req = 1'b1;
      reg_pending = 1'b1;
      waited = 0;
      do begin
        @(negedge ctl_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < ACK_PATIENCE);
      request_value = '0;
      if (reg_ack !== 1'b1) begin
        fail_kind(KIND_REGISTER, $sformatf("no reg_ack within %0d cycles for a %s of %h", ACK_PATIENCE,
                                           request_write ? "write" : "read", request_address));
        reg_pending = 1'b0;
      end else begin
        request_value = reg_rdata;
        if (strict_ack && waited != 2)
          fail_kind(KIND_ACK, $sformatf("reg_ack came %0d cycles after reg_req rose, not 2 (address %h)", waited, request_address));
      end
      @(negedge ctl_clk);
      reg_req = 1'b0;
      reg_we = 1'(draw(3, 2));
      reg_addr = 16'(draw(3, 0));
      reg_wdata = draw(3, 0);
      reg_go = 1'b0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (wanted & mask))
      fail_kind(KIND_REGISTER, $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, mask));
  endtask

  // Profile commands
  task automatic take_profile_lock();
    while (profile_lock) wait (!profile_lock);
    profile_lock = 1'b1;
  endtask

  task automatic stage_word(input logic [255:0] word);
    for (int k = 0; k < 8; k++) reg_write(ADDR_PROFILE_DATA + 16'(4 * k), word[32 * k +: 32]);
  endtask

  task automatic read_staged(output logic [255:0] word);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) begin
      reg_read(ADDR_PROFILE_DATA + 16'(4 * k), value);
      word[32 * k +: 32] = value;
    end
  endtask

  task automatic wait_profile_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PROFILE_BUSY] === 1'b0) return;
    end
    fail_kind(KIND_PROFILE, $sformatf("%s: STATUS.PROFILE_BUSY still 1 after %0d reads", what, IDLE_POLLS));
  endtask

  // Profile commands, served by one process
  bit profile_go;
  bit profile_op_write;
  int profile_entry;
  logic [255:0] profile_word;

  task automatic profile_write(input int entry, input logic [255:0] word);
    take_profile_lock();
    profile_op_write = 1'b1;
    profile_entry = entry;
    profile_word = word;
    profile_go = 1'b1;
    wait (!profile_go);
    profile_lock = 1'b0;
  endtask

  task automatic profile_read(input int entry, output logic [255:0] word);
    take_profile_lock();
    profile_op_write = 1'b0;
    profile_entry = entry;
    profile_go = 1'b1;
    wait (!profile_go);
    word = profile_word;
    profile_lock = 1'b0;
  endtask

  initial begin
    profile_go = 1'b0;
    forever begin
      wait (profile_go);
      if (profile_op_write) begin
        stage_word(profile_word);
        reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'(profile_entry));
        wait_profile_idle($sformatf("write of entry %0d", profile_entry));
        table_model[profile_entry] = profile_word;
      end else begin
        reg_write(ADDR_PROFILE_CMD, 32'(profile_entry));
        wait_profile_idle($sformatf("read of entry %0d", profile_entry));
        read_staged(profile_word);
      end
      profile_go = 1'b0;
    end
  end

  task automatic check_profile(input int entry, input string when);
    logic [255:0] word;
    profile_read(entry, word);
    if (word !== table_model[entry])
      fail_kind(KIND_PROFILE, $sformatf("%s: entry %0d reads %h, expected %h", when, entry, word, table_model[entry]));
  endtask

  task automatic load_table();
    $display("cycle %0d: loading 64 profile entries", cycle);
    for (int e = 0; e < ENTRIES; e++) profile_write(e, profile_file[e]);
    $display("cycle %0d: profiles loaded", cycle);
  endtask

  // Resets
  task automatic power_up();
    logic [31:0] value;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (12) @(negedge ctl_clk);
    monitors_on = 1'b1;
    repeat (4) @(negedge ctl_clk);
    #(0.373);
    ctl_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    #(0.211);
    rst_n = 1'b1;
    wait_core_running("power-up");
    reg_read(ADDR_ID, value);
    if (value[31:16] !== ID_UPPER || value[15:8] !== ID_REVISION || value[7:4] !== 4'h0 || (value[3:0] != 3 && value[3:0] != 4))
      fail_kind(KIND_REGISTER, $sformatf("ID reads %h, expected %h%h0 with a lane count of 3 or 4", value, ID_UPPER, ID_REVISION));
    lanes = int'(value[3:0]);
    $display("cycle %0d: out of reset, ID %h, %0d lanes", cycle, value, lanes);
  endtask

  task automatic wait_core_running(input string when);
    logic [31:0] status;
    for (int poll = 0; poll < 16; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CORE_RESET] === 1'b0) return;
    end
    fail_kind(KIND_REGISTER, $sformatf("%s: STATUS.CORE_RESET still 1 after 16 reads", when));
  endtask

  // Input stream
  task automatic apply_case_write(input int i);
    logic [255:0] word;
    int entry;
    entry = int'(write_file[2 + 3 * i]);
    word = write_file[3 + 3 * i];
    writing_profile = 1'b1;
    profile_write(entry, word);
    writing_profile = 1'b0;
  endtask

  bit stream_go;

  task automatic drive_stream();
    stream_go = 1'b1;
    wait (!stream_go);
  endtask

  // Drive the sample port from the loaded case
  initial begin
    stream_go = 1'b0;
    forever begin
      wait (stream_go);
      while (accepted < beat_count) begin
        @(negedge clk);
        if (input_hold) begin
          in_valid = 1'b0;
          in_data = junk_beat();
          continue;
        end
        if (offer_only) begin
          in_valid = 1'b1;
          in_data = beat_at(accepted);
          continue;
        end
        if (write_next < write_count && write_beat(write_next) <= accepted) begin
          in_valid = 1'b0;
          in_data = junk_beat();
          apply_case_write(write_next);
          write_next++;
          continue;
        end
        if (choose_gap()) begin
          in_valid = 1'b0;
          in_data = junk_beat();
        end else begin
          in_valid = 1'b1;
          in_data = beat_at(accepted);
          if (in_ready === 1'b1) begin
            check_window_start(accepted);
            accepted++;
            last_accept_cycle = cycle;
            last_progress_cycle = cycle;
            last_activity_cycle = cycle;
          end
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_data = junk_beat();
      while (write_next < write_count) begin
        apply_case_write(write_next);
        write_next++;
      end
      stream_go = 1'b0;
    end
  end

  // Wait for every beat of the first windows
  task automatic wait_delivered(input int windows, input int patience, input string what);
    int target;
    target = 6 * windows;
    last_progress_cycle = cycle;
    while (delivered_below(windows) < target && cycle - last_progress_cycle < patience) @(negedge clk);
    if (delivered_below(windows) < target) begin
      fail($sformatf("%s: no beat moved for %0d cycles, %0d of %0d beats delivered", what, patience, delivered_below(windows), target));
      report_missing(windows);
    end
  endtask

  function automatic int delivered_below(int windows);
    int count;
    count = 0;
    for (int w = 0; w < windows && w < window_count; w++) count += 5 - next_beat[w];
    return count;
  endfunction

  function automatic void report_missing(int windows);
    int shown;
    shown = 0;
    for (int w = 0; w < windows && w < window_count; w++) begin
      if (next_beat[w] >= 0) begin
        if (shown < 4)
          $display("ERROR missing: window %0d %s beats %0d down to 0", w / 2, (w % 2 == 1) ? "Q" : "I", next_beat[w]);
        shown++;
      end
    end
    if (shown > 0) fail($sformatf("%0d windows of case %s were not delivered whole", shown, case_name));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Stall the output until the block is full
  task automatic fill_block(input int low_cycles, input int patience, input string what, output bit full);
    int low;
    int start;
    output_stall = 1'b1;
    low = 0;
    start = cycle;
    full = 1'b0;
    while (cycle - start < patience) begin
      @(negedge clk);
      low = (in_ready === 1'b0) ? low + 1 : 0;
      if (low >= low_cycles) begin
        full = 1'b1;
        break;
      end
    end
    if (!full) fail($sformatf("%s: in_ready did not stay low with the output stalled for %0d cycles", what, patience));
  endtask

  task automatic finish_run();
    $display("test %s: %0d beats taken, %0d beats checked in the last case, %0d failures", test_name, accepted, received, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", errors, test_name);
    $finish;
  endtask

  // Run a loaded case from power-up to its last beat
  task automatic start_case(input string name, output bit ok);
    power_up();
    load_case(name, ok);
    if (!ok) return;
    expect_case(1'b1);
    load_table();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic run_case_to_end(input string what);
    drive_stream();
    $display("cycle %0d: all %0d beats taken", cycle, beat_count);
    wait_delivered(window_count, 20000, what);
    wait_cycles(300);
    $display("cycle %0d: %0d of %0d beats checked", cycle, received, expected_count);
  endtask

  // Test: sustained full rate
  task automatic test_workload();
    bit ok;
    int start;
    int rotations;
    int beats;
    int rate;
    start_case("workload", ok);
    if (!ok) return;
    reg_write(ADDR_EVENTS, 32'h3);
    ready_policy = READY_ALWAYS;
    gap_policy = GAPS_NONE;
    run_case_to_end("workload");
    $display("FIGURE lanes %0d", lanes);
    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");

    // Measure over whole rotations before the input ran dry
    start = first_take_cycle + 512;
    rotations = (first_take_cycle < 0) ? 0 : (last_accept_cycle - start) / 256;
    if (rotations < 1 || start + 256 * rotations >= MAX_CYCLES) begin
      fail("workload: too short to measure a whole 256-cycle rotation in steady state");
      return;
    end
    beats = taken_at[start + 256 * rotations] - taken_at[start];
    rate = (4 * beats * 1000) / (256 * rotations);
    $display("steady state from cycle %0d over %0d rotations: %0d beats, %0d real symbols", start, rotations, beats, 4 * beats);
    $display("FIGURE symbols_per_kcycle %0d", rate);
    $display("FIGURE steady_start_ns %0.1f", start * clk_period_ns);
    $display("FIGURE steady_end_ns %0.1f", (start + 256 * rotations) * clk_period_ns);
  endtask

  // Test: random gaps and back-pressure
  task automatic test_stalls();
    bit ok;
    start_case("stalls", ok);
    if (!ok) return;
    reg_write(ADDR_EVENTS, 32'h3);
    ready_policy = READY_RANDOM;
    gap_policy = GAPS_LONG;
    fork
      run_case_to_end("stalls");
      begin
        wait (accepted >= beat_count / 5);
        long_stall(500, 0);
        wait (accepted >= beat_count / 2);
        long_stall(0, 300);
        wait (accepted >= 3 * beat_count / 4);
        long_stall(350, 200);
      end
    join
    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
  endtask

  // Stall the output, the input or both for a while
  task automatic long_stall(input int output_cycles, input int input_cycles);
    $display("cycle %0d: stalling the output for %0d cycles and the input for %0d, %0d beats taken",
             cycle, output_cycles, input_cycles, accepted);
    output_stall = (output_cycles > 0);
    input_hold = (input_cycles > 0);
    for (int i = 0; i < output_cycles || i < input_cycles; i++) begin
      @(negedge clk);
      if (i + 1 >= output_cycles) output_stall = 1'b0;
      if (i + 1 >= input_cycles) input_hold = 1'b0;
    end
  endtask

  // Test: profile per window, writes and reads in traffic, held write
  task automatic test_profiles();
    bit ok;
    start_case("profiles", ok);
    if (!ok) return;
    ready_policy = READY_RANDOM;
    gap_policy = GAPS_SHORT;
    output_stall = 1'b1;
    $display("cycle %0d: output stalled until the block is full", cycle);
    fork
      drive_stream();
      read_profiles_in_traffic();
      watch_case_writes();
      held_write_check();
    join
    $display("cycle %0d: all %0d beats taken", cycle, beat_count);
    wait_delivered(window_count, 20000, "profiles");
    wait_cycles(300);
    for (int e = 0; e < ENTRIES; e += 9) check_profile(e, "after traffic");
  endtask

  // Fail a case write that waits on a stalled output
  task automatic watch_case_writes();
    int waiting;
    waiting = 0;
    while (stream_go) begin
      @(negedge clk);
      waiting = (writing_profile && output_stall) ? waiting + 1 : 0;
      if (waiting == 6000) begin
        fail_kind(KIND_PROFILE, $sformatf("the write of case write %0d waits 6000 cycles on the stalled output, but no accepted window that has not fetched names its entry", write_next));
        output_stall = 1'b0;
      end
    end
  endtask

  task automatic read_profiles_in_traffic();
    int reads;
    reads = 0;
    wait_cycles(150);
    while (stream_go) begin
      check_profile(int'(draw(3, ENTRIES)), "read in traffic");
      reads++;
      wait_cycles(100 + int'(draw(3, 200)));
    end
    $display("cycle %0d: %0d profile reads in traffic", cycle, reads);
  endtask

  // Write an entry that buffered windows still name
  task automatic held_write_check();
    bit full;
    int youngest;
    int entry;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [31:0] status;
    fill_block(400, 20000, "held write", full);
    $display("cycle %0d: block full with %0d beats taken", cycle, accepted);
    if (!full) begin
      output_stall = 1'b0;
      return;
    end
    input_hold = 1'b1;
    take_profile_lock();
    youngest = (accepted - 1) / 12;
    entry = int'(beat_at(12 * youngest)[37:32]);
    old_word = table_model[entry];
    new_word = old_word;
    new_word[11:0] = ~old_word[11:0];
    new_word[95:84] = ~old_word[95:84];
    new_word[183:168] = 16'h0;
    new_word[191:184] = 8'hFF;
    $display("cycle %0d: writing entry %0d, named by window %0d, with the output stalled", cycle, entry, youngest);
    stage_word(new_word);
    reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'(entry));
    for (int poll = 0; poll < 24; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PROFILE_BUSY] !== 1'b1) begin
        fail_kind(KIND_PROFILE, $sformatf("PROFILE_BUSY fell while window %0d, not yet fetched, names entry %0d", youngest, entry));
        break;
      end
    end
    output_stall = 1'b0;
    $display("cycle %0d: output released, every lane enters in the same rotation", cycle);
    wait_profile_idle("held write");
    table_model[entry] = new_word;

    // Restore the entry once the whole windows have left
    wait_delivered(2 * complete_pairs(accepted), 20000, "windows held at the profile write");
    wait_cycles(100);
    $display("cycle %0d: held write done and whole windows delivered, restoring entry %0d", cycle, entry);
    stage_word(old_word);
    reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'(entry));
    wait_profile_idle("restore");
    table_model[entry] = old_word;
    profile_lock = 1'b0;
    input_hold = 1'b0;
  endtask

  // Test: core reset alone in traffic
  task automatic test_core_reset();
    bit ok;
    bit same;
    start_case("reset_a", ok);
    if (!ok) return;
    reg_write(ADDR_EVENTS, 32'h3);

    // Traffic, then a stalled output when the reset comes
    ready_policy = READY_RANDOM;
    gap_policy = GAPS_SHORT;
    fork
      drive_stream();
      begin
        wait (accepted >= beat_count / 2);
        output_stall = 1'b1;
      end
    join
    wait_cycles(60);
    while (out_valid !== 1'b1) @(negedge clk);
    $display("cycle %0d: core reset with out_valid high and out_ready low, %0d beats checked", cycle, received);
    #(0.287);
    rst_n = 1'b0;
    beats_forbidden = 1'b1;
    load_case("reset_b", ok);
    if (!ok) return;
    same = 1'b1;
    foreach (profile_file[e]) if (profile_file[e] !== table_model[e]) same = 1'b0;
    if (!same) fail("case reset_b has another profile table than reset_a, so the table kept by the reset cannot serve it");
    expect_case(1'b1);

    // Offer beat 0 through the reset and use the register port
    offer_only = 1'b1;
    fork
      drive_stream();
      begin
        repeat (8) @(negedge ctl_clk);
        expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during the core reset");
        expect_reg(ADDR_ID, {ID_UPPER, ID_REVISION, 8'(lanes)}, 32'hFFFFFFFF, "ID during the core reset");
        repeat (3) @(negedge ctl_clk);
        #(1.113);
        rst_n = 1'b1;
        offer_only = 1'b0;
        beats_forbidden = 1'b0;
        output_stall = 1'b0;
        $display("cycle %0d: core reset released with beat 0 offered", cycle);
        expect_reg(ADDR_ID, {ID_UPPER, ID_REVISION, 8'(lanes)}, 32'hFFFFFFFF, "ID in the first control cycle after the core reset");
        wait_core_running("after the core reset");
      end
    join
    $display("cycle %0d: all %0d beats of case reset_b taken", cycle, beat_count);
    wait_delivered(window_count, 20000, "core_reset");
    wait_cycles(300);
    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");

    // Read profiles with a core reset at several offsets
    pulsed_profile_reads();
    wait_cycles(200);
  endtask

  task automatic pulsed_profile_reads();
    int offsets [0:12];
    offsets = '{-1, 0, 2, 3, 4, 5, 6, 7, 9, 12, 16, 20, 24};
    for (int i = 0; i < 13; i++) begin
      int entry;
      int offset;
      logic [255:0] word;
      entry = (7 + 11 * i) % ENTRIES;
      offset = offsets[i];
      take_profile_lock();
      stage_word(~table_model[entry]);
      if (offset < 0) begin
        #(0.319);
        rst_n = 1'b0;
        repeat (4) @(negedge ctl_clk);
        reg_write(ADDR_PROFILE_CMD, 32'(entry));
        repeat (6) @(negedge ctl_clk);
        #(0.743);
        rst_n = 1'b1;
      end else begin
        fork
          reg_write(ADDR_PROFILE_CMD, 32'(entry));
          begin
            wait (reg_ack === 1'b1);
            repeat (offset) @(posedge clk);
            #(0.319);
            rst_n = 1'b0;
            repeat (6) @(posedge clk);
            #(0.743);
            rst_n = 1'b1;
          end
        join
      end
      wait_profile_idle($sformatf("read of entry %0d with a core reset at offset %0d", entry, offset));
      read_staged(word);
      if (word !== table_model[entry])
        fail_kind(KIND_PROFILE, $sformatf("read of entry %0d with a core reset %0d core cycles after the command returned %h, expected %h",
                                          entry, offset, word, table_model[entry]));
      profile_lock = 1'b0;
      wait_core_running("after a pulsed core reset");
    end
    $display("cycle %0d: profile reads with a core reset at 13 offsets done", cycle);
  endtask

  // Test: control reset alone in traffic
  task automatic test_ctl_reset();
    bit ok;
    bit full;
    int entry;
    int pairs;
    logic [255:0] staged;
    logic [255:0] after;
    start_case("workload", ok);
    if (!ok) return;
    reg_write(ADDR_EVENTS, 32'h3);
    ready_policy = READY_RANDOM;
    gap_policy = GAPS_SHORT;
    fork
      drive_stream();
      begin
        // Set EVENTS.REFUSED with a write behind a profile read
        wait (accepted >= beat_count / 4);
        entry = 37;
        take_profile_lock();
        reg_write(ADDR_PROFILE_CMD, 32'(entry));
        reg_write(ADDR_PROFILE_DATA + 16'd12, 32'hDEADBEEF);
        wait_profile_idle("read before the control reset");
        read_staged(staged);
        profile_lock = 1'b0;
        if (staged !== table_model[entry])
          fail_kind(KIND_PROFILE, $sformatf("entry %0d reads %h, expected %h (a refused write may have landed)", entry, staged, table_model[entry]));
        expect_reg(ADDR_EVENTS, 32'h2, 32'h2, "EVENTS.REFUSED after a PROFILE_DATA write while busy");

        // Stall until the block is full and the loops are idle
        wait (accepted >= beat_count / 3);
        fill_block(400, 8000, "ctl_reset", full);
        $display("cycle %0d: control reset with the output stalled, %0d beats taken", cycle, accepted);
        @(posedge ctl_clk);
        #(1.234);
        ctl_rst_n = 1'b0;
        while (reg_lock) wait (!reg_lock);
        reg_lock = 1'b1;
        repeat (5) @(negedge ctl_clk);
        reg_we = 1'b0;
        reg_addr = ADDR_CTRL;
        reg_req = 1'b1;
        reg_pending = 1'b1;
        repeat (5) @(negedge ctl_clk);
        reg_req = 1'b0;
        reg_pending = 1'b0;
        reg_lock = 1'b0;
        repeat (2) @(negedge ctl_clk);
        @(posedge ctl_clk);
        #(0.617);
        ctl_rst_n = 1'b1;
        run_off = 1'b1;
        pairs = complete_pairs(accepted);

        // Access in the first cycle after the reset
        expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL in the first control cycle after the control reset");
        expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after the control reset");
        read_staged(after);
        if (after !== staged) fail_kind(KIND_PROFILE, $sformatf("PROFILE_DATA reads %h after the control reset, expected %h", after, staged));
        expect_reg(ADDR_PROFILE_CMD, 32'(entry), 32'hFFFFFFFF, "PROFILE_CMD after the control reset");

        // Deliver every whole window held, and no more
        output_stall = 1'b0;
        $display("cycle %0d: output released, expecting %0d whole windows", cycle, 2 * pairs);
        wait_delivered(2 * pairs, 20000, "windows held at the control reset");
        wait_cycles(1500);
        if (received != 12 * pairs)
          fail($sformatf("%0d beats delivered after the control reset, expected %0d", received, 12 * pairs));
        run_off = 1'b0;
        reg_write(ADDR_CTRL, 32'h1);
        $display("cycle %0d: RUN set again", cycle);
      end
    join
    $display("cycle %0d: all %0d beats taken", cycle, beat_count);
    wait_delivered(window_count, 20000, "ctl_reset");
    wait_cycles(300);
  endtask

  // Test: arithmetic corners and EVENTS.RADIUS_EMPTY
  task automatic test_corners();
    bit ok;
    start_case("corners", ok);
    if (!ok) return;
    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS before traffic");
    ready_policy = READY_RANDOM;
    gap_policy = GAPS_SHORT;
    run_case_to_end("corners");
    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after the corner case");
    reg_write(ADDR_EVENTS, 32'h0);
    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after writing 0");
    reg_write(ADDR_EVENTS, 32'h2);
    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after writing 1 to REFUSED");
    reg_write(ADDR_EVENTS, 32'h1);
    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after writing 1 to RADIUS_EMPTY");
  endtask

  // Test: window numbers past 4,095
  task automatic test_wrap();
    bit ok;
    start_case("wrap", ok);
    if (!ok) return;
    if (window_count / 2 <= 4096) fail($sformatf("case wrap has %0d window pairs and does not pass number 4,095", window_count / 2));
    reg_write(ADDR_EVENTS, 32'h3);
    ready_policy = READY_ALWAYS;
    gap_policy = GAPS_NONE;
    run_case_to_end("wrap");
    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
  endtask

  // Test: LLRs below the clip at full rate
  task automatic test_unclipped();
    bit ok;
    int below;
    start_case("unclipped", ok);
    if (!ok) return;

    // Check that the case still does its job
    below = 0;
    for (int line = 1; line <= expected_count; line++)
      for (int k = 0; k < 8; k++)
        if ($signed(expected_file[line][6 * k +: 6]) > -31 && $signed(expected_file[line][6 * k +: 6]) < 31) below++;
    $display("case unclipped: %0d of %0d LLRs below the clip", below, 8 * expected_count);
    if (2 * below <= 8 * expected_count)
      fail($sformatf("case unclipped has only %0d of %0d LLRs below the clip", below, 8 * expected_count));

    reg_write(ADDR_EVENTS, 32'h3);
    ready_policy = READY_ALWAYS;
    gap_policy = GAPS_NONE;
    run_case_to_end("unclipped");
    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
  endtask

  // Test: decoder with 32 window numbers of storage
  task automatic test_decoder_depth();
    bit ok;
    start_case("workload", ok);
    if (!ok) return;
    ready_policy = READY_DECODER;
    gap_policy = GAPS_SHORT;
    fork
      run_case_to_end("decoder_depth");
      begin
        wait (accepted >= beat_count / 3);
        long_stall(600, 0);
      end
    join
  endtask

  // Test: register map and handshake
  task automatic test_regmap();
    logic [255:0] word;
    logic [255:0] other;
    logic [255:0] staged;
    int ack_cycle;
    int waited;
    power_up();
    strict_ack = 1'b1;

    // Read the fixed and reset values
    expect_reg(ADDR_ID, {ID_UPPER, ID_REVISION, 8'(lanes)}, 32'hFFFFFFFF, "ID");
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS when idle");
    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after reset");

    // Check that read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    expect_reg(ADDR_ID, {ID_UPPER, ID_REVISION, 8'(lanes)}, 32'hFFFFFFFF, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a write");

    // Check CTRL read-back
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after writing FFFFFFFE");
    reg_write(ADDR_CTRL, 32'hFFFFFFFF);
    expect_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after writing FFFFFFFF");
    reg_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after writing 0");

    // Check that RUN gates the sample port
    repeat (200) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = junk_beat();
      if (in_ready !== 1'b0) fail_kind(KIND_RUN, "in_ready is high while CTRL.RUN is 0");
    end
    @(negedge clk);
    in_valid = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
    waited = 0;
    while (in_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) fail_kind(KIND_RUN, "in_ready stays low after CTRL.RUN is set");
    reg_write(ADDR_CTRL, 32'h0);

    // Check PROFILE_DATA read-back
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = 32'h13579BDF * (k + 1) ^ (32'hA5A50000 >> k);
    stage_word(word);
    read_staged(staged);
    if (staged !== word) fail_kind(KIND_REGISTER, $sformatf("PROFILE_DATA reads %h, written %h", staged, word));
    stage_word(~word);
    read_staged(staged);
    if (staged !== ~word) fail_kind(KIND_REGISTER, $sformatf("PROFILE_DATA reads %h, written %h", staged, ~word));

    // Write entry 21 and read it back
    for (int k = 0; k < 8; k++) other[32 * k +: 32] = 32'h0F1E2D3C + 32'h11111111 * k;
    profile_write(21, other);
    expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'd21, 32'hFFFFFFFF, "PROFILE_CMD after a write command");
    check_profile(21, "entry 21 after its write");
    expect_reg(ADDR_PROFILE_CMD, 32'd21, 32'hFFFFFFFF, "PROFILE_CMD after a read command");
    take_profile_lock();
    reg_write(ADDR_PROFILE_CMD, 32'hFFFEFEC0 | 32'd43);
    wait_profile_idle("read of entry 43 with unlisted bits set");
    profile_lock = 1'b0;
    expect_reg(ADDR_PROFILE_CMD, 32'd43, 32'hFFFFFFFF, "PROFILE_CMD after a write with unlisted bits set");

    // Hold a command in the core reset and refuse writes meanwhile
    take_profile_lock();
    #(0.191);
    rst_n = 1'b0;
    repeat (6) @(negedge ctl_clk);
    expect_reg(ADDR_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS in the core reset");
    stage_word(word);
    reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'd42);
    expect_reg(ADDR_STATUS, 32'h3, 32'hFFFFFFFF, "STATUS with a command held by the core reset");
    expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_BUSY) | (32'd1 << CMD_WRITE) | 32'd42, 32'hFFFFFFFF, "PROFILE_CMD while busy");
    reg_write(ADDR_PROFILE_DATA, ~word[31:0]);
    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after a refused PROFILE_DATA write");
    expect_reg(ADDR_PROFILE_DATA, word[31:0], 32'hFFFFFFFF, "PROFILE_DATA after a refused write");
    reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'd21);
    expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_BUSY) | (32'd1 << CMD_WRITE) | 32'd42, 32'hFFFFFFFF, "PROFILE_CMD after a refused write");

    // Check EVENTS write-one-to-clear
    reg_write(ADDR_EVENTS, 32'h0);
    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writing 0");
    reg_write(ADDR_EVENTS, 32'h1);
    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writing 1 to RADIUS_EMPTY");
    reg_write(ADDR_EVENTS, 32'h2);
    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after writing 1 to REFUSED");

    // Let the held command complete
    #(0.577);
    rst_n = 1'b1;
    wait_profile_idle("write of entry 42 held by the core reset");
    expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'd42, 32'hFFFFFFFF, "PROFILE_CMD after the held command");
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after the held command");
    profile_lock = 1'b0;
    table_model[42] = word;
    stage_word(~other);
    check_profile(42, "entry 42 after the held write");
    check_profile(21, "entry 21 after a refused command");

    // Check unlisted addresses
    reg_write(ADDR_EVENTS, 32'h3);
    take_profile_lock();
    reg_write(ADDR_PROFILE_CMD, 32'd5);
    reg_write(ADDR_PROFILE_DATA + 16'd4, 32'h0);
    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after a PROFILE_DATA write right behind a command");
    wait_profile_idle("read of entry 5");
    profile_lock = 1'b0;
    read_staged(staged);
    for (int i = 0; i < 12; i++) begin
      reg_write(UNLISTED[i], 32'hFFFFFFFF);
      expect_reg(UNLISTED[i], 32'h0, 32'hFFFFFFFF, $sformatf("unlisted address %h", UNLISTED[i]));
    end
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after writes to unlisted addresses");
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after writes to unlisted addresses");
    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writes to unlisted addresses");
    expect_reg(ADDR_PROFILE_CMD, 32'd5, 32'hFFFFFFFF, "PROFILE_CMD after writes to unlisted addresses");
    read_staged(word);
    if (word !== staged) fail_kind(KIND_REGISTER, $sformatf("PROFILE_DATA changed from %h to %h by writes to unlisted addresses", staged, word));

    // Check the handshake timing by hand
    while (reg_lock) wait (!reg_lock);
    reg_lock = 1'b1;
    @(negedge ctl_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    reg_pending = 1'b1;
    ack_cycle = 0;
    for (int i = 1; i <= 8; i++) begin
      @(negedge ctl_clk);
      if (reg_ack === 1'b1) begin
        if (ack_cycle == 0) ack_cycle = i;
        else fail_kind(KIND_ACK, $sformatf("a second reg_ack %0d cycles after reg_req rose, with reg_req still high", i));
        if (reg_rdata !== {ID_UPPER, ID_REVISION, 8'(lanes)}) fail_kind(KIND_REGISTER, $sformatf("ID reads %h in the timing check", reg_rdata));
      end
    end
    if (ack_cycle != 2) fail_kind(KIND_ACK, $sformatf("reg_ack came %0d cycles after reg_req rose, not 2", ack_cycle));
    reg_req = 1'b0;
    reg_lock = 1'b0;
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS right after a long request");
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_PROFILE_DATA + 16'(4 * i), 32'h01010101 * (i + 3));
      expect_reg(ADDR_PROFILE_DATA + 16'(4 * i), 32'h01010101 * (i + 3), 32'hFFFFFFFF, "back-to-back write and read");
    end
    strict_ack = 1'b0;
    wait_cycles(100);
  endtask

endmodule
