--- a/tb/sassuolo_sd_tb.sv
+++ b/tb/sassuolo_sd_tb.sv
@@ -27,18 +27,20 @@
   localparam logic [15:0] ADDR_PROFILE_CMD = 16'h0010;
   localparam logic [15:0] ADDR_PROFILE_DATA = 16'h0020;
   localparam logic [15:0] ID_UPPER = 16'h5A5D;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
   localparam logic [15:0] UNLISTED [0:11] = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h0044, 16'h0080,
                                               16'h0104, 16'h0110, 16'h1020, 16'h400C, 16'h8000, 16'hFFFC};
   localparam int STATUS_CORE_RESET = 0;
   localparam int STATUS_PROFILE_BUSY = 1;
   localparam int CMD_WRITE = 8;
   localparam int CMD_BUSY = 16;
+  localparam int EVENT_OUT_STALL = 2;
 
   // Output and input policies
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_DECODER = 2;
+  localparam int READY_SCRIPT = 3;
   localparam int GAPS_NONE = 0;
   localparam int GAPS_SHORT = 1;
   localparam int GAPS_LONG = 2;
@@ -55,7 +57,33 @@
   localparam int KIND_REGISTER = 8;
   localparam int KIND_PROFILE = 9;
   localparam int KIND_DECODER = 10;
-  localparam int KINDS = 11;
+  localparam int KIND_OUT_STALL = 11;
+  localparam int KINDS = 12;
+
+  // Output-stall event and its steps
+  localparam int STALL_EDGES = 64;
+  localparam int IDLE_STALL_EDGES = 48;
+  localparam int STALL_ENDLESS = 1 << 30;
+  localparam real SET_LATENCY_NS = 27.5;
+  localparam real OVERRIDE_WINDOW_NS = 37.5;
+  localparam real PROFILE_RESET_NS = 5.0;
+  localparam real SETTLE_NS = 60.0;
+  localparam real CORE_RESET_NS = 50.0;
+  localparam real PIN_DELAY_NS = 0.3;
+  localparam int EARLY_READ_EDGE = 94;
+  localparam int STALL_WAIT_CYCLES = 4000;
+  localparam int MAX_STEPS = 256;
+  localparam int STEP_FIELDS = 8;
+  localparam int STEP_STALL = 1;
+  localparam int STEP_CLEAR_IN_STALL = 2;
+  localparam int STEP_CLEAR_AFTER = 3;
+  localparam int STEP_CORE_RESET = 4;
+  localparam int STEP_CONTROL_RESET = 5;
+  localparam int READ_CLEAR = 0;
+  localparam int READ_SET = 1;
+  localparam int READ_EITHER = 2;
+  localparam int READ_NONE = 3;
+  localparam int ANY_SLOT = 15;
 
   // Ports of the design
   logic clk;
@@ -163,6 +191,34 @@
   int lanes;
   int unsigned random_state [0:3];
 
+  // Output-stall monitor, times of rising edges
+  int stall_run;
+  real stall_first_ns;
+  real stall_last_ns;
+  int ended_run;
+  real ended_first_ns;
+  real ended_last_ns;
+  real hit_last_ns;
+  real hit_after_cancel_ns;
+  real cancel_ns;
+  real cancel_settle_ns;
+  real request_ack_ns;
+  int either_reads;
+
+  // Scripted output stall
+  int plan_edges;
+  int plan_slot;
+  bit plan_started;
+  bit plan_closing;
+  bit plan_ended;
+  int plan_run;
+  real plan_first_ns;
+  real plan_last_ns;
+
+  // Output-stall steps
+  logic [31:0] step_file [0:STEP_FIELDS * MAX_STEPS];
+  int step_count;
+
   // Report a failure
   function automatic void fail_kind(int kind, string message);
     errors++;
@@ -266,6 +322,8 @@
       "regmap": test_regmap();
       "decoder_depth": test_decoder_depth();
       "unclipped": test_unclipped();
+      "out_stall": test_out_stall();
+      "out_stall_resets": test_out_stall_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -284,6 +342,8 @@
       "regmap": return 2.269;
       "decoder_depth": return 4.703;
       "unclipped": return 2.647;
+      "out_stall": return 3.817;
+      "out_stall_resets": return 1.493;
       default: return 3.331;
     endcase
   endfunction
@@ -301,6 +361,27 @@
     gap_policy = GAPS_NONE;
     output_stall = 1'b0;
     input_hold = 1'b0;
+    stall_run = 0;
+    stall_first_ns = 0.0;
+    stall_last_ns = 0.0;
+    ended_run = 0;
+    ended_first_ns = 0.0;
+    ended_last_ns = 0.0;
+    hit_last_ns = -1.0e9;
+    hit_after_cancel_ns = -1.0;
+    cancel_ns = 0.0;
+    cancel_settle_ns = 0.0;
+    request_ack_ns = 0.0;
+    either_reads = 0;
+    plan_edges = 0;
+    plan_slot = ANY_SLOT;
+    plan_started = 1'b0;
+    plan_closing = 1'b0;
+    plan_ended = 1'b0;
+    plan_run = 0;
+    plan_first_ns = 0.0;
+    plan_last_ns = 0.0;
+    step_count = 0;
     run_off = 1'b0;
     strict_ack = 1'b0;
     held_valid = 1'b0;
@@ -497,6 +578,7 @@
     bit ready;
     if (!monitors_on || output_stall) return 1'b0;
     if (ready_policy == READY_ALWAYS) return 1'b1;
+    if (ready_policy == READY_SCRIPT) return scripted_ready();
     ready = 1'b1;
     if (output_stall_left > 0) begin
       output_stall_left--;
@@ -518,6 +600,41 @@
     return ready;
   endfunction
 
+  // Hold out_ready low for exactly the planned count of stalled edges
+  // Between plans the output is held in stalls of 48 edges with one free
+  // edge between them, so that the block stays full and no stall reaches 64.
+  function automatic bit scripted_ready();
+    if (plan_edges == 0) return stall_run >= IDLE_STALL_EDGES;
+    if (!plan_started) begin
+      if (stall_run == 0 && out_valid === 1'b1 && (plan_slot == ANY_SLOT || edge_slot($realtime + clk_period_ns / 2.0) == plan_slot)) begin
+        plan_started = 1'b1;
+        return 1'b0;
+      end
+      return 1'b1;
+    end
+    if (stall_run >= plan_edges) begin
+      plan_edges = 0;
+      plan_started = 1'b0;
+      plan_closing = 1'b1;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Find the quarter of the ctl_clk period, from its rising edge, in which a clk edge falls
+  function automatic int edge_slot(real edge_ns);
+    real offset;
+    offset = edge_ns - (ctl_phase_ns + ctl_period_ns / 2.0);
+    offset = offset - ctl_period_ns * $floor(offset / ctl_period_ns);
+    return $rtoi(offset / clk_period_ns);
+  endfunction
+
+  function automatic real next_ctl_rise(real after_ns);
+    real first;
+    first = ctl_phase_ns + ctl_period_ns / 2.0;
+    return first + ctl_period_ns * ($floor((after_ns - first) / ctl_period_ns) + 1.0);
+  endfunction
+
   function automatic bit choose_gap();
     if (gap_policy == GAPS_NONE) return 1'b0;
     if (input_gap_left > 0) begin
@@ -579,6 +696,54 @@
     end
   end
 
+  // Count the stalled edges of the LLR port
+  always @(posedge clk) if (bench_ready) begin
+    if (out_valid === 1'b1 && out_ready === 1'b0) begin
+      stall_run++;
+      if (stall_run == 1) stall_first_ns = $realtime;
+      stall_last_ns = $realtime;
+      if (stall_run >= STALL_EDGES) note_hit($realtime);
+    end else begin
+      if (stall_run > 0) begin
+        ended_run = stall_run;
+        ended_first_ns = stall_first_ns;
+        ended_last_ns = stall_last_ns;
+        if (plan_started || plan_closing) begin
+          plan_run = stall_run;
+          plan_first_ns = stall_first_ns;
+          plan_last_ns = stall_last_ns;
+          plan_closing = 1'b0;
+          plan_ended = 1'b1;
+        end
+      end
+      stall_run = 0;
+    end
+  end
+
+  // Record an edge at which the stall has lasted 64 edges or more
+  // An edge after rst_n has fallen may or may not count, because the core
+  // reset reaches the port register through a synchronizer.
+  function automatic void note_hit(real edge_ns);
+    hit_last_ns = edge_ns;
+    if (rst_n === 1'b1 && hit_after_cancel_ns < 0.0 && edge_ns > cancel_ns + cancel_settle_ns)
+      hit_after_cancel_ns = edge_ns;
+  endfunction
+
+  function automatic void note_cancel(real edge_ns, real settle_ns);
+    cancel_ns = edge_ns;
+    cancel_settle_ns = settle_ns;
+    hit_after_cancel_ns = -1.0;
+  endfunction
+
+  always @(posedge ctl_rst_n) if (bench_ready) note_cancel($realtime, PROFILE_RESET_NS);
+
+  // Tell what OUT_STALL must read at the acknowledge edge of a read
+  function automatic int stall_verdict(real ack_ns);
+    if (hit_after_cancel_ns >= 0.0 && hit_after_cancel_ns + SET_LATENCY_NS <= ack_ns) return READ_SET;
+    if (hit_last_ns > cancel_ns - OVERRIDE_WINDOW_NS) return READ_EITHER;
+    return READ_CLEAR;
+  endfunction
+
   // Control clock agent: register port checks
   always @(negedge ctl_clk) if (bench_ready) begin
     ctl_reset_low = ctl_rst_n ? 0 : ctl_reset_low + 1;
@@ -589,6 +754,8 @@
         else if (!reg_pending) fail_kind(KIND_ACK, "reg_ack is high with no request waiting");
         reg_pending = 1'b0;
         last_activity_cycle = cycle;
+        if (reg_we === 1'b1 && reg_addr === ADDR_EVENTS && reg_wdata[EVENT_OUT_STALL] === 1'b1)
+          note_cancel($realtime - ctl_period_ns / 2.0, 0.0);
       end else if (reg_ack !== 1'b0) begin
         fail_kind(KIND_ACK, "reg_ack is unknown");
       end else if (reg_rdata !== 32'h0) begin
@@ -641,6 +808,7 @@
         reg_pending = 1'b0;
       end else begin
         request_value = reg_rdata;
+        request_ack_ns = $realtime - ctl_period_ns / 2.0;
         if (strict_ack && waited != 2)
           fail_kind(KIND_ACK, $sformatf("reg_ack came %0d cycles after reg_req rose, not 2 (address %h)", waited, request_address));
       end
@@ -669,6 +837,28 @@
       fail_kind(KIND_REGISTER, $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, mask));
   endtask
 
+  // Read EVENTS: bits 1:0 under the mask, OUT_STALL as the port monitor and the caller expect, the rest zero
+  task automatic expect_events(input logic [31:0] wanted, input logic [31:0] mask, input int stall_expected, input string what);
+    logic [31:0] value;
+    reg_read(ADDR_EVENTS, value);
+    if ((value & mask & 32'h3) !== (wanted & mask & 32'h3) || value[31:3] !== 29'h0)
+      fail_kind(KIND_REGISTER, $sformatf("%s: EVENTS reads %h, expected %h under mask %h and bits 31:3 zero", what, value, wanted, mask & 32'h3));
+    check_stall_flag(value[EVENT_OUT_STALL], stall_verdict(request_ack_ns), "the port monitor", what, stall_expected == READ_NONE);
+    if (stall_expected != READ_NONE) check_stall_flag(value[EVENT_OUT_STALL], stall_expected, "the check", what, 1'b1);
+  endtask
+
+  function automatic void check_stall_flag(logic flag, int expected, string source, string what, bit tell);
+    if (expected == READ_EITHER) begin
+      either_reads += tell;
+      if (tell) $display("cycle %0d: %s: EVENTS.OUT_STALL reads %b, where %s allows either", cycle, what, flag, source);
+    end else if (flag !== 1'(expected)) begin
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: EVENTS.OUT_STALL reads %b, %s expects %0d (%s, last clear or control reset at %0.3f ns)",
+                                          what, flag, source, expected,
+                                          (hit_last_ns < 0.0) ? "no stall of 64 edges yet" : $sformatf("last edge of a 64-edge stall at %0.3f ns", hit_last_ns),
+                                          cancel_ns));
+    end
+  endfunction
+
   // Profile commands
   task automatic take_profile_lock();
     while (profile_lock) wait (!profile_lock);
@@ -946,7 +1136,7 @@
     gap_policy = GAPS_NONE;
     run_case_to_end("workload");
     $display("FIGURE lanes %0d", lanes);
-    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
+    expect_events(32'h0, 32'h1, READ_CLEAR, "EVENTS after a case without radius events, with out_ready always high");
 
     // Measure over whole rotations before the input ran dry
     start = first_take_cycle + 512;
@@ -982,7 +1172,7 @@
         long_stall(350, 200);
       end
     join
-    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
+    expect_events(32'h0, 32'h1, READ_SET, "EVENTS after a case without radius events and with a 500-cycle output stall");
   endtask
 
   // Stall the output, the input or both for a while
@@ -1149,7 +1339,7 @@
     $display("cycle %0d: all %0d beats of case reset_b taken", cycle, beat_count);
     wait_delivered(window_count, 20000, "core_reset");
     wait_cycles(300);
-    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
+    expect_events(32'h0, 32'h1, READ_NONE, "EVENTS.RADIUS_EMPTY after a case without such events");
 
     // Read profiles with a core reset at several offsets
     pulsed_profile_reads();
@@ -1227,7 +1417,7 @@
         profile_lock = 1'b0;
         if (staged !== table_model[entry])
           fail_kind(KIND_PROFILE, $sformatf("entry %0d reads %h, expected %h (a refused write may have landed)", entry, staged, table_model[entry]));
-        expect_reg(ADDR_EVENTS, 32'h2, 32'h2, "EVENTS.REFUSED after a PROFILE_DATA write while busy");
+        expect_events(32'h2, 32'h2, READ_NONE, "EVENTS.REFUSED after a PROFILE_DATA write while busy");
 
         // Stall until the block is full and the loops are idle
         wait (accepted >= beat_count / 3);
@@ -1256,7 +1446,7 @@
 
         // Access in the first cycle after the reset
         expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL in the first control cycle after the control reset");
-        expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after the control reset");
+        expect_events(32'h0, 32'h3, READ_SET, "EVENTS after the control reset, with the output stall going on");
         read_staged(after);
         if (after !== staged) fail_kind(KIND_PROFILE, $sformatf("PROFILE_DATA reads %h after the control reset, expected %h", after, staged));
         expect_reg(ADDR_PROFILE_CMD, 32'(entry), 32'hFFFFFFFF, "PROFILE_CMD after the control reset");
@@ -1283,17 +1473,17 @@
     bit ok;
     start_case("corners", ok);
     if (!ok) return;
-    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS before traffic");
+    expect_events(32'h0, 32'h3, READ_CLEAR, "EVENTS before traffic");
     ready_policy = READY_RANDOM;
     gap_policy = GAPS_SHORT;
     run_case_to_end("corners");
-    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after the corner case");
+    expect_events(32'h1, 32'h1, READ_NONE, "EVENTS.RADIUS_EMPTY after the corner case");
     reg_write(ADDR_EVENTS, 32'h0);
-    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after writing 0");
+    expect_events(32'h1, 32'h1, READ_NONE, "EVENTS.RADIUS_EMPTY after writing 0");
     reg_write(ADDR_EVENTS, 32'h2);
-    expect_reg(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS.RADIUS_EMPTY after writing 1 to REFUSED");
+    expect_events(32'h1, 32'h1, READ_NONE, "EVENTS.RADIUS_EMPTY after writing 1 to REFUSED");
     reg_write(ADDR_EVENTS, 32'h1);
-    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after writing 1 to RADIUS_EMPTY");
+    expect_events(32'h0, 32'h3, READ_NONE, "EVENTS after writing 1 to RADIUS_EMPTY");
   endtask
 
   // Test: window numbers past 4,095
@@ -1306,7 +1496,7 @@
     ready_policy = READY_ALWAYS;
     gap_policy = GAPS_NONE;
     run_case_to_end("wrap");
-    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
+    expect_events(32'h0, 32'h1, READ_CLEAR, "EVENTS after a case without radius events, with out_ready always high");
   endtask
 
   // Test: LLRs below the clip at full rate
@@ -1329,7 +1519,7 @@
     ready_policy = READY_ALWAYS;
     gap_policy = GAPS_NONE;
     run_case_to_end("unclipped");
-    expect_reg(ADDR_EVENTS, 32'h0, 32'h1, "EVENTS.RADIUS_EMPTY after a case without such events");
+    expect_events(32'h0, 32'h1, READ_CLEAR, "EVENTS after a case without radius events, with out_ready always high");
   endtask
 
   // Test: decoder with 32 window numbers of storage
@@ -1362,7 +1552,7 @@
     expect_reg(ADDR_ID, {ID_UPPER, ID_REVISION, 8'(lanes)}, 32'hFFFFFFFF, "ID");
     expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
     expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS when idle");
-    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after reset");
+    expect_events(32'h0, 32'h3, READ_CLEAR, "EVENTS after reset");
 
     // Check that read-only registers ignore writes
     reg_write(ADDR_ID, 32'hFFFFFFFF);
@@ -1428,18 +1618,18 @@
     expect_reg(ADDR_STATUS, 32'h3, 32'hFFFFFFFF, "STATUS with a command held by the core reset");
     expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_BUSY) | (32'd1 << CMD_WRITE) | 32'd42, 32'hFFFFFFFF, "PROFILE_CMD while busy");
     reg_write(ADDR_PROFILE_DATA, ~word[31:0]);
-    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after a refused PROFILE_DATA write");
+    expect_events(32'h2, 32'h3, READ_CLEAR, "EVENTS after a refused PROFILE_DATA write");
     expect_reg(ADDR_PROFILE_DATA, word[31:0], 32'hFFFFFFFF, "PROFILE_DATA after a refused write");
     reg_write(ADDR_PROFILE_CMD, (32'd1 << CMD_WRITE) | 32'd21);
     expect_reg(ADDR_PROFILE_CMD, (32'd1 << CMD_BUSY) | (32'd1 << CMD_WRITE) | 32'd42, 32'hFFFFFFFF, "PROFILE_CMD after a refused write");
 
     // Check EVENTS write-one-to-clear
     reg_write(ADDR_EVENTS, 32'h0);
-    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writing 0");
+    expect_events(32'h2, 32'h3, READ_CLEAR, "EVENTS after writing 0");
     reg_write(ADDR_EVENTS, 32'h1);
-    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writing 1 to RADIUS_EMPTY");
+    expect_events(32'h2, 32'h3, READ_CLEAR, "EVENTS after writing 1 to RADIUS_EMPTY");
     reg_write(ADDR_EVENTS, 32'h2);
-    expect_reg(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS after writing 1 to REFUSED");
+    expect_events(32'h0, 32'h3, READ_CLEAR, "EVENTS after writing 1 to REFUSED");
 
     // Let the held command complete
     #(0.577);
@@ -1458,7 +1648,7 @@
     take_profile_lock();
     reg_write(ADDR_PROFILE_CMD, 32'd5);
     reg_write(ADDR_PROFILE_DATA + 16'd4, 32'h0);
-    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after a PROFILE_DATA write right behind a command");
+    expect_events(32'h2, 32'h3, READ_CLEAR, "EVENTS after a PROFILE_DATA write right behind a command");
     wait_profile_idle("read of entry 5");
     profile_lock = 1'b0;
     read_staged(staged);
@@ -1468,7 +1658,7 @@
     end
     expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after writes to unlisted addresses");
     expect_reg(ADDR_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after writes to unlisted addresses");
-    expect_reg(ADDR_EVENTS, 32'h2, 32'hFFFFFFFF, "EVENTS after writes to unlisted addresses");
+    expect_events(32'h2, 32'h3, READ_CLEAR, "EVENTS after writes to unlisted addresses");
     expect_reg(ADDR_PROFILE_CMD, 32'd5, 32'hFFFFFFFF, "PROFILE_CMD after writes to unlisted addresses");
     read_staged(word);
     if (word !== staged) fail_kind(KIND_REGISTER, $sformatf("PROFILE_DATA changed from %h to %h by writes to unlisted addresses", staged, word));
@@ -1502,4 +1692,310 @@
     wait_cycles(100);
   endtask
 
+  // Output-stall runs
+  task automatic start_out_stall(output bit ok);
+    power_up();
+    expect_events(32'h0, 32'h3, READ_CLEAR, "EVENTS after power-up");
+    ok = 1'b0;
+    if (clk_period_ns != 1.25 || ctl_period_ns != 5.0) begin
+      fail($sformatf("the output-stall steps are worked out for clk at 1.25 ns and ctl_clk at 5 ns, not %0.3f ns and %0.3f ns",
+                     clk_period_ns, ctl_period_ns));
+      return;
+    end
+    load_case("out_stall", ok);
+    if (!ok) return;
+    load_steps(ok);
+    if (!ok) return;
+    expect_case(1'b1);
+    load_table();
+    reg_write(ADDR_CTRL, 32'h1);
+    ready_policy = READY_SCRIPT;
+  endtask
+
+  task automatic load_steps(output bit ok);
+    string path;
+    int handle;
+    path = {case_root, "/", case_name, "/steps.hex"};
+    ok = 1'b0;
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("case %s has no steps.hex (%s)", case_name, path));
+      return;
+    end
+    $fclose(handle);
+    $readmemh(path, step_file);
+    step_count = int'(step_file[0]);
+    if (step_count <= 0 || step_count > MAX_STEPS) begin
+      fail($sformatf("case %s has %0d steps, which the bench cannot hold", case_name, step_count));
+      return;
+    end
+    for (int step = 0; step < step_count; step++) begin
+      if (step_field(step, 0) < STEP_STALL || step_field(step, 0) > STEP_CONTROL_RESET) begin
+        fail($sformatf("case %s: step %0d has kind %0d", case_name, step, step_field(step, 0)));
+        return;
+      end
+    end
+    ok = 1'b1;
+    $display("case %s: %0d output-stall steps", case_name, step_count);
+  endtask
+
+  function automatic int step_field(int step, int field);
+    return int'(step_file[1 + STEP_FIELDS * step + field]);
+  endfunction
+
+  function automatic int slot_before_clear(int edge_number);
+    return ((3 - (edge_number - 1)) % 4 + 4) % 4;
+  endfunction
+
+  task automatic wait_until(input real time_ns);
+    if ($realtime < time_ns) #(time_ns - $realtime);
+  endtask
+
+  // Begin a planned stall and wait for its first stalled edge
+  task automatic start_plan(input int edges, input int slot, output real first_ns);
+    int start;
+    plan_ended = 1'b0;
+    plan_closing = 1'b0;
+    plan_started = 1'b0;
+    plan_slot = slot;
+    plan_edges = edges;
+    start = cycle;
+    while (!(plan_started && stall_run > 0)) begin
+      @(negedge clk);
+      if (cycle - start > STALL_WAIT_CYCLES) begin
+        fail_kind(KIND_OUT_STALL, $sformatf("no beat to stall on for %0d cycles, %0d beats of case %s taken", STALL_WAIT_CYCLES, accepted, case_name));
+        finish_run();
+      end
+    end
+    first_ns = stall_first_ns;
+  endtask
+
+  task automatic check_plan(input int edges, input int slot, input string what);
+    wait (plan_ended);
+    if (plan_run != edges)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the port stalled at %0d consecutive edges, not %0d", what, plan_run, edges));
+    if (slot != ANY_SLOT && edge_slot(plan_first_ns) != slot)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the stall began in slot %0d, not %0d", what, edge_slot(plan_first_ns), slot));
+  endtask
+
+  // Write 1 to OUT_STALL so that the write takes effect at a given ctl_clk edge
+  task automatic clear_at(input real clear_ns, input string what);
+    wait_until(clear_ns - 2.5 * ctl_period_ns + 0.1);
+    reg_write(ADDR_EVENTS, 32'h1 << EVENT_OUT_STALL);
+    if (request_ack_ns < clear_ns - 0.01 || request_ack_ns > clear_ns + 0.01)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the clear took effect at %0.3f ns, not at %0.3f ns", what, request_ack_ns, clear_ns));
+  endtask
+
+  // Clear the flag well after the step and check that it stays clear
+  task automatic clear_after_step(input string what);
+    reg_write(ADDR_EVENTS, 32'h1 << EVENT_OUT_STALL);
+    expect_events(32'h0, 32'h3, READ_CLEAR, {what, ", after a clear outside the window"});
+  endtask
+
+  task automatic stall_step(input int step);
+    int edges;
+    int slot;
+    real first_ns;
+    string what;
+    edges = step_field(step, 1);
+    slot = step_field(step, 3);
+    what = $sformatf("step %0d, a stall of %0d edges", step, edges);
+    $display("cycle %0d: %s", cycle, what);
+    start_plan(edges, slot, first_ns);
+    check_plan(edges, slot, what);
+    wait_until(plan_last_ns + SETTLE_NS);
+    expect_events(32'h0, 32'h3, step_field(step, 7), what);
+    clear_after_step(what);
+  endtask
+
+  task automatic clear_in_stall_step(input int step);
+    int edges;
+    int position;
+    int slot;
+    real first_ns;
+    real clear_ns;
+    string what;
+    edges = step_field(step, 1);
+    position = step_field(step, 2);
+    slot = slot_before_clear(position);
+    what = $sformatf("step %0d, a stall of %0d edges cleared after its edge %0d", step, edges, position);
+    $display("cycle %0d: %s", cycle, what);
+    start_plan(edges, slot, first_ns);
+    clear_ns = next_ctl_rise(first_ns + (position - 1) * clk_period_ns);
+    clear_at(clear_ns, what);
+    if (stall_run == 0 || !plan_started)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the stall ended before the read after the clear", what));
+    expect_events(32'h0, 32'h3, step_field(step, 6), {what, ", right after the clear"});
+    check_plan(edges, slot, what);
+    wait_until(plan_last_ns + SETTLE_NS);
+    expect_events(32'h0, 32'h3, step_field(step, 7), what);
+    clear_after_step(what);
+  endtask
+
+  task automatic clear_after_stall_step(input int step);
+    int edges;
+    int position;
+    int slot;
+    real first_ns;
+    real clear_ns;
+    string what;
+    edges = step_field(step, 1);
+    position = step_field(step, 2);
+    slot = slot_before_clear(edges + position);
+    what = $sformatf("step %0d, a stall of %0d edges cleared %0d edges after it", step, edges, position);
+    $display("cycle %0d: %s", cycle, what);
+    start_plan(edges, slot, first_ns);
+    clear_ns = next_ctl_rise(first_ns + (edges + position - 1) * clk_period_ns);
+    clear_at(clear_ns, what);
+    check_plan(edges, slot, what);
+    if ($rtoi((clear_ns - plan_last_ns) / clk_period_ns) != position)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the clear came %0.3f ns after the last stalled edge", what, clear_ns - plan_last_ns));
+    wait_until(clear_ns + SETTLE_NS);
+    expect_events(32'h0, 32'h3, step_field(step, 7), what);
+    clear_after_step(what);
+  endtask
+
+  task automatic core_reset_step(input int step);
+    int position;
+    int slot;
+    real first_ns;
+    real rise_ns;
+    string what;
+    position = step_field(step, 2);
+    slot = step_field(step, 3);
+    what = $sformatf("step %0d, a core reset after stalled edge %0d", step, position);
+    $display("cycle %0d: %s", cycle, what);
+    start_plan(STALL_ENDLESS, slot, first_ns);
+
+    // Lower rst_n just after the stalled edge
+    while (stall_run < position && stall_run > 0) begin
+      @(posedge clk);
+      #(PIN_DELAY_NS);
+    end
+    if (stall_run != position)
+      fail_kind(KIND_OUT_STALL, $sformatf("%s: the stall ended after %0d edges", what, stall_run));
+    rst_n = 1'b0;
+    input_hold = 1'b1;
+    beats_forbidden = 1'b1;
+    #(CORE_RESET_NS);
+    rst_n = 1'b1;
+    rise_ns = $realtime;
+    plan_edges = 0;
+    plan_started = 1'b0;
+    beats_forbidden = 1'b0;
+
+    // Access right after the reset, then start the case again
+    expect_case(1'b1);
+    expect_events(32'h0, 32'h3, step_field(step, 6), {what, ", first access after the core reset"});
+    restart_stream();
+    input_hold = 1'b0;
+    check_plan(position + 3, slot, {what, " (the stall lasts until the reset acts, three edges after rst_n falls)"});
+    wait_until(rise_ns + SETTLE_NS);
+    expect_events(32'h0, 32'h3, step_field(step, 7), what);
+    clear_after_step(what);
+  endtask
+
+  task automatic control_reset_step(input int step);
+    int edges;
+    int position;
+    int length;
+    real first_ns;
+    real rise_ns;
+    string what;
+    edges = step_field(step, 1);
+    position = step_field(step, 2);
+    length = step_field(step, 4);
+    what = $sformatf("step %0d, a stall of %0d edges with a control reset of %0d cycles after its edge %0d", step, edges, length, position);
+    $display("cycle %0d: %s", cycle, what);
+    start_plan(edges, ANY_SLOT, first_ns);
+    if (step_field(step, 5) != READ_NONE) begin
+      while (stall_run < EARLY_READ_EDGE) begin
+        @(posedge clk);
+        #(PIN_DELAY_NS);
+      end
+      expect_events(32'h0, 32'h3, step_field(step, 5), {what, ", in the stall before the reset"});
+    end
+
+    // Hold the control domain in reset
+    wait_until(first_ns + (position - 1) * clk_period_ns + PIN_DELAY_NS);
+    ctl_rst_n = 1'b0;
+    #(length * clk_period_ns);
+    ctl_rst_n = 1'b1;
+    rise_ns = $realtime;
+    expect_events(32'h0, 32'h3, step_field(step, 6), {what, ", first access after the control reset"});
+    run_off = 1'b1;
+
+    check_plan(edges, ANY_SLOT, what);
+    wait_until((rise_ns > plan_last_ns ? rise_ns : plan_last_ns) + SETTLE_NS);
+    expect_events(32'h0, 32'h3, step_field(step, 7), what);
+    run_off = 1'b0;
+    reg_write(ADDR_CTRL, 32'h1);
+    clear_after_step(what);
+  endtask
+
+  // Drive the case again if its stream has ended
+  // The stream process ends one cycle after its last beat, and the first
+  // access after the reset has taken longer than that.
+  task automatic restart_stream();
+    if (!stream_go) begin
+      fork
+        drive_stream();
+      join_none
+    end
+  endtask
+
+  task automatic run_steps(input int first_kind, input int last_kind);
+    int done;
+    done = 0;
+    for (int step = 0; step < step_count; step++) begin
+      int kind;
+      kind = step_field(step, 0);
+      if (kind < first_kind || kind > last_kind) continue;
+      case (kind)
+        STEP_STALL: stall_step(step);
+        STEP_CLEAR_IN_STALL: clear_in_stall_step(step);
+        STEP_CLEAR_AFTER: clear_after_stall_step(step);
+        STEP_CORE_RESET: core_reset_step(step);
+        default: control_reset_step(step);
+      endcase
+      done++;
+    end
+    $display("cycle %0d: %0d steps done, %0d reads where either value is allowed", cycle, done, either_reads);
+  endtask
+
+  task automatic finish_out_stall(input string what);
+    plan_edges = 0;
+    ready_policy = READY_ALWAYS;
+    input_hold = 1'b0;
+    wait (!stream_go);
+    $display("cycle %0d: all %0d beats taken", cycle, beat_count);
+    wait_delivered(window_count, 20000, what);
+    wait_cycles(300);
+    $display("cycle %0d: %0d of %0d beats checked", cycle, received, expected_count);
+  endtask
+
+  // Test: stalls of 63 and 64 edges, clears in and after a stall
+  task automatic test_out_stall();
+    bit ok;
+    start_out_stall(ok);
+    if (!ok) return;
+    fork
+      drive_stream();
+    join_none
+    run_steps(STEP_STALL, STEP_CLEAR_AFTER);
+    finish_out_stall("out_stall");
+  endtask
+
+  // Test: core and control resets during a stall
+  task automatic test_out_stall_resets();
+    bit ok;
+    start_out_stall(ok);
+    if (!ok) return;
+    fork
+      drive_stream();
+    join_none
+    run_steps(STEP_CORE_RESET, STEP_CONTROL_RESET);
+    finish_out_stall("out_stall_resets");
+  endtask
+
 endmodule
